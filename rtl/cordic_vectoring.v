// Vectoring CORDIC, one stage per iteration

module cordic_vectoring (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire [23:0] in_x,
    input  wire [23:0] in_y,
    output wire        out_valid,
    output wire [23:0] magnitude,
    output wire [15:0] angle
);

    // arctangent of 2^-i in 2^-16 turn, entry i at bits 16*i
    localparam [191:0] ARCTAN = {
        16'd5, 16'd10, 16'd20, 16'd41, 16'd81, 16'd163,
        16'd326, 16'd651, 16'd1297, 16'd2555, 16'd4836, 16'd8192
    };

    // stage s of the pipeline sits at bits 24*s and 16*s
    wire [24*13-1:0] x_bus;
    wire [24*12-1:0] y_bus;
    wire [16*13-1:0] z_bus;
    reg       [12:0] valid;

    // valid bits
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 13'd0;
        end else begin
            valid <= {valid[11:0], in_valid};
        end
    end

    // fold into the right half plane
    wire signed [23:0] input_x;
    wire signed [23:0] input_y;
    reg         [23:0] fold_x;
    reg         [23:0] fold_y;
    reg         [15:0] fold_z;

    assign input_x = in_x;
    assign input_y = in_y;

    // negate both when x is negative, as one adder each with a carry in
    wire left;

    assign left = input_x[23];

    always @(posedge clk) begin
        fold_x <= (input_x ^ {24{left}}) + {23'd0, left};
        fold_y <= (input_y ^ {24{left}}) + {23'd0, left};
        fold_z <= {left, 15'd0};
    end

    assign x_bus[23:0] = fold_x;
    assign y_bus[23:0] = fold_y;
    assign z_bus[15:0] = fold_z;

    // iterations
    genvar i;
    generate
        for (i = 0; i < 12; i = i + 1) begin : g_iteration
            wire signed [23:0] x;
            wire signed [23:0] y;
            wire        [15:0] z;
            wire signed [23:0] y_shifted;
            reg         [23:0] next_x;
            reg         [15:0] next_z;

            assign x = x_bus[24*i +: 24];
            assign y = y_bus[24*i +: 24];
            assign z = z_bus[16*i +: 16];
            assign y_shifted = y >>> i;

            // rotate down while y is not negative, else up, each as one adder with a carry in
            wire        upward;
            wire [23:0] x_addend;
            wire [15:0] z_addend;

            assign upward = y[23];
            assign x_addend = y_shifted ^ {24{upward}};
            assign z_addend = ARCTAN[16*i +: 16] ^ {16{upward}};

            always @(posedge clk) begin
                next_x <= x + x_addend + {23'd0, upward};
                next_z <= z + z_addend + {15'd0, upward};
            end

            assign x_bus[24*(i+1) +: 24] = next_x;
            assign z_bus[16*(i+1) +: 16] = next_z;

            // the last iteration's y is never used
            if (i < 11) begin : g_rotate
                wire signed [23:0] x_shifted;
                wire        [23:0] y_addend;
                reg         [23:0] next_y;

                assign x_shifted = x >>> i;
                assign y_addend = x_shifted ^ {24{~upward}};

                always @(posedge clk) begin
                    next_y <= y + y_addend + {23'd0, ~upward};
                end

                assign y_bus[24*(i+1) +: 24] = next_y;
            end
        end
    endgenerate

    // results
    assign out_valid = valid[12];
    assign magnitude = x_bus[24*12 +: 24];
    assign angle = z_bus[16*12 +: 16];

endmodule
