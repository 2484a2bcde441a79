// Ring register file

module register_file (
    input  wire         clk,
    input  wire         rst_n,

    input  wire   [7:0] reg_addr,
    input  wire         reg_read,
    output reg   [31:0] reg_rdata,
    input  wire         reg_write,
    input  wire  [31:0] reg_wdata,

    input  wire         cfg_req_async,
    output reg          cfg_ack,
    output reg   [22:0] cfg_hold,

    input  wire         sts_req_async,
    input  wire [127:0] sts_hold_async,
    output reg          sts_ack
);

    // register addresses
    localparam [7:0] ADDR_ID = 8'h00;
    localparam [7:0] ADDR_TIMING_STEP = 8'h01;
    localparam [7:0] ADDR_FREQ_STEP = 8'h02;
    localparam [7:0] ADDR_SCRATCH = 8'h03;
    localparam [31:0] ID_VALUE = 32'h54524531;

    // configuration registers
    reg  [6:0] timing_step;
    reg [15:0] freq_step;
    reg [31:0] scratch;
    wire [6:0] timing_step_next;
    wire [15:0] freq_step_next;

    // A fetch that meets a write takes the value written at the same edge.
    assign timing_step_next = (reg_write && reg_addr == ADDR_TIMING_STEP) ? reg_wdata[6:0] : timing_step;
    assign freq_step_next = (reg_write && reg_addr == ADDR_FREQ_STEP) ? reg_wdata[15:0] : freq_step;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            timing_step <= 7'd64;
            freq_step <= 16'd512;
            scratch <= 32'd0;
        end else begin
            timing_step <= timing_step_next;
            freq_step <= freq_step_next;
            if (reg_write && reg_addr == ADDR_SCRATCH) begin
                scratch <= reg_wdata;
            end
        end
    end

    // configuration fetch
    wire cfg_req;

    synchronizer u_cfg_req_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (cfg_req_async),
        .sync_out (cfg_req)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_ack <= 1'b0;
        end else begin
            cfg_ack <= cfg_req;
        end
    end

    // The holding register has no reset, so a ring reset while the core
    // captures it leaves the word whole.
    always @(posedge clk) begin
        if (cfg_req && !cfg_ack) begin
            cfg_hold <= {freq_step_next, timing_step_next};
        end
    end

    // status copy
    wire         sts_req;
    reg  [127:0] status;

    synchronizer u_sts_req_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (sts_req_async),
        .sync_out (sts_req)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sts_ack <= 1'b0;
            status <= 128'd0;
        end else begin
            sts_ack <= sts_req;
            if (sts_req && !sts_ack) begin
                status <= sts_hold_async;
            end
        end
    end

    // read data
    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        case (reg_addr)
            ADDR_ID: read_value = ID_VALUE;
            ADDR_TIMING_STEP: read_value = {25'd0, timing_step};
            ADDR_FREQ_STEP: read_value = {16'd0, freq_step};
            ADDR_SCRATCH: read_value = scratch;
            8'h10: read_value = {16'd0, status[15:0]};
            8'h11: read_value = {16'd0, status[31:16]};
            8'h12: read_value = {16'd0, status[47:32]};
            8'h13: read_value = {16'd0, status[63:48]};
            8'h14: read_value = {16'd0, status[79:64]};
            8'h15: read_value = {16'd0, status[95:80]};
            8'h16: read_value = {16'd0, status[111:96]};
            8'h17: read_value = {16'd0, status[127:112]};
            default: read_value = 32'd0;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_rdata <= 32'd0;
        end else if (reg_read) begin
            reg_rdata <= read_value;
        end
    end

endmodule
