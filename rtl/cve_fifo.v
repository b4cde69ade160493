// Synchronous FIFO in flops. count is registered; full and empty follow from it.
// With ROW_GATES set, each row loads on a clock gate of its own.
module cve_fifo #(
    parameter WIDTH = 32,
    parameter DEPTH = 16,
    parameter ADDR_BITS = 4,
    parameter ROW_GATES = 0
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             test_enable,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire [WIDTH-1:0] pop_data,
    output wire             empty,
    output wire             full,
    output reg  [ADDR_BITS:0] count
);

    reg [WIDTH-1:0]     entries [0:DEPTH-1];
    reg [ADDR_BITS-1:0] read_ptr;
    reg [ADDR_BITS-1:0] write_ptr;

    wire do_push = push && !full;
    wire do_pop  = pop && !empty;

    assign empty = (count == 0);
    assign full  = (count == DEPTH);

    // pointers and count
    always @(posedge clk) begin
        if (!rst_n) begin
            read_ptr  <= {ADDR_BITS{1'b0}};
            write_ptr <= {ADDR_BITS{1'b0}};
            count     <= {(ADDR_BITS+1){1'b0}};
        end else begin
            if (do_push)
                write_ptr <= (write_ptr == DEPTH - 1) ? {ADDR_BITS{1'b0}} : write_ptr + 1'b1;
            if (do_pop)
                read_ptr <= (read_ptr == DEPTH - 1) ? {ADDR_BITS{1'b0}} : read_ptr + 1'b1;
            count <= count + do_push - do_pop;
        end
    end

    // storage, no reset: entries are read only below count
    generate
        if (ROW_GATES) begin : g_gated
            wire [DEPTH*WIDTH-1:0] rows;
            genvar r;

            for (r = 0; r < DEPTH; r = r + 1) begin : g_row
                wire row_clk;

                cve_clock_gate u_cg_row (
                    .clk         (clk),
                    .enable      (do_push && (write_ptr == r)),
                    .test_enable (test_enable),
                    .gated_clk   (row_clk)
                );

                reg [WIDTH-1:0] entry;

                always @(posedge row_clk) begin
                    entry <= push_data;
                end

                assign rows[WIDTH*r +: WIDTH] = entry;
            end

            assign pop_data = rows[WIDTH*read_ptr +: WIDTH];
        end else begin : g_plain
            always @(posedge clk) begin
                if (do_push)
                    entries[write_ptr] <= push_data;
            end

            assign pop_data = entries[read_ptr];
        end
    endgenerate

endmodule
