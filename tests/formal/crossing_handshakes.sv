// Crossing handshake properties

module crossing_handshakes (
    input  wire         clk,
    input  wire         ring_clk,
    input  wire         rst_n,
    input  wire         ring_rst_n,
    input  wire         fetch_start,
    input  wire [127:0] status,
    input  wire   [7:0] reg_addr,
    input  wire         reg_read,
    input  wire         reg_write,
    input  wire  [31:0] reg_wdata
);

    // units under test
    wire         fetch_done;
    wire   [6:0] timing_step;
    wire  [15:0] freq_step;
    wire         cfg_req;
    wire         cfg_ack;
    wire  [22:0] cfg_hold;
    wire         sts_req;
    wire         sts_ack;
    wire [127:0] sts_hold;
    wire  [31:0] reg_rdata;

    config_fetch u_config_fetch (
        .clk         (clk),
        .rst_n       (rst_n),
        .fetch_start (fetch_start),
        .fetch_done  (fetch_done),
        .timing_step (timing_step),
        .freq_step   (freq_step),
        .req         (cfg_req),
        .ack_async   (cfg_ack),
        .hold_async  (cfg_hold)
    );

    status_push u_status_push (
        .clk       (clk),
        .rst_n     (rst_n),
        .status    (status),
        .req       (sts_req),
        .ack_async (sts_ack),
        .hold      (sts_hold)
    );

    register_file u_register_file (
        .clk            (ring_clk),
        .rst_n          (ring_rst_n),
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

    // past values on the global clock
    reg         initial_step = 1'b1;
    reg         past_clk;
    reg         past_ring_clk;
    reg         past_rst_n;
    reg         past_ring_rst_n;
    reg [127:0] past_sts_hold;
    reg  [22:0] past_cfg_hold;
    reg         past_sts_ack;

    wire clk_rise = clk & ~past_clk;
    wire ring_rise = ring_clk & ~past_ring_clk;
    wire sts_hold_changed = sts_hold != past_sts_hold;
    wire cfg_hold_changed = cfg_hold != past_cfg_hold;

    // edges at which a word is taken across
    // The ring side copies the status word at the edge where its
    // acknowledge rises, and the core captures the configuration word at
    // the edge where it raises fetch_done.
    wire ring_capture = ring_rise & sts_ack & ~past_sts_ack;
    wire core_capture = clk_rise & fetch_done;

    // changes of each word since the receiver's previous edge
    reg  sts_dirty;
    reg  cfg_dirty;

    // clock ratio and reset lengths from the specification
    reg [2:0] core_rises;
    reg [2:0] ring_rises_in_core_reset;
    reg [2:0] ring_rises_in_ring_reset;

    always @($global_clock) begin
        initial_step <= 1'b0;
        past_clk <= clk;
        past_ring_clk <= ring_clk;
        past_rst_n <= rst_n;
        past_ring_rst_n <= ring_rst_n;
        past_sts_hold <= sts_hold;
        past_cfg_hold <= cfg_hold;
        past_sts_ack <= sts_ack;

        if (ring_rise) begin
            sts_dirty <= sts_hold_changed;
        end else begin
            sts_dirty <= sts_dirty | sts_hold_changed;
        end
        if (clk_rise) begin
            cfg_dirty <= cfg_hold_changed;
        end else begin
            cfg_dirty <= cfg_dirty | cfg_hold_changed;
        end

        if (ring_rise) begin
            core_rises <= 3'd0;
        end else if (clk_rise && core_rises != 3'd7) begin
            core_rises <= core_rises + 3'd1;
        end
        if (rst_n) begin
            ring_rises_in_core_reset <= 3'd0;
        end else if (ring_rise && ring_rises_in_core_reset != 3'd7) begin
            ring_rises_in_core_reset <= ring_rises_in_core_reset + 3'd1;
        end
        if (ring_rst_n) begin
            ring_rises_in_ring_reset <= 3'd0;
        end else if (ring_rise && ring_rises_in_ring_reset != 3'd7) begin
            ring_rises_in_ring_reset <= ring_rises_in_ring_reset + 3'd1;
        end
    end

    always @(*) begin
        // start both domains in reset
        if (initial_step) begin
            assume (!rst_n && !ring_rst_n && !clk && !ring_clk);
            assume (sts_dirty && cfg_dirty);
            assume (ring_rises_in_core_reset == 3'd0 && ring_rises_in_ring_reset == 3'd0 && core_rises == 3'd0);
        end

        // keep the core clock at least twice as fast as the ring clock
        if (!initial_step && ring_rise) begin
            assume (core_rises >= 3'd2);
        end

        // hold each reset for its minimum length in ring clock edges
        if (!initial_step && rst_n && !past_rst_n) begin
            assume (ring_rises_in_core_reset >= 3'd5);
        end
        if (!initial_step && ring_rst_n && !past_ring_rst_n) begin
            assume (ring_rises_in_ring_reset >= 3'd4);
        end

        // release resets away from their own clock edges
        if (!initial_step && clk_rise) begin
            assume (rst_n == past_rst_n || !rst_n);
        end
        if (!initial_step && ring_rise) begin
            assume (ring_rst_n == past_ring_rst_n || !ring_rst_n);
        end

        // status word stable for a whole ring cycle before its capture
        if (!initial_step && ring_capture) begin
            assert (!sts_dirty && !sts_hold_changed);
        end

        // configuration word stable for a whole core cycle before its capture
        if (!initial_step && core_capture) begin
            assert (!cfg_dirty && !cfg_hold_changed);
        end

        // show that both captures happen
        if (!initial_step) begin
            cover (ring_capture);
            cover (core_capture);
        end
    end

endmodule
