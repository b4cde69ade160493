// EVAL and SPAN counters of one cascade, both saturating at 2^32 - 1
module cve_apb_regs_counter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        eval,
    output reg  [31:0] eval_count,
    output reg  [31:0] span_count
);

    reg  [31:0] elapsed;
    reg         started;

    wire [31:0] eval_next    = (&eval_count) ? eval_count : eval_count + 1'b1;
    wire [31:0] elapsed_next = (&elapsed) ? elapsed : elapsed + 1'b1;

    // elapsed counts every cycle from the first evaluation on; SPAN takes it at each evaluation
    always @(posedge clk) begin
        if (!rst_n) begin
            eval_count <= 32'd0;
            span_count <= 32'd0;
            elapsed    <= 32'd0;
            started    <= 1'b0;
        end else begin
            if (eval) begin
                eval_count <= eval_next;
                span_count <= elapsed_next;
                started    <= 1'b1;
            end
            if (eval || started)
                elapsed <= elapsed_next;
        end
    end

endmodule
