// Pipelined reciprocal floor(2^32 / m) for m in [2^15, 2^16), two quotient bits per stage
module cve_tri_setup_recip (
    input  wire        clk,
    input  wire [8:0]  load,
    input  wire [15:0] divisor,
    output wire [17:0] quotient
);

    // one restoring step: shift the remainder left and subtract the divisor when it fits
    function [16:0] divide_step;
        input [15:0] remainder;
        input [15:0] step_divisor;
        reg   [16:0] doubled;
        reg   [15:0] difference;
        begin
            doubled    = {remainder, 1'b0};
            difference = doubled[15:0] - step_divisor;
            if (doubled >= {1'b0, step_divisor})
                divide_step = {1'b1, difference};
            else
                divide_step = {1'b0, doubled[15:0]};
        end
    endfunction

    reg [15:0] remainder_q [0:8];
    reg [15:0] divisor_q   [0:8];
    reg [17:0] quotient_q  [0:8];

    // first stage: quotient bit 17 is set only for m = 2^15, then bit 16
    wire        top_bit        = (divisor == 16'h8000);
    wire [15:0] top_remainder  = top_bit ? 16'd0 : 16'h8000;
    wire [16:0] first_step     = divide_step(top_remainder, divisor);

    always @(posedge clk) begin
        if (load[0]) begin
            remainder_q[0] <= first_step[15:0];
            divisor_q[0]   <= divisor;
            quotient_q[0]  <= {16'd0, top_bit, first_step[16]};
        end
    end

    genvar stage;
    generate
        for (stage = 1; stage < 9; stage = stage + 1) begin : g_stage
            wire [16:0] step_a = divide_step(remainder_q[stage-1], divisor_q[stage-1]);
            wire [16:0] step_b = divide_step(step_a[15:0], divisor_q[stage-1]);

            always @(posedge clk) begin
                if (load[stage]) begin
                    remainder_q[stage] <= step_b[15:0];
                    divisor_q[stage]   <= divisor_q[stage-1];
                    quotient_q[stage]  <= {quotient_q[stage-1][15:0], step_a[16], step_b[16]};
                end
            end
        end
    endgenerate

    assign quotient = quotient_q[8];

endmodule
