// Bukhara-TRE re-estimator slice

module bukhara_tre #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        smp_valid,
    output wire        smp_ready,
    input  wire        smp_first,
    input  wire        smp_last,
    input  wire [31:0] smp_data,

    input  wire        llr_valid,
    output wire        llr_ready,
    input  wire        llr_first,
    input  wire        llr_last,
    input  wire [15:0] llr_data,

    output wire        sym_valid,
    input  wire        sym_ready,
    output wire        sym_last,
    output wire [23:0] sym_data,

    output wire        est_valid,
    input  wire        est_ready,
    output wire [47:0] est_data,

    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_in_valid,
    input  wire  [7:0] ring_in_data,
    output wire        ring_out_valid,
    output wire  [7:0] ring_out_data,

    input  wire        test_mode,
    input  wire        scan_en,
    input  wire  [7:0] scan_in,
    output wire  [7:0] scan_out
);

    // reset synchronizers
    wire core_rst_n;
    wire ring_core_rst_n;

    reset_sync u_core_reset (
        .clk       (clk),
        .arst_n    (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    reset_sync u_ring_reset (
        .clk       (ring_clk),
        .arst_n    (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_core_rst_n)
    );

    // scan chains are stitched in the layout flow
    assign scan_out = 8'd0;

    // bank status
    wire  [1:0] bank_full;
    wire  [1:0] bank_writing;
    wire [10:0] bank_length0;
    wire [10:0] bank_length1;
    wire  [1:0] bank_clear;
    wire  [1:0] bank_release;

    // sample writes
    wire        wr_en;
    wire        wr_bank;
    wire  [9:0] wr_addr;
    wire [31:0] wr_data;

    // posterior writes
    wire        pw_en;
    wire        pw_bank;
    wire  [9:0] pw_addr;
    wire  [5:0] pw_llr_i;
    wire  [5:0] pw_llr_q;

    // complete posterior sets
    wire        set_valid;
    wire        set_pbank;
    wire        set_sbank;
    wire        set_last_iter;
    wire  [1:0] set_shift;
    wire [10:0] set_length;
    wire        set_take;
    wire        set_done;

    // status counters
    wire [15:0] count_bursts;
    wire [15:0] count_sample_drops;
    wire [15:0] count_sets_empty;
    wire [15:0] count_sets_waited;
    wire [15:0] count_sets_short;
    wire [15:0] count_sets_long;
    wire [15:0] count_posterior_drops;
    wire [15:0] count_iterations;

    sample_writer u_sample_writer (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .smp_valid    (smp_valid),
        .smp_ready    (smp_ready),
        .smp_first    (smp_first),
        .smp_last     (smp_last),
        .smp_data     (smp_data),
        .bank_release (bank_release),
        .wr_en        (wr_en),
        .wr_bank      (wr_bank),
        .wr_addr      (wr_addr),
        .wr_data      (wr_data),
        .bank_full    (bank_full),
        .bank_writing (bank_writing),
        .bank_length0 (bank_length0),
        .bank_length1 (bank_length1),
        .bank_clear   (bank_clear),
        .bursts       (count_bursts),
        .sample_drops (count_sample_drops)
    );

    posterior_writer u_posterior_writer (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .llr_valid       (llr_valid),
        .llr_ready       (llr_ready),
        .llr_first       (llr_first),
        .llr_last        (llr_last),
        .llr_data        (llr_data),
        .bank_full       (bank_full),
        .bank_writing    (bank_writing),
        .bank_length0    (bank_length0),
        .bank_length1    (bank_length1),
        .bank_release    (bank_release),
        .pw_en           (pw_en),
        .pw_bank         (pw_bank),
        .pw_addr         (pw_addr),
        .pw_llr_i        (pw_llr_i),
        .pw_llr_q        (pw_llr_q),
        .set_valid       (set_valid),
        .set_pbank       (set_pbank),
        .set_sbank       (set_sbank),
        .set_last_iter   (set_last_iter),
        .set_shift       (set_shift),
        .set_length      (set_length),
        .set_take        (set_take),
        .set_done        (set_done),
        .sets_empty      (count_sets_empty),
        .sets_waited     (count_sets_waited),
        .sets_short      (count_sets_short),
        .sets_long       (count_sets_long),
        .posterior_drops (count_posterior_drops)
    );

    // clock gates
    wire [LANES-1:0] lane_clock_en;
    wire [LANES-1:0] lane_clk;
    wire             window_clock_en;
    wire             window_clk;

    clock_gate u_window_gate (
        .clk         (clk),
        .enable      (window_clock_en),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    // issued slots
    wire       rd_valid;
    wire       rd_read;
    wire       rd_bank;
    wire [9:0] rd_addr;
    wire       rd_first;
    wire       rd_last;
    wire       rd_symbol;
    wire       rd_search;

    // window output, stage 2
    wire        win_load;
    wire        win_valid;
    wire        win_first;
    wire        win_last;
    wire        win_symbol;
    wire        win_search;
    wire [79:0] win_i;
    wire [79:0] win_q;

    sample_window u_sample_window (
        .clk        (clk),
        .window_clk (window_clk),
        .rst_n      (core_rst_n),
        .wr_en      (wr_en),
        .wr_bank    (wr_bank),
        .wr_addr    (wr_addr),
        .wr_data    (wr_data),
        .rd_valid   (rd_valid),
        .rd_read    (rd_read),
        .rd_bank    (rd_bank),
        .rd_addr    (rd_addr),
        .rd_first   (rd_first),
        .rd_last    (rd_last),
        .rd_symbol  (rd_symbol),
        .rd_search  (rd_search),
        .win_load   (win_load),
        .win_valid  (win_valid),
        .win_first  (win_first),
        .win_last   (win_last),
        .win_symbol (win_symbol),
        .win_search (win_search),
        .win_i      (win_i),
        .win_q      (win_q)
    );

    // expected symbols
    wire       post_valid;
    wire       post_bank;
    wire [9:0] post_addr;
    wire       post_zero;
    wire [7:0] exp_i;
    wire [7:0] exp_q;

    soft_symbol_mapper u_mapper (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .pw_en      (pw_en),
        .pw_bank    (pw_bank),
        .pw_addr    (pw_addr),
        .pw_llr_i   (pw_llr_i),
        .pw_llr_q   (pw_llr_q),
        .post_valid (post_valid),
        .post_bank  (post_bank),
        .post_addr  (post_addr),
        .post_zero  (post_zero),
        .exp_i      (exp_i),
        .exp_q      (exp_q)
    );

    // hypotheses, one field group per lane
    wire  [4*LANES-1:0] hyp_tap;
    wire  [7*LANES-1:0] hyp_mu;
    wire [16*LANES-1:0] hyp_freq;
    wire [16*LANES-1:0] hyp_phase;

    // lane results
    wire    [LANES-1:0] lane_sym_valid;
    wire    [LANES-1:0] lane_sym_last;
    wire [12*LANES-1:0] lane_sym_i;
    wire [12*LANES-1:0] lane_sym_q;
    wire    [LANES-1:0] corr_valid;
    wire [32*LANES-1:0] corr_i;
    wire [32*LANES-1:0] corr_q;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            clock_gate u_lane_gate (
                .clk         (clk),
                .enable      (lane_clock_en[lane]),
                .test_enable (scan_en),
                .gated_clk   (lane_clk[lane])
            );

            hypothesis_lane u_lane (
                .clk        (lane_clk[lane]),
                .rst_n      (core_rst_n),
                .win_load   (win_load),
                .win_valid  (win_valid),
                .win_first  (win_first),
                .win_last   (win_last),
                .win_symbol (win_symbol),
                .win_search (win_search),
                .win_i      (win_i),
                .win_q      (win_q),
                .hyp_tap    (hyp_tap[4*lane +: 4]),
                .hyp_mu     (hyp_mu[7*lane +: 7]),
                .hyp_freq   (hyp_freq[16*lane +: 16]),
                .hyp_phase  (hyp_phase[16*lane +: 16]),
                .exp_i      (exp_i),
                .exp_q      (exp_q),
                .sym_valid  (lane_sym_valid[lane]),
                .sym_last   (lane_sym_last[lane]),
                .sym_i      (lane_sym_i[12*lane +: 12]),
                .sym_q      (lane_sym_q[12*lane +: 12]),
                .corr_valid (corr_valid[lane]),
                .corr_i     (corr_i[32*lane +: 32]),
                .corr_q     (corr_q[32*lane +: 32])
            );
        end
    endgenerate

    // configuration fetch
    wire        cfg_start;
    wire        cfg_done;
    wire  [6:0] cfg_timing_step;
    wire [15:0] cfg_freq_step;
    wire        cfg_req;
    wire        cfg_ack;
    wire [22:0] cfg_hold;

    // output stage handshakes
    wire        est_load;
    wire [47:0] est_word;
    wire        est_busy;
    wire        sym_credit;

    pass_sequencer #(
        .LANES (LANES)
    ) u_sequencer (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .set_valid       (set_valid),
        .set_pbank       (set_pbank),
        .set_sbank       (set_sbank),
        .set_last_iter   (set_last_iter),
        .set_shift       (set_shift),
        .set_length      (set_length),
        .set_take        (set_take),
        .set_done        (set_done),
        .bank_length0    (bank_length0),
        .bank_length1    (bank_length1),
        .bank_clear      (bank_clear),
        .bank_release    (bank_release),
        .cfg_start       (cfg_start),
        .cfg_done        (cfg_done),
        .cfg_timing_step (cfg_timing_step),
        .cfg_freq_step   (cfg_freq_step),
        .rd_valid        (rd_valid),
        .rd_read         (rd_read),
        .rd_bank         (rd_bank),
        .rd_addr         (rd_addr),
        .rd_first        (rd_first),
        .rd_last         (rd_last),
        .rd_symbol       (rd_symbol),
        .rd_search       (rd_search),
        .post_valid      (post_valid),
        .post_bank       (post_bank),
        .post_addr       (post_addr),
        .post_zero       (post_zero),
        .hyp_tap         (hyp_tap),
        .hyp_mu          (hyp_mu),
        .hyp_freq        (hyp_freq),
        .hyp_phase       (hyp_phase),
        .corr_valid      (corr_valid),
        .corr_i          (corr_i),
        .corr_q          (corr_q),
        .est_load        (est_load),
        .est_word        (est_word),
        .est_busy        (est_busy),
        .sym_credit      (sym_credit),
        .lane_clock_en   (lane_clock_en),
        .window_clock_en (window_clock_en),
        .iterations      (count_iterations)
    );

    output_stage u_output_stage (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .sym_in_valid(lane_sym_valid[0]),
        .sym_in_last (lane_sym_last[0]),
        .sym_in_data ({lane_sym_q[11:0], lane_sym_i[11:0]}),
        .est_load    (est_load),
        .est_word    (est_word),
        .est_busy    (est_busy),
        .sym_credit  (sym_credit),
        .sym_valid   (sym_valid),
        .sym_ready   (sym_ready),
        .sym_last    (sym_last),
        .sym_data    (sym_data),
        .est_valid   (est_valid),
        .est_ready   (est_ready),
        .est_data    (est_data)
    );

    config_fetch u_config_fetch (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .fetch_start (cfg_start),
        .fetch_done  (cfg_done),
        .timing_step (cfg_timing_step),
        .freq_step   (cfg_freq_step),
        .req         (cfg_req),
        .ack_async   (cfg_ack),
        .hold_async  (cfg_hold)
    );

    // status snapshot, one 16-bit counter per register from 0x10 up
    wire         sts_req;
    wire         sts_ack;
    wire [127:0] sts_hold;

    status_push u_status_push (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .status    ({count_iterations, count_posterior_drops,
                     count_sets_long, count_sets_short,
                     count_sets_waited, count_sets_empty,
                     count_sample_drops, count_bursts}),
        .req       (sts_req),
        .ack_async (sts_ack),
        .hold      (sts_hold)
    );

    // register ring
    wire  [7:0] reg_addr;
    wire        reg_read;
    wire [31:0] reg_rdata;
    wire        reg_write;
    wire [31:0] reg_wdata;

    ring_node u_ring_node (
        .clk            (ring_clk),
        .rst_n          (ring_core_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .reg_addr       (reg_addr),
        .reg_read       (reg_read),
        .reg_rdata      (reg_rdata),
        .reg_write      (reg_write),
        .reg_wdata      (reg_wdata)
    );

    register_file u_register_file (
        .clk            (ring_clk),
        .rst_n          (ring_core_rst_n),
        .reg_addr       (reg_addr),
        .reg_read       (reg_read),
        .reg_rdata      (reg_rdata),
        .reg_write      (reg_write),
        .reg_wdata      (reg_wdata),
        .cfg_req_async  (cfg_req),
        .cfg_ack        (cfg_ack),
        .cfg_hold       (cfg_hold),
        .sts_req_async  (sts_req),
        .sts_hold_async (sts_hold),
        .sts_ack        (sts_ack)
    );

endmodule
