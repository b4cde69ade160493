// Core reset pipeline: three synchronous stages, the last one copied per destination
module cve_reset_pipe #(
    parameter COPIES = 1
) (
    input  wire              clk,
    input  wire              sync_rst_n,
    output wire [COPIES-1:0] rst_n
);

    reg              stage1;
    reg              stage2;
    reg [COPIES-1:0] stage3;

    always @(posedge clk) begin
        stage1 <= sync_rst_n;
        stage2 <= stage1;
        stage3 <= {COPIES{stage2}};
    end

    assign rst_n = stage3;

endmodule
