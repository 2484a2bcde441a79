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
    wire [10:0] x_m1;
    wire [10:0] x_0;
    wire [10:0] x_1;
    wire [10:0] x_2;

    assign x_m1 = {{3{tap_m1[7]}}, tap_m1};
    assign x_0 = {{3{tap_0[7]}}, tap_0};
    assign x_1 = {{3{tap_1[7]}}, tap_1};
    assign x_2 = {{3{tap_2[7]}}, tap_2};

    // c3 and the taps at edge 3, since only c3 feeds the first product
    reg [10:0] c3;
    reg  [7:0] x_m1_tap;
    reg  [7:0] x_0_tap;
    reg  [7:0] x_1_tap;
    reg  [7:0] x_2_tap;

    always @(posedge clk) begin
        c3 <= x_0 + (x_0 <<< 1) - x_m1 - x_1 - (x_1 <<< 1) + x_2;
        x_m1_tap <= tap_m1;
        x_0_tap <= tap_0;
        x_1_tap <= tap_1;
        x_2_tap <= tap_2;
    end

    // registered taps as signed samples
    wire [11:0] x_m1_registered;
    wire [11:0] x_0_registered;
    wire [11:0] x_1_registered;
    wire [11:0] x_2_registered;

    assign x_m1_registered = {{4{x_m1_tap[7]}}, x_m1_tap};
    assign x_0_registered = {{4{x_0_tap[7]}}, x_0_tap};
    assign x_1_registered = {{4{x_1_tap[7]}}, x_1_tap};
    assign x_2_registered = {{4{x_2_tap[7]}}, x_2_tap};

    // first multiply-add, product at edge 4, with c1 and c2 beside it
    wire        [10:0] product_first_high;
    wire         [6:0] unused_product_first_low;
    reg         [10:0] product_first;
    reg         [11:0] c2_first;
    reg          [8:0] c1_first;
    reg          [7:0] x0_first;

    assign {product_first_high, unused_product_first_low} = $signed(c3) * $signed({1'b0, mu_first});

    always @(posedge clk) begin
        product_first <= product_first_high;
        c2_first <= (x_m1_registered <<< 1) - (x_0_registered <<< 2) - x_0_registered + (x_1_registered <<< 2) - x_2_registered;
        c1_first <= x_1_registered[8:0] - x_m1_registered[8:0];
        x0_first <= x_0_tap;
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
