// APB registers. Software writes the staging set, and a CTRL commit copies it into the
// committed set and sends that to the core by a four-phase request and acknowledge;
// the acknowledge brings the counters back. A transfer also starts by itself while the
// core reports that it needs its configuration. Every transfer is answered and performed
// in its access phase, so the first one after preset_n finds the registers out of reset.
`include "cve_params.vh"

module cve_apb_regs (
    input  wire         pclk,
    input  wire         apb_rst_n,
    input  wire         core_rst_n,

    // APB slave
    input  wire         apb_sel,
    input  wire         apb_enable,
    input  wire         apb_write,
    input  wire [11:0]  apb_addr,
    input  wire [31:0]  apb_wdata,
    output wire [31:0]  apb_rdata,
    output wire         apb_ready,
    output wire         apb_slverr,

    // crossing
    output reg          request,
    output reg          request_commit,
    input  wire         acknowledge,
    input  wire [255:0] counters,
    input  wire         config_needed,
    output wire [311:0] config_data,

    // status of the cascades, from clk
    input  wire [3:0]   cascade_busy
);

    localparam integer SAMPLES = `CVE_SAMPLES;

    // staging and committed sets
    reg [23:0] stage_clear_depth;
    reg [63:0] stage_step;
    reg [95:0] stage_inv_step;
    reg [127:0] stage_origin;
    reg [23:0] commit_clear_depth;
    reg [63:0] commit_step;
    reg [95:0] commit_inv_step;
    reg [127:0] commit_origin;
    reg [255:0] counter_copy;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_config
            assign config_data[24 + 72*lane +: 72] = {commit_origin[32*lane +: 32], commit_inv_step[24*lane +: 24], commit_step[16*lane +: 16]};
        end
    endgenerate

    assign config_data[23:0] = commit_clear_depth;

    // crossing state, also held in reset by the core reset
    localparam IDLE    = 2'd0;
    localparam WAIT    = 2'd1;
    localparam RELEASE = 2'd2;

    wire       cross_rst_n = apb_rst_n & core_rst_n;
    reg  [1:0] state;
    wire       busy = (state != IDLE);
    wire       acknowledge_sync;
    wire       needed_sync;

    cve_sync u_acknowledge_sync (
        .clk      (pclk),
        .rst_n    (cross_rst_n),
        .async_in (acknowledge),
        .sync_out (acknowledge_sync)
    );

    // The core's request for its set reads as set while the core is in reset, and its
    // synchronizer is held by the core reset alone. Cleared by cross_rst_n, it read 0 for two
    // pclk cycles after rst_n, so STATUS.core_wait dropped while the core still waited.
    cve_sync #(
        .RESET_VALUE (1'b1)
    ) u_needed_sync (
        .clk      (pclk),
        .rst_n    (core_rst_n),
        .async_in (config_needed),
        .sync_out (needed_sync)
    );

    // Each cascade's busy level has a synchronizer of its own, held by the core reset
    // alone like the configuration request, so that the bits run through an APB reset.
    wire [3:0] cascade_busy_sync;

    genvar cascade;
    generate
        for (cascade = 0; cascade < 4; cascade = cascade + 1) begin : g_busy_sync
            cve_sync u_busy_sync (
                .clk      (pclk),
                .rst_n    (core_rst_n),
                .async_in (cascade_busy[cascade]),
                .sync_out (cascade_busy_sync[cascade])
            );
        end
    endgenerate

    // address decode
    wire       access      = apb_sel & apb_enable;
    wire       at_ctrl     = (apb_addr == 12'h000);
    wire       at_status   = (apb_addr == 12'h004);
    wire       at_clear    = (apb_addr == 12'h008);
    wire       at_samples  = (apb_addr == 12'h00C);
    wire [3:0] lane_index  = apb_addr[7:4] - 4'd1;
    wire       in_lanes    = (apb_addr[11:8] == 4'd0) & (apb_addr[7:4] != 4'd0) & !lane_index[3] & !lane_index[2]
                             & (apb_addr[1:0] == 2'd0);
    wire       at_step     = in_lanes & (apb_addr[3:2] == 2'd0);
    wire       at_inv_step = in_lanes & (apb_addr[3:2] == 2'd1);
    wire       at_origin   = in_lanes & (apb_addr[3:2] == 2'd2);
    wire       at_counter  = (apb_addr[11:5] == 7'h08) & (apb_addr[1:0] == 2'd0);
    wire [1:0] step_lane   = lane_index[1:0];
    wire [2:0] counter_word = apb_addr[4:2];
    wire       writable    = at_ctrl | at_clear | at_step | at_inv_step | at_origin;
    wire       readable    = at_ctrl | at_status | at_clear | at_samples | at_step | at_inv_step | at_origin | at_counter;
    wire       legal       = apb_write ? writable : readable;

    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        if (at_status)
            read_value = {24'd0, cascade_busy_sync, 2'd0, needed_sync | !core_rst_n, busy};
        if (at_clear)
            read_value = {8'd0, stage_clear_depth};
        if (at_samples)
            read_value = SAMPLES;
        if (at_step)
            read_value = {16'd0, stage_step[16*step_lane +: 16]};
        if (at_inv_step)
            read_value = {8'd0, stage_inv_step[24*step_lane +: 24]};
        if (at_origin)
            read_value = stage_origin[32*step_lane +: 32];
        if (at_counter)
            read_value = counter_copy[32*counter_word +: 32];
    end

    // response; a CTRL write waits with apb_ready low while a transfer is busy
    wire ctrl_write = access & apb_write & at_ctrl;
    wire write_now  = access & apb_write & !(at_ctrl & busy);
    wire do_start   = write_now & at_ctrl & (|apb_wdata[1:0]);
    wire do_commit  = write_now & at_ctrl & apb_wdata[0];

    assign apb_ready  = !(ctrl_write & busy);
    assign apb_slverr = !legal;
    assign apb_rdata  = apb_write ? 32'd0 : read_value;

    // Lane fields are written by a loop over constant lanes. A part-select at step_lane
    // becomes a shift by a negative amount in the netlist that Yosys writes, and that is
    // simulated wrongly by Verilator, so lanes 1 to 3 lost their writes in mutation runs.
    integer write_lane;

    // staging writes
    always @(posedge pclk) begin
        if (!apb_rst_n) begin
            stage_clear_depth <= 24'hFFFFFF;
            stage_step        <= {4{16'h0100}};
            stage_inv_step    <= {4{24'h010000}};
            stage_origin      <= 128'd0;
        end else if (write_now) begin
            if (at_clear)
                stage_clear_depth <= apb_wdata[23:0];
            for (write_lane = 0; write_lane < 4; write_lane = write_lane + 1) begin
                if (at_step && step_lane == write_lane)
                    stage_step[16*write_lane +: 16] <= apb_wdata[15:0];
                if (at_inv_step && step_lane == write_lane)
                    stage_inv_step[24*write_lane +: 24] <= apb_wdata[23:0];
                if (at_origin && step_lane == write_lane)
                    stage_origin[32*write_lane +: 32] <= apb_wdata;
            end
        end
    end

    // committed set
    always @(posedge pclk) begin
        if (!apb_rst_n) begin
            commit_clear_depth <= 24'hFFFFFF;
            commit_step        <= {4{16'h0100}};
            commit_inv_step    <= {4{24'h010000}};
            commit_origin      <= 128'd0;
        end else if (do_commit) begin
            commit_clear_depth <= stage_clear_depth;
            commit_step        <= stage_step;
            commit_inv_step    <= stage_inv_step;
            commit_origin      <= stage_origin;
        end
    end

    // transfer: request up until the acknowledge is seen, then down until it falls
    wire request_rise = (state == IDLE) & (do_start | needed_sync);
    wire request_fall = (state == WAIT) & acknowledge_sync;

    always @(posedge pclk) begin
        if (!cross_rst_n) begin
            state          <= IDLE;
            request        <= 1'b0;
            request_commit <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (do_start || needed_sync)
                        state <= WAIT;
                end
                WAIT: begin
                    if (acknowledge_sync)
                        state <= RELEASE;
                end
                default: begin
                    if (!acknowledge_sync)
                        state <= IDLE;
                end
            endcase

            if (request_rise)
                request_commit <= do_commit;

            if (request_rise || request_fall)
                request <= request_rise;
        end
    end

    // counters returned with the acknowledge
    always @(posedge pclk) begin
        if (!apb_rst_n)
            counter_copy <= 256'd0;
        else if (state == WAIT && acknowledge_sync && core_rst_n)
            counter_copy <= counters;
    end

endmodule
