// Complex correlator

module correlator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        valid,
    input  wire        first,
    input  wire        last,
    input  wire        symbol,
    input  wire        search,
    input  wire [11:0] soft_i,
    input  wire [11:0] soft_q,
    input  wire  [7:0] exp_i,
    input  wire  [7:0] exp_q,
    output reg         corr_valid,
    output reg  [31:0] corr_i,
    output reg  [31:0] corr_q
);

    // Register both symbols once more at edge 12, because the expected symbols reach every lane from across the band.
    reg [11:0] soft_i_registered;
    reg [11:0] soft_q_registered;
    reg  [7:0] expected_i;
    reg  [7:0] expected_q;

    always @(posedge clk) begin
        soft_i_registered <= soft_i;
        soft_q_registered <= soft_q;
        expected_i <= exp_i;
        expected_q <= exp_q;
    end

    // products at edge 13
    reg [19:0] i_i;
    reg [19:0] q_q;
    reg [19:0] q_i;
    reg [19:0] i_q;

    always @(posedge clk) begin
        i_i <= $signed(soft_i_registered) * $signed(expected_i);
        q_q <= $signed(soft_q_registered) * $signed(expected_q);
        q_i <= $signed(soft_q_registered) * $signed(expected_i);
        i_q <= $signed(soft_i_registered) * $signed(expected_q);
    end

    // pass markers at edges 12 to 14, search slots only
    reg [14:12] clear_pass;
    reg [14:12] add_symbol;
    reg [14:12] last_symbol;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_pass <= 3'd0;
            add_symbol <= 3'd0;
            last_symbol <= 3'd0;
        end else begin
            clear_pass <= {clear_pass[13:12], valid & search & first};
            add_symbol <= {add_symbol[13:12], valid & search & symbol};
            last_symbol <= {last_symbol[13:12], valid & search & last};
        end
    end

    // pair sums at edge 14, zero on a slot without a symbol
    reg [20:0] pair_i;
    reg [20:0] pair_q;

    always @(posedge clk) begin
        if (add_symbol[13]) begin
            pair_i <= {i_i[19], i_i} + {q_q[19], q_q};
            pair_q <= {q_i[19], q_i} - {i_q[19], i_q};
        end else begin
            pair_i <= 21'd0;
            pair_q <= 21'd0;
        end
    end

    // accumulation at edge 15, restarted by the first slot of a pass
    reg  [31:0] sum_i;
    reg  [31:0] sum_q;
    wire [31:0] term_i;
    wire [31:0] term_q;

    assign term_i = {{11{pair_i[20]}}, pair_i};
    assign term_q = {{11{pair_q[20]}}, pair_q};

    always @(posedge clk) begin
        if (clear_pass[14]) begin
            sum_i <= term_i;
            sum_q <= term_q;
        end else if (add_symbol[14]) begin
            sum_i <= sum_i + term_i;
            sum_q <= sum_q + term_q;
        end
    end

    // dump marker at edge 15
    reg dump;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dump <= 1'b0;
        end else begin
            dump <= last_symbol[14];
        end
    end

    // finished sums at edge 16
    always @(posedge clk) begin
        if (dump) begin
            corr_i <= sum_i;
            corr_q <= sum_q;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corr_valid <= 1'b0;
        end else begin
            corr_valid <= dump;
        end
    end

endmodule
