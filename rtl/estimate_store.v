// Per-bank estimates

module estimate_store (
    input  wire        clk,
    input  wire        rst_n,
    input  wire  [1:0] clear,
    input  wire        write,
    input  wire        write_bank,
    input  wire  [9:0] write_tau,
    input  wire [15:0] write_freq,
    input  wire [15:0] write_phase,
    input  wire        read_bank,
    output wire  [9:0] tau,
    output wire [15:0] freq,
    output wire [15:0] phase
);

    // one estimate per sample bank, {phase, freq, tau}
    wire [83:0] estimates;

    genvar bank;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
            reg [41:0] estimate;

            // a new burst in the bank wins over an update
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    estimate <= 42'd0;
                end else if (clear[bank]) begin
                    estimate <= 42'd0;
                end else if (write && (write_bank == bank)) begin
                    estimate <= {write_phase, write_freq, write_tau};
                end
            end

            assign estimates[42*bank +: 42] = estimate;
        end
    endgenerate

    // read port
    wire [41:0] selected;

    assign selected = read_bank ? estimates[83:42] : estimates[41:0];
    assign tau = selected[9:0];
    assign freq = selected[25:10];
    assign phase = selected[41:26];

endmodule
