// Bukhara-TRE top-level testbench

module bukhara_tre_tb;

    // array sizes
    localparam MAX_SMP = 16384;
    localparam MAX_LLR = 16384;
    localparam MAX_SYM = 16384;
    localparam MAX_EST = 256;
    localparam MAX_RING = 256;
    localparam MAX_STATUS = 256;
    localparam MAX_SETS = 1024;
    localparam RING_SLOTS = 65536;

    // register addresses
    localparam [7:0] ADDR_ID = 8'h00;
    localparam [7:0] ADDR_TIMING_STEP = 8'h01;
    localparam [7:0] ADDR_FREQ_STEP = 8'h02;
    localparam [7:0] ADDR_SCRATCH = 8'h03;
    localparam [7:0] ADDR_BURSTS = 8'h10;
    localparam [7:0] ADDR_SAMPLE_DROPS = 8'h11;
    localparam [7:0] ADDR_ITERATIONS = 8'h17;
    localparam [31:0] ID_VALUE = 32'h54524531;

    // minimum reset lengths from the specification
    localparam real RING_PERIOD_NS = 50.0;
    localparam real RING_RESET_NS = 200.0;

    // run options
    string case_name;
    string test_name;
    string ring_case;
    real period_ns;
    int seed;
    int idle_pct;
    int sym_duty;
    int est_duty;
    int est_stall;
    int sym_run;
    int gap_window;
    int sweep;
    int watchdog_cycles;
    int max_errors = 20;
    longint max_cycles;
    int smp_limit;
    int llr_limit;
    int sym_limit;
    int est_limit;
    bit prefix_mode;

    // case contents
    logic [60:0] smp_mem [0:MAX_SMP-1];
    logic [44:0] llr_mem [0:MAX_LLR-1];
    logic [24:0] sym_mem [0:MAX_SYM-1];
    logic [47:0] est_mem [0:MAX_EST-1];
    logic [39:0] ring_mem [0:MAX_RING-1];
    logic [39:0] status_mem [0:MAX_STATUS-1];
    logic [31:0] meta_mem [0:7];
    int smp_total;
    int llr_total;
    int sym_total;
    int est_total;
    int ring_total;
    int status_total;

    // ports
    reg         clk;
    reg         rst_n;
    reg         smp_valid;
    wire        smp_ready;
    reg         smp_first;
    reg         smp_last;
    reg  [31:0] smp_data;
    reg         llr_valid;
    wire        llr_ready;
    reg         llr_first;
    reg         llr_last;
    reg  [15:0] llr_data;
    wire        sym_valid;
    reg         sym_ready;
    wire        sym_last;
    wire [23:0] sym_data;
    wire        est_valid;
    reg         est_ready;
    wire [47:0] est_data;
    reg         ring_clk;
    reg         ring_rst_n;
    reg         ring_in_valid;
    reg   [7:0] ring_in_data;
    wire        ring_out_valid;
    wire  [7:0] ring_out_data;
    reg         test_mode;
    reg         scan_en;
    reg   [7:0] scan_in;
    wire  [7:0] scan_out;

    bukhara_tre dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .smp_valid      (smp_valid),
        .smp_ready      (smp_ready),
        .smp_first      (smp_first),
        .smp_last       (smp_last),
        .smp_data       (smp_data),
        .llr_valid      (llr_valid),
        .llr_ready      (llr_ready),
        .llr_first      (llr_first),
        .llr_last       (llr_last),
        .llr_data       (llr_data),
        .sym_valid      (sym_valid),
        .sym_ready      (sym_ready),
        .sym_last       (sym_last),
        .sym_data       (sym_data),
        .est_valid      (est_valid),
        .est_ready      (est_ready),
        .est_data       (est_data),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // failure reporting
    int errors = 0;
    bit finishing = 0;

    task automatic fail(input string message);
        errors++;
        $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
        if (errors >= max_errors && !finishing) begin
            finishing = 1;
            $display("too many errors, stopping");
            $display("BENCH FAIL: %0d errors", errors);
            $finish;
        end
    endtask

    // xorshift random numbers, one state per process
    function automatic int unsigned next_random(input int unsigned state);
        int unsigned value;
        value = state;
        value ^= value << 13;
        value ^= value >> 17;
        value ^= value << 5;
        return value;
    endfunction

    // one random stream per process, in an array so that no stream is taken for a local variable
    localparam STREAM_SAMPLE = 0;
    localparam STREAM_POSTERIOR = 1;
    localparam STREAM_READY = 2;
    localparam STREAM_RING = 3;
    localparam STREAM_MAIN = 4;
    int unsigned random_state [0:4];

    function automatic int unsigned draw_random(input int stream);
        random_state[stream] = next_random(random_state[stream]);
        return random_state[stream];
    endfunction

    function automatic int unsigned seed_state(input int unsigned salt);
        int unsigned state;
        state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B) ^ (salt * 32'hC2B2AE35);
        if (state == 0)
            state = 1;
        repeat (4)
            state = next_random(state);
        return state;
    endfunction

    // core clock at the run's period
    initial begin
        clk = 0;
        #1;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // ring clock, asynchronous, with a phase that no core edge shares
    real ring_phase_ns;
    initial begin
        ring_clk = 0;
        #1;
        #(ring_phase_ns);
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
    end

    // test inputs in functional mode
    initial begin
        test_mode = 0;
        scan_en = 0;
        scan_in = 0;
    end

    // core side: cycle count, reset view, link control

    longint cycle = 0;
    longint last_progress = 0;
    reg rst_n_prev = 0;

    // written only by the main sequence
    int epoch = 0;
    bit run_links = 0;
    bit llr_hold = 0;
    bit force_now = 0;
    bit ignore_gates = 0;
    int smp_from = 0;
    int smp_to = 0;
    int llr_from = 0;
    int llr_to = 0;
    int sym_to = 0;
    int est_to = 0;

    // transfer counts since the epoch started
    int smp_acc = 0;
    int llr_acc = 0;
    int sym_acc = 0;
    int est_acc = 0;
    int smp_idx = 0;
    int llr_idx = 0;
    int llr_sets = 0;
    longint llr_last_cycle [0:MAX_SETS-1];

    always @(posedge clk) begin
        cycle <= cycle + 1;
        rst_n_prev <= rst_n;
        if ((smp_valid && smp_ready) || (llr_valid && llr_ready) || (sym_valid && sym_ready) || (est_valid && est_ready)
            || ring_out_valid)
            last_progress <= cycle;
        if (cycle - last_progress > watchdog_cycles)
            watchdog_trip($sformatf("no transfer for %0d cycles", watchdog_cycles));
        if (cycle > max_cycles)
            watchdog_trip($sformatf("run longer than %0d cycles", max_cycles));
    end

    task automatic watchdog_trip(input string message);
        fail($sformatf("watchdog: %s (case %s, samples %0d/%0d, posteriors %0d/%0d, symbols %0d/%0d, estimates %0d/%0d)",
                       message, case_name, smp_idx, smp_to, llr_idx, llr_to, sym_acc, sym_to, est_acc, est_to));
        finishing = 1;
        $display("BENCH FAIL: %0d errors", errors);
        $finish;
    endtask

    // open gate of a case beat
    function automatic bit gate_open(input [2:0] kind, input [15:0] count, input int own_smp, input int own_llr);
        case (kind)
            3'd0: return 1;
            3'd1: return est_acc >= count;
            3'd2: return sym_acc >= count;
            3'd3: return own_smp >= count;
            3'd4: return own_llr >= count;
            default: return 0;
        endcase
    endfunction

    // sample link driver

    int smp_epoch = 0;
    int smp_waited = 0;
    int smp_extra = -1;
    bit smp_now = 0;

    always @(posedge clk) begin : sample_driver
        int next_idx;
        int next_acc;
        logic [60:0] beat;
        bit accepted;
        bit present;
        int unsigned draw;
        accepted = smp_valid && smp_ready;
        present = 0;
        if (smp_epoch != epoch) begin
            smp_epoch <= epoch;
            smp_idx <= smp_from;
            smp_acc <= 0;
            smp_waited <= 0;
            smp_extra <= -1;
            // present the epoch's first beat at once when asked
            if (force_now && run_links && smp_from < smp_to) begin
                beat = smp_mem[smp_from];
                present = 1;
            end
        end else begin
            next_idx = smp_idx + (accepted ? 1 : 0);
            next_acc = smp_acc + (accepted ? 1 : 0);
            if (accepted) begin
                smp_idx <= next_idx;
                smp_acc <= next_acc;
            end
            if (smp_valid && !accepted) begin
                // hold the beat until it transfers
                beat = {27'd0, smp_first, smp_last, smp_data};
                present = 1;
            end else if (run_links && next_idx < smp_to) begin
                beat = smp_mem[next_idx];
                if (!ignore_gates && !gate_open(beat[60:58], beat[57:42], next_acc, llr_acc)) begin
                    smp_waited <= 0;
                end else if (!ignore_gates && smp_waited < int'(beat[41:34])) begin
                    smp_waited <= smp_waited + 1;
                end else if (smp_extra < 0 && idle_pct > 0 && (draw_random(STREAM_SAMPLE) % 100) < idle_pct) begin
                    draw = draw_random(STREAM_SAMPLE);
                    smp_extra <= int'(draw % 8);
                end else if (smp_extra > 0) begin
                    smp_extra <= smp_extra - 1;
                end else begin
                    present = 1;
                    smp_waited <= 0;
                    smp_extra <= -1;
                end
            end
        end

        // the beat, or junk with valid low
        smp_valid <= present;
        if (present) begin
            smp_data <= beat[31:0];
            smp_last <= beat[32];
            smp_first <= beat[33];
        end else begin
            draw = draw_random(STREAM_SAMPLE);
            smp_data <= draw;
            smp_first <= draw[3];
            smp_last <= draw[7];
        end
    end

    // posterior link driver

    int llr_epoch = 0;
    int llr_waited = 0;
    int llr_extra = -1;

    always @(posedge clk) begin : posterior_driver
        int next_idx;
        int next_acc;
        logic [44:0] beat;
        bit accepted;
        bit present;
        int unsigned draw;
        accepted = llr_valid && llr_ready;
        present = 0;
        if (llr_epoch != epoch) begin
            llr_epoch <= epoch;
            llr_idx <= llr_from;
            llr_acc <= 0;
            llr_sets <= 0;
            llr_waited <= 0;
            llr_extra <= -1;
        end else begin
            next_idx = llr_idx + (accepted ? 1 : 0);
            next_acc = llr_acc + (accepted ? 1 : 0);
            if (accepted) begin
                llr_idx <= next_idx;
                llr_acc <= next_acc;
                if (llr_last) begin
                    if (llr_sets < MAX_SETS)
                        llr_last_cycle[llr_sets] <= cycle;
                    llr_sets <= llr_sets + 1;
                end
            end
            if (llr_valid && !accepted) begin
                // hold the beat until it transfers
                beat = {27'd0, llr_first, llr_last, llr_data};
                present = 1;
            end else if (run_links && !llr_hold && next_idx < llr_to) begin
                beat = llr_mem[next_idx];
                if (!ignore_gates && !gate_open(beat[44:42], beat[41:26], smp_acc, next_acc)) begin
                    llr_waited <= 0;
                end else if (!ignore_gates && llr_waited < int'(beat[25:18])) begin
                    llr_waited <= llr_waited + 1;
                end else if (llr_extra < 0 && idle_pct > 0 && (draw_random(STREAM_POSTERIOR) % 100) < idle_pct) begin
                    draw = draw_random(STREAM_POSTERIOR);
                    llr_extra <= int'(draw % 8);
                end else if (llr_extra > 0) begin
                    llr_extra <= llr_extra - 1;
                end else begin
                    present = 1;
                    llr_waited <= 0;
                    llr_extra <= -1;
                end
            end
        end

        // the beat, or junk with valid low
        llr_valid <= present;
        if (present) begin
            llr_data <= beat[15:0];
            llr_last <= beat[16];
            llr_first <= beat[17];
        end else begin
            draw = draw_random(STREAM_POSTERIOR);
            llr_data <= draw[15:0];
            llr_first <= draw[19];
            llr_last <= draw[23];
        end
    end

    // ready inputs of the output links

    int sym_hold_left = 0;
    int stall_count = 0;
    bit stall_done = 0;
    bit stall_active = 0;
    int stall_epoch = 0;

    always @(posedge clk) begin : ready_driver
        int unsigned draw;

        // sym_ready holds each random level for 1 to sym_run cycles
        if (sym_hold_left > 0) begin
            sym_hold_left <= sym_hold_left - 1;
        end else begin
            draw = draw_random(STREAM_READY) % 100;
            sym_ready <= draw < sym_duty;
            if (sym_run > 1)
                sym_hold_left <= int'(draw_random(STREAM_READY) % sym_run);
        end

        // hold est_ready low for est_stall cycles from the first estimate word
        if (stall_epoch != epoch) begin
            stall_epoch <= epoch;
            stall_count <= 0;
            stall_done <= 0;
            stall_active <= 0;
        end
        if (est_stall > 0 && !stall_done) begin
            est_ready <= 0;
            if (est_valid || stall_active) begin
                stall_active <= 1;
                stall_count <= stall_count + 1;
            end
            if (stall_count + 1 >= est_stall) begin
                stall_done <= 1;
                stall_active <= 0;
                $display("estimate stall of %0d cycles ends at cycle %0d with %0d words and %0d soft symbols accepted",
                         est_stall, cycle, est_acc, sym_acc);
            end
        end else begin
            draw = draw_random(STREAM_READY) % 100;
            est_ready <= draw < est_duty;
        end
    end

    // output monitors

    int mon_epoch = 0;
    int sym_iteration = 0;
    bit sym_in_burst = 0;
    int ready_run = 0;
    longint gap_checks = 0;
    longint sym_stalls = 0;
    longint est_stalls = 0;
    longint previous_end = 0;
    int figure_max = 0;
    int figure_count = 0;
    bit report_figure = 0;
    reg sym_pending = 0;
    reg [24:0] sym_held;
    reg est_pending = 0;
    reg [47:0] est_held;

    function automatic string symbol_text(input [24:0] word);
        return $sformatf("I %0d Q %0d last %0d", $signed(word[11:0]), $signed(word[23:12]), word[24]);
    endfunction

    function automatic string estimate_text(input [47:0] word);
        return $sformatf("tau %0d freq %0d phase %0d bank %0d last %0d winner %0d",
                         $signed(word[9:0]), $signed(word[25:10]), word[41:26], word[42], word[43], word[47:44]);
    endfunction

    always @(posedge clk) begin : output_monitor
        bit core_up;
        int figure;
        longint start;
        core_up = rst_n && rst_n_prev;

        if (mon_epoch != epoch) begin
            mon_epoch <= epoch;
            sym_acc <= 0;
            est_acc <= 0;
            sym_iteration <= 0;
            sym_in_burst <= 0;
            previous_end <= 0;
        end else begin
            // no transfer while the core is in reset
            if (!rst_n && !rst_n_prev && (smp_ready || llr_ready || sym_valid || est_valid))
                fail($sformatf("core in reset but smp_ready %0d llr_ready %0d sym_valid %0d est_valid %0d",
                               smp_ready, llr_ready, sym_valid, est_valid));

            // held outputs stay unchanged until accepted
            if (core_up && sym_pending && !(sym_valid && {sym_last, sym_data} == sym_held))
                fail($sformatf("soft symbol %0d changed or withdrew before acceptance", sym_acc));
            if (core_up && est_pending && !(est_valid && est_data == est_held))
                fail($sformatf("estimate word %0d changed or withdrew before acceptance", est_acc));

            // soft symbols in order
            if (sym_valid && sym_ready) begin
                if (sym_acc >= sym_to)
                    fail($sformatf("case %s: unexpected soft symbol %0d (%s), only %0d expected",
                                   case_name, sym_acc, symbol_text({sym_last, sym_data}), sym_to));
                else if ({sym_last, sym_data} !== sym_mem[sym_acc])
                    fail($sformatf("case %s: soft symbol %0d expected %s got %s", case_name, sym_acc,
                                   symbol_text(sym_mem[sym_acc]), symbol_text({sym_last, sym_data})));
                if (est_acc + (est_valid ? 1 : 0) <= sym_iteration)
                    fail($sformatf("soft symbol %0d of iteration %0d came before that iteration's estimate word",
                                   sym_acc, sym_iteration));
                sym_acc <= sym_acc + 1;
                sym_in_burst <= !sym_last;
                if ((sym_acc + 1) % 1024 == 0)
                    $display("progress: %0d of %0d soft symbols at cycle %0d", sym_acc + 1, sym_to, cycle);
                if (sym_last) begin
                    sym_iteration <= sym_iteration + 1;
                    previous_end <= cycle;
                    if (report_figure && sym_iteration < llr_sets) begin
                        start = llr_last_cycle[sym_iteration];
                        if (previous_end > start)
                            start = previous_end;
                        figure = int'(cycle - start);
                        $display("iteration %0d cycles %0d (from cycle %0d to %0d)", sym_iteration, figure, start + 1, cycle);
                        if (figure > figure_max)
                            figure_max <= figure;
                        figure_count <= figure_count + 1;
                    end
                end
            end

            // estimate words in order
            if (est_valid && est_ready) begin
                if (est_acc >= est_to)
                    fail($sformatf("case %s: unexpected estimate word %0d (%s), only %0d expected",
                                   case_name, est_acc, estimate_text(est_data), est_to));
                else if (est_data !== est_mem[est_acc])
                    fail($sformatf("case %s: estimate word %0d expected %s got %s", case_name, est_acc,
                                   estimate_text(est_mem[est_acc]), estimate_text(est_data)));
                else
                    $display("estimate word %0d matches: %s", est_acc, estimate_text(est_data));
                est_acc <= est_acc + 1;
            end

            // one soft symbol a cycle inside a burst once sym_ready has been high long enough
            // The FIFO's 16 entries cover the 15-cycle credit loop, so after gap_window cycles of sym_ready
            // the FIFO cannot run dry unless the sequencer skipped an issue slot.
            if (core_up && sym_in_burst && sym_ready && ready_run >= gap_window) begin
                gap_checks <= gap_checks + 1;
                if (!sym_valid)
                    fail($sformatf("soft-symbol gap after symbol %0d with sym_ready high for %0d cycles", sym_acc, ready_run));
            end
        end

        if (!core_up)
            sym_in_burst <= 0;
        ready_run <= sym_ready ? ready_run + 1 : 0;
        if (sym_valid && !sym_ready)
            sym_stalls <= sym_stalls + 1;
        if (est_valid && !est_ready)
            est_stalls <= est_stalls + 1;
        sym_pending <= core_up && sym_valid && !sym_ready;
        sym_held <= {sym_last, sym_data};
        est_pending <= core_up && est_valid && !est_ready;
        est_held <= est_data;
    end

    // ring side: byte driver, output log, pass-through check

    longint ring_cycle = 0;
    reg [8:0] tx_queue [0:RING_SLOTS-1];
    longint tx_cycle [0:RING_SLOTS-1];
    int tx_head = 0;
    int tx_tail = 0;
    reg [8:0] rx_log [0:RING_SLOTS-1];
    reg [8:0] in_log [0:RING_SLOTS-1];
    reg ring_rst_prev = 0;
    int ring_quiet = 0;
    bit ring_seen_low = 0;

    always @(posedge ring_clk) begin : ring_driver
        longint here;
        int unsigned draw;
        here = ring_cycle + 1;
        ring_cycle <= here;
        ring_rst_prev <= ring_rst_n;

        // record what was on the ports in the cycle that ends here
        rx_log[ring_cycle % RING_SLOTS] <= {ring_out_valid, ring_out_data};
        in_log[ring_cycle % RING_SLOTS] <= {ring_in_valid, ring_in_data};

        // the next queued byte, or junk with valid low
        if (tx_head != tx_tail) begin
            ring_in_valid <= tx_queue[tx_head % RING_SLOTS][8];
            ring_in_data <= tx_queue[tx_head % RING_SLOTS][7:0];
            tx_cycle[tx_head % RING_SLOTS] <= here;
            tx_head <= tx_head + 1;
        end else begin
            ring_in_valid <= 0;
            draw = draw_random(STREAM_RING);
            ring_in_data <= draw[7:0];
        end

        // valid out follows valid in by two cycles once the node has settled
        if (!ring_rst_n || !ring_rst_prev) begin
            ring_quiet <= 0;
            ring_seen_low <= 0;
            if (!ring_rst_n && !ring_rst_prev && ring_out_valid)
                fail("ring in reset but ring_out_valid high");
        end else begin
            if (!ring_in_valid)
                ring_seen_low <= 1;
            if (ring_seen_low && ring_quiet < 8)
                ring_quiet <= ring_quiet + 1;
            if (ring_quiet >= 8 && ring_cycle >= 2 && ring_out_valid != in_log[(ring_cycle - 2) % RING_SLOTS][8])
                fail($sformatf("ring_out_valid %0d in ring cycle %0d, ring_in_valid was %0d two cycles before",
                               ring_out_valid, ring_cycle, in_log[(ring_cycle - 2) % RING_SLOTS][8]));
        end
    end

    // queue one byte, or a gap with valid low
    task automatic ring_put(input bit valid, input [7:0] data);
        tx_queue[tx_tail % RING_SLOTS] = {valid, data};
        tx_tail = tx_tail + 1;
    endtask

    // queue a packet of n bytes and a gap; return the queue slot of its first byte
    task automatic ring_queue_packet(input [7:0] bytes [0:7], input int count, output int slot);
        slot = tx_tail;
        for (int i = 0; i < count; i++)
            ring_put(1, bytes[i]);
        ring_put(0, 8'h00);
    endtask

    // wait until the bytes of a packet have left, and collect them
    task automatic ring_collect(input int slot, input int count, output [7:0] bytes [0:7], output int valid_count, output bit extra);
        longint first_cycle;
        while (tx_head <= slot + count)
            @(posedge ring_clk);
        first_cycle = tx_cycle[slot % RING_SLOTS];
        while (ring_cycle <= first_cycle + count + 2)
            @(posedge ring_clk);
        valid_count = 0;
        for (int i = 0; i < count; i++) begin
            bytes[i] = rx_log[(first_cycle + 2 + i) % RING_SLOTS][7:0];
            if (rx_log[(first_cycle + 2 + i) % RING_SLOTS][8])
                valid_count++;
        end
        extra = rx_log[(first_cycle + 2 + count) % RING_SLOTS][8];
    endtask

    // one packet through the ring, returning what came out
    task automatic ring_packet(input [7:0] bytes [0:7], input int count, output [7:0] out [0:7], output int valid_count);
        int slot;
        bit extra;
        ring_queue_packet(bytes, count, slot);
        ring_collect(slot, count, out, valid_count, extra);
        if (extra)
            fail("ring byte out in the gap after a packet");
    endtask

    // register read through the ring
    task automatic ring_read(input [7:0] address, output [31:0] value);
        reg [7:0] bytes [0:7];
        reg [7:0] out [0:7];
        int valid_count;
        bytes = '{8'h00, address, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
        ring_packet(bytes, 6, out, valid_count);
        value = {out[5], out[4], out[3], out[2]};
        if (valid_count != 6 || out[0] != 8'h40 || out[1] != address)
            fail($sformatf("ring read of 0x%02x came back with %0d bytes, header 0x%02x, address 0x%02x",
                           address, valid_count, out[0], out[1]));
    endtask

    // register write through the ring
    task automatic ring_write(input [7:0] address, input [31:0] value);
        reg [7:0] bytes [0:7];
        reg [7:0] out [0:7];
        int valid_count;
        bytes = '{8'h80, address, value[7:0], value[15:8], value[23:16], value[31:24], 8'h00, 8'h00};
        ring_packet(bytes, 6, out, valid_count);
        if (valid_count != 6 || out[0] != 8'hC0 || out[1] != address || {out[5], out[4], out[3], out[2]} != value)
            fail($sformatf("ring write of 0x%02x came back with %0d bytes, header 0x%02x, address 0x%02x, data 0x%08x",
                           address, valid_count, out[0], out[1], {out[5], out[4], out[3], out[2]}));
    endtask

    task automatic ring_wait(input int count);
        repeat (count)
            @(posedge ring_clk);
    endtask

    // case loading and expectations

    function automatic bit file_exists(input string name);
        int handle;
        handle = $fopen(name, "r");
        if (handle == 0)
            return 0;
        $fclose(handle);
        return 1;
    endfunction

    task automatic load_case();
        string folder;
        string names [0:6];
        folder = {"tests/cases/", case_name, "/"};
        names = '{"meta.hex", "smp.hex", "llr.hex", "sym.hex", "est.hex", "ring.hex", "status.hex"};
        foreach (names[i]) begin
            if (!file_exists({folder, names[i]})) begin
                fail($sformatf("case file %s%s is missing", folder, names[i]));
                finish_run();
            end
        end
        $readmemh({folder, "meta.hex"}, meta_mem, 0, 5);
        smp_total = meta_mem[0];
        llr_total = meta_mem[1];
        sym_total = meta_mem[2];
        est_total = meta_mem[3];
        ring_total = meta_mem[4];
        status_total = meta_mem[5];
        if (smp_total > MAX_SMP || llr_total > MAX_LLR || sym_total > MAX_SYM || est_total > MAX_EST
            || ring_total > MAX_RING || status_total > MAX_STATUS) begin
            fail($sformatf("case %s is larger than the testbench arrays", case_name));
            finish_run();
        end
        if (smp_total > 0)
            $readmemh({folder, "smp.hex"}, smp_mem, 0, smp_total - 1);
        if (llr_total > 0)
            $readmemh({folder, "llr.hex"}, llr_mem, 0, llr_total - 1);
        if (sym_total > 0)
            $readmemh({folder, "sym.hex"}, sym_mem, 0, sym_total - 1);
        if (est_total > 0)
            $readmemh({folder, "est.hex"}, est_mem, 0, est_total - 1);
        if (ring_total > 0)
            $readmemh({folder, "ring.hex"}, ring_mem, 0, ring_total - 1);
        if (status_total > 0)
            $readmemh({folder, "status.hex"}, status_mem, 0, status_total - 1);

        // a prefix of the case: whole bursts and sets only
        prefix_mode = 0;
        if (smp_limit >= 0 && smp_limit < smp_total) begin
            smp_total = smp_limit;
            prefix_mode = 1;
        end
        if (llr_limit >= 0 && llr_limit < llr_total) begin
            llr_total = llr_limit;
            prefix_mode = 1;
        end
        if (sym_limit >= 0 && sym_limit < sym_total) begin
            sym_total = sym_limit;
            prefix_mode = 1;
        end
        if (est_limit >= 0 && est_limit < est_total) begin
            est_total = est_limit;
            prefix_mode = 1;
        end
        $display("case %s: %0d sample beats, %0d posterior beats, %0d soft symbols, %0d estimate words, %0d ring writes",
                 case_name, smp_total, llr_total, sym_total, est_total, ring_total);
        if (prefix_mode)
            $display("case %s: only a prefix is run, so status counters are checked against the prefix", case_name);
    endtask

    // whether the case writes a register that changes the outputs
    function automatic bit case_sets_steps();
        for (int i = 0; i < ring_total; i++)
            if (ring_mem[i][39:32] == ADDR_TIMING_STEP || ring_mem[i][39:32] == ADDR_FREQ_STEP)
                return 1;
        return 0;
    endfunction

    function automatic [31:0] register_mask(input [7:0] address);
        case (address)
            ADDR_TIMING_STEP: return 32'h0000007F;
            ADDR_FREQ_STEP: return 32'h0000FFFF;
            ADDR_SCRATCH: return 32'hFFFFFFFF;
            default: return 32'h00000000;
        endcase
    endfunction

    function automatic [31:0] reset_value(input [7:0] address);
        case (address)
            ADDR_ID: return ID_VALUE;
            ADDR_TIMING_STEP: return 32'd64;
            ADDR_FREQ_STEP: return 32'd512;
            default: return 32'd0;
        endcase
    endfunction

    // value that a case's ring writes leave in a register
    function automatic [31:0] config_value(input [7:0] address);
        reg [31:0] value;
        value = reset_value(address);
        for (int i = 0; i < ring_total; i++)
            if (ring_mem[i][39:32] == address)
                value = (value & ~register_mask(address)) | (ring_mem[i][31:0] & register_mask(address));
        return value;
    endfunction

    // expected status of a prefix: whole bursts, all sets good
    function automatic [31:0] prefix_status(input [7:0] address);
        int bursts;
        bursts = 0;
        for (int i = 0; i < smp_total; i++)
            if (smp_mem[i][33])
                bursts++;
        case (address)
            ADDR_BURSTS: return bursts;
            ADDR_ITERATIONS: return est_total;
            default: return 0;
        endcase
    endfunction

    // sequences

    // wait a fraction of a core period past the next rising edge
    task automatic after_clk_edge(input real fraction);
        @(posedge clk);
        #(period_ns * fraction);
    endtask

    function automatic real core_reset_ns();
        real length;
        length = 22.0 * period_ns;
        if (length < 250.0)
            length = 250.0;
        return length;
    endfunction

    // core reset at its minimum, rounded up to whole cycles; with restart, the links present their
    // first beat in the first cycle after it
    task automatic core_reset_pulse(input bit restart);
        rst_n = 0;
        #(core_reset_ns() - period_ns);
        after_clk_edge(0.2);
        if (restart)
            start_links(1);
        @(posedge clk);
        #(period_ns * 0.05);
        rst_n = 1;
    endtask

    // both resets held well beyond their minimum, then released
    task automatic clean_reset();
        run_links = 0;
        epoch = epoch + 1;
        rst_n = 0;
        ring_rst_n = 0;
        #(RING_RESET_NS + 100.0);
        @(posedge ring_clk);
        #7.0;
        ring_rst_n = 1;
        after_clk_edge(0.4);
        rst_n = 1;
        ring_wait(4);
    endtask

    // ring writes of the case, then a readback of each
    task automatic write_config();
        reg [31:0] value;
        for (int i = 0; i < ring_total; i++)
            ring_write(ring_mem[i][39:32], ring_mem[i][31:0]);
        for (int i = 0; i < ring_total; i++) begin
            ring_read(ring_mem[i][39:32], value);
            if (value != config_value(ring_mem[i][39:32]))
                fail($sformatf("register 0x%02x reads 0x%08x after its write, expected 0x%08x",
                               ring_mem[i][39:32], value, config_value(ring_mem[i][39:32])));
        end
    endtask

    // start the links on the case from its first beat
    task automatic start_links(input bit now);
        smp_from = 0;
        smp_to = smp_total;
        llr_from = 0;
        llr_to = llr_total;
        sym_to = sym_total;
        est_to = est_total;
        force_now = now;
        ignore_gates = 0;
        run_links = 1;
        epoch = epoch + 1;
    endtask

    task automatic wait_case_done();
        while (!(smp_idx >= smp_to && llr_idx >= llr_to && sym_acc >= sym_to && est_acc >= est_to))
            @(posedge clk);
        $display("case %s: every output arrived by cycle %0d", case_name, cycle);
    endtask

    // no output may follow the last expected one
    task automatic quiet_check(input int cycles);
        repeat (cycles)
            @(posedge clk);
    endtask

    // status and written registers through the ring
    task automatic check_status(input int sample_drops_extra);
        reg [31:0] value;
        reg [31:0] expected;
        reg [7:0] address;
        // let the last counter change reach the ring side
        ring_wait(40);
        for (int i = 0; i < status_total; i++) begin
            address = status_mem[i][39:32];
            expected = status_mem[i][31:0];
            if (prefix_mode && address >= 8'h10)
                expected = prefix_status(address);
            if (address == ADDR_SAMPLE_DROPS)
                expected = expected + sample_drops_extra;
            ring_read(address, value);
            if (value !== expected)
                fail($sformatf("case %s: register 0x%02x reads 0x%08x (%0d), expected 0x%08x (%0d)",
                               case_name, address, value, value, expected, expected));
        end
        $display("case %s: %0d registers checked through the ring", case_name, status_total);
    endtask

    // a whole case from a clean reset
    task automatic run_case();
        clean_reset();
        write_config();
        start_links(0);
        wait_case_done();
        quiet_check(200);
        check_status(0);
    endtask

    // workload: sustained full bursts and the iteration figure

    task automatic test_workload();
        report_figure = 1;
        run_case();
        if (figure_count == 0)
            fail("no iteration was measured");
        else
            $display("FIGURE iteration_cycles %0d", figure_max);
    endtask

    // core reset during a burst

    task automatic test_core_reset_midburst();
        int length;
        int tail;
        int reset_beat;
        clean_reset();
        write_config();

        // the first burst's length
        length = 0;
        while (length < smp_total && !smp_mem[length][32])
            length++;
        length++;
        reset_beat = 500;
        if (reset_beat >= length - 1)
            reset_beat = length / 2;

        // samples up to the reset beat, nothing else
        smp_from = 0;
        smp_to = reset_beat + 1;
        llr_from = 0;
        llr_to = 0;
        sym_to = 0;
        est_to = 0;
        force_now = 0;
        ignore_gates = 1;
        run_links = 1;
        epoch = epoch + 1;
        while (!(smp_acc == reset_beat && smp_valid))
            @(posedge clk);
        #(period_ns * 0.3);
        $display("core reset during sample beat %0d of a %0d-beat burst at cycle %0d", reset_beat, length, cycle);
        rst_n = 0;
        #(core_reset_ns() - period_ns);
        after_clk_edge(0.2);

        // the burst's tail without its first beat, from the first cycle after the reset
        smp_from = reset_beat;
        smp_to = length;
        force_now = 1;
        epoch = epoch + 1;
        @(posedge clk);
        #(period_ns * 0.05);
        rst_n = 1;
        while (smp_idx < length)
            @(posedge clk);
        tail = length - reset_beat;
        $display("%0d tail beats taken by cycle %0d", tail, cycle);

        // the case from its first marked burst
        quiet_check(32);
        start_links(0);
        wait_case_done();
        quiet_check(200);
        check_status(tail);
    endtask

    // estimate stall longer than an iteration

    task automatic test_est_stall();
        run_case();
        if (!stall_done)
            fail("the estimate stall never started");
    endtask

    // resets

    // read back the configuration and SCRATCH after an episode
    task automatic check_readback(input [31:0] scratch_expected, input string episode);
        reg [31:0] value;
        ring_read(ADDR_ID, value);
        if (value != ID_VALUE)
            fail($sformatf("%s: ID reads 0x%08x", episode, value));
        ring_read(ADDR_TIMING_STEP, value);
        if (value != config_value(ADDR_TIMING_STEP))
            fail($sformatf("%s: TIMING_STEP reads 0x%08x, expected 0x%08x", episode, value, config_value(ADDR_TIMING_STEP)));
        ring_read(ADDR_FREQ_STEP, value);
        if (value != config_value(ADDR_FREQ_STEP))
            fail($sformatf("%s: FREQ_STEP reads 0x%08x, expected 0x%08x", episode, value, config_value(ADDR_FREQ_STEP)));
        ring_read(ADDR_SCRATCH, value);
        if (value != scratch_expected)
            fail($sformatf("%s: SCRATCH reads 0x%08x, expected 0x%08x", episode, value, scratch_expected));
    endtask

    // ring reset at its minimum, with a write packet in its first cycle after
    // The packet's first bytes meet the reset synchronizer, and the node then waits for valid to fall,
    // so the whole packet must be ignored.
    task automatic pulse_ring_reset(input [31:0] late_value);
        reg [7:0] bytes [0:7];
        int slot;
        ring_rst_n = 0;
        #(RING_RESET_NS);
        ring_rst_n = 1;
        bytes = '{8'h80, ADDR_SCRATCH, late_value[7:0], late_value[15:8], late_value[23:16], late_value[31:24], 8'h00, 8'h00};
        ring_queue_packet(bytes, 6, slot);
    endtask

    // one episode: clean start, case, a reset at an offset from a reference event, the case to its end
    // kind 0 core alone, 1 ring alone, 2 both together
    // reference 0 a random cycle, 1 the first set's last beat
    task automatic reset_episode(input int kind, input int reference, input int offset, input string episode);
        int unsigned scratch;
        int unsigned late;
        bit hold_posteriors;
        reg [31:0] scratch_expected;
        scratch = draw_random(STREAM_MAIN);
        late = draw_random(STREAM_MAIN);

        clean_reset();
        write_config();
        ring_write(ADDR_SCRATCH, scratch);

        // posteriors wait for the configuration to be written again after a ring reset
        hold_posteriors = kind != 0 && case_sets_steps();
        llr_hold = hold_posteriors;
        start_links(0);

        // the reference event and the offset
        if (reference == 1 && !hold_posteriors) begin
            while (llr_sets < 1)
                @(posedge clk);
        end else begin
            repeat (1 + draw_random(STREAM_MAIN) % 2048)
                @(posedge clk);
        end
        repeat (offset)
            @(posedge clk);
        #(period_ns * (0.1 + 0.8 * (draw_random(STREAM_MAIN) % 100) / 100.0));

        case (kind)
            0: begin
                core_reset_pulse(1);
                scratch_expected = scratch;
            end
            1: begin
                pulse_ring_reset(late);
                ring_wait(4);
                scratch_expected = 0;
            end
            default: begin
                fork
                    core_reset_pulse(1);
                    pulse_ring_reset(late);
                join
                ring_wait(4);
                scratch_expected = 0;
            end
        endcase

        // a ring reset returns the registers to defaults: check, then write the case's again
        if (kind != 0) begin
            check_readback_defaults(episode);
            write_config();
            scratch_expected = config_value(ADDR_SCRATCH);
            llr_hold = 0;
        end

        wait_case_done();
        quiet_check(100);
        check_readback(scratch_expected, episode);
        ring_write(ADDR_SCRATCH, config_value(ADDR_SCRATCH));
        check_status(0);
    endtask

    // registers after a ring reset, before any write
    task automatic check_readback_defaults(input string episode);
        reg [31:0] value;
        ring_read(ADDR_TIMING_STEP, value);
        if (value != 32'd64)
            fail($sformatf("%s: TIMING_STEP reads 0x%08x after a ring reset", episode, value));
        ring_read(ADDR_FREQ_STEP, value);
        if (value != 32'd512)
            fail($sformatf("%s: FREQ_STEP reads 0x%08x after a ring reset", episode, value));
        ring_read(ADDR_SCRATCH, value);
        if (value != 32'd0)
            fail($sformatf("%s: SCRATCH reads 0x%08x after a ring reset and a write in its first cycle, expected 0 (write ignored)",
                           episode, value));
    endtask

    task automatic test_resets();
        string names [0:2];
        names = '{"core", "ring", "both"};

        for (int kind = 0; kind < 3; kind++) begin
            // ring resets on their own case, whose outputs do not depend on the registers that a ring reset clears
            if (kind == 1 && ring_case != "") begin
                case_name = ring_case;
                smp_limit = -1;
                llr_limit = -1;
                sym_limit = -1;
                est_limit = -1;
                load_case();
            end

            // each reset alone and together in mid-traffic, from random states
            for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
                $display("reset episode: %s reset in mid-traffic, try %0d", names[kind], repeat_index);
                reset_episode(kind, 0, 0, $sformatf("%s reset mid-traffic %0d", names[kind], repeat_index));
            end

            // the reset start swept over every cycle of the configuration fetch and status pushes
            for (int offset = 0; offset < sweep; offset += (kind == 2 ? 3 : 1)) begin
                $display("reset episode: %s reset %0d cycles after the set's last beat", names[kind], offset);
                reset_episode(kind, 1, offset, $sformatf("%s reset at offset %0d", names[kind], offset));
            end
        end
    endtask

    // register ring

    task automatic test_ring();
        reg [31:0] shadow [0:255];
        reg [31:0] value;
        reg [31:0] data;
        reg [7:0] bytes [0:7];
        reg [7:0] out [0:7];
        int valid_count;
        int slot;
        bit extra;

        clean_reset();

        // every address after reset
        $display("ring: reading every address after reset");
        for (int address = 0; address < 256; address++) begin
            shadow[address] = reset_value(address);
            ring_read(address, value);
            if (value != shadow[address])
                fail($sformatf("register 0x%02x reads 0x%08x after reset, expected 0x%08x", address, value, shadow[address]));
        end

        // every address written with random data, then read back
        $display("ring: writing every address");
        for (int address = 0; address < 256; address++) begin
            data = draw_random(STREAM_MAIN);
            ring_write(address, data);
            shadow[address] = (shadow[address] & ~register_mask(address)) | (data & register_mask(address));
        end
        for (int address = 0; address < 256; address++) begin
            ring_read(address, value);
            if (value != shadow[address])
                fail($sformatf("register 0x%02x reads 0x%08x after writes, expected 0x%08x", address, value, shadow[address]));
        end

        // packets for later slices pass with the hop count decreased
        $display("ring: packets for other slices");
        for (int hop = 1; hop < 16; hop++) begin
            data = draw_random(STREAM_MAIN);
            bytes = '{8'h80 | 8'(hop), ADDR_SCRATCH, data[7:0], data[15:8], data[23:16], data[31:24], 8'h00, 8'h00};
            ring_packet(bytes, 6, out, valid_count);
            if (valid_count != 6 || out[0] != (8'h80 | 8'(hop - 1)) || out[1] != ADDR_SCRATCH
                || {out[5], out[4], out[3], out[2]} != data)
                fail($sformatf("write packet with hop %0d came out as %0d bytes, header 0x%02x, data 0x%08x",
                               hop, valid_count, out[0], {out[5], out[4], out[3], out[2]}));
            bytes[0] = 8'(hop);
            ring_packet(bytes, 6, out, valid_count);
            if (valid_count != 6 || out[0] != 8'(hop - 1) || {out[5], out[4], out[3], out[2]} != data)
                fail($sformatf("read packet with hop %0d came out as %0d bytes, header 0x%02x, data 0x%08x",
                               hop, valid_count, out[0], {out[5], out[4], out[3], out[2]}));
        end

        // packets already done pass unchanged
        $display("ring: packets already done");
        for (int hop = 0; hop < 3; hop++) begin
            data = draw_random(STREAM_MAIN);
            bytes = '{8'hC0 | 8'(hop), ADDR_SCRATCH, data[7:0], data[15:8], data[23:16], data[31:24], 8'h00, 8'h00};
            ring_packet(bytes, 6, out, valid_count);
            if (valid_count != 6 || out[0] != bytes[0] || {out[5], out[4], out[3], out[2]} != data)
                fail($sformatf("done packet with hop %0d came out as %0d bytes, header 0x%02x", hop, valid_count, out[0]));
            bytes[0] = 8'h40 | 8'(hop);
            ring_packet(bytes, 6, out, valid_count);
            if (valid_count != 6 || out[0] != bytes[0] || {out[5], out[4], out[3], out[2]} != data)
                fail($sformatf("done read packet with hop %0d came out as %0d bytes, header 0x%02x", hop, valid_count, out[0]));
        end
        ring_read(ADDR_SCRATCH, value);
        if (value != shadow[ADDR_SCRATCH])
            fail($sformatf("SCRATCH reads 0x%08x after packets for other slices, expected 0x%08x", value, shadow[ADDR_SCRATCH]));

        // truncated writes are forwarded and discarded
        $display("ring: truncated packets");
        for (int count = 1; count < 6; count++) begin
            data = draw_random(STREAM_MAIN);
            bytes = '{8'h80, ADDR_SCRATCH, data[7:0], data[15:8], data[23:16], data[31:24], 8'h00, 8'h00};
            ring_packet(bytes, count, out, valid_count);
            if (valid_count != count)
                fail($sformatf("truncated packet of %0d bytes came out as %0d bytes", count, valid_count));
            if (count >= 2 && out[1] != ADDR_SCRATCH)
                fail($sformatf("truncated packet of %0d bytes lost its address byte", count));
            ring_read(ADDR_SCRATCH, value);
            if (value != shadow[ADDR_SCRATCH])
                fail($sformatf("a write truncated to %0d bytes changed SCRATCH to 0x%08x", count, value));
        end

        // bytes after the sixth pass unchanged
        $display("ring: long packets");
        data = draw_random(STREAM_MAIN);
        bytes = '{8'h80, ADDR_SCRATCH, data[7:0], data[15:8], data[23:16], data[31:24], 8'h5A, 8'hA5};
        ring_packet(bytes, 8, out, valid_count);
        if (valid_count != 8 || out[0] != 8'hC0 || out[6] != 8'h5A || out[7] != 8'hA5)
            fail($sformatf("eight-byte write came out as %0d bytes, header 0x%02x, tail 0x%02x 0x%02x", valid_count, out[0], out[6], out[7]));
        shadow[ADDR_SCRATCH] = data;
        bytes = '{8'h00, ADDR_ID, 8'h11, 8'h22, 8'h33, 8'h44, 8'h66, 8'h77};
        ring_packet(bytes, 8, out, valid_count);
        if (valid_count != 8 || out[0] != 8'h40 || {out[5], out[4], out[3], out[2]} != ID_VALUE || out[6] != 8'h66 || out[7] != 8'h77)
            fail($sformatf("eight-byte read came out as %0d bytes, header 0x%02x, data 0x%08x", valid_count, out[0], {out[5], out[4], out[3], out[2]}));
        ring_read(ADDR_SCRATCH, value);
        if (value != shadow[ADDR_SCRATCH])
            fail($sformatf("SCRATCH reads 0x%08x after an eight-byte write, expected 0x%08x", value, shadow[ADDR_SCRATCH]));

        // back-to-back packets with a one-cycle gap
        $display("ring: back-to-back packets");
        begin
            int slots [0:3];
            bit extras [0:3];
            reg [7:0] outs [0:3][0:7];
            int counts [0:3];
            for (int i = 0; i < 4; i++) begin
                bytes = '{8'h00, 8'(i), 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
                ring_queue_packet(bytes, 6, slots[i]);
            end
            for (int i = 0; i < 4; i++) begin
                ring_collect(slots[i], 6, out, counts[i], extras[i]);
                if (counts[i] != 6 || out[0] != 8'h40 || {out[5], out[4], out[3], out[2]} != shadow[i])
                    fail($sformatf("back-to-back read %0d came out as %0d bytes, header 0x%02x, data 0x%08x",
                                   i, counts[i], out[0], {out[5], out[4], out[3], out[2]}));
            end
        end

        // ring reset in mid-packet, with valid still high after it, then a good packet
        $display("ring: reset in mid-packet");
        data = draw_random(STREAM_MAIN);
        bytes = '{8'h80, ADDR_SCRATCH, data[7:0], data[15:8], data[23:16], data[31:24], 8'h00, 8'h00};
        slot = tx_tail;
        for (int i = 0; i < 3; i++)
            ring_put(1, bytes[i]);
        while (tx_head < slot + 2)
            @(posedge ring_clk);
        #3.0;
        ring_rst_n = 0;
        // keep the packet's bytes coming through the reset and past it
        for (int i = 0; i < 8; i++)
            ring_put(1, 8'(i));
        #(RING_RESET_NS);
        @(negedge ring_clk);
        ring_rst_n = 1;
        for (int i = 0; i < 6; i++)
            ring_put(1, bytes[i]);
        ring_put(0, 8'h00);
        ring_wait(24);
        for (int address = 0; address < 256; address++)
            shadow[address] = reset_value(address);
        ring_read(ADDR_SCRATCH, value);
        if (value != 32'd0)
            fail($sformatf("SCRATCH reads 0x%08x after a ring reset in mid-packet, expected 0", value));
        data = draw_random(STREAM_MAIN);
        ring_write(ADDR_SCRATCH, data);
        ring_read(ADDR_SCRATCH, value);
        if (value != data)
            fail($sformatf("SCRATCH reads 0x%08x after a good write following a ring reset, expected 0x%08x", value, data));

        // status copies follow the core: a case, then a core reset clears the counters
        if (case_name != "") begin
            $display("ring: status after a case, then after a core reset");
            write_config();
            start_links(0);
            wait_case_done();
            quiet_check(200);
            check_status(0);
            after_clk_edge(0.3);
            core_reset_pulse(0);
            ring_wait(40);
            for (int address = 8'h10; address <= 8'h17; address++) begin
                ring_read(address, value);
                if (value != 0)
                    fail($sformatf("status register 0x%02x reads %0d after a core reset, expected 0", address, value));
            end
        end
    endtask

    // main sequence

    task automatic finish_run();
        finishing = 1;
        $display("soft-symbol gap check held in %0d cycles", gap_checks);
        $display("back-pressure: soft symbols waited %0d cycles, estimate words %0d cycles", sym_stalls, est_stalls);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    endtask

    initial begin
        // plusargs
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 11.764;
        if (!$value$plusargs("case=%s", case_name))
            case_name = "";
        if (!$value$plusargs("ring_case=%s", ring_case))
            ring_case = "";
        if (!$value$plusargs("test=%s", test_name))
            test_name = "case";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("idle=%d", idle_pct))
            idle_pct = 0;
        if (!$value$plusargs("sym_duty=%d", sym_duty))
            sym_duty = 100;
        if (!$value$plusargs("est_duty=%d", est_duty))
            est_duty = 100;
        if (!$value$plusargs("sym_run=%d", sym_run))
            sym_run = 1;
        if (!$value$plusargs("est_stall=%d", est_stall))
            est_stall = 0;
        if (!$value$plusargs("gap_window=%d", gap_window))
            gap_window = 16;
        if (!$value$plusargs("max_errors=%d", max_errors))
            max_errors = 20;
        if (!$value$plusargs("sweep=%d", sweep))
            sweep = 48;
        if (!$value$plusargs("watchdog=%d", watchdog_cycles))
            watchdog_cycles = 40000;
        if (!$value$plusargs("max_cycles=%d", max_cycles))
            max_cycles = 4000000;
        if (!$value$plusargs("smp_count=%d", smp_limit))
            smp_limit = -1;
        if (!$value$plusargs("llr_count=%d", llr_limit))
            llr_limit = -1;
        if (!$value$plusargs("sym_count=%d", sym_limit))
            sym_limit = -1;
        if (!$value$plusargs("est_count=%d", est_limit))
            est_limit = -1;

        // random states
        for (int stream = 0; stream < 5; stream++)
            random_state[stream] = seed_state(stream + 1);
        ring_phase_ns = 3.1 + (seed_state(6) % 4000) / 100.0;

        // inputs at rest, both resets asserted with a falling edge that every reset flop sees
        rst_n = 1;
        ring_rst_n = 1;
        smp_valid = 0;
        smp_first = 0;
        smp_last = 0;
        smp_data = 0;
        llr_valid = 0;
        llr_first = 0;
        llr_last = 0;
        llr_data = 0;
        sym_ready = 0;
        est_ready = 0;
        ring_in_valid = 0;
        ring_in_data = 0;

        #0.5;
        rst_n = 0;
        ring_rst_n = 0;
        $display("testbench: test %s case %s seed %0d clock %0.3f ns", test_name, case_name, seed, period_ns);
        $display("testbench: idle %0d%%, sym_ready duty %0d%% in runs up to %0d cycles, est_ready duty %0d%%, estimate stall %0d cycles",
                 idle_pct, sym_duty, sym_run, est_duty, est_stall);
        if (case_name != "")
            load_case();
        else if (test_name != "ring") begin
            fail("no +case given");
            finish_run();
        end

        case (test_name)
            "case": run_case();
            "stalls": run_case();
            "workload": test_workload();
            "est_stall": test_est_stall();
            "core_reset_midburst": test_core_reset_midburst();
            "resets": test_resets();
            "ring": test_ring();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
