// Reset synchronizer

module reset_sync (
    input  wire clk,
    input  wire arst_n,
    input  wire test_mode,
    output wire rst_n_out
);

    // asynchronous assertion, two-stage release
    wire synced_n;

    synchronizer u_release (
        .clk      (clk),
        .rst_n    (arst_n),
        .async_in (1'b1),
        .sync_out (synced_n)
    );

    // scan takes the reset straight from the port
    assign rst_n_out = test_mode ? arst_n : synced_n;

endmodule
