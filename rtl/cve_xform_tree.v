// Carry-save reduction of COUNT operands to a sum and a carry vector, modulo 2^WIDTH
module cve_xform_tree #(
    parameter integer WIDTH = 48,
    parameter integer COUNT = 9
) (
    input  wire [COUNT*WIDTH-1:0] operands,
    output wire [WIDTH-1:0]       sum,
    output wire [WIDTH-1:0]       carry
);

    // operands left after a number of 3:2 levels
    function integer left_after;
        input integer levels;
        integer level;
        integer count;
        begin
            count = COUNT;
            for (level = 0; level < levels; level = level + 1) begin
                if (count > 2)
                    count = 2 * (count / 3) + (count % 3);
            end
            left_after = count;
        end
    endfunction

    localparam integer LEVELS = 10;

    genvar level;
    genvar t;

    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            localparam integer IN_COUNT  = left_after(level);
            localparam integer OUT_COUNT = left_after(level + 1);
            localparam integer TRIPLES   = (IN_COUNT > 2) ? IN_COUNT / 3 : 0;

            wire [IN_COUNT*WIDTH-1:0]  in_operands;
            wire [OUT_COUNT*WIDTH-1:0] out_operands;

            if (level == 0) begin : g_first
                assign in_operands = operands;
            end else begin : g_next
                assign in_operands = g_level[level-1].out_operands;
            end

            for (t = 0; t < TRIPLES; t = t + 1) begin : g_adder
                wire [WIDTH-1:0] x = in_operands[(3*t)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] y = in_operands[(3*t+1)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] z = in_operands[(3*t+2)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] majority = (x & y) | (x & z) | (y & z);
                assign out_operands[(2*t)*WIDTH +: WIDTH]   = x ^ y ^ z;
                assign out_operands[(2*t+1)*WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
            end

            if (IN_COUNT - 3 * TRIPLES > 0) begin : g_pass
                assign out_operands[OUT_COUNT*WIDTH-1 : 2*TRIPLES*WIDTH] = in_operands[IN_COUNT*WIDTH-1 : 3*TRIPLES*WIDTH];
            end
        end
    endgenerate

    wire [2*WIDTH-1:0] last = g_level[LEVELS-1].out_operands;

    generate
        if (left_after(LEVELS) == 2) begin : g_two
            assign sum   = last[WIDTH-1:0];
            assign carry = last[2*WIDTH-1:WIDTH];
        end else begin : g_one
            assign sum   = last[WIDTH-1:0];
            assign carry = {WIDTH{1'b0}};
        end
    endgenerate

endmodule
