// Posterior link writer and set queue

module posterior_writer (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        llr_valid,
    output wire        llr_ready,
    input  wire        llr_first,
    input  wire        llr_last,
    input  wire [15:0] llr_data,

    input  wire  [1:0] bank_full,
    input  wire  [1:0] bank_writing,
    input  wire [10:0] bank_length0,
    input  wire [10:0] bank_length1,
    input  wire  [1:0] bank_release,

    output reg         pw_en,
    output reg         pw_bank,
    output reg   [9:0] pw_addr,
    output reg   [5:0] pw_llr_i,
    output reg   [5:0] pw_llr_q,

    output wire        set_valid,
    output wire        set_pbank,
    output wire        set_sbank,
    output wire        set_last_iter,
    output wire  [1:0] set_shift,
    output wire [10:0] set_length,
    input  wire        set_take,
    input  wire        set_done,

    output reg  [15:0] sets_empty,
    output reg  [15:0] sets_waited,
    output reg  [15:0] sets_short,
    output reg  [15:0] sets_long,
    output reg  [15:0] posterior_drops
);

    // link skid buffer
    wire        head_valid;
    wire [17:0] head;
    wire        head_first;
    wire        head_last;
    wire  [5:0] head_llr_i;
    wire  [5:0] head_llr_q;
    wire        head_sbank;
    wire        head_last_iter;
    wire  [1:0] head_shift;
    reg         head_pop;

    skid_buffer #(
        .WIDTH (18)
    ) u_skid (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (llr_valid),
        .in_ready  (llr_ready),
        .in_data   ({llr_first, llr_last, llr_data}),
        .out_valid (head_valid),
        .out_data  (head),
        .out_pop   (head_pop)
    );

    assign head_first = head[17];
    assign head_last = head[16];
    assign head_llr_i = head[5:0];
    assign head_llr_q = head[11:6];
    assign head_sbank = head[12];
    assign head_last_iter = head[13];
    assign head_shift = head[15:14];

    // posterior bank states
    localparam [1:0] FREE = 2'd0;
    localparam [1:0] FILLING = 2'd1;
    localparam [1:0] COMPLETE = 2'd2;
    localparam [1:0] RUNNING = 2'd3;

    reg  [1:0] pbank_state0;
    reg  [1:0] pbank_state1;
    wire       pbank_free0;
    wire       pbank_free1;
    wire       free_pbank;

    assign pbank_free0 = pbank_state0 == FREE;
    assign pbank_free1 = pbank_state1 == FREE;
    assign free_pbank = pbank_free0 ? 1'b0 : 1'b1;

    // open set
    // A set that names an empty bank is taken in and thrown away, so it is
    // open without storing.
    reg        set_open;
    reg        set_store;
    reg        open_pbank;
    reg        open_sbank;
    reg [10:0] beat_count;
    reg  [1:0] last_iter_pending;
    reg        wait_counted;

    wire named_writing;
    wire named_full;
    wire named_empty;
    wire named_pending;

    assign named_writing = bank_writing[head_sbank];
    assign named_full = bank_full[head_sbank];
    assign named_empty = ~named_writing & ~named_full;
    assign named_pending = last_iter_pending[head_sbank];

    // head beat decision
    reg store_set;
    reg discard_set;
    reg store_beat;
    reg end_by_beat;
    reg end_by_first;
    reg drop_beat;
    reg wait_writing;

    always @(*) begin
        head_pop = 1'b0;
        store_set = 1'b0;
        discard_set = 1'b0;
        store_beat = 1'b0;
        end_by_beat = 1'b0;
        end_by_first = 1'b0;
        drop_beat = 1'b0;
        wait_writing = 1'b0;
        if (head_valid) begin
            if (set_open) begin
                if (head_first) begin
                    end_by_first = 1'b1;
                end else begin
                    head_pop = 1'b1;
                    store_beat = set_store & ~beat_count[10];
                    end_by_beat = head_last;
                end
            end else if (head_first) begin
                if (named_pending) begin
                    head_pop = 1'b0;
                end else if (named_writing) begin
                    wait_writing = 1'b1;
                end else if (named_empty) begin
                    head_pop = 1'b1;
                    discard_set = 1'b1;
                    end_by_beat = head_last;
                end else if (pbank_free0 | pbank_free1) begin
                    head_pop = 1'b1;
                    store_set = 1'b1;
                    store_beat = 1'b1;
                    end_by_beat = head_last;
                end
            end else begin
                head_pop = 1'b1;
                drop_beat = 1'b1;
            end
        end
    end

    // set tracking
    // The beat count runs one past 1,024 so that an over-long set can
    // still be told from a full-length one.
    reg         close_valid;
    reg         close_store;
    reg         close_pbank;
    reg         close_sbank;
    reg  [10:0] close_count;
    wire [10:0] count_next;

    assign count_next = (beat_count == 11'd1025) ? beat_count : beat_count + 11'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            set_open <= 1'b0;
            set_store <= 1'b0;
            open_pbank <= 1'b0;
            open_sbank <= 1'b0;
            beat_count <= 11'd0;
            wait_counted <= 1'b0;
        end else begin
            if (store_set | discard_set) begin
                set_open <= ~end_by_beat;
                set_store <= store_set;
                open_pbank <= free_pbank;
                open_sbank <= head_sbank;
                beat_count <= 11'd1;
                wait_counted <= 1'b0;
            end else if (head_pop && set_open) begin
                beat_count <= count_next;
                if (end_by_beat) begin
                    set_open <= 1'b0;
                end
            end else if (end_by_first) begin
                set_open <= 1'b0;
            end
            if (wait_writing) begin
                wait_counted <= 1'b1;
            end
        end
    end

    // set close, one cycle after the last beat
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            close_valid <= 1'b0;
            close_store <= 1'b0;
            close_pbank <= 1'b0;
            close_sbank <= 1'b0;
            close_count <= 11'd0;
        end else begin
            close_valid <= ((store_set | discard_set | (head_pop & set_open)) & end_by_beat) | end_by_first;
            if (store_set | discard_set) begin
                close_store <= store_set;
                close_pbank <= free_pbank;
                close_sbank <= head_sbank;
                close_count <= 11'd1;
            end else begin
                close_store <= set_store;
                close_pbank <= open_pbank;
                close_sbank <= open_sbank;
                close_count <= (head_pop & set_open) ? count_next : beat_count;
            end
        end
    end

    // posterior macro writes
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pw_en <= 1'b0;
            pw_bank <= 1'b0;
            pw_addr <= 10'd0;
        end else begin
            pw_en <= store_beat;
            if (store_beat) begin
                pw_bank <= store_set ? free_pbank : open_pbank;
                pw_addr <= store_set ? 10'd0 : beat_count[9:0];
            end
        end
    end

    always @(posedge clk) begin
        if (store_beat) begin
            pw_llr_i <= head_llr_i;
            pw_llr_q <= head_llr_q;
        end
    end

    // set records, one per posterior bank
    reg        record_sbank0;
    reg        record_sbank1;
    reg        record_last_iter0;
    reg        record_last_iter1;
    reg  [1:0] record_shift0;
    reg  [1:0] record_shift1;
    reg [10:0] record_length0;
    reg [10:0] record_length1;
    wire [10:0] stored_length;

    assign stored_length = close_count[10] ? 11'd1024 : close_count;

    always @(posedge clk) begin
        if (store_set && !free_pbank) begin
            record_sbank0 <= head_sbank;
            record_last_iter0 <= head_last_iter;
            record_shift0 <= head_shift;
        end
        if (store_set && free_pbank) begin
            record_sbank1 <= head_sbank;
            record_last_iter1 <= head_last_iter;
            record_shift1 <= head_shift;
        end
        if (close_valid && close_store && !close_pbank) begin
            record_length0 <= stored_length;
        end
        if (close_valid && close_store && close_pbank) begin
            record_length1 <= stored_length;
        end
    end

    // queue of complete sets, oldest first
    reg  running_pbank;
    reg  older_pbank;
    wire complete0;
    wire complete1;
    wire head_pbank;

    assign complete0 = pbank_state0 == COMPLETE;
    assign complete1 = pbank_state1 == COMPLETE;
    assign head_pbank = (complete0 & complete1) ? older_pbank : complete1;

    assign set_valid = complete0 | complete1;
    assign set_pbank = head_pbank;
    assign set_sbank = head_pbank ? record_sbank1 : record_sbank0;
    assign set_last_iter = head_pbank ? record_last_iter1 : record_last_iter0;
    assign set_shift = head_pbank ? record_shift1 : record_shift0;
    assign set_length = head_pbank ? record_length1 : record_length0;

    wire take;
    wire finish0;
    wire finish1;

    assign take = set_take & set_valid;
    assign finish0 = close_valid & close_store & ~close_pbank;
    assign finish1 = close_valid & close_store & close_pbank;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pbank_state0 <= FREE;
            pbank_state1 <= FREE;
            running_pbank <= 1'b0;
            older_pbank <= 1'b0;
        end else begin
            if (store_set && !free_pbank) begin
                pbank_state0 <= FILLING;
            end else if (finish0) begin
                pbank_state0 <= COMPLETE;
            end else if (take && !head_pbank) begin
                pbank_state0 <= RUNNING;
            end else if (set_done && !running_pbank && pbank_state0 == RUNNING) begin
                pbank_state0 <= FREE;
            end
            if (store_set && free_pbank) begin
                pbank_state1 <= FILLING;
            end else if (finish1) begin
                pbank_state1 <= COMPLETE;
            end else if (take && head_pbank) begin
                pbank_state1 <= RUNNING;
            end else if (set_done && running_pbank && pbank_state1 == RUNNING) begin
                pbank_state1 <= FREE;
            end
            if (take) begin
                running_pbank <= head_pbank;
            end
            if (finish0 | finish1) begin
                older_pbank <= ~close_pbank;
            end
        end
    end

    // accepted last-iteration sets hold later sets for their bank
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_iter_pending <= 2'b00;
        end else begin
            if (bank_release[0]) begin
                last_iter_pending[0] <= 1'b0;
            end else if (store_set && head_last_iter && !head_sbank) begin
                last_iter_pending[0] <= 1'b1;
            end
            if (bank_release[1]) begin
                last_iter_pending[1] <= 1'b0;
            end else if (store_set && head_last_iter && head_sbank) begin
                last_iter_pending[1] <= 1'b1;
            end
        end
    end

    // set lengths against their bursts
    wire [10:0] burst_length;
    wire        close_short;
    wire        close_long;

    assign burst_length = close_sbank ? bank_length1 : bank_length0;
    assign close_short = close_valid & close_store & (close_count < burst_length);
    assign close_long = close_valid & close_store & (close_count > burst_length);

    // saturating counters
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sets_empty <= 16'd0;
            sets_waited <= 16'd0;
            sets_short <= 16'd0;
            sets_long <= 16'd0;
            posterior_drops <= 16'd0;
        end else begin
            if (discard_set && sets_empty != 16'hffff) begin
                sets_empty <= sets_empty + 16'd1;
            end
            if (wait_writing && !wait_counted && sets_waited != 16'hffff) begin
                sets_waited <= sets_waited + 16'd1;
            end
            if (close_short && sets_short != 16'hffff) begin
                sets_short <= sets_short + 16'd1;
            end
            if (close_long && sets_long != 16'hffff) begin
                sets_long <= sets_long + 16'd1;
            end
            if (drop_beat && posterior_drops != 16'hffff) begin
                posterior_drops <= posterior_drops + 16'd1;
            end
        end
    end

endmodule
