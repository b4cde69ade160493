// Pipelined reciprocal floor(2^32 / m), where m is the area shifted left by its leading
// zeros and lies in [2^15, 2^16). Each stage after the first resolves two quotient bits
// from 4r - m, 4r - 2m and 4r - 3m side by side instead of one step after the other.
module cve_tri_setup_recip (
    input  wire        clk,
    input  wire [8:0]  load,
    input  wire [33:0] area,
    input  wire [5:0]  lead_zeros,
    output wire [17:0] quotient
);

    reg [15:0] remainder_q [0:8];
    reg [15:0] divisor_q   [0:8];
    reg [17:0] triple_q    [0:8];
    reg [17:0] quotient_q  [0:8];

    // first stage: normalize, then bits 17 and 16. Bit 17 is set only for m = 2^15;
    // otherwise 2^16 - m is left after bit 16.
    wire [34:0] area_shifted = {1'b0, area} << lead_zeros;
    wire [15:0] divisor      = area_shifted[34:19];
    wire        top_bit      = (divisor == 16'h8000);
    wire [15:0] negated      = 16'd0 - divisor;

    always @(posedge clk) begin
        if (load[0]) begin
            remainder_q[0] <= top_bit ? 16'd0 : negated;
            divisor_q[0]   <= divisor;
            triple_q[0]    <= {2'd0, divisor} + {1'b0, divisor, 1'b0};
            quotient_q[0]  <= {16'd0, top_bit, !top_bit};
        end
    end

    genvar stage;
    generate
        for (stage = 1; stage < 9; stage = stage + 1) begin : g_stage
            wire [15:0] remainder = remainder_q[stage-1];
            wire [15:0] divisor_s = divisor_q[stage-1];
            wire [18:0] four      = {1'b0, remainder, 2'd0};
            wire [18:0] less_one  = four - {3'd0, divisor_s};
            wire [18:0] less_two  = four - {2'd0, divisor_s, 1'b0};
            wire [18:0] less_three = four - {1'b0, triple_q[stage-1]};
            wire [17:0] doubled_less = {1'b0, remainder, 1'b0} - {2'd0, divisor_s};

            // first bit from 2r - m, second from the matching candidate
            wire        bit_a = !doubled_less[17];
            wire        bit_b = bit_a ? !less_three[18] : !less_one[18];
            wire [15:0] next  = bit_a ? (bit_b ? less_three[15:0] : less_two[15:0])
                                      : (bit_b ? less_one[15:0] : four[15:0]);

            always @(posedge clk) begin
                if (load[stage]) begin
                    remainder_q[stage] <= next;
                    divisor_q[stage]   <= divisor_s;
                    triple_q[stage]    <= triple_q[stage-1];
                    quotient_q[stage]  <= {quotient_q[stage-1][15:0], bit_a, bit_b};
                end
            end
        end
    endgenerate

    assign quotient = quotient_q[8];

endmodule
