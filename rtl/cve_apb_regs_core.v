// Core half of the APB crossing and the performance counters. A request seen through
// the synchronizer gives a one-cycle capture strobe, with which the dispatch takes the
// configuration and the counters are copied into hold registers; the acknowledge then
// rises and stays up until the request falls.
module cve_apb_regs_core (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         apb_rst_n,
    input  wire         scan_en,

    // crossing
    input  wire         request,
    input  wire         request_commit,
    output reg          acknowledge,
    output reg          capture,
    output wire         capture_commit,
    output reg  [255:0] counters,

    // evaluation flags from the partitions
    input  wire [3:0]   stat_eval
);

    // handshake, also held in reset by the APB reset
    wire cross_rst_n = rst_n & apb_rst_n;
    wire request_sync;

    cve_sync u_request_sync (
        .clk      (clk),
        .rst_n    (cross_rst_n),
        .async_in (request),
        .sync_out (request_sync)
    );

    always @(posedge clk) begin
        if (!cross_rst_n) begin
            capture     <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            capture     <= request_sync & !acknowledge & !capture;
            acknowledge <= capture | (acknowledge & request_sync);
        end
    end

    // the flag is stable while the request is up
    assign capture_commit = request_commit;

    // counters; only the elapsed counts run while no cascade evaluates
    reg        counting;
    reg  [3:0] eval_flags;
    wire       gated_clk;
    wire       elapsed_clk;

    always @(posedge clk) begin
        if (!rst_n)
            eval_flags <= 4'd0;
        else
            eval_flags <= stat_eval;
    end

    cve_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (!rst_n | (|eval_flags) | capture),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    cve_clock_gate u_elapsed_gate (
        .clk         (clk),
        .enable      (!rst_n | counting | (|eval_flags)),
        .test_enable (scan_en),
        .gated_clk   (elapsed_clk)
    );

    wire [127:0] eval_count;
    wire [127:0] span_count;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_counter
            cve_apb_regs_counter u_counter (
                .clk         (gated_clk),
                .elapsed_clk (elapsed_clk),
                .rst_n       (rst_n),
                .eval        (eval_flags[lane]),
                .eval_count  (eval_count[32*lane +: 32]),
                .span_count  (span_count[32*lane +: 32])
            );

            always @(posedge gated_clk) begin
                if (!rst_n)
                    counters[64*lane +: 64] <= 64'd0;
                else if (capture)
                    counters[64*lane +: 64] <= {span_count[32*lane +: 32], eval_count[32*lane +: 32]};
            end
        end
    endgenerate

    always @(posedge gated_clk) begin
        if (!rst_n)
            counting <= 1'b0;
        else if (|eval_flags)
            counting <= 1'b1;
    end

endmodule
