// Sample window

module sample_window (
    input  wire        clk,
    input  wire        window_clk,
    input  wire        rst_n,

    input  wire        wr_en,
    input  wire        wr_bank,
    input  wire  [9:0] wr_addr,
    input  wire [31:0] wr_data,

    input  wire        rd_valid,
    input  wire        rd_read,
    input  wire        rd_bank,
    input  wire  [9:0] rd_addr,
    input  wire        rd_first,
    input  wire        rd_last,
    input  wire        rd_symbol,
    input  wire        rd_search,

    output reg         win_load,
    output reg         win_valid,
    output reg         win_first,
    output reg         win_last,
    output reg         win_symbol,
    output reg         win_search,
    output wire [79:0] win_i,
    output wire [79:0] win_q
);

    // macro read data and read registers, indexed by {bank, half}
    wire [31:0] macro_dout [0:3];
    reg  [31:0] read_data [0:3];

    // slot markers at edge 0
    reg       valid_issued;
    reg       first_issued;
    reg       last_issued;
    reg       symbol_issued;
    reg       search_issued;
    reg       read_issued;
    reg [1:0] macro_issued;

    // slot markers at edge 1
    reg       valid_read;
    reg       first_read;
    reg       last_read;
    reg       symbol_read;
    reg       search_read;
    reg       read_read;
    reg [1:0] macro_read;

    genvar macro;
    generate
        for (macro = 0; macro < 4; macro = macro + 1) begin : g_macro
            // port-0 multiplexer, reader or writer
            wire       read_select;
            wire       write_select;
            wire [8:0] address;

            assign read_select = rd_valid & rd_read & ({rd_bank, rd_addr[9]} == macro);
            assign write_select = wr_en & ({wr_bank, wr_addr[9]} == macro);
            assign address = read_select ? rd_addr[8:0] : wr_addr[8:0];

            sample_ram u_ram (
                .clk  (clk),
                .csb  (~(read_select | write_select)),
                .web  (read_select | ~write_select),
                .addr (address),
                .din  (wr_data),
                .dout (macro_dout[macro])
            );

            // read register beside the macro
            always @(posedge window_clk) begin
                if (valid_issued && read_issued && macro_issued == macro)
                    read_data[macro] <= macro_dout[macro];
            end
        end
    endgenerate

    // slot markers, edges 0 and 1, and the hypothesis load one cycle ahead of a first slot
    always @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_issued <= 1'b0;
            first_issued <= 1'b0;
            last_issued <= 1'b0;
            symbol_issued <= 1'b0;
            search_issued <= 1'b0;
            read_issued <= 1'b0;
            macro_issued <= 2'd0;
            valid_read <= 1'b0;
            first_read <= 1'b0;
            last_read <= 1'b0;
            symbol_read <= 1'b0;
            search_read <= 1'b0;
            read_read <= 1'b0;
            macro_read <= 2'd0;
            win_load <= 1'b0;
        end else begin
            valid_issued <= rd_valid;
            first_issued <= rd_first;
            last_issued <= rd_last;
            symbol_issued <= rd_symbol;
            search_issued <= rd_search;
            read_issued <= rd_read;
            macro_issued <= {rd_bank, rd_addr[9]};
            valid_read <= valid_issued;
            first_read <= first_issued;
            last_read <= last_issued;
            symbol_read <= symbol_issued;
            search_read <= search_issued;
            read_read <= read_issued;
            macro_read <= macro_issued;
            win_load <= valid_issued & first_issued;
        end
    end

    // newest beat, zero for a slot without a read
    wire [31:0] beat;

    assign beat = read_read ? read_data[macro_read] : 32'd0;

    // window shift register, S[0] newest
    reg [7:0] sample_i [0:9];
    reg [7:0] sample_q [0:9];

    integer index;

    // A first slot clears the four older beats, so no sample of an earlier pass is used.
    always @(posedge window_clk) begin
        if (valid_read) begin
            sample_i[0] <= beat[23:16];
            sample_q[0] <= beat[31:24];
            sample_i[1] <= beat[7:0];
            sample_q[1] <= beat[15:8];
            for (index = 2; index < 10; index = index + 1) begin
                sample_i[index] <= first_read ? 8'd0 : sample_i[index - 2];
                sample_q[index] <= first_read ? 8'd0 : sample_q[index - 2];
            end
        end
    end

    // window slot markers, edge 2
    always @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            win_valid <= 1'b0;
            win_first <= 1'b0;
            win_last <= 1'b0;
            win_symbol <= 1'b0;
            win_search <= 1'b0;
        end else begin
            win_valid <= valid_read;
            win_first <= first_read;
            win_last <= last_read;
            win_symbol <= symbol_read;
            win_search <= search_read;
        end
    end

    // flatten the window
    genvar position;
    generate
        for (position = 0; position < 10; position = position + 1) begin : g_window
            assign win_i[8*position +: 8] = sample_i[position];
            assign win_q[8*position +: 8] = sample_q[position];
        end
    endgenerate

endmodule
