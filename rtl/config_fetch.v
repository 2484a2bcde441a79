// Configuration fetch, core side

module config_fetch (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        fetch_start,
    output reg         fetch_done,
    output reg   [6:0] timing_step,
    output reg  [15:0] freq_step,

    output reg         req,
    input  wire        ack_async,
    input  wire [22:0] hold_async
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
    // A start that comes while the last acknowledge is still up is kept and
    // served once it falls, so a fetch asked for just after a core reset is
    // never lost.
    reg start_pending;
    wire capture;

    assign capture = req & ack;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req <= 1'b0;
            start_pending <= 1'b0;
            fetch_done <= 1'b0;
        end else begin
            fetch_done <= capture;
            if (capture) begin
                req <= 1'b0;
            end else if (!req && !ack && (fetch_start || start_pending)) begin
                req <= 1'b1;
            end
            if (!req && !ack) begin
                start_pending <= 1'b0;
            end else if (fetch_start && !req) begin
                start_pending <= 1'b1;
            end
        end
    end

    // configuration capture
    // The ring side holds the word from before its acknowledge rises until
    // the request falls, so it is stable while the acknowledge is seen.
    always @(posedge clk) begin
        if (capture) begin
            timing_step <= hold_async[6:0];
            freq_step <= hold_async[22:7];
        end
    end

endmodule
