// Correlation dumps in hypothesis order

module correlation_queue #(
    parameter LANES = 4
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  start,
    // the CORDIC drops the ten low bits, and lane 0's strobe stands for all lanes
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire      [LANES-1:0] corr_valid,
    input  wire   [32*LANES-1:0] corr_i,
    input  wire   [32*LANES-1:0] corr_q,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg                   out_valid,
    output wire           [23:0] out_x,
    output wire           [23:0] out_y
);

    localparam       PASSES = 12 / LANES;
    localparam [2:0] LAST_LANE = (LANES == 4) ? 3'd3 : 3'd5;

    // every lane dumps in the same cycle, so lane 0 marks the pass
    wire dump;

    assign dump = corr_valid[0];

    // dumps taken and entries fed
    reg [1:0] dump_count;
    reg [1:0] feed_pass;
    reg [2:0] feed_lane;
    reg [3:0] feed_index;

    // a pass's entries go out once its dump is stored
    wire feeding;

    assign feeding = (feed_pass < dump_count);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dump_count <= 2'd0;
            feed_pass <= 2'd0;
            feed_lane <= 3'd0;
            feed_index <= 4'd0;
        end else if (start) begin
            dump_count <= 2'd0;
            feed_pass <= 2'd0;
            feed_lane <= 3'd0;
            feed_index <= 4'd0;
        end else begin
            if (dump) begin
                dump_count <= dump_count + 2'd1;
            end
            if (feeding) begin
                feed_index <= feed_index + 4'd1;
                if (feed_lane == LAST_LANE) begin
                    feed_lane <= 3'd0;
                    feed_pass <= feed_pass + 2'd1;
                end else begin
                    feed_lane <= feed_lane + 3'd1;
                end
            end
        end
    end

    // entries scaled by 2^-10, {y, x} of hypothesis h at bits 44*h
    wire [44*12-1:0]    entries;
    wire [44*LANES-1:0] row_input;

    genvar pass;
    genvar lane;
    generate
        for (pass = 0; pass < PASSES; pass = pass + 1) begin : g_pass
            localparam [1:0] PASS = pass;
            reg [44*LANES-1:0] row;

            always @(posedge clk) begin
                if (dump && (dump_count == PASS)) begin
                    row <= row_input;
                end
            end

            for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
                assign entries[44*(pass*LANES+lane) +: 44] = row[44*lane +: 44];
            end
        end

        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_input
            assign row_input[44*lane +: 44] = {corr_q[32*lane+10 +: 22], corr_i[32*lane+10 +: 22]};
        end
    endgenerate

    // output register, so the entry select and the CORDIC's fold take a cycle each
    reg [43:0] entry;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= feeding;
        end
    end

    always @(posedge clk) begin
        if (feeding) begin
            entry <= entries[44*feed_index +: 44];
        end
    end

    assign out_x = {{2{entry[21]}}, entry[21:0]};
    assign out_y = {{2{entry[43]}}, entry[43:22]};

endmodule
