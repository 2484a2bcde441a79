// Pass sequencer

module pass_sequencer #(
    parameter LANES = 4
) (
    input  wire                  clk,
    input  wire                  rst_n,

    input  wire                  set_valid,
    input  wire                  set_pbank,
    input  wire                  set_sbank,
    input  wire                  set_last_iter,
    input  wire            [1:0] set_shift,
    input  wire           [10:0] set_length,
    output reg                   set_take,
    output reg                   set_done,

    input  wire           [10:0] bank_length0,
    input  wire           [10:0] bank_length1,
    input  wire            [1:0] bank_clear,
    output reg             [1:0] bank_release,

    output reg                   cfg_start,
    input  wire                  cfg_done,
    input  wire            [6:0] cfg_timing_step,
    input  wire           [15:0] cfg_freq_step,

    output reg                   rd_valid,
    output reg                   rd_read,
    output reg                   rd_bank,
    output reg             [9:0] rd_addr,
    output reg                   rd_first,
    output reg                   rd_last,
    output reg                   rd_symbol,
    output reg                   rd_search,

    output reg                   post_valid,
    output reg                   post_bank,
    output reg             [9:0] post_addr,
    output reg                   post_zero,

    output reg   [4*LANES-1:0]   hyp_tap,
    output reg   [7*LANES-1:0]   hyp_mu,
    output reg  [16*LANES-1:0]   hyp_freq,
    output reg  [16*LANES-1:0]   hyp_phase,

    input  wire      [LANES-1:0] corr_valid,
    input  wire   [32*LANES-1:0] corr_i,
    input  wire   [32*LANES-1:0] corr_q,

    output reg                   est_load,
    output wire           [47:0] est_word,
    input  wire                  est_busy,
    input  wire                  sym_credit,

    output reg       [LANES-1:0] lane_clock_en,
    output reg                   window_clock_en,
    output reg            [15:0] iterations
);

    // three search passes with four lanes, two with six
    localparam [1:0] LAST_PASS = (LANES == 4) ? 2'd2 : 2'd1;

    // iteration states
    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] FETCH = 3'd1;
    localparam [2:0] SEARCH = 3'd2;
    localparam [2:0] WINNER = 3'd3;
    localparam [2:0] REDEMOD = 3'd4;

    // clock gates stay open this long after the last slot
    localparam [2:0] WINDOW_HOLD = 3'd6;
    localparam [4:0] LANE_HOLD = 5'd20;

    reg  [2:0] state;

    // the running iteration's set
    reg        iteration_pbank;
    reg        iteration_sbank;
    reg        iteration_last;
    reg  [1:0] iteration_shift;
    reg [10:0] iteration_length;
    reg [10:0] burst_length;
    reg [10:0] burst_last;

    // grid steps
    reg  [6:0] step_timing;
    reg [15:0] half_freq;
    reg [17:0] triple_freq;

    // the grid's three-half step is kept, so no hypothesis needs two adders in a row
    wire [15:0] fetched_half;

    assign fetched_half = cfg_freq_step >> ({1'b0, iteration_shift} + 3'd1);

    // slot counters
    reg  [1:0] pass;
    reg [10:0] slot;
    reg  [4:0] credits;

    // bank estimate
    wire  [9:0] estimate_tau;
    wire [15:0] estimate_freq;
    wire [15:0] estimate_phase;

    // re-demodulation lead (q + 2) >> 1 with q = tau >>> 7
    wire [2:0] redemod_q;
    wire       redemod_lead;

    // q is -2 to 1 for a held estimate, so the lead is 1 exactly when tau is not negative
    assign redemod_q = estimate_tau[9:7];
    assign redemod_lead = ~estimate_tau[9];

    // slot decode, with the pass's last slot kept in a register to shorten the issue path
    wire        searching;
    wire        redemodulating;
    wire [10:0] lead;
    reg  [10:0] last_slot;
    wire        slot_read;
    wire        slot_symbol;
    wire        slot_first;
    wire        slot_final;
    wire        issue;
    wire        take_credit;

    assign searching = (state == SEARCH);
    assign redemodulating = (state == REDEMOD);
    assign lead = redemodulating ? {10'd0, redemod_lead} : 11'd2;
    assign slot_read = (slot < burst_length);
    assign slot_symbol = (slot >= lead);
    assign slot_first = (slot == 11'd0);
    assign slot_final = (slot == last_slot);

    // a symbol slot of the re-demodulation pass needs a FIFO credit
    assign issue = searching | (redemodulating & (~slot_symbol | (credits != 5'd0)));
    assign take_credit = redemodulating & slot_symbol & (credits != 5'd0);

    // winner
    wire [3:0]  winner_index;
    wire [15:0] winner_angle;
    wire        winner_ready;
    wire [9:0]  winner_tau;
    wire [15:0] winner_freq;
    wire [9:0]  updated_tau;
    wire [15:0] updated_phase;
    wire        update;

    // timing estimate held within two samples
    assign updated_tau = ($signed(winner_tau) > 10'sd255) ? 10'd255 :
                         ($signed(winner_tau) < -10'sd256) ? 10'h300 :
                         winner_tau;
    assign updated_phase = estimate_phase + winner_angle;
    assign update = (state == WINNER) & winner_ready & ~est_busy;

    // iteration control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            set_take <= 1'b0;
            cfg_start <= 1'b0;
            est_load <= 1'b0;
            set_done <= 1'b0;
            bank_release <= 2'b00;
            iterations <= 16'd0;
            iteration_pbank <= 1'b0;
            iteration_sbank <= 1'b0;
            iteration_last <= 1'b0;
            iteration_shift <= 2'd0;
            iteration_length <= 11'd0;
            burst_length <= 11'd0;
            burst_last <= 11'd0;
            last_slot <= 11'd0;
            step_timing <= 7'd0;
            half_freq <= 16'd0;
            triple_freq <= 18'd0;
            pass <= 2'd0;
            slot <= 11'd0;
        end else begin
            set_take <= 1'b0;
            cfg_start <= 1'b0;
            est_load <= 1'b0;
            set_done <= 1'b0;
            bank_release <= 2'b00;
            case (state)
                IDLE: begin
                    if (set_valid) begin
                        set_take <= 1'b1;
                        cfg_start <= 1'b1;
                        iteration_pbank <= set_pbank;
                        iteration_sbank <= set_sbank;
                        iteration_last <= set_last_iter;
                        iteration_shift <= set_shift;
                        iteration_length <= set_length;
                        burst_length <= set_sbank ? bank_length1 : bank_length0;
                        state <= FETCH;
                    end
                end

                FETCH: begin
                    if (cfg_done) begin
                        step_timing <= cfg_timing_step >> iteration_shift;
                        half_freq <= fetched_half;
                        triple_freq <= {2'b00, fetched_half} + {1'b0, fetched_half, 1'b0};
                        burst_last <= burst_length - 11'd1;
                        last_slot <= burst_length + 11'd1;
                        pass <= 2'd0;
                        slot <= 11'd0;
                        state <= SEARCH;
                    end
                end

                SEARCH: begin
                    if (slot_final) begin
                        slot <= 11'd0;
                        pass <= pass + 2'd1;
                        if (pass == LAST_PASS) begin
                            state <= WINNER;
                        end
                    end else begin
                        slot <= slot + 11'd1;
                    end
                end

                WINNER: begin
                    if (update) begin
                        est_load <= 1'b1;
                        // The clamp keeps the winner's sign, so that sign picks the last slot without an adder.
                        last_slot <= winner_tau[9] ? burst_last : burst_length;
                        slot <= 11'd0;
                        state <= REDEMOD;
                    end
                end

                REDEMOD: begin
                    if (issue) begin
                        if (slot_final) begin
                            set_done <= 1'b1;
                            bank_release[iteration_sbank] <= iteration_last;
                            if (iterations != 16'hffff) begin
                                iterations <= iterations + 16'd1;
                            end
                            state <= IDLE;
                        end else begin
                            slot <= slot + 11'd1;
                        end
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // FIFO credits
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credits <= 5'd16;
        end else if (take_credit & ~sym_credit) begin
            credits <= credits - 5'd1;
        end else if (sym_credit & ~take_credit) begin
            credits <= credits + 5'd1;
        end
    end

    // slot issue, edge -1
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_valid <= 1'b0;
            rd_read <= 1'b0;
            rd_bank <= 1'b0;
            rd_addr <= 10'd0;
            rd_first <= 1'b0;
            rd_last <= 1'b0;
            rd_symbol <= 1'b0;
            rd_search <= 1'b0;
        end else begin
            rd_valid <= issue;
            if (issue) begin
                rd_read <= slot_read;
                rd_bank <= iteration_sbank;
                rd_addr <= slot[9:0];
                rd_first <= slot_first;
                rd_last <= slot_final;
                rd_symbol <= slot_symbol;
                rd_search <= searching;
            end
        end
    end

    // pass of the newest first slot
    reg [1:0] issued_pass;
    reg       issued_redemod;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issued_pass <= 2'd0;
            issued_redemod <= 1'b0;
        end else if (issue & slot_first) begin
            issued_pass <= pass;
            issued_redemod <= redemodulating;
        end
    end

    // hypotheses load while the first slot is on rd_* and hold past the lanes' load on win_load
    wire        hypothesis_load;
    wire  [3:0] redemod_tap;

    assign hypothesis_load = rd_valid & rd_first;
    assign redemod_tap = {2'b00, redemod_lead, 1'b0} + 4'd2 - {redemod_q[2], redemod_q};

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_hypothesis
            localparam [3:0] STRIDE = (LANES == 4) ? 4'd4 : 4'd6;
            localparam [3:0] OFFSET = lane;
            wire  [3:0] index;
            wire  [9:0] tau_h;
            wire [15:0] freq_h;
            wire  [3:0] search_tap;

            assign index = {2'b00, issued_pass} * STRIDE + OFFSET;

            hypothesis_grid u_grid (
                .index       (index),
                .tau         (estimate_tau),
                .freq        (estimate_freq),
                .step_timing (step_timing),
                .half_freq   (half_freq),
                .triple_freq (triple_freq),
                .tau_h       (tau_h),
                .freq_h      (freq_h)
            );

            // search lead 2 gives a tap base of 6 - q
            assign search_tap = 4'd6 - {tau_h[9], tau_h[9:7]};

            // only lane 0 runs the re-demodulation pass
            always @(posedge clk) begin
                if (hypothesis_load) begin
                    if (issued_redemod && (lane == 0)) begin
                        hyp_tap[4*lane +: 4] <= redemod_tap;
                        hyp_mu[7*lane +: 7] <= estimate_tau[6:0];
                        hyp_freq[16*lane +: 16] <= estimate_freq;
                    end else begin
                        hyp_tap[4*lane +: 4] <= search_tap;
                        hyp_mu[7*lane +: 7] <= tau_h[6:0];
                        hyp_freq[16*lane +: 16] <= freq_h;
                    end
                    hyp_phase[16*lane +: 16] <= estimate_phase;
                end
            end
        end
    endgenerate

    // expected-symbol requests travel eight stages to edge 8
    reg [7:0] delay_valid;
    reg [7:0] delay_first;
    reg [7:0] delay_symbol;
    reg [10:0] next_symbol;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_valid <= 8'd0;
            delay_first <= 8'd0;
            delay_symbol <= 8'd0;
        end else begin
            delay_valid <= {delay_valid[6:0], rd_valid & rd_search};
            delay_first <= {delay_first[6:0], rd_first};
            delay_symbol <= {delay_symbol[6:0], rd_symbol};
        end
    end

    // posterior read, edge 8
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            post_valid <= 1'b0;
            post_bank <= 1'b0;
            post_addr <= 10'd0;
            post_zero <= 1'b0;
            next_symbol <= 11'd0;
        end else begin
            post_valid <= delay_valid[7] & delay_symbol[7];
            post_bank <= iteration_pbank;
            post_addr <= next_symbol[9:0];
            post_zero <= (next_symbol >= iteration_length);
            if (delay_valid[7] & delay_first[7]) begin
                next_symbol <= 11'd0;
            end else if (delay_valid[7] & delay_symbol[7]) begin
                next_symbol <= next_symbol + 11'd1;
            end
        end
    end

    // correlations to the CORDIC in hypothesis order
    wire        queue_valid;
    wire [23:0] queue_x;
    wire [23:0] queue_y;

    correlation_queue #(
        .LANES (LANES)
    ) u_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (set_take),
        .corr_valid (corr_valid),
        .corr_i     (corr_i),
        .corr_q     (corr_q),
        .out_valid  (queue_valid),
        .out_x      (queue_x),
        .out_y      (queue_y)
    );

    wire        cordic_valid;
    wire [23:0] cordic_magnitude;
    wire [15:0] cordic_angle;

    cordic_vectoring u_cordic (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (queue_valid),
        .in_x      (queue_x),
        .in_y      (queue_y),
        .out_valid (cordic_valid),
        .magnitude (cordic_magnitude),
        .angle     (cordic_angle)
    );

    argmax u_argmax (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (set_take),
        .in_valid     (cordic_valid),
        .in_magnitude (cordic_magnitude),
        .in_angle     (cordic_angle),
        .best_index   (winner_index),
        .best_angle   (winner_angle),
        .done         (winner_ready)
    );

    hypothesis_grid u_winner_grid (
        .index       (winner_index),
        .tau         (estimate_tau),
        .freq        (estimate_freq),
        .step_timing (step_timing),
        .half_freq   (half_freq),
        .triple_freq (triple_freq),
        .tau_h       (winner_tau),
        .freq_h      (winner_freq)
    );

    // estimates
    estimate_store u_estimates (
        .clk         (clk),
        .rst_n       (rst_n),
        .clear       (bank_clear),
        .write       (update),
        .write_bank  (iteration_sbank),
        .write_tau   (updated_tau),
        .write_freq  (winner_freq),
        .write_phase (updated_phase),
        .read_bank   (iteration_sbank),
        .tau         (estimate_tau),
        .freq        (estimate_freq),
        .phase       (estimate_phase)
    );

    // estimate word, read back from the store in the est_load cycle
    assign est_word = {winner_index, iteration_last, iteration_sbank, estimate_phase, estimate_freq, estimate_tau};

    // clock enables
    reg [2:0] window_hold;
    reg [4:0] lane_hold;
    reg [4:0] search_hold;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_hold <= 3'd0;
            lane_hold <= 5'd0;
            search_hold <= 5'd0;
            // Open the gates in reset, so the gated marker flops see clock edges while reset is low.
            // A simulation that starts with the reset already low gives their asynchronous reset no edge.
            window_clock_en <= 1'b1;
            lane_clock_en <= {LANES{1'b1}};
        end else begin
            if (issue) begin
                window_hold <= WINDOW_HOLD;
                lane_hold <= LANE_HOLD;
            end else begin
                if (window_hold != 3'd0) begin
                    window_hold <= window_hold - 3'd1;
                end
                if (lane_hold != 5'd0) begin
                    lane_hold <= lane_hold - 5'd1;
                end
            end
            if (issue & searching) begin
                search_hold <= LANE_HOLD;
            end else if (search_hold != 5'd0) begin
                search_hold <= search_hold - 5'd1;
            end
            window_clock_en <= issue | (window_hold != 3'd0);
            lane_clock_en <= {{(LANES-1){issue & searching | (search_hold != 5'd0)}}, issue | (lane_hold != 5'd0)};
        end
    end

endmodule
