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
    output reg                  marks_left,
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
            count <= count + push - pop;
        end
    end

    always @(posedge clk) begin
        if (push)
            slots[write_ptr] <= push_slot;
    end

    // valid and marked flags
    reg [DEPTH-1:0] valid_next;
    reg [DEPTH-1:0] marked_next;
    integer         index;

    always @(*) begin
        for (index = 0; index < DEPTH; index = index + 1) begin
            valid_next[index]  = valid[index];
            marked_next[index] = marked[index];
            if (push && write_ptr == index[ADDR_BITS-1:0]) begin
                valid_next[index]  = 1'b1;
                marked_next[index] = snapshot && push_slot == snapshot_slot;
            end else if (pop && read_ptr == index[ADDR_BITS-1:0]) begin
                valid_next[index]  = 1'b0;
                marked_next[index] = 1'b0;
            end else if (snapshot) begin
                marked_next[index] = valid[index] && slots[index] == snapshot_slot;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            valid  <= {DEPTH{1'b0}};
            marked <= {DEPTH{1'b0}};
        end else begin
            valid  <= valid_next;
            marked <= marked_next;
        end
    end

    // Marked entries not yet granted. A grant pops its entry a cycle late, so the mark of
    // the head is kept apart and dropped while its pop is pending. The marked entries are
    // the oldest that name the slot, so a head naming it is older than the triangle
    // exactly while any remain.
    wire [ADDR_BITS-1:0] head_next = pop ? read_next : read_ptr;
    reg  [DEPTH-1:0]     head_select;
    reg                  rest_marked;
    reg                  head_mark;

    always @(*) begin
        for (index = 0; index < DEPTH; index = index + 1)
            head_select[index] = (head_next == index[ADDR_BITS-1:0]);
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            rest_marked <= 1'b0;
            head_mark   <= 1'b0;
        end else begin
            rest_marked <= |(marked_next & ~head_select);
            head_mark   <= |(marked_next & head_select);
        end
    end

    always @(*) begin
        marks_left = rest_marked | (head_mark & !pop);
    end

    assign any_marked = |marked;

endmodule
