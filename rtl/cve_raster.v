// Block walker and sample evaluation for transformed records.
// The walker visits the blocks of each record's range in the tile row by row, one
// issue per cycle, and takes the next record in the cycle after the last issue of
// the current one. The block stage forms each edge and the depth at the first sample
// of the issue's rows, and the sample stage adds the per-sample steps, tests the
// three edges and clamps the depth.
`include "cve_params.vh"

module cve_raster (
    input  wire                        clk,
    input  wire                        rst_n,
    input  wire                        test_enable,

    // transformed record
    input  wire                        in_valid,
    input  wire                        in_has_record,
    input  wire                        in_first,
    input  wire                        in_last,
    input  wire                        in_empty,
    input  wire                        in_none,
    input  wire [2:0]                  in_bu_lo,
    input  wire [2:0]                  in_bu_hi,
    input  wire [2:0]                  in_bv_lo,
    input  wire [2:0]                  in_bv_hi,
    input  wire [23:0]                 in_clear,
    input  wire [3*33-1:0]             in_a,
    input  wire [3*33-1:0]             in_b,
    input  wire [3*35-1:0]             in_a3,
    input  wire [3*35-1:0]             in_b3,
    input  wire [3*40-1:0]             in_c,
    input  wire [47:0]                 in_zx,
    input  wire [47:0]                 in_zy,
    input  wire [49:0]                 in_zx3,
    input  wire [49:0]                 in_zy3,
    input  wire [54:0]                 in_zt,
    output wire                        in_take,

    // tile buffers
    input  wire [1:0]                  buffer_free,
    output wire                        start_valid,
    output wire                        start_buffer,
    output wire [23:0]                 start_clear,

    // issue to the depth unit
    output wire                        issue_valid,
    output wire                        issue_end,
    output wire                        issue_buffer,
    output wire [5:0]                  issue_row,
    output wire [1:0]                  issue_phase,
    output reg  [24*`CVE_SAMPLES-1:0]  sample_depth,
    output reg  [`CVE_SAMPLES-1:0]     sample_cover,

    output reg                         block_valid,
    output wire                        busy
);

    localparam integer SAMPLES = `CVE_SAMPLES;
    localparam integer PHASES  = 16 / SAMPLES;

    genvar k;
    genvar s;

    // current record, used by the sample stage and by the walker after its first issue
    reg              walking;
    reg  [2:0]       walk_bu;
    reg  [2:0]       walk_bv;
    reg  [1:0]       walk_phase;
    reg  [2:0]       cur_bu_lo;
    reg  [2:0]       cur_bu_hi;
    reg  [2:0]       cur_bv_hi;
    reg              cur_last;
    reg  [3*33-1:0]  cur_a;
    reg  [3*33-1:0]  cur_b;
    reg  [3*35-1:0]  cur_a3;
    reg  [3*35-1:0]  cur_b3;
    reg  [3*40-1:0]  cur_c;
    reg  [47:0]      cur_zx;
    reg  [47:0]      cur_zy;
    reg  [49:0]      cur_zx3;
    reg  [49:0]      cur_zy3;
    reg  [54:0]      cur_zt;

    // tile buffer order
    reg              next_buffer;
    reg              cur_buffer;

    // walker
    wire in_blocks = in_has_record && !in_empty && !in_none;
    wire in_ready  = in_valid && (!in_first || buffer_free[next_buffer]);
    wire take      = !walking && in_ready;
    wire issue     = walking || (take && in_blocks);

    wire [2:0] pos_bu    = walking ? walk_bu : in_bu_lo;
    wire [2:0] pos_bv    = walking ? walk_bv : in_bv_lo;
    wire [1:0] pos_phase = walking ? walk_phase : 2'd0;
    wire [2:0] lim_bu_lo = walking ? cur_bu_lo : in_bu_lo;
    wire [2:0] lim_bu_hi = walking ? cur_bu_hi : in_bu_hi;
    wire [2:0] lim_bv_hi = walking ? cur_bv_hi : in_bv_hi;
    wire       rec_last  = walking ? cur_last : in_last;

    wire phase_last = (pos_phase == PHASES - 1);
    wire bu_last    = (pos_bu == lim_bu_hi);
    wire bv_last    = (pos_bv == lim_bv_hi);
    wire issue_last = phase_last && bu_last && bv_last;

    assign in_take      = take;
    assign start_valid  = take && in_first;
    assign start_buffer = next_buffer;
    assign start_clear  = in_clear;

    assign issue_valid  = issue;
    assign issue_end    = (issue && issue_last && rec_last) || (take && !in_blocks && in_last);
    assign issue_buffer = (take && in_first) ? next_buffer : cur_buffer;
    assign issue_row    = {pos_bv, pos_bu};
    assign issue_phase  = pos_phase;

    always @(posedge clk) begin
        if (!rst_n) begin
            walking     <= 1'b0;
            next_buffer <= 1'b0;
            cur_buffer  <= 1'b0;
        end else begin
            walking <= issue && !issue_last;
            if (take && in_first) begin
                cur_buffer  <= next_buffer;
                next_buffer <= !next_buffer;
            end
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            if (!phase_last) begin
                walk_phase <= pos_phase + 2'd1;
                walk_bu    <= pos_bu;
                walk_bv    <= pos_bv;
            end else if (!bu_last) begin
                walk_phase <= 2'd0;
                walk_bu    <= pos_bu + 3'd1;
                walk_bv    <= pos_bv;
            end else begin
                walk_phase <= 2'd0;
                walk_bu    <= lim_bu_lo;
                walk_bv    <= pos_bv + 3'd1;
            end
        end
    end

    // the current record's registers load on a gated clock
    wire cur_clk;

    cve_clock_gate u_cg_current (
        .clk         (clk),
        .enable      (take && in_blocks),
        .test_enable (test_enable),
        .gated_clk   (cur_clk)
    );

    always @(posedge cur_clk) begin
        cur_bu_lo <= in_bu_lo;
        cur_bu_hi <= in_bu_hi;
        cur_bv_hi <= in_bv_hi;
        cur_last  <= in_last;
        cur_a     <= in_a;
        cur_b     <= in_b;
        cur_a3    <= in_a3;
        cur_b3    <= in_b3;
        cur_c     <= in_c;
        cur_zx    <= in_zx;
        cur_zy    <= in_zy;
        cur_zx3   <= in_zx3;
        cur_zy3   <= in_zy3;
        cur_zt    <= in_zt;
    end

    // block stage: value at the first sample of the issue's rows
    wire [3*33-1:0] src_a  = walking ? cur_a : in_a;
    wire [3*33-1:0] src_b  = walking ? cur_b : in_b;
    wire [3*40-1:0] src_c  = walking ? cur_c : in_c;
    wire [47:0]     src_zx = walking ? cur_zx : in_zx;
    wire [47:0]     src_zy = walking ? cur_zy : in_zy;
    wire [54:0]     src_zt = walking ? cur_zt : in_zt;

    wire [4:0] column = {pos_bu, 2'b00};
    wire [1:0] phase_row;
    wire [4:0] row    = {pos_bv, phase_row};

    // first row of the phase within the block
    generate
        if (PHASES == 1) begin : g_one_phase
            assign phase_row = 2'd0;
        end else if (PHASES == 2) begin : g_two_phases
            assign phase_row = {pos_phase[0], 1'b0};
        end else begin : g_four_phases
            assign phase_row = pos_phase;
        end
    endgenerate

    // Block values are clamped because the sample steps are below 2^35 for an edge
    // and 2^50 for depth, so a clamped value keeps every sample's sign and depth.
    reg  [3*37-1:0] block_edge;
    reg  [51:0]     block_depth;

    wire [3*37-1:0] edge_next;

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_block_edge
            wire signed [40:0] full = $signed(src_c[40*k +: 40]) +
                                      $signed(src_a[33*k +: 33]) * $signed({1'b0, column}) +
                                      $signed(src_b[33*k +: 33]) * $signed({1'b0, row});
            wire fits = (full[40:36] == 5'b00000) || (full[40:36] == 5'b11111);
            assign edge_next[37*k +: 37] = fits ? full[36:0] : {full[40], {36{!full[40]}}};
        end
    endgenerate

    wire signed [55:0] depth_full = $signed(src_zt) +
                                    $signed(src_zx) * $signed({1'b0, column}) +
                                    $signed(src_zy) * $signed({1'b0, row});
    wire        depth_fits = (depth_full[55:51] == 5'b00000) || (depth_full[55:51] == 5'b11111);
    wire [51:0] depth_next = depth_fits ? depth_full[51:0] : {depth_full[55], {51{!depth_full[55]}}};

    always @(posedge clk) begin
        if (!rst_n)
            block_valid <= 1'b0;
        else
            block_valid <= issue;
    end

    always @(posedge clk) begin
        block_edge  <= edge_next;
        block_depth <= depth_next;
    end

    // sample stage: sample s sits in column s mod 4 and row s / 4 of the issue
    generate
        for (s = 0; s < SAMPLES; s = s + 1) begin : g_sample
            wire [2:0]         covered;
            wire signed [52:0] depth_step_x;
            wire signed [52:0] depth_step_y;

            for (k = 0; k < 3; k = k + 1) begin : g_edge
                wire signed [37:0] step_x;
                wire signed [37:0] step_y;

                if (s % 4 == 0) begin : g_x0
                    assign step_x = 38'sd0;
                end else if (s % 4 == 1) begin : g_x1
                    assign step_x = $signed(cur_a[33*k +: 33]);
                end else if (s % 4 == 2) begin : g_x2
                    assign step_x = $signed({cur_a[33*k +: 33], 1'b0});
                end else begin : g_x3
                    assign step_x = $signed(cur_a3[35*k +: 35]);
                end

                if (s / 4 == 0) begin : g_y0
                    assign step_y = 38'sd0;
                end else if (s / 4 == 1) begin : g_y1
                    assign step_y = $signed(cur_b[33*k +: 33]);
                end else if (s / 4 == 2) begin : g_y2
                    assign step_y = $signed({cur_b[33*k +: 33], 1'b0});
                end else begin : g_y3
                    assign step_y = $signed(cur_b3[35*k +: 35]);
                end

                wire signed [37:0] value = $signed(block_edge[37*k +: 37]) + step_x + step_y;
                assign covered[k] = !value[37];
            end

            if (s % 4 == 0) begin : g_zx0
                assign depth_step_x = 53'sd0;
            end else if (s % 4 == 1) begin : g_zx1
                assign depth_step_x = $signed(cur_zx);
            end else if (s % 4 == 2) begin : g_zx2
                assign depth_step_x = $signed({cur_zx, 1'b0});
            end else begin : g_zx3
                assign depth_step_x = $signed(cur_zx3);
            end

            if (s / 4 == 0) begin : g_zy0
                assign depth_step_y = 53'sd0;
            end else if (s / 4 == 1) begin : g_zy1
                assign depth_step_y = $signed(cur_zy);
            end else if (s / 4 == 2) begin : g_zy2
                assign depth_step_y = $signed({cur_zy, 1'b0});
            end else begin : g_zy3
                assign depth_step_y = $signed(cur_zy3);
            end

            // depth clamp: below 0 is 0, from 2^48 on is 2^24 - 1
            wire signed [52:0] depth_value = $signed(block_depth) + depth_step_x + depth_step_y;
            wire        below = depth_value[52];
            wire        above = !depth_value[52] && (depth_value[51:48] != 4'd0);
            wire [23:0] depth = below ? 24'd0 : above ? 24'hffffff : depth_value[47:24];

            always @(posedge clk) begin
                sample_depth[24*s +: 24] <= depth;
            end

            always @(posedge clk) begin
                if (!rst_n)
                    sample_cover[s] <= 1'b0;
                else
                    sample_cover[s] <= block_valid && (&covered);
            end
        end
    endgenerate

    assign busy = walking || block_valid;

endmodule
