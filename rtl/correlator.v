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

    // pass markers at edges 12 and 13, search slots only
    reg [13:12] clear_pass;
    reg [13:12] add_symbol;
    reg [13:12] last_symbol;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_pass <= 2'd0;
            add_symbol <= 2'd0;
            last_symbol <= 2'd0;
        end else begin
            clear_pass <= {clear_pass[12], valid & search & first};
            add_symbol <= {add_symbol[12], valid & search & symbol};
            last_symbol <= {last_symbol[12], valid & search & last};
        end
    end

    // accumulation at edge 14, restarted by the first slot of a pass
    reg  [31:0] sum_i;
    reg  [31:0] sum_q;
    wire [31:0] base_i;
    wire [31:0] base_q;
    wire [31:0] term_i_i;
    wire [31:0] term_q_q;
    wire [31:0] term_q_i;
    wire [31:0] term_i_q;

    assign base_i = clear_pass[13] ? 32'd0 : sum_i;
    assign base_q = clear_pass[13] ? 32'd0 : sum_q;
    assign term_i_i = add_symbol[13] ? {{12{i_i[19]}}, i_i} : 32'd0;
    assign term_q_q = add_symbol[13] ? {{12{q_q[19]}}, q_q} : 32'd0;
    assign term_q_i = add_symbol[13] ? {{12{q_i[19]}}, q_i} : 32'd0;
    assign term_i_q = add_symbol[13] ? {{12{i_q[19]}}, i_q} : 32'd0;

    always @(posedge clk) begin
        if (clear_pass[13] || add_symbol[13]) begin
            sum_i <= base_i + term_i_i + term_q_q;
            sum_q <= base_q + term_q_i - term_i_q;
        end
    end

    // dump marker at edge 14
    reg dump;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dump <= 1'b0;
        end else begin
            dump <= last_symbol[13];
        end
    end

    // finished sums at edge 15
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
