// Largest-magnitude hypothesis

module argmax (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire        in_valid,
    input  wire [23:0] in_magnitude,
    input  wire [15:0] in_angle,
    output reg   [3:0] best_index,
    output reg  [15:0] best_angle,
    output reg         done
);

    // hypothesis count
    reg         [3:0] index;
    reg        [23:0] best_magnitude;
    wire signed [23:0] candidate;
    wire signed [23:0] incumbent;
    wire              better;

    assign candidate = in_magnitude;
    assign incumbent = best_magnitude;

    // a tie keeps the earlier, lower index
    assign better = (index == 4'd0) || (candidate > incumbent);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            index <= 4'd0;
            done <= 1'b0;
        end else if (start) begin
            index <= 4'd0;
            done <= 1'b0;
        end else if (in_valid) begin
            index <= index + 4'd1;
            if (index == 4'd11) begin
                done <= 1'b1;
            end
        end
    end

    // best so far
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_index <= 4'd0;
            best_angle <= 16'd0;
            best_magnitude <= 24'd0;
        end else if (in_valid & better) begin
            best_index <= index;
            best_angle <= in_angle;
            best_magnitude <= in_magnitude;
        end
    end

endmodule
