// Shebelle-CVE top: triangle setup, parameter buffer and crossbar, command dispatch,
// drain arbiter and APB registers around four cascade partitions.
module cve_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pclk,
    input  wire         preset_n,

    // triangles
    input  wire         tri_valid,
    output wire         tri_ready,
    input  wire [255:0] tri_data,

    // tile commands
    input  wire         cmd_valid,
    output wire         cmd_ready,
    input  wire [63:0]  cmd_data,

    // drain
    output wire         drain_valid,
    input  wire         drain_ready,
    output wire [255:0] drain_data,
    output wire [1:0]   drain_cascade,
    output wire         drain_last,

    // APB
    input  wire         apb_sel,
    input  wire         apb_enable,
    input  wire         apb_write,
    input  wire [11:0]  apb_addr,
    input  wire [31:0]  apb_wdata,
    output wire [31:0]  apb_rdata,
    output wire         apb_ready,
    output wire         apb_slverr,

    // scan
    input  wire         scan_en,
    input  wire [39:0]  scan_in,
    output wire [39:0]  scan_out
);

    // resets
    wire       core_sync_rst_n;
    wire       apb_rst_n;
    wire       core_rst_pclk_n;
    wire       apb_rst_clk_n;
    wire [9:0] unit_rst_n;

    cve_reset_sync u_core_reset_sync (
        .clk         (clk),
        .async_rst_n (rst_n),
        .sync_rst_n  (core_sync_rst_n)
    );

    cve_reset_pipe #(
        .COPIES (10)
    ) u_core_reset_pipe (
        .clk        (clk),
        .sync_rst_n (core_sync_rst_n),
        .rst_n      (unit_rst_n)
    );

    cve_reset_sync u_apb_reset_sync (
        .clk         (pclk),
        .async_rst_n (preset_n),
        .sync_rst_n  (apb_rst_n)
    );

    cve_reset_sync u_core_reset_sync_pclk (
        .clk         (pclk),
        .async_rst_n (rst_n),
        .sync_rst_n  (core_rst_pclk_n)
    );

    cve_reset_sync u_apb_reset_sync_clk (
        .clk         (clk),
        .async_rst_n (preset_n),
        .sync_rst_n  (apb_rst_clk_n)
    );

    wire setup_rst_n    = unit_rst_n[0];
    wire crossbar_rst_n = unit_rst_n[1];
    wire dispatch_rst_n = unit_rst_n[2];
    wire drain_rst_n    = unit_rst_n[3];
    wire counter_rst_n  = unit_rst_n[4];
    wire buffer_rst_n   = unit_rst_n[5];

    // triangle setup
    wire         tri_ready_q;
    wire         entry_valid;
    wire         entry_checked;
    wire [9:0]   entry_slot;
    wire         snapshot;
    wire         marks_pending;
    wire [5:0]   pending_valid;
    wire [59:0]  pending_slots;
    wire         write_valid;
    wire [9:0]   write_slot;
    wire [255:0] write_data;

    cve_tri_setup u_tri_setup (
        .clk           (clk),
        .rst_n         (setup_rst_n),
        .scan_en       (scan_en),
        .tri_valid     (tri_valid),
        .tri_slot      (tri_data[9:0]),
        .tri_vertices  (tri_data[183:16]),
        .tri_ready     (tri_ready_q),
        .entry_valid   (entry_valid),
        .entry_checked (entry_checked),
        .entry_slot    (entry_slot),
        .snapshot      (snapshot),
        .marks_pending (marks_pending),
        .pending_valid (pending_valid),
        .pending_slots (pending_slots),
        .write_valid   (write_valid),
        .write_slot    (write_slot),
        .write_data    (write_data)
    );

    // crossbar and parameter buffer
    wire [3:0]    fetch_valid;
    wire [39:0]   fetch_slot;
    wire [3:0]    fetch_ready;
    wire [3:0]    record_valid;
    wire [1023:0] record_data;
    wire [3:0]    shadow_push;
    wire [9:0]    shadow_slot;
    wire [23:0]   shadow_count;
    wire [3:0]    bank_enable;
    wire [3:0]    bank_write;
    wire [31:0]   bank_row;
    wire [1023:0] bank_data;
    wire          buffer_clk;

    cve_crossbar u_crossbar (
        .clk           (clk),
        .rst_n         (crossbar_rst_n),
        .scan_en       (scan_en),
        .gated_clk     (buffer_clk),
        .fetch_valid   (fetch_valid),
        .fetch_slot    (fetch_slot),
        .fetch_ready   (fetch_ready),
        .record_valid  (record_valid),
        .record_data   (record_data),
        .write_valid   (write_valid),
        .write_slot    (write_slot),
        .pending_valid (pending_valid),
        .pending_slots (pending_slots),
        .entry_valid   (entry_valid),
        .entry_checked (entry_checked),
        .entry_slot    (entry_slot),
        .snapshot      (snapshot),
        .marks_pending (marks_pending),
        .shadow_push   (shadow_push),
        .shadow_slot   (shadow_slot),
        .shadow_count  (shadow_count),
        .bank_enable   (bank_enable),
        .bank_write    (bank_write),
        .bank_row      (bank_row),
        .bank_data     (bank_data)
    );

    cve_param_buffer u_param_buffer (
        .clk         (buffer_clk),
        .rst_n       (buffer_rst_n),
        .bank_enable (bank_enable),
        .bank_write  (bank_write),
        .bank_row    (bank_row),
        .write_data  (write_data),
        .bank_data   (bank_data)
    );

    // command dispatch
    wire         cmd_ready_q;
    wire [3:0]   tcmd_valid;
    wire [3:0]   tcmd_ready;
    wire [67:0]  tcmd_data;
    wire [3:0]   cfg_load;
    wire [63:0]  cfg_step;
    wire [95:0]  cfg_inv_step;
    wire [63:0]  cfg_origin_x;
    wire [63:0]  cfg_origin_y;
    wire [95:0]  cfg_clear_depth;
    wire         capture;
    wire         capture_commit;
    wire [311:0] config_data;
    wire         config_needed;

    cve_cmd_dispatch u_cmd_dispatch (
        .clk             (clk),
        .rst_n           (dispatch_rst_n),
        .scan_en         (scan_en),
        .cmd_valid       (cmd_valid),
        .cmd_data        (cmd_data[16:0]),
        .cmd_ready       (cmd_ready_q),
        .tcmd_valid      (tcmd_valid),
        .tcmd_ready      (tcmd_ready),
        .tcmd_data       (tcmd_data),
        .cfg_load        (cfg_load),
        .cfg_step        (cfg_step),
        .cfg_inv_step    (cfg_inv_step),
        .cfg_origin_x    (cfg_origin_x),
        .cfg_origin_y    (cfg_origin_y),
        .cfg_clear_depth (cfg_clear_depth),
        .shadow_push     (shadow_push),
        .shadow_slot     (shadow_slot),
        .shadow_count    (shadow_count),
        .capture         (capture),
        .capture_commit  (capture_commit),
        .config_data     (config_data),
        .config_needed   (config_needed)
    );

    // drain arbiter
    wire [3:0]    tile_valid;
    wire [3:0]    tile_ready;
    wire [1023:0] tile_data;
    wire [3:0]    tile_last;
    wire          drain_valid_q;

    cve_drain_arb u_drain_arb (
        .clk           (clk),
        .rst_n         (drain_rst_n),
        .scan_en       (scan_en),
        .tile_valid    (tile_valid),
        .tile_ready    (tile_ready),
        .tile_data     (tile_data),
        .tile_last     (tile_last),
        .drain_valid   (drain_valid_q),
        .drain_ready   (drain_ready),
        .drain_data    (drain_data),
        .drain_cascade (drain_cascade),
        .drain_last    (drain_last)
    );

    // APB registers and the crossing
    wire         request;
    wire         request_commit;
    wire         acknowledge;
    wire [255:0] counters;
    wire [3:0]   stat_eval;
    wire [3:0]   stat_busy;
    wire         apb_ready_q;

    cve_apb_regs u_apb_regs (
        .pclk           (pclk),
        .apb_rst_n      (apb_rst_n),
        .core_rst_n     (core_rst_pclk_n),
        .apb_sel        (apb_sel),
        .apb_enable     (apb_enable),
        .apb_write      (apb_write),
        .apb_addr       (apb_addr),
        .apb_wdata      (apb_wdata),
        .apb_rdata      (apb_rdata),
        .apb_ready      (apb_ready_q),
        .apb_slverr     (apb_slverr),
        .request        (request),
        .request_commit (request_commit),
        .acknowledge    (acknowledge),
        .counters       (counters),
        .config_needed  (config_needed),
        .config_data    (config_data),
        .cascade_busy   (stat_busy)
    );

    cve_apb_regs_core u_apb_regs_core (
        .clk            (clk),
        .rst_n          (counter_rst_n),
        .apb_rst_n      (apb_rst_clk_n),
        .scan_en        (scan_en),
        .request        (request),
        .request_commit (request_commit),
        .acknowledge    (acknowledge),
        .capture        (capture),
        .capture_commit (capture_commit),
        .counters       (counters),
        .stat_eval      (stat_eval)
    );

    // handshakes drop as soon as their domain's reset is asserted
    assign tri_ready   = tri_ready_q & core_sync_rst_n;
    assign cmd_ready   = cmd_ready_q & core_sync_rst_n;
    assign drain_valid = drain_valid_q & core_sync_rst_n;
    assign apb_ready   = apb_ready_q & apb_rst_n;

    // partitions at the NW, NE, SW and SE corners
    cve_cascade u_cascade0 (
        .clk             (clk),
        .rst_n           (unit_rst_n[6]),
        .tcmd_valid      (tcmd_valid[0]),
        .tcmd_ready      (tcmd_ready[0]),
        .tcmd_data       (tcmd_data[16:0]),
        .fetch_valid     (fetch_valid[0]),
        .fetch_ready     (fetch_ready[0]),
        .fetch_slot      (fetch_slot[9:0]),
        .record_valid    (record_valid[0]),
        .record_data     (record_data[255:0]),
        .tile_valid      (tile_valid[0]),
        .tile_ready      (tile_ready[0]),
        .tile_data       (tile_data[255:0]),
        .tile_last       (tile_last[0]),
        .cfg_load        (cfg_load[0]),
        .cfg_step        (cfg_step[15:0]),
        .cfg_inv_step    (cfg_inv_step[23:0]),
        .cfg_origin_x    (cfg_origin_x[15:0]),
        .cfg_origin_y    (cfg_origin_y[15:0]),
        .cfg_clear_depth (cfg_clear_depth[23:0]),
        .stat_eval       (stat_eval[0]),
        .stat_busy       (stat_busy[0]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[7:0]),
        .scan_out        (scan_out[7:0])
    );

    cve_cascade u_cascade1 (
        .clk             (clk),
        .rst_n           (unit_rst_n[7]),
        .tcmd_valid      (tcmd_valid[1]),
        .tcmd_ready      (tcmd_ready[1]),
        .tcmd_data       (tcmd_data[33:17]),
        .fetch_valid     (fetch_valid[1]),
        .fetch_ready     (fetch_ready[1]),
        .fetch_slot      (fetch_slot[19:10]),
        .record_valid    (record_valid[1]),
        .record_data     (record_data[511:256]),
        .tile_valid      (tile_valid[1]),
        .tile_ready      (tile_ready[1]),
        .tile_data       (tile_data[511:256]),
        .tile_last       (tile_last[1]),
        .cfg_load        (cfg_load[1]),
        .cfg_step        (cfg_step[31:16]),
        .cfg_inv_step    (cfg_inv_step[47:24]),
        .cfg_origin_x    (cfg_origin_x[31:16]),
        .cfg_origin_y    (cfg_origin_y[31:16]),
        .cfg_clear_depth (cfg_clear_depth[47:24]),
        .stat_eval       (stat_eval[1]),
        .stat_busy       (stat_busy[1]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[15:8]),
        .scan_out        (scan_out[15:8])
    );

    cve_cascade u_cascade2 (
        .clk             (clk),
        .rst_n           (unit_rst_n[8]),
        .tcmd_valid      (tcmd_valid[2]),
        .tcmd_ready      (tcmd_ready[2]),
        .tcmd_data       (tcmd_data[50:34]),
        .fetch_valid     (fetch_valid[2]),
        .fetch_ready     (fetch_ready[2]),
        .fetch_slot      (fetch_slot[29:20]),
        .record_valid    (record_valid[2]),
        .record_data     (record_data[767:512]),
        .tile_valid      (tile_valid[2]),
        .tile_ready      (tile_ready[2]),
        .tile_data       (tile_data[767:512]),
        .tile_last       (tile_last[2]),
        .cfg_load        (cfg_load[2]),
        .cfg_step        (cfg_step[47:32]),
        .cfg_inv_step    (cfg_inv_step[71:48]),
        .cfg_origin_x    (cfg_origin_x[47:32]),
        .cfg_origin_y    (cfg_origin_y[47:32]),
        .cfg_clear_depth (cfg_clear_depth[71:48]),
        .stat_eval       (stat_eval[2]),
        .stat_busy       (stat_busy[2]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[23:16]),
        .scan_out        (scan_out[23:16])
    );

    cve_cascade u_cascade3 (
        .clk             (clk),
        .rst_n           (unit_rst_n[9]),
        .tcmd_valid      (tcmd_valid[3]),
        .tcmd_ready      (tcmd_ready[3]),
        .tcmd_data       (tcmd_data[67:51]),
        .fetch_valid     (fetch_valid[3]),
        .fetch_ready     (fetch_ready[3]),
        .fetch_slot      (fetch_slot[39:30]),
        .record_valid    (record_valid[3]),
        .record_data     (record_data[1023:768]),
        .tile_valid      (tile_valid[3]),
        .tile_ready      (tile_ready[3]),
        .tile_data       (tile_data[1023:768]),
        .tile_last       (tile_last[3]),
        .cfg_load        (cfg_load[3]),
        .cfg_step        (cfg_step[63:48]),
        .cfg_inv_step    (cfg_inv_step[95:72]),
        .cfg_origin_x    (cfg_origin_x[63:48]),
        .cfg_origin_y    (cfg_origin_y[63:48]),
        .cfg_clear_depth (cfg_clear_depth[95:72]),
        .stat_eval       (stat_eval[3]),
        .stat_busy       (stat_busy[3]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[31:24]),
        .scan_out        (scan_out[31:24])
    );

    // the top's own chains are stitched after synthesis
    assign scan_out[39:32] = 8'd0;

endmodule
