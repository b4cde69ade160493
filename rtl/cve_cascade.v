// One cascade partition: fetch, transform, raster, depth buffers and drain.
// The whole partition runs on a clock gated at its entry. The gate opens for reset,
// for an offered command or configuration load, and while any unit holds work, and
// its enable is formed on the ungated clock from registers.
`include "cve_params.vh"

module cve_cascade (
    input  wire          clk,
    input  wire          rst_n,

    input  wire          tcmd_valid,
    output wire          tcmd_ready,
    input  wire [16:0]   tcmd_data,

    output wire          fetch_valid,
    input  wire          fetch_ready,
    output wire [9:0]    fetch_slot,
    input  wire          record_valid,
    input  wire [255:0]  record_data,

    output wire          tile_valid,
    input  wire          tile_ready,
    output wire [255:0]  tile_data,
    output wire          tile_last,

    input  wire          cfg_load,
    input  wire [15:0]   cfg_step,
    input  wire [23:0]   cfg_inv_step,
    input  wire [15:0]   cfg_origin_x,
    input  wire [15:0]   cfg_origin_y,
    input  wire [23:0]   cfg_clear_depth,

    output reg           stat_eval,
    output reg           stat_busy,

    input  wire          scan_en,
    input  wire [7:0]    scan_in,
    output wire [7:0]    scan_out
);

    // Chains are stitched after synthesis.
    assign scan_out = 8'd0;

    // clock gate and its enable, on the ungated clock
    reg  reset_hold;
    reg  command_seen;
    wire gated_clk;
    wire work;

    always @(posedge clk) begin
        reset_hold <= rst_n;
    end

    always @(posedge clk) begin
        if (!reset_hold)
            command_seen <= 1'b0;
        else
            command_seen <= tcmd_valid;
    end

    // cfg_load enters the enable directly, because the load happens at the edge
    // that ends the cycle in which it is asserted.
    wire gate_enable = cfg_load || !reset_hold || command_seen || tcmd_ready || work || stat_busy;

    cve_clock_gate u_cg_root (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // units, on the gated clock with the registered reset
    wire          reset_n = reset_hold;

    wire          fetch_busy;
    wire          item_valid;
    wire          item_has_record;
    wire          item_first;
    wire          item_last;
    wire [222:0]  item_record;
    wire [5:0]    item_tile_x;
    wire [5:0]    item_tile_y;
    wire [15:0]   item_step;
    wire [23:0]   item_inv_step;
    wire [15:0]   item_origin_x;
    wire [15:0]   item_origin_y;
    wire [23:0]   item_clear;
    wire          item_take;

    cve_fetch u_fetch (
        .clk             (gated_clk),
        .rst_n           (reset_n),
        .test_enable     (scan_en),
        .tcmd_valid      (tcmd_valid),
        .tcmd_ready      (tcmd_ready),
        .tcmd_data       (tcmd_data),
        .cfg_load        (cfg_load),
        .cfg_step        (cfg_step),
        .cfg_inv_step    (cfg_inv_step),
        .cfg_origin_x    (cfg_origin_x),
        .cfg_origin_y    (cfg_origin_y),
        .cfg_clear_depth (cfg_clear_depth),
        .fetch_valid     (fetch_valid),
        .fetch_ready     (fetch_ready),
        .fetch_slot      (fetch_slot),
        .record_valid    (record_valid),
        .record_data     (record_data),
        .out_valid       (item_valid),
        .out_has_record  (item_has_record),
        .out_first       (item_first),
        .out_last        (item_last),
        .out_record      (item_record),
        .out_tile_x      (item_tile_x),
        .out_tile_y      (item_tile_y),
        .out_step        (item_step),
        .out_inv_step    (item_inv_step),
        .out_origin_x    (item_origin_x),
        .out_origin_y    (item_origin_y),
        .out_clear       (item_clear),
        .out_take        (item_take),
        .busy            (fetch_busy)
    );

    wire          xform_busy;
    wire          shape_valid;
    wire          shape_has_record;
    wire          shape_first;
    wire          shape_last;
    wire          shape_empty;
    wire          shape_none;
    wire [2:0]    shape_bu_lo;
    wire [2:0]    shape_bu_hi;
    wire [2:0]    shape_bv_lo;
    wire [2:0]    shape_bv_hi;
    wire [23:0]   shape_clear;
    wire [98:0]   shape_a;
    wire [98:0]   shape_b;
    wire [104:0]  shape_a3;
    wire [104:0]  shape_b3;
    wire [119:0]  shape_c;
    wire [47:0]   shape_zx;
    wire [47:0]   shape_zy;
    wire [49:0]   shape_zx3;
    wire [49:0]   shape_zy3;
    wire [54:0]   shape_zt;
    wire          shape_take;

    cve_xform u_xform (
        .clk            (gated_clk),
        .rst_n          (reset_n),
        .test_enable    (scan_en),
        .in_valid       (item_valid),
        .in_has_record  (item_has_record),
        .in_first       (item_first),
        .in_last        (item_last),
        .in_record      (item_record),
        .in_tile_x      (item_tile_x),
        .in_tile_y      (item_tile_y),
        .in_step        (item_step),
        .in_inv_step    (item_inv_step),
        .in_origin_x    (item_origin_x),
        .in_origin_y    (item_origin_y),
        .in_clear       (item_clear),
        .in_take        (item_take),
        .out_valid      (shape_valid),
        .out_has_record (shape_has_record),
        .out_first      (shape_first),
        .out_last       (shape_last),
        .out_empty      (shape_empty),
        .out_none       (shape_none),
        .out_bu_lo      (shape_bu_lo),
        .out_bu_hi      (shape_bu_hi),
        .out_bv_lo      (shape_bv_lo),
        .out_bv_hi      (shape_bv_hi),
        .out_clear      (shape_clear),
        .out_a          (shape_a),
        .out_b          (shape_b),
        .out_a3         (shape_a3),
        .out_b3         (shape_b3),
        .out_c          (shape_c),
        .out_zx         (shape_zx),
        .out_zy         (shape_zy),
        .out_zx3        (shape_zx3),
        .out_zy3        (shape_zy3),
        .out_zt         (shape_zt),
        .out_take       (shape_take),
        .busy           (xform_busy)
    );

    wire                       raster_busy;
    wire [1:0]                 buffer_free;
    wire [1:0]                 buffer_done;
    wire                       start_valid;
    wire                       start_buffer;
    wire [23:0]                start_clear;
    wire                       issue_valid;
    wire                       issue_end;
    wire                       issue_buffer;
    wire [5:0]                 issue_row;
    wire [1:0]                 issue_phase;
    wire [24*`CVE_SAMPLES-1:0] sample_depth;
    wire [`CVE_SAMPLES-1:0]    sample_cover;
    wire                       block_valid;

    cve_raster u_raster (
        .clk           (gated_clk),
        .rst_n         (reset_n),
        .test_enable   (scan_en),
        .in_valid      (shape_valid),
        .in_has_record (shape_has_record),
        .in_first      (shape_first),
        .in_last       (shape_last),
        .in_empty      (shape_empty),
        .in_none       (shape_none),
        .in_bu_lo      (shape_bu_lo),
        .in_bu_hi      (shape_bu_hi),
        .in_bv_lo      (shape_bv_lo),
        .in_bv_hi      (shape_bv_hi),
        .in_clear      (shape_clear),
        .in_a          (shape_a),
        .in_b          (shape_b),
        .in_a3         (shape_a3),
        .in_b3         (shape_b3),
        .in_c          (shape_c),
        .in_zx         (shape_zx),
        .in_zy         (shape_zy),
        .in_zx3        (shape_zx3),
        .in_zy3        (shape_zy3),
        .in_zt         (shape_zt),
        .in_take       (shape_take),
        .buffer_free   (buffer_free),
        .start_valid   (start_valid),
        .start_buffer  (start_buffer),
        .start_clear   (start_clear),
        .issue_valid   (issue_valid),
        .issue_end     (issue_end),
        .issue_buffer  (issue_buffer),
        .issue_row     (issue_row),
        .issue_phase   (issue_phase),
        .sample_depth  (sample_depth),
        .sample_cover  (sample_cover),
        .block_valid   (block_valid),
        .busy          (raster_busy)
    );

    wire          depth_busy;
    wire          drain_read;
    wire          drain_buffer;
    wire [5:0]    drain_row;
    wire [383:0]  drain_data;
    wire          drain_consume;
    wire          drain_release;

    cve_depth u_depth (
        .clk           (gated_clk),
        .rst_n         (reset_n),
        .issue_valid   (issue_valid),
        .issue_end     (issue_end),
        .issue_buffer  (issue_buffer),
        .issue_row     (issue_row),
        .issue_phase   (issue_phase),
        .sample_depth  (sample_depth),
        .sample_cover  (sample_cover),
        .start_valid   (start_valid),
        .start_buffer  (start_buffer),
        .start_clear   (start_clear),
        .buffer_free   (buffer_free),
        .buffer_done   (buffer_done),
        .drain_read    (drain_read),
        .drain_buffer  (drain_buffer),
        .drain_row     (drain_row),
        .drain_data    (drain_data),
        .drain_consume (drain_consume),
        .drain_release (drain_release),
        .busy          (depth_busy)
    );

    wire          drain_busy;

    cve_tile_drain u_tile_drain (
        .clk            (gated_clk),
        .rst_n          (reset_n),
        .test_enable    (scan_en),
        .buffer_done    (buffer_done),
        .read_valid     (drain_read),
        .read_buffer    (drain_buffer),
        .read_row       (drain_row),
        .read_data      (drain_data),
        .consume        (drain_consume),
        .release_buffer (drain_release),
        .tile_valid     (tile_valid),
        .tile_ready     (tile_ready),
        .tile_data      (tile_data),
        .tile_last      (tile_last),
        .busy           (drain_busy)
    );

    // status
    assign work = fetch_busy || xform_busy || raster_busy || depth_busy || drain_busy;

    always @(posedge gated_clk) begin
        if (!reset_n) begin
            stat_eval <= 1'b0;
            stat_busy <= 1'b0;
        end else begin
            stat_eval <= block_valid;
            stat_busy <= work;
        end
    end

endmodule
