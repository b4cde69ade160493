// Radix-4 Booth rows of a signed product, to be summed in carry-save form
module cve_xform_booth #(
    parameter integer X_BITS = 17,
    parameter integer Y_BITS = 17,
    parameter integer WIDTH  = 34
) (
    input  wire [X_BITS-1:0]               multiplicand,
    input  wire [Y_BITS-1:0]               multiplier,
    output wire [((Y_BITS+1)/2)*WIDTH-1:0] rows,
    output wire [WIDTH-1:0]                correction,
    output wire [WIDTH-1:0]                offset
);

    localparam integer DIGITS   = (Y_BITS + 1) / 2;
    localparam integer ROW_BITS = X_BITS + 1;

    // Each row keeps only its own ROW_BITS bits with the sign bit inverted, which
    // adds 2^(ROW_BITS-1) to it; offset takes those additions back, so no row is
    // sign-extended across the width. A negative row is the complement of its
    // multiple, and the +1 that completes it sits at the row's lowest bit in correction.
    function [WIDTH-1:0] offset_value;
        input integer unused;
        integer i;
        begin
            offset_value = {WIDTH{1'b0}};
            for (i = 0; i < DIGITS; i = i + 1)
                offset_value = offset_value - ({{(WIDTH-1){1'b0}}, 1'b1} << (ROW_BITS - 1 + 2 * i));
        end
    endfunction

    assign offset = offset_value(0);

    wire [ROW_BITS-1:0] wide = {multiplicand[X_BITS-1], multiplicand};
    wire [2*DIGITS:0]   code;
    wire [2*DIGITS-1:0] lowest;

    genvar i;

    generate
        if (2 * DIGITS > Y_BITS) begin : g_odd
            assign code = {multiplier[Y_BITS-1], multiplier, 1'b0};
        end else begin : g_even
            assign code = {multiplier, 1'b0};
        end
    endgenerate

    generate
        for (i = 0; i < DIGITS; i = i + 1) begin : g_digit
            wire                high     = code[2*i+2];
            wire                middle   = code[2*i+1];
            wire                low      = code[2*i];
            wire                single   = middle ^ low;
            wire                twice    = (high && !middle && !low) || (!high && middle && low);
            wire                negative = high && !(middle && low);
            wire [ROW_BITS-1:0] multiple = single ? wide : twice ? {wide[ROW_BITS-2:0], 1'b0} : {ROW_BITS{1'b0}};
            wire [ROW_BITS-1:0] signed_multiple = negative ? ~multiple : multiple;
            wire [WIDTH-1:0]    row = {{(WIDTH-ROW_BITS){1'b0}}, !signed_multiple[ROW_BITS-1], signed_multiple[ROW_BITS-2:0]};

            assign rows[i*WIDTH +: WIDTH] = row << (2 * i);
            assign lowest[2*i]   = negative;
            assign lowest[2*i+1] = 1'b0;
        end
    endgenerate

    generate
        if (WIDTH > 2 * DIGITS) begin : g_pad
            assign correction = {{(WIDTH-2*DIGITS){1'b0}}, lowest};
        end else begin : g_cut
            assign correction = lowest[WIDTH-1:0];
        end
    endgenerate

endmodule
