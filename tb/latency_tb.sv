// Soft-symbol latency check

module latency_tb;

    localparam QUEUE = 4096;

    // the limit from the specification's pipeline table, lowered only to see the check fail
    int bound;
    initial begin
        if (!$value$plusargs("latency_bound=%d", bound))
            bound = 12;
    end

    // the top-level testbench drives the case; this one watches inside it
    bukhara_tre_tb bench ();

    wire clk = bench.clk;
    wire rd_valid = bench.dut.rd_valid;
    wire rd_read = bench.dut.rd_read;
    wire rd_symbol = bench.dut.rd_symbol;
    wire rd_search = bench.dut.rd_search;
    wire sym_valid = bench.sym_valid;
    wire sym_ready = bench.sym_ready;

    // sample macro reads at this edge
    wire [3:0] macro_read;
    assign macro_read[0] = !bench.dut.u_sample_window.g_macro[0].u_ram.u_macro.csb0 && bench.dut.u_sample_window.g_macro[0].u_ram.u_macro.web0;
    assign macro_read[1] = !bench.dut.u_sample_window.g_macro[1].u_ram.u_macro.csb0 && bench.dut.u_sample_window.g_macro[1].u_ram.u_macro.web0;
    assign macro_read[2] = !bench.dut.u_sample_window.g_macro[2].u_ram.u_macro.csb0 && bench.dut.u_sample_window.g_macro[2].u_ram.u_macro.web0;
    assign macro_read[3] = !bench.dut.u_sample_window.g_macro[3].u_ram.u_macro.csb0 && bench.dut.u_sample_window.g_macro[3].u_ram.u_macro.web0;

    longint edge_count = 0;
    longint read_edge [0:QUEUE-1];
    int head = 0;
    int tail = 0;
    int measured = 0;
    int worst = 0;
    int over = 0;
    int missing_reads = 0;
    int histogram [0:31];
    bit previous_held = 0;
    bit ready_ever_low = 0;

    initial begin
        for (int i = 0; i < 32; i++)
            histogram[i] = 0;
    end

    always @(posedge clk) begin : measure
        int latency;
        edge_count <= edge_count + 1;

        // edge 0 of a re-demodulation symbol: the macro takes the newest beat's address here
        if (bench.rst_n && rd_valid && rd_symbol && !rd_search) begin
            if (rd_read && macro_read == 4'd0)
                missing_reads <= missing_reads + 1;
            read_edge[tail % QUEUE] <= edge_count;
            tail <= tail + 1;
        end

        // a symbol newly on sym_data was loaded at the edge before this one
        if (sym_valid && !sym_ready)
            ready_ever_low <= 1;
        if (bench.rst_n && sym_valid && !previous_held) begin
            if (head == tail) begin
                $display("LATENCY FAIL: soft symbol %0d appeared with no re-demodulation slot issued", measured);
                over <= over + 1;
            end else begin
                latency = int'(edge_count - 1 - read_edge[head % QUEUE]);
                head <= head + 1;
                measured <= measured + 1;
                histogram[latency > 31 ? 31 : latency] <= histogram[latency > 31 ? 31 : latency] + 1;
                if (latency > worst)
                    worst <= latency;
                if (latency > bound) begin
                    over <= over + 1;
                    if (over < 10)
                        $display("LATENCY FAIL: soft symbol %0d took %0d edges from its sample read", measured, latency);
                end
            end
        end
        previous_held <= sym_valid && !sym_ready;
    end

    final begin
        $display("latency: %0d soft symbols measured, worst %0d edges, bound %0d", measured, worst, bound);
        for (int i = 0; i < 32; i++)
            if (histogram[i] > 0)
                $display("latency: %0d edges for %0d symbols", i, histogram[i]);
        if (missing_reads > 0)
            $display("latency: %0d re-demodulation slots marked as reads with no sample macro read", missing_reads);
        if (ready_ever_low)
            $display("LATENCY FAIL: sym_ready was low with a symbol waiting, so the bound does not apply to this run");
        else if (measured == 0 || over > 0 || missing_reads > 0 || head != tail)
            $display("LATENCY FAIL: %0d over the bound, %0d slots left unmatched", over, tail - head);
        else
            $display("LATENCY PASS");
    end

endmodule
