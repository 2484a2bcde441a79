// Soft-symbol mapper

module soft_symbol_mapper (
    input  wire       clk,
    input  wire       rst_n,

    input  wire       pw_en,
    input  wire       pw_bank,
    input  wire [9:0] pw_addr,
    input  wire [5:0] pw_llr_i,
    input  wire [5:0] pw_llr_q,

    input  wire       post_valid,
    input  wire       post_bank,
    input  wire [9:0] post_addr,
    input  wire       post_zero,

    output reg  [7:0] exp_i,
    output reg  [7:0] exp_q
);

    // port-0 requests per bank
    wire [1:0] write_bank;
    wire [1:0] read_bank;

    assign write_bank[0] = pw_en & ~pw_bank;
    assign write_bank[1] = pw_en & pw_bank;

    // a symbol at or beyond the set's length reads nothing
    assign read_bank[0] = post_valid & ~post_zero & ~post_bank;
    assign read_bank[1] = post_valid & ~post_zero & post_bank;

    // macros, their multiplexers and read registers
    wire [11:0] macro_llr_i;
    wire [11:0] macro_llr_q;
    reg   [1:0] read_issued;
    reg   [1:0] read_held;
    reg  [11:0] held_llr_i;
    reg  [11:0] held_llr_q;

    genvar bank;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
            wire       select_n;
            wire       write_n;
            wire [9:0] address;
            // bits 7:6 are written as zero and never read
            /* verilator lint_off UNUSEDSIGNAL */
            wire [7:0] dout_i;
            wire [7:0] dout_q;
            /* verilator lint_on UNUSEDSIGNAL */

            // the writer wins a collision, which the set rules never allow
            assign select_n = ~(write_bank[bank] | read_bank[bank]);
            assign write_n = ~write_bank[bank];
            assign address = write_bank[bank] ? pw_addr : post_addr;

            posterior_ram u_ram_i (
                .clk  (clk),
                .csb  (select_n),
                .web  (write_n),
                .addr (address),
                .din  ({2'b00, pw_llr_i}),
                .dout (dout_i)
            );

            posterior_ram u_ram_q (
                .clk  (clk),
                .csb  (select_n),
                .web  (write_n),
                .addr (address),
                .din  ({2'b00, pw_llr_q}),
                .dout (dout_q)
            );

            assign macro_llr_i[6*bank +: 6] = dout_i[5:0];
            assign macro_llr_q[6*bank +: 6] = dout_q[5:0];

            // read registers beside the macros, edge 10
            always @(posedge clk) begin
                if (read_issued[bank]) begin
                    held_llr_i[6*bank +: 6] <= macro_llr_i[6*bank +: 6];
                    held_llr_q[6*bank +: 6] <= macro_llr_q[6*bank +: 6];
                end
            end
        end
    endgenerate

    // read flags at edges 9 and 10
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_issued <= 2'b00;
            read_held <= 2'b00;
        end else begin
            read_issued <= read_bank;
            read_held <= read_issued;
        end
    end

    // bank select
    wire [5:0] llr_i;
    wire [5:0] llr_q;

    assign llr_i = read_held[1] ? held_llr_i[11:6] : held_llr_i[5:0];
    assign llr_q = read_held[1] ? held_llr_q[11:6] : held_llr_q[5:0];

    // table lookups
    wire [7:0] symbol_i;
    wire [7:0] symbol_q;

    soft_symbol_table u_table_i (
        .llr    (llr_i),
        .symbol (symbol_i)
    );

    soft_symbol_table u_table_q (
        .llr    (llr_q),
        .symbol (symbol_q)
    );

    // expected symbol registers, edge 11
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            exp_i <= 8'd0;
            exp_q <= 8'd0;
        end else if (read_held != 2'b00) begin
            exp_i <= symbol_i;
            exp_q <= symbol_q;
        end else begin
            exp_i <= 8'd0;
            exp_q <= 8'd0;
        end
    end

endmodule
