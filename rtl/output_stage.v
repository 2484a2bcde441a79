// Soft-symbol and estimate output stage

module output_stage (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        sym_in_valid,
    input  wire        sym_in_last,
    input  wire [23:0] sym_in_data,

    input  wire        est_load,
    input  wire [47:0] est_word,
    output wire        est_busy,
    output reg         sym_credit,

    output reg         sym_valid,
    input  wire        sym_ready,
    output reg         sym_last,
    output reg  [23:0] sym_data,

    output reg         est_valid,
    input  wire        est_ready,
    output reg  [47:0] est_data
);

    // FIFO occupancy
    reg  [3:0] write_pointer;
    reg  [3:0] read_pointer;
    reg  [4:0] count;
    wire       fifo_empty;
    wire       output_free;
    wire       pop;
    wire       bypass;
    wire       push;

    assign fifo_empty = (count == 5'd0);
    assign output_free = ~sym_valid | sym_ready;
    assign pop = output_free & ~fifo_empty;

    // an arriving symbol skips an empty FIFO to keep the latency bound
    assign bypass = output_free & fifo_empty & sym_in_valid;
    assign push = sym_in_valid & ~bypass;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            count <= 5'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 4'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 4'd1;
            end
            if (push & ~pop) begin
                count <= count + 5'd1;
            end else if (pop & ~push) begin
                count <= count - 5'd1;
            end
        end
    end

    // FIFO clock gate
    wire fifo_clock_en;
    wire fifo_clk;

    assign fifo_clock_en = ~fifo_empty | sym_in_valid;

    clock_gate u_fifo_gate (
        .clk         (clk),
        .enable      (fifo_clock_en),
        .test_enable (scan_en),
        .gated_clk   (fifo_clk)
    );

    // FIFO storage
    reg  [24:0] storage [0:15];
    wire [24:0] head;

    always @(posedge fifo_clk) begin
        if (push) begin
            storage[write_pointer] <= {sym_in_last, sym_in_data};
        end
    end

    assign head = storage[read_pointer];

    // soft-symbol port registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_valid <= 1'b0;
            sym_last <= 1'b0;
            sym_data <= 24'd0;
        end else if (output_free) begin
            if (!fifo_empty) begin
                sym_valid <= 1'b1;
                sym_last <= head[24];
                sym_data <= head[23:0];
            end else if (sym_in_valid) begin
                sym_valid <= 1'b1;
                sym_last <= sym_in_last;
                sym_data <= sym_in_data;
            end else begin
                sym_valid <= 1'b0;
            end
        end
    end

    // acceptance pulse returns a credit
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_credit <= 1'b0;
        end else begin
            sym_credit <= sym_valid & sym_ready;
        end
    end

    // estimate register, held until accepted
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            est_valid <= 1'b0;
            est_data <= 48'd0;
        end else if (est_load) begin
            est_valid <= 1'b1;
            est_data <= est_word;
        end else if (est_ready) begin
            est_valid <= 1'b0;
        end
    end

    assign est_busy = est_valid;

endmodule
