// Depth gradient sat((n * r) >>> shift, 32) in three stages, shared by gx and gy;
// the saturation follows the last register
module cve_tri_setup_grad (
    input  wire        clk,
    input  wire        load_products,
    input  wire        load_sum,
    input  wire        load_result,
    input  wire [42:0] numerator,
    input  wire [17:0] recip,
    input  wire [5:0]  shift,
    output wire [31:0] gradient
);

    // products with three unsigned 6-bit slices of the reciprocal
    wire signed [42:0] numerator_signed = numerator;
    wire signed [6:0]  recip_low  = {1'b0, recip[5:0]};
    wire signed [6:0]  recip_mid  = {1'b0, recip[11:6]};
    wire signed [6:0]  recip_high = {1'b0, recip[17:12]};

    wire signed [49:0] product_low  = numerator_signed * recip_low;
    wire signed [49:0] product_mid  = numerator_signed * recip_mid;
    wire signed [49:0] product_high = numerator_signed * recip_high;

    reg [49:0] product_low_q;
    reg [49:0] product_mid_q;
    reg [49:0] product_high_q;

    always @(posedge clk) begin
        if (load_products) begin
            product_low_q  <= product_low;
            product_mid_q  <= product_mid;
            product_high_q <= product_high;
        end
    end

    // full product, 62 bits
    reg [61:0] sum_q;

    always @(posedge clk) begin
        if (load_sum)
            sum_q <= {{12{product_low_q[49]}}, product_low_q}
                   + {{6{product_mid_q[49]}}, product_mid_q, 6'd0}
                   + {product_high_q, 12'd0};
    end

    // arithmetic shift, then saturation from the register
    wire signed [61:0] sum_signed = sum_q;
    reg         [61:0] shifted_q;

    always @(posedge clk) begin
        if (load_result)
            shifted_q <= sum_signed >>> shift;
    end

    wire in_range = (&shifted_q[61:31]) | ~(|shifted_q[61:31]);

    assign gradient = in_range      ? shifted_q[31:0]
                    : shifted_q[61] ? 32'h8000_0000
                    :                 32'h7FFF_FFFF;

endmodule
