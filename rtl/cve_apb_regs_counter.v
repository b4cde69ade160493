// EVAL and SPAN counters of one cascade, both saturating at 2^32 - 1
module cve_apb_regs_counter (
    input  wire        clk,
    input  wire        elapsed_clk,
    input  wire        rst_n,
    input  wire        eval,
    output reg  [31:0] eval_count,
    output reg  [31:0] span_count
);

    reg  [31:0] elapsed;
    reg         started;
    reg         eval_full;
    reg         elapsed_full;

    // saturation flags are registered so that the increments stay short
    wire [31:0] eval_next    = eval_full ? eval_count : eval_count + 1'b1;
    wire [31:0] elapsed_next = elapsed_full ? elapsed : elapsed + 1'b1;
    wire        elapsed_step = eval | started;

    // SPAN takes the elapsed count at each evaluation
    always @(posedge clk) begin
        if (!rst_n) begin
            eval_count <= 32'd0;
            span_count <= 32'd0;
            started    <= 1'b0;
            eval_full  <= 1'b0;
        end else if (eval) begin
            eval_count <= eval_next;
            span_count <= elapsed_next;
            started    <= 1'b1;
            eval_full  <= eval_full | (eval_count == 32'hFFFF_FFFE);
        end
    end

    // elapsed counts every cycle from the first evaluation on, on a clock of its own
    always @(posedge elapsed_clk) begin
        if (!rst_n) begin
            elapsed      <= 32'd0;
            elapsed_full <= 1'b0;
        end else if (elapsed_step) begin
            elapsed      <= elapsed_next;
            elapsed_full <= elapsed_full | (elapsed == 32'hFFFF_FFFE);
        end
    end

endmodule
