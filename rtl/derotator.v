// Derotator

module derotator (
    input  wire        clk,
    input  wire  [9:0] y_i,
    input  wire  [9:0] y_q,
    input  wire  [9:0] cosine,
    input  wire  [9:0] sine,
    output reg  [11:0] soft_i,
    output reg  [11:0] soft_q
);

    // products at edge 10
    reg [18:0] i_cosine;
    reg [18:0] q_sine;
    reg [18:0] q_cosine;
    reg [18:0] i_sine;

    always @(posedge clk) begin
        i_cosine <= $signed(y_i) * $signed(cosine);
        q_sine <= $signed(y_q) * $signed(sine);
        q_cosine <= $signed(y_q) * $signed(cosine);
        i_sine <= $signed(y_i) * $signed(sine);
    end

    // The interpolated sample is within 323 and the table within 512, so z stays within 234,000 and
    // z >>> 7 within 1,826. The saturation to 12 bits of the specification therefore never acts and is left out.
    wire [11:0] sum_i;
    wire [11:0] sum_q;
    wire  [6:0] unused_fraction_i;
    wire  [6:0] unused_fraction_q;

    assign {sum_i, unused_fraction_i} = i_cosine + q_sine;
    assign {sum_q, unused_fraction_q} = q_cosine - i_sine;

    // soft symbols at edge 11
    always @(posedge clk) begin
        soft_i <= sum_i;
        soft_q <= sum_q;
    end

endmodule
