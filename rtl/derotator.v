// Derotator

module derotator (
    input  wire        clk,
    input  wire [13:0] y_i,
    input  wire [13:0] y_q,
    input  wire  [9:0] cosine,
    input  wire  [9:0] sine,
    output reg  [11:0] soft_i,
    output reg  [11:0] soft_q
);

    // products at edge 10, within 22 bits since |y| < 3,100
    reg [21:0] i_cosine;
    reg [21:0] q_sine;
    reg [21:0] q_cosine;
    reg [21:0] i_sine;

    always @(posedge clk) begin
        i_cosine <= $signed(y_i) * $signed(cosine);
        q_sine <= $signed(y_q) * $signed(sine);
        q_cosine <= $signed(y_q) * $signed(cosine);
        i_sine <= $signed(y_i) * $signed(sine);
    end

    // complex sums, shifted right by 7
    wire [15:0] sum_i;
    wire [15:0] sum_q;
    wire  [6:0] unused_fraction_i;
    wire  [6:0] unused_fraction_q;

    assign {sum_i, unused_fraction_i} = {i_cosine[21], i_cosine} + {q_sine[21], q_sine};
    assign {sum_q, unused_fraction_q} = {q_cosine[21], q_cosine} - {i_sine[21], i_sine};

    // saturate to 12 bits, edge 11
    wire overflow_i;
    wire overflow_q;

    assign overflow_i = (sum_i[15:11] != {5{sum_i[15]}});
    assign overflow_q = (sum_q[15:11] != {5{sum_q[15]}});

    always @(posedge clk) begin
        soft_i <= overflow_i ? {sum_i[15], {11{~sum_i[15]}}} : sum_i[11:0];
        soft_q <= overflow_q ? {sum_q[15], {11{~sum_q[15]}}} : sum_q[11:0];
    end

endmodule
