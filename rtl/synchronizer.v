// Two-stage synchronizer

module synchronizer (
    input  wire clk,
    input  wire rst_n,
    input  wire async_in,
    output wire sync_out
);

    // first stage feeds only the second
    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= async_in;
            stage2 <= stage1;
        end
    end

    assign sync_out = stage2;

endmodule
