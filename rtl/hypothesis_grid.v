// Search grid point

module hypothesis_grid (
    input  wire  [3:0] index,
    input  wire  [9:0] tau,
    input  wire [15:0] freq,
    input  wire  [6:0] step_timing,
    input  wire [15:0] half_freq,
    input  wire [17:0] triple_freq,
    output wire  [9:0] tau_h,
    output wire [15:0] freq_h
);

    // timing and frequency indices
    wire [1:0] timing_index;
    wire [1:0] freq_index;

    assign timing_index = index[3:2];
    assign freq_index = index[1:0];

    // timing offset (jt - 1) * step_t
    wire [9:0] step_wide;

    // the estimate stays within two samples, so the sum fits ten bits
    assign step_wide = {3'd0, step_timing};
    assign tau_h = (timing_index == 2'd0) ? tau - step_wide :
                   (timing_index == 2'd1) ? tau :
                   tau + step_wide;

    // frequency offset (2 * jf - 3) * half_f
    wire signed [18:0] half_wide;
    wire signed [18:0] triple_wide;
    wire signed [18:0] offset;
    wire signed [18:0] freq_sum;

    assign half_wide = {3'd0, half_freq};
    assign triple_wide = {1'b0, triple_freq};
    assign offset = (freq_index == 2'd0) ? -triple_wide :
                    (freq_index == 2'd1) ? -half_wide :
                    (freq_index == 2'd2) ? half_wide :
                    triple_wide;
    assign freq_sum = {{3{freq[15]}}, freq} + offset;

    // saturate to 16 bits
    assign freq_h = (freq_sum > 19'sd32767) ? 16'h7fff :
                    (freq_sum < -19'sd32768) ? 16'h8000 :
                    freq_sum[15:0];

endmodule
