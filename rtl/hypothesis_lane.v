// Hypothesis lane

module hypothesis_lane (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        win_load,
    input  wire        win_valid,
    input  wire        win_first,
    input  wire        win_last,
    input  wire        win_symbol,
    input  wire        win_search,
    input  wire [79:0] win_i,
    input  wire [79:0] win_q,

    input  wire  [3:0] hyp_tap,
    input  wire  [6:0] hyp_mu,
    input  wire [15:0] hyp_freq,
    input  wire [15:0] hyp_phase,

    input  wire  [7:0] exp_i,
    input  wire  [7:0] exp_q,

    output wire        sym_valid,
    output wire        sym_last,
    output wire [11:0] sym_i,
    output wire [11:0] sym_q,

    output wire        corr_valid,
    output wire [31:0] corr_i,
    output wire [31:0] corr_q
);

    // slot markers, stages 3 to 11
    reg [11:3] valid;
    reg [11:3] first;
    reg [11:3] last;
    reg [11:3] symbol;
    reg [11:3] search;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 9'd0;
            first <= 9'd0;
            last <= 9'd0;
            symbol <= 9'd0;
            search <= 9'd0;
        end else begin
            valid <= {valid[10:3], win_valid};
            first <= {first[10:3], win_first};
            last <= {last[10:3], win_last};
            symbol <= {symbol[10:3], win_symbol};
            search <= {search[10:3], win_search};
        end
    end

    // Load the pass's hypothesis one cycle before its first slot reaches the window, so the tap select needs no bypass.
    reg   [3:0] tap_held;
    reg   [6:0] mu_held;
    reg  [15:0] freq_held;
    reg  [15:0] phase_held;

    always @(posedge clk) begin
        if (win_load) begin
            tap_held <= hyp_tap;
            mu_held <= hyp_mu;
            freq_held <= hyp_freq;
            phase_held <= hyp_phase;
        end
    end

    // The copies below follow every slot, so each stage sees its own pass's values however short the passes are.
    reg  [6:0] mu_3;
    reg  [6:0] mu_4;
    reg  [6:0] mu_5;
    reg  [6:0] mu_6;
    reg  [6:0] mu_7;
    reg [15:0] freq_3;
    reg [15:0] freq_4;
    reg [15:0] freq_5;
    reg [15:0] freq_6;
    reg [15:0] freq_7;
    reg [15:0] phase_3;
    reg [15:0] phase_4;
    reg [15:0] phase_5;
    reg [15:0] phase_6;
    reg [15:0] phase_7;

    always @(posedge clk) begin
        mu_3 <= mu_held;
        mu_4 <= mu_3;
        mu_5 <= mu_4;
        mu_6 <= mu_5;
        mu_7 <= mu_6;
        freq_3 <= freq_held;
        freq_4 <= freq_3;
        freq_5 <= freq_4;
        freq_6 <= freq_5;
        freq_7 <= freq_6;
        phase_3 <= phase_held;
        phase_4 <= phase_3;
        phase_5 <= phase_4;
        phase_6 <= phase_5;
        phase_7 <= phase_6;
    end

    // tap select
    wire [6:0] tap_offset;

    assign tap_offset = {tap_held, 3'd0};

    // x_m1 = S[tap_base] down to x_2 = S[tap_base - 3]
    wire [31:0] taps_i;
    wire [31:0] taps_q;

    assign taps_i = win_i[tap_offset - 7'd24 +: 32];
    assign taps_q = win_q[tap_offset - 7'd24 +: 32];

    // interpolators, y at edge 9
    wire [9:0] y_i;
    wire [9:0] y_q;

    farrow_interpolator u_farrow_i (
        .clk       (clk),
        .tap_m1    (taps_i[31:24]),
        .tap_0     (taps_i[23:16]),
        .tap_1     (taps_i[15:8]),
        .tap_2     (taps_i[7:0]),
        .mu_first  (mu_3),
        .mu_second (mu_5),
        .mu_third  (mu_7),
        .y         (y_i)
    );

    farrow_interpolator u_farrow_q (
        .clk       (clk),
        .tap_m1    (taps_q[31:24]),
        .tap_0     (taps_q[23:16]),
        .tap_1     (taps_q[15:8]),
        .tap_2     (taps_q[7:0]),
        .mu_first  (mu_3),
        .mu_second (mu_5),
        .mu_third  (mu_7),
        .y         (y_q)
    );

    // phase index at edge 8
    wire [7:0] phase_index;

    phase_accumulator u_phase (
        .clk    (clk),
        .valid  (valid[7]),
        .first  (first[7]),
        .symbol (symbol[7]),
        .phase  (phase_7),
        .freq   (freq_7),
        .index  (phase_index)
    );

    // sine and cosine at edge 9
    wire [9:0] cosine;
    wire [9:0] sine;

    sincos_table u_sincos (
        .clk    (clk),
        .index  (phase_index),
        .cosine (cosine),
        .sine   (sine)
    );

    // soft symbol at edge 11
    wire [11:0] soft_i;
    wire [11:0] soft_q;

    derotator u_derotator (
        .clk    (clk),
        .y_i    (y_i),
        .y_q    (y_q),
        .cosine (cosine),
        .sine   (sine),
        .soft_i (soft_i),
        .soft_q (soft_q)
    );

    // soft symbols of a re-demodulation pass
    assign sym_valid = valid[11] & symbol[11] & ~search[11];
    assign sym_last = valid[11] & symbol[11] & ~search[11] & last[11];
    assign sym_i = soft_i;
    assign sym_q = soft_q;

    // correlation of a search pass, dumped at edge 16
    correlator u_correlator (
        .clk        (clk),
        .rst_n      (rst_n),
        .valid      (valid[11]),
        .first      (first[11]),
        .last       (last[11]),
        .symbol     (symbol[11]),
        .search     (search[11]),
        .soft_i     (soft_i),
        .soft_q     (soft_q),
        .exp_i      (exp_i),
        .exp_q      (exp_q),
        .corr_valid (corr_valid),
        .corr_i     (corr_i),
        .corr_q     (corr_q)
    );

endmodule
