// Sample link writer and bank states

module sample_writer (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        smp_valid,
    output wire        smp_ready,
    input  wire        smp_first,
    input  wire        smp_last,
    input  wire [31:0] smp_data,

    input  wire  [1:0] bank_release,

    output reg         wr_en,
    output reg         wr_bank,
    output reg   [9:0] wr_addr,
    output reg  [31:0] wr_data,

    output reg   [1:0] bank_full,
    output reg   [1:0] bank_writing,
    output reg  [10:0] bank_length0,
    output reg  [10:0] bank_length1,
    output reg   [1:0] bank_clear,

    output reg  [15:0] bursts,
    output reg  [15:0] sample_drops
);

    // link skid buffer
    wire        head_valid;
    wire [33:0] head;
    wire        head_first;
    wire        head_last;
    wire [31:0] head_data;
    reg         head_pop;

    skid_buffer #(
        .WIDTH (34)
    ) u_skid (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (smp_valid),
        .in_ready  (smp_ready),
        .in_data   ({smp_first, smp_last, smp_data}),
        .out_valid (head_valid),
        .out_data  (head),
        .out_pop   (head_pop)
    );

    assign head_first = head[33];
    assign head_last = head[32];
    assign head_data = head[31:0];

    // open burst
    reg       burst_open;
    reg       burst_bank;
    reg [9:0] beat_count;
    reg       next_bank;

    wire next_bank_empty;

    assign next_bank_empty = ~bank_full[next_bank] & ~bank_writing[next_bank];

    // head beat decision
    reg start_burst;
    reg write_beat;
    reg end_by_beat;
    reg end_by_first;
    reg drop_beat;

    always @(*) begin
        head_pop = 1'b0;
        start_burst = 1'b0;
        write_beat = 1'b0;
        end_by_beat = 1'b0;
        end_by_first = 1'b0;
        drop_beat = 1'b0;
        if (head_valid) begin
            if (burst_open) begin
                if (head_first) begin
                    end_by_first = 1'b1;
                end else begin
                    head_pop = 1'b1;
                    write_beat = 1'b1;
                    end_by_beat = head_last | (&beat_count);
                end
            end else if (head_first) begin
                if (next_bank_empty) begin
                    head_pop = 1'b1;
                    start_burst = 1'b1;
                    write_beat = 1'b1;
                    end_by_beat = head_last;
                end
            end else begin
                head_pop = 1'b1;
                drop_beat = 1'b1;
            end
        end
    end

    // burst tracking
    // A burst closed by a new first beat has had its last write issued
    // already, so its bank turns full at once; other bursts turn full with
    // their last write.
    reg  wr_close;
    wire write_bank;

    assign write_bank = start_burst ? next_bank : burst_bank;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_open <= 1'b0;
            burst_bank <= 1'b0;
            beat_count <= 10'd0;
            next_bank <= 1'b0;
        end else begin
            if (start_burst) begin
                burst_bank <= next_bank;
                next_bank <= ~next_bank;
                beat_count <= 10'd1;
                burst_open <= ~end_by_beat;
            end else if (write_beat) begin
                beat_count <= beat_count + 10'd1;
                if (end_by_beat) begin
                    burst_open <= 1'b0;
                end
            end else if (end_by_first) begin
                burst_open <= 1'b0;
            end
        end
    end

    // sample macro writes
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_en <= 1'b0;
            wr_bank <= 1'b0;
            wr_addr <= 10'd0;
            wr_close <= 1'b0;
        end else begin
            wr_en <= write_beat;
            wr_close <= write_beat & end_by_beat;
            if (write_beat) begin
                wr_bank <= write_bank;
                wr_addr <= start_burst ? 10'd0 : beat_count;
            end
        end
    end

    always @(posedge clk) begin
        if (write_beat) begin
            wr_data <= head_data;
        end
    end

    // bank states
    genvar bank;

    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
            localparam [0:0] INDEX = bank;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    bank_writing[bank] <= 1'b0;
                    bank_full[bank] <= 1'b0;
                    bank_clear[bank] <= 1'b0;
                end else begin
                    bank_clear[bank] <= start_burst & (next_bank == INDEX);
                    if (start_burst && next_bank == INDEX) begin
                        bank_writing[bank] <= 1'b1;
                    end else if (wr_en && wr_close && wr_bank == INDEX) begin
                        bank_writing[bank] <= 1'b0;
                        bank_full[bank] <= 1'b1;
                    end else if (end_by_first && burst_bank == INDEX) begin
                        bank_writing[bank] <= 1'b0;
                        bank_full[bank] <= 1'b1;
                    end else if (bank_release[bank]) begin
                        bank_full[bank] <= 1'b0;
                    end
                end
            end
        end
    endgenerate

    // bank lengths follow the writes
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_length0 <= 11'd0;
            bank_length1 <= 11'd0;
        end else if (wr_en) begin
            if (wr_bank) begin
                bank_length1 <= {1'b0, wr_addr} + 11'd1;
            end else begin
                bank_length0 <= {1'b0, wr_addr} + 11'd1;
            end
        end
    end

    // saturating counters
    // A burst is counted when its bank turns full.
    wire burst_done;

    assign burst_done = (wr_en & wr_close) | end_by_first;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bursts <= 16'd0;
            sample_drops <= 16'd0;
        end else begin
            if (burst_done && bursts != 16'hffff) begin
                bursts <= bursts + 16'd1;
            end
            if (drop_beat && sample_drops != 16'hffff) begin
                sample_drops <= sample_drops + 16'd1;
            end
        end
    end

endmodule
