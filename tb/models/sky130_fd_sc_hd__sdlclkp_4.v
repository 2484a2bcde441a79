// Clock gate cell behavioural model

module sky130_fd_sc_hd__sdlclkp_4 (
    output wire GCLK,
    input  wire SCE,
    input  wire GATE,
    input  wire CLK
);

    reg enable;

    // enable latch, open while the clock is low
    always @(CLK or GATE or SCE) begin
        if (!CLK)
            enable = GATE | SCE;
    end

    assign GCLK = CLK & enable;

endmodule
