// Sample macro wrapper

module sample_ram (
    input  wire        clk,
    input  wire        csb,
    input  wire        web,
    input  wire  [8:0] addr,
    input  wire [31:0] din,
    output wire [31:0] dout
);

    // read-only port unused
    wire [31:0] unused_dout1;

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (csb),
        .web0   (web),
        .wmask0 (4'hf),
        .addr0  (addr),
        .din0   (din),
        .dout0  (dout),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  (unused_dout1)
    );

endmodule
