// Register ring node

module ring_node (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        ring_in_valid,
    input  wire  [7:0] ring_in_data,
    output reg         ring_out_valid,
    output reg   [7:0] ring_out_data,

    output wire  [7:0] reg_addr,
    output wire        reg_read,
    input  wire [31:0] reg_rdata,
    output wire        reg_write,
    output wire [31:0] reg_wdata
);

    // input register
    // After reset the node waits for a gap, so it never starts in the
    // middle of a packet.
    reg       armed;
    reg       in_valid;
    reg [7:0] in_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
            in_valid <= 1'b0;
        end else begin
            armed <= armed | ~ring_in_valid;
            in_valid <= ring_in_valid & armed;
        end
    end

    always @(posedge clk) begin
        in_data <= ring_in_data;
    end

    // byte position in the packet, held at 6 past the sixth byte
    reg  [2:0] position;
    wire       header;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= 3'd0;
        end else if (!in_valid) begin
            position <= 3'd0;
        end else if (position != 3'd6) begin
            position <= position + 3'd1;
        end
    end

    assign header = in_valid & (position == 3'd0);

    // header fields
    wire [3:0] hop;
    wire       done;
    wire       write;
    wire       for_this_slice;

    assign hop = in_data[3:0];
    assign done = in_data[6];
    assign write = in_data[7];
    assign for_this_slice = ~done & (hop == 4'd0);

    // packet addressed to this slice
    reg        local_read;
    reg        local_write;
    reg  [7:0] address;
    reg [23:0] write_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            local_read <= 1'b0;
            local_write <= 1'b0;
        end else if (header) begin
            local_read <= for_this_slice & ~write;
            local_write <= for_this_slice & write;
        end
    end

    always @(posedge clk) begin
        if (in_valid && position == 3'd1) begin
            address <= in_data;
        end
        if (in_valid && position == 3'd2) begin
            write_data[7:0] <= in_data;
        end
        if (in_valid && position == 3'd3) begin
            write_data[15:8] <= in_data;
        end
        if (in_valid && position == 3'd4) begin
            write_data[23:16] <= in_data;
        end
    end

    // register file access
    // A write commits only with the sixth byte in the input register, so a
    // truncated packet changes nothing.
    assign reg_read = in_valid & (position == 3'd1) & local_read;
    assign reg_write = in_valid & (position == 3'd5) & local_write;
    assign reg_addr = reg_read ? in_data : address;
    assign reg_wdata = {in_data, write_data};

    // outgoing byte
    reg [7:0] out_byte;

    always @(*) begin
        out_byte = in_data;
        if (position == 3'd0) begin
            if (!done && hop != 4'd0) begin
                out_byte[3:0] = hop - 4'd1;
            end else if (!done) begin
                out_byte[6] = 1'b1;
            end
        end else if (local_read) begin
            case (position)
                3'd2: out_byte = reg_rdata[7:0];
                3'd3: out_byte = reg_rdata[15:8];
                3'd4: out_byte = reg_rdata[23:16];
                3'd5: out_byte = reg_rdata[31:24];
                default: out_byte = in_data;
            endcase
        end
    end

    // output register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_out_valid <= 1'b0;
        end else begin
            ring_out_valid <= in_valid;
        end
    end

    always @(posedge clk) begin
        ring_out_data <= out_byte;
    end

endmodule
