// Cubic Farrow interpolator

module farrow_interpolator (
    input  wire        clk,
    input  wire  [7:0] tap_m1,
    input  wire  [7:0] tap_0,
    input  wire  [7:0] tap_1,
    input  wire  [7:0] tap_2,
    input  wire  [6:0] mu_first,
    input  wire  [6:0] mu_second,
    input  wire  [6:0] mu_third,
    output reg   [9:0] y
);

    // taps as signed samples
    wire signed [11:0] x_m1;
    wire signed [11:0] x_0;
    wire signed [11:0] x_1;
    wire signed [11:0] x_2;

    assign x_m1 = {{4{tap_m1[7]}}, tap_m1};
    assign x_0 = {{4{tap_0[7]}}, tap_0};
    assign x_1 = {{4{tap_1[7]}}, tap_1};
    assign x_2 = {{4{tap_2[7]}}, tap_2};

    // Catmull-Rom coefficients at twice their value, edge 3
    reg  [8:0] c1;
    reg [11:0] c2;
    reg [10:0] c3;
    reg  [7:0] x0_coefficient;

    always @(posedge clk) begin
        c1 <= x_1[8:0] - x_m1[8:0];
        c2 <= (x_m1 <<< 1) - (x_0 <<< 2) - x_0 + (x_1 <<< 2) - x_2;
        c3 <= x_0[10:0] + (x_0[10:0] <<< 1) - x_m1[10:0] - x_1[10:0] - (x_1[10:0] <<< 1) + x_2[10:0];
        x0_coefficient <= tap_0;
    end

    // first multiply-add, product at edge 4
    wire signed [10:0] product_first_high;
    wire        [6:0] unused_product_first_low;
    reg         [10:0] product_first;
    reg         [11:0] c2_first;
    reg          [8:0] c1_first;
    reg          [7:0] x0_first;

    assign {product_first_high, unused_product_first_low} = $signed(c3) * $signed({1'b0, mu_first});

    always @(posedge clk) begin
        product_first <= product_first_high;
        c2_first <= c2;
        c1_first <= c1;
        x0_first <= x0_coefficient;
    end

    // first multiply-add, sum at edge 5
    reg [11:0] h1;
    reg  [8:0] c1_h1;
    reg  [7:0] x0_h1;

    always @(posedge clk) begin
        h1 <= {product_first[10], product_first} + c2_first;
        c1_h1 <= c1_first;
        x0_h1 <= x0_first;
    end

    // The Catmull-Rom weights add up to at most 1.25 in magnitude, so h2 stays within 600 and y within 323.
    // From here on each sum and the product bits that feed it are kept modulo the width that holds its bound.

    // second multiply-add, product at edge 6
    wire               unused_product_second_top;
    wire        [10:0] product_second_high;
    wire         [6:0] unused_product_second_low;
    reg         [10:0] product_second;
    reg          [8:0] c1_second;
    reg          [7:0] x0_second;

    assign {unused_product_second_top, product_second_high, unused_product_second_low} = $signed(h1) * $signed({1'b0, mu_second});

    always @(posedge clk) begin
        product_second <= product_second_high;
        c1_second <= c1_h1;
        x0_second <= x0_h1;
    end

    // second multiply-add, sum at edge 7
    reg [10:0] h2;
    reg  [7:0] x0_h2;

    always @(posedge clk) begin
        h2 <= product_second + {{2{c1_second[8]}}, c1_second};
        x0_h2 <= x0_second;
    end

    // third multiply-add, product at edge 8
    wire               unused_product_third_top;
    wire         [9:0] product_third_high;
    wire         [6:0] unused_product_third_low;
    reg          [9:0] product_third;
    reg          [7:0] x0_third;

    assign {unused_product_third_top, product_third_high, unused_product_third_low} = $signed(h2) * $signed({1'b0, mu_third});

    always @(posedge clk) begin
        product_third <= product_third_high;
        x0_third <= x0_h2;
    end

    // third multiply-add, sum at edge 9
    always @(posedge clk) begin
        y <= product_third + {x0_third[7], x0_third, 1'b0};
    end

endmodule
