// Phase accumulator

module phase_accumulator (
    input  wire        clk,
    input  wire        valid,
    input  wire        first,
    input  wire        symbol,
    input  wire [15:0] phase,
    input  wire [15:0] freq,
    output reg   [7:0] index
);

    // phase of the next symbol of the pass
    reg [19:0] next_phase;

    // symbol 0 starts from the pass's phase
    wire [19:0] base;
    wire [19:0] step;

    assign base = first ? {phase, 4'd0} : next_phase;
    assign step = symbol ? {{4{freq[15]}}, freq} : 20'd0;

    // one adder per cycle, edge 8
    always @(posedge clk) begin
        if (valid) begin
            next_phase <= base + step;
        end
        if (valid && symbol) begin
            index <= base[19:12];
        end
    end

endmodule
