// Control outputs after reset, four-state
`timescale 1ns/1ps

module xcheck_tb;

    reg         clk;
    reg         rst_n;
    reg         smp_valid;
    reg         smp_first;
    reg         smp_last;
    reg  [31:0] smp_data;
    reg         llr_valid;
    reg         llr_first;
    reg         llr_last;
    reg  [15:0] llr_data;
    reg         sym_ready;
    reg         est_ready;
    reg         ring_clk;
    reg         ring_rst_n;
    reg         ring_in_valid;
    reg   [7:0] ring_in_data;
    wire        smp_ready;
    wire        llr_ready;
    wire        sym_valid;
    wire        sym_last;
    wire [23:0] sym_data;
    wire        est_valid;
    wire [47:0] est_data;
    wire        ring_out_valid;
    wire  [7:0] ring_out_data;
    wire  [7:0] scan_out;

    integer errors;
    integer checks;
    integer symbols;
    integer estimates;
    integer ring_bytes;
    reg     checking;
    integer beat;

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
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    // clocks
    initial begin
        clk = 0;
        forever #5.882 clk = ~clk;
    end

    initial begin
        ring_clk = 0;
        #13.7;
        forever #25 ring_clk = ~ring_clk;
    end

    // core control outputs at every core edge once checking starts
    always @(posedge clk) begin
        if (checking) begin
            checks = checks + 1;
            if (^{smp_ready, llr_ready, sym_valid, est_valid, sym_last} === 1'bx) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("XCHECK FAIL at %0t: smp_ready %b llr_ready %b sym_valid %b est_valid %b sym_last %b",
                             $time, smp_ready, llr_ready, sym_valid, est_valid, sym_last);
            end
            if (sym_valid === 1'b1 && sym_ready)
                symbols = symbols + 1;
            if (est_valid === 1'b1 && est_ready)
                estimates = estimates + 1;
        end
    end

    // ring control output at every ring edge once checking starts
    always @(posedge ring_clk) begin
        if (checking) begin
            if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("XCHECK FAIL at %0t: ring_out_valid %b", $time, ring_out_valid);
            end
            if (ring_out_valid === 1'b1)
                ring_bytes = ring_bytes + 1;
        end
    end

    // watchdog: a handshake that never completes fails the check
    initial begin
        #20000;
        $display("XCHECK FAIL: watchdog, a transfer never completed");
        $finish;
    end

    // one sample beat, held until taken
    task send_sample(input first, input last, input [31:0] data);
        begin
            @(negedge clk);
            smp_valid = 1;
            smp_first = first;
            smp_last = last;
            smp_data = data;
            @(posedge clk);
            while (smp_ready !== 1'b1)
                @(posedge clk);
            @(negedge clk);
            smp_valid = 0;
        end
    endtask

    // one posterior beat, held until taken
    task send_posterior(input first, input last, input [15:0] data);
        begin
            @(negedge clk);
            llr_valid = 1;
            llr_first = first;
            llr_last = last;
            llr_data = data;
            @(posedge clk);
            while (llr_ready !== 1'b1)
                @(posedge clk);
            @(negedge clk);
            llr_valid = 0;
        end
    endtask

    // one ring byte
    task send_ring(input valid, input [7:0] data);
        begin
            @(negedge ring_clk);
            ring_in_valid = valid;
            ring_in_data = data;
        end
    endtask

    initial begin
        errors = 0;
        checks = 0;
        symbols = 0;
        estimates = 0;
        ring_bytes = 0;
        checking = 0;
        smp_valid = 0;
        smp_first = 0;
        smp_last = 0;
        smp_data = 0;
        llr_valid = 0;
        llr_first = 0;
        llr_last = 0;
        llr_data = 0;
        sym_ready = 1;
        est_ready = 1;
        ring_in_valid = 0;
        ring_in_data = 0;

        // assert both resets, then check from two edges into the reset; +skip_reset shows the check failing
        if ($test$plusargs("skip_reset")) begin
            $display("xcheck: resets left high to see the check fail");
            rst_n = 1;
            ring_rst_n = 1;
        end else begin
            $display("xcheck: resets asserted");
            rst_n = 0;
            ring_rst_n = 0;
        end
        #120;
        checking = 1;
        #200;
        ring_rst_n = 1;
        #20;
        rst_n = 1;
        $display("xcheck: resets released at %0t", $time);
        #500;

        // a four-beat burst and its set
        $display("xcheck: a short burst and its posterior set");
        for (beat = 0; beat < 4; beat = beat + 1)
            send_sample(beat == 0, beat == 3, 32'h40C0_3F41 ^ (beat * 32'h0101_0101));
        for (beat = 0; beat < 4; beat = beat + 1)
            send_posterior(beat == 0, beat == 3, (beat == 0 ? 16'h2000 : 16'h0000) | 16'h0145);

        // a ring read of ID
        $display("xcheck: a ring read");
        send_ring(1, 8'h00);
        send_ring(1, 8'h00);
        send_ring(1, 8'h00);
        send_ring(1, 8'h00);
        send_ring(1, 8'h00);
        send_ring(1, 8'h00);
        send_ring(0, 8'h00);

        #3000;
        $display("xcheck: %0d core edges checked, %0d soft symbols, %0d estimate words, %0d ring bytes out",
                 checks, symbols, estimates, ring_bytes);
        if (symbols != 4 || estimates != 1 || ring_bytes != 6) begin
            errors = errors + 1;
            $display("XCHECK FAIL: expected 4 soft symbols, 1 estimate word and 6 ring bytes");
        end
        if (errors == 0)
            $display("XCHECK PASS");
        else
            $display("XCHECK FAIL: %0d errors", errors);
        $finish;
    end

endmodule
