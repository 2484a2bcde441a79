// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_sim;

    // shift mode clock, 25 MHz
    localparam real PERIOD = 40.0;
    localparam integer CHAINS = 8;
    localparam integer MAX_CYCLES = 8192;

    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg [7:0] scan_in = 8'd0;
    wire [7:0] scan_out;
    wire smp_ready;
    wire llr_ready;
    wire sym_valid;
    wire sym_last;
    wire [23:0] sym_data;
    wire est_valid;
    wire [47:0] est_data;
    wire ring_out_valid;
    wire [7:0] ring_out_data;

    // Hold the resets released and every functional input low. In test
    // mode the resets come straight from the ports, so no flop is cleared.
    bukhara_tre dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .smp_valid      (1'b0),
        .smp_ready      (smp_ready),
        .smp_first      (1'b0),
        .smp_last       (1'b0),
        .smp_data       (32'd0),
        .llr_valid      (1'b0),
        .llr_ready      (llr_ready),
        .llr_first      (1'b0),
        .llr_last       (1'b0),
        .llr_data       (16'd0),
        .sym_valid      (sym_valid),
        .sym_ready      (1'b0),
        .sym_last       (sym_last),
        .sym_data       (sym_data),
        .est_valid      (est_valid),
        .est_ready      (1'b0),
        .est_data       (est_data),
        .ring_clk       (ring_clk),
        .ring_rst_n     (1'b1),
        .ring_in_valid  (1'b0),
        .ring_in_data   (8'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .test_mode      (1'b1),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // both clocks in phase, rising at 20 ns into each cycle
    always #(PERIOD / 2) clk = ~clk;
    always #(PERIOD / 2) ring_clk = ~ring_clk;

    // chain lengths from the traced database
    integer length [0:CHAINS - 1];
    integer measured [0:CHAINS - 1];
    integer passed [0:CHAINS - 1];
    integer failed [0:CHAINS - 1];
    integer unknown [0:CHAINS - 1];
    reg [MAX_CYCLES - 1:0] sent [0:CHAINS - 1];
    reg [31:0] lfsr [0:CHAINS - 1];
    integer traced;
    integer seed;
    integer pattern;
    integer cycles;
    integer longest;
    integer chain;
    integer cycle;
    integer failures;
    integer expected;
    reg [8 * 16 - 1:0] name;

    initial begin
        // read the traced lengths and the seed
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $sformat(name, "length%0d=%%d", chain);
            if (!$value$plusargs(name, traced)) begin
                $display("scan_sim: no traced length for chain %0d", chain);
                $display("scan_sim: shift FAIL");
                $finish;
            end
            length[chain] = traced;
            if (length[chain] > longest) begin
                longest = length[chain];
            end
            measured[chain] = -1;
            passed[chain] = 0;
            failed[chain] = 0;
            unknown[chain] = 0;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end

        // Shift the pattern, then zeros until its last bit has left the
        // longest chain. Only the pattern's window toggles the logic, which
        // keeps the four-state simulation short.
        if (!$value$plusargs("pattern=%d", pattern) || pattern <= 0) begin
            pattern = longest;
        end
        cycles = longest + pattern + 1;
        if (cycles >= MAX_CYCLES) begin
            $display("scan_sim: %0d cycles exceed the testbench's %0d", cycles, MAX_CYCLES);
            $display("scan_sim: shift FAIL");
            $finish;
        end
        $display("scan_sim: shifting a %0d-bit pattern in %0d cycles of 40 ns, seed %0d", pattern, cycles, seed);
        $fflush;

        // seed one pattern generator a chain
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            lfsr[chain] = 32'h9e3779b9 ^ (seed * (chain + 1) * 32'h01000193);
            if (lfsr[chain] == 32'd0) begin
                lfsr[chain] = 32'd1;
            end
        end

        // Drive a new bit at each falling edge, after sampling scan_out,
        // which then shows the last flop's state from the rising edge before.
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle > 0) begin
                    check_bit(chain, cycle, scan_out[chain]);
                end
                lfsr[chain] = {lfsr[chain][30:0], 1'b0} ^ (lfsr[chain][31] ? 32'h04c11db7 : 32'd0);
                sent[chain][cycle] = cycle < pattern ? lfsr[chain][0] : 1'b0;
                scan_in[chain] = sent[chain][cycle];
            end
            if (cycle % 100 == 0) begin
                $display("scan_sim: cycle %0d of %0d", cycle, cycles);
                $fflush;
            end
            #(PERIOD / 2);
            #(PERIOD / 2);
        end

        // report each chain
        failures = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (measured[chain] != length[chain]) begin
                failures = failures + 1;
                $display("scan_sim: chain %0d FAIL, first known bit after %0d cycles, traced length %0d",
                    chain, measured[chain], length[chain]);
            end
            if (failed[chain] > 0 || passed[chain] == 0) begin
                failures = failures + 1;
            end
            $display("scan_sim: chain %0d length %0d (traced %0d): %0d passed, %0d failed, %0d of them unknown",
                chain, measured[chain], length[chain], passed[chain], failed[chain], unknown[chain]);
        end

        // give the verdict
        if (failures == 0) begin
            $display("scan_sim: shift PASS");
        end else begin
            $display("scan_sim: shift FAIL");
        end
        $finish;
    end

    // Compare one sampled bit with the bit sent a chain's length before.
    // The flops start unknown, so the first known bit gives the length.
    task check_bit;
        input integer index;
        input integer at;
        input value;
        begin
            if (value !== 1'bx && value !== 1'bz && measured[index] < 0) begin
                measured[index] = at;
            end
            if (at >= length[index]) begin
                expected = sent[index][at - length[index]];
                if (value === expected[0]) begin
                    passed[index] = passed[index] + 1;
                end else begin
                    failed[index] = failed[index] + 1;
                    if (value === 1'bx || value === 1'bz) begin
                        unknown[index] = unknown[index] + 1;
                    end
                    if (failed[index] <= 5) begin
                        $display("scan_sim: chain %0d cycle %0d got %b, sent %b at cycle %0d",
                            index, at, value, expected[0], at - length[index]);
                    end
                end
            end else if (measured[index] == at) begin
                $display("scan_sim: chain %0d cycle %0d got a known %b before its traced length", index, at, value);
            end
        end
    endtask

endmodule
