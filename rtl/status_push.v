// Status push, core side

module status_push (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [127:0] status,

    output reg          req,
    input  wire         ack_async,
    output reg  [127:0] hold
);

    // acknowledge synchronizer
    wire ack;

    synchronizer u_ack_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (ack_async),
        .sync_out (ack)
    );

    // handshake
    // The holding register has no reset, so its load is held off by a
    // flop that the reset clears. Otherwise it would reload in reset while
    // the ring side may still be copying it.
    reg  running;
    wire load;

    assign load = running & ~req & ~ack;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
        end else begin
            running <= 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req <= 1'b0;
        end else if (load) begin
            req <= 1'b1;
        end else if (ack) begin
            req <= 1'b0;
        end
    end

    // holding register
    always @(posedge clk) begin
        if (load) begin
            hold <= status;
        end
    end

endmodule
