// Slots of one cascade's RECORD commands accepted and not yet granted, oldest first.
// A snapshot marks the entries that name the slot of the triangle in the entry
// register; the triangle waits until every marked entry has been granted.
module cve_crossbar_shadow #(
    parameter DEPTH = 36,
    parameter ADDR_BITS = 6
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 push,
    input  wire [9:0]           push_slot,
    input  wire                 pop,
    input  wire                 snapshot,
    input  wire [9:0]           snapshot_slot,
    output reg  [ADDR_BITS-1:0] count,
    output wire                 head_marked,
    output wire                 any_marked
);

    reg [9:0]           slots [0:DEPTH-1];
    reg [DEPTH-1:0]     valid;
    reg [DEPTH-1:0]     marked;
    reg [ADDR_BITS-1:0] read_ptr;
    reg [ADDR_BITS-1:0] write_ptr;

    wire [ADDR_BITS-1:0] read_next  = (read_ptr == DEPTH - 1) ? {ADDR_BITS{1'b0}} : read_ptr + 1'b1;
    wire [ADDR_BITS-1:0] write_next = (write_ptr == DEPTH - 1) ? {ADDR_BITS{1'b0}} : write_ptr + 1'b1;

    // pointers and count
    always @(posedge clk) begin
        if (!rst_n) begin
            read_ptr  <= {ADDR_BITS{1'b0}};
            write_ptr <= {ADDR_BITS{1'b0}};
            count     <= {ADDR_BITS{1'b0}};
        end else begin
            if (push)
                write_ptr <= write_next;
            if (pop)
                read_ptr <= read_next;
            if (push && !pop)
                count <= count + 1'b1;
            else if (pop && !push)
                count <= count - 1'b1;
        end
    end

    always @(posedge clk) begin
        if (push)
            slots[write_ptr] <= push_slot;
    end

    // valid and marked flags
    integer index;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid  <= {DEPTH{1'b0}};
            marked <= {DEPTH{1'b0}};
        end else begin
            for (index = 0; index < DEPTH; index = index + 1) begin
                if (push && write_ptr == index[ADDR_BITS-1:0]) begin
                    valid[index]  <= 1'b1;
                    marked[index] <= snapshot && push_slot == snapshot_slot;
                end else if (pop && read_ptr == index[ADDR_BITS-1:0]) begin
                    valid[index]  <= 1'b0;
                    marked[index] <= 1'b0;
                end else if (snapshot) begin
                    marked[index] <= valid[index] && slots[index] == snapshot_slot;
                end
            end
        end
    end

    // the entry behind the head while a pop is still to come
    assign head_marked = pop ? marked[read_next] : marked[read_ptr];
    assign any_marked  = |marked;

endmodule
