// Two-entry link skid buffer

module skid_buffer #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst_n,

    input  wire             in_valid,
    output reg              in_ready,
    input  wire [WIDTH-1:0] in_data,

    output wire             out_valid,
    output wire [WIDTH-1:0] out_data,
    input  wire             out_pop
);

    // entries load straight from the pins
    reg [WIDTH-1:0] entry0;
    reg [WIDTH-1:0] entry1;
    reg       [1:0] entry_valid;
    reg             write_pointer;
    reg             read_pointer;

    wire push;
    wire pop;
    wire [1:0] valid_after_pop;
    wire [1:0] valid_next;

    assign push = in_valid & in_ready;
    assign pop = out_pop & out_valid;

    // head entry
    assign out_valid = entry_valid[read_pointer];
    assign out_data = read_pointer ? entry1 : entry0;

    // occupancy after this edge
    assign valid_after_pop[0] = entry_valid[0] & ~(pop & ~read_pointer);
    assign valid_after_pop[1] = entry_valid[1] & ~(pop & read_pointer);
    assign valid_next[0] = valid_after_pop[0] | (push & ~write_pointer);
    assign valid_next[1] = valid_after_pop[1] | (push & write_pointer);

    // entry data
    always @(posedge clk) begin
        if (push & ~write_pointer) begin
            entry0 <= in_data;
        end
        if (push & write_pointer) begin
            entry1 <= in_data;
        end
    end

    // pointers and ready
    // Ready is registered from the next occupancy, so it says whether the
    // buffer has room at the coming edge whatever the valid input does.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 2'b00;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            in_ready <= 1'b0;
        end else begin
            entry_valid <= valid_next;
            if (push) begin
                write_pointer <= ~write_pointer;
            end
            if (pop) begin
                read_pointer <= ~read_pointer;
            end
            in_ready <= ~(valid_next[0] & valid_next[1]);
        end
    end

endmodule
