// ECO 1 patch logic

module eco1_patch (
    input  wire       ring_clock,
    input  wire       ring_reset_n,
    input  wire       core_clock,
    input  wire       core_reset_n,

    input  wire [7:0] reg_addr,
    input  wire       reg_write,
    input  wire       reg_read,
    input  wire       reg_wdata0,
    input  wire       rdata0_next_base,
    output wire       rdata0_next,

    input  wire       hold_word_load,
    input  wire       capture,

    input  wire       update,
    output wire       estimate_write,

    input  wire       winner_negative,
    input  wire       iteration_sbank,
    input  wire       bank0_negative,
    input  wire       bank1_negative,
    output wire       redemod_negative
);

    // register CONTROL at 0x04
    wire control;
    wire control_next;
    wire control_hit;

    assign control_hit = (reg_addr == 8'h04);
    assign control_next = (reg_write & control_hit) ? reg_wdata0 : control;

    sky130_fd_sc_hd__sdfrtp_1 u_control (
        .CLK     (ring_clock),
        .RESET_B (ring_reset_n),
        .D       (control_next),
        .SCD     (1'b0),
        .SCE     (1'b0),
        .Q       (control)
    );

    // read-back of CONTROL
    assign rdata0_next = rdata0_next_base | (reg_read & control_hit & control);

    // holding register bit 23, loaded with the rest of the word
    wire hold_word;

    sky130_fd_sc_hd__sedfxtp_1 u_hold_word (
        .CLK (ring_clock),
        .D   (control_next),
        .DE  (hold_word_load),
        .SCD (1'b0),
        .SCE (1'b0),
        .Q   (hold_word)
    );

    // core copy, loaded at the fetch's capture
    wire hold;
    wire hold_next;

    assign hold_next = capture ? hold_word : hold;

    sky130_fd_sc_hd__sdfrtp_1 u_hold (
        .CLK     (core_clock),
        .RESET_B (core_reset_n),
        .D       (hold_next),
        .SCD     (1'b0),
        .SCE     (1'b0),
        .Q       (hold)
    );

    // estimate write
    assign estimate_write = update & ~hold;

    // The winner's sign arrives late, so it passes two NAND gates, the
    // second of which drives the last slot's logic; the rest of the
    // select is early.
    wire held_negative;
    wire hold_n;
    wire winner_pass_n;
    wire held_pass_n;

    assign held_negative = iteration_sbank ? bank1_negative : bank0_negative;
    assign hold_n = ~hold;

    sky130_fd_sc_hd__nand2_1 u_sign_winner (
        .A (winner_negative),
        .B (hold_n),
        .Y (winner_pass_n)
    );

    sky130_fd_sc_hd__nand2_1 u_sign_held (
        .A (held_negative),
        .B (hold),
        .Y (held_pass_n)
    );

    sky130_fd_sc_hd__nand2_1 u_sign_select (
        .A (winner_pass_n),
        .B (held_pass_n),
        .Y (redemod_negative)
    );

endmodule
