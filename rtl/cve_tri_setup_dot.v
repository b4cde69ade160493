// Two-stage a*b - c*d: the 17-bit factors are cut into 6-bit slices for the first stage
module cve_tri_setup_dot (
    input  wire        clk,
    input  wire        load_products,
    input  wire        load_result,
    input  wire [24:0] a,
    input  wire [16:0] b,
    input  wire [24:0] c,
    input  wire [16:0] d,
    output reg  [42:0] result
);

    // slices: two unsigned 6-bit, one signed 5-bit
    wire signed [24:0] a_signed = a;
    wire signed [24:0] c_signed = c;
    wire signed [6:0]  b_low    = {1'b0, b[5:0]};
    wire signed [6:0]  b_mid    = {1'b0, b[11:6]};
    wire signed [4:0]  b_high   = b[16:12];
    wire signed [6:0]  d_low    = {1'b0, d[5:0]};
    wire signed [6:0]  d_mid    = {1'b0, d[11:6]};
    wire signed [4:0]  d_high   = d[16:12];

    wire signed [31:0] ab_low  = a_signed * b_low;
    wire signed [31:0] ab_mid  = a_signed * b_mid;
    wire signed [29:0] ab_high = a_signed * b_high;
    wire signed [31:0] cd_low  = c_signed * d_low;
    wire signed [31:0] cd_mid  = c_signed * d_mid;
    wire signed [29:0] cd_high = c_signed * d_high;

    reg [31:0] ab_low_q;
    reg [31:0] ab_mid_q;
    reg [29:0] ab_high_q;
    reg [31:0] cd_low_q;
    reg [31:0] cd_mid_q;
    reg [29:0] cd_high_q;

    always @(posedge clk) begin
        if (load_products) begin
            ab_low_q  <= ab_low;
            ab_mid_q  <= ab_mid;
            ab_high_q <= ab_high;
            cd_low_q  <= cd_low;
            cd_mid_q  <= cd_mid;
            cd_high_q <= cd_high;
        end
    end

    // weighted sum of the slices, one multi-operand addition
    wire [42:0] ab_low_wide  = {{11{ab_low_q[31]}}, ab_low_q};
    wire [42:0] ab_mid_wide  = {{5{ab_mid_q[31]}}, ab_mid_q, 6'd0};
    wire [42:0] ab_high_wide = {ab_high_q[29], ab_high_q, 12'd0};
    wire [42:0] cd_low_wide  = {{11{cd_low_q[31]}}, cd_low_q};
    wire [42:0] cd_mid_wide  = {{5{cd_mid_q[31]}}, cd_mid_q, 6'd0};
    wire [42:0] cd_high_wide = {cd_high_q[29], cd_high_q, 12'd0};

    always @(posedge clk) begin
        if (load_result)
            result <= ab_low_wide + ab_mid_wide + ab_high_wide + ~cd_low_wide + ~cd_mid_wide + ~cd_high_wide + 43'd3;
    end

endmodule
