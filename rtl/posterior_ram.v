// Posterior macro wrapper

module posterior_ram (
    input  wire       clk,
    input  wire       csb,
    input  wire       web,
    input  wire [9:0] addr,
    input  wire [7:0] din,
    output wire [7:0] dout
);

    // port 1 is never used, so it is tied off
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0] unused_dout1;
    /* verilator lint_on UNUSEDSIGNAL */

    sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
        .clk0   (clk),
        .csb0   (csb),
        .web0   (web),
        .wmask0 (1'b1),
        .addr0  (addr),
        .din0   (din),
        .dout0  (dout),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (10'd0),
        .dout1  (unused_dout1)
    );

endmodule
