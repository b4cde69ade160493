// Transform of records into the cascade's sample grid, one record per cycle.
// Edge and depth values are formed at the tile's first sample, so the raster only
// adds block and sample steps. Every stage keeps the configuration of the tile whose
// records it holds, loaded as the tile's first item passes. Each multiply is a Booth
// array reduced to carry-save form in the third stage and added in the fourth.
module cve_xform (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             test_enable,

    // item from the fetch unit
    input  wire             in_valid,
    input  wire             in_has_record,
    input  wire             in_first,
    input  wire             in_last,
    input  wire [222:0]     in_record,
    input  wire [5:0]       in_tile_x,
    input  wire [5:0]       in_tile_y,
    input  wire [15:0]      in_step,
    input  wire [23:0]      in_inv_step,
    input  wire [15:0]      in_origin_x,
    input  wire [15:0]      in_origin_y,
    input  wire [23:0]      in_clear,
    output wire             in_take,

    // transformed record, held until taken
    output reg              out_valid,
    output reg              out_has_record,
    output reg              out_first,
    output reg              out_last,
    output reg              out_empty,
    output reg              out_none,
    output reg  [2:0]       out_bu_lo,
    output reg  [2:0]       out_bu_hi,
    output reg  [2:0]       out_bv_lo,
    output reg  [2:0]       out_bv_hi,
    output reg  [23:0]      out_clear,
    output reg  [3*33-1:0]  out_a,
    output reg  [3*33-1:0]  out_b,
    output reg  [3*35-1:0]  out_a3,
    output reg  [3*35-1:0]  out_b3,
    output reg  [3*40-1:0]  out_c,
    output reg  [47:0]      out_zx,
    output reg  [47:0]      out_zy,
    output reg  [49:0]      out_zx3,
    output reg  [49:0]      out_zy3,
    output reg  [54:0]      out_zt,
    input  wire             out_take,

    output wire             busy
);

    genvar k;

    // stage advance, a bubble is filled
    reg  valid1;
    reg  valid2;
    reg  valid3;

    wire advance4 = !out_valid || out_take;
    wire advance3 = !valid3 || advance4;
    wire advance2 = !valid2 || advance3;
    wire advance1 = !valid1 || advance2;

    wire load1 = advance1 && in_valid;
    wire load2 = advance2 && valid1;
    wire load3 = advance3 && valid2;
    wire load4 = advance4 && valid3;

    assign in_take = advance1;

    // Each stage's registers run on a clock gated by its load, in place of a load enable per flop.
    wire stage1_clk;
    wire stage2_clk;
    wire stage3_clk;
    wire stage4_clk;

    cve_clock_gate u_cg_stage1 (
        .clk         (clk),
        .enable      (load1),
        .test_enable (test_enable),
        .gated_clk   (stage1_clk)
    );

    cve_clock_gate u_cg_stage2 (
        .clk         (clk),
        .enable      (load2),
        .test_enable (test_enable),
        .gated_clk   (stage2_clk)
    );

    cve_clock_gate u_cg_stage3 (
        .clk         (clk),
        .enable      (load3),
        .test_enable (test_enable),
        .gated_clk   (stage3_clk)
    );

    cve_clock_gate u_cg_stage4 (
        .clk         (clk),
        .enable      (load4),
        .test_enable (test_enable),
        .gated_clk   (stage4_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            valid1    <= 1'b0;
            valid2    <= 1'b0;
            valid3    <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            if (advance1)
                valid1 <= in_valid;
            if (advance2)
                valid2 <= valid1;
            if (advance3)
                valid3 <= valid2;
            if (advance4)
                out_valid <= valid3;
        end
    end

    // record fields
    wire [3*17-1:0] rec_a;
    wire [3*17-1:0] rec_b;
    assign rec_a[16:0]  = in_record[16:0];
    assign rec_b[16:0]  = in_record[33:17];
    assign rec_a[33:17] = in_record[50:34];
    assign rec_b[33:17] = in_record[67:51];
    assign rec_a[50:34] = in_record[84:68];
    assign rec_b[50:34] = in_record[101:85];
    wire [15:0] rec_x0    = in_record[117:102];
    wire [15:0] rec_y0    = in_record[133:118];
    wire [23:0] rec_z0    = in_record[157:134];
    wire [31:0] rec_gx    = in_record[189:158];
    wire [31:0] rec_gy    = in_record[221:190];
    wire        rec_empty = in_record[222];

    // Stage 1: record fields and the other two vertices. Setup writes 16-bit
    // vertices, so the vertex sums are exact modulo 2^16.
    reg              s1_has_record;
    reg              s1_first;
    reg              s1_last;
    reg              s1_empty;
    reg  [3*17-1:0]  s1_a;
    reg  [3*17-1:0]  s1_b;
    reg  [3*16-1:0]  s1_x;
    reg  [3*16-1:0]  s1_y;
    reg  [23:0]      s1_z0;
    reg  [31:0]      s1_gx;
    reg  [31:0]      s1_gy;
    reg  [15:0]      s1_step;
    reg  [23:0]      s1_inv_step;
    reg  [15:0]      s1_origin_x;
    reg  [15:0]      s1_origin_y;
    reg  [5:0]       s1_tile_x;
    reg  [5:0]       s1_tile_y;
    reg  [23:0]      s1_clear;

    wire [15:0] x1 = rec_x0 + rec_b[15:0];
    wire [15:0] x2 = rec_x0 + rec_b[15:0] + rec_b[32:17];
    wire [15:0] y1 = rec_y0 - rec_a[15:0];
    wire [15:0] y2 = rec_y0 - rec_a[15:0] - rec_a[32:17];

    always @(posedge stage1_clk) begin
        s1_has_record <= in_has_record;
        s1_first      <= in_first;
        s1_last       <= in_last;
        s1_empty      <= rec_empty;
        s1_a          <= rec_a;
        s1_b          <= rec_b;
        s1_x          <= {x2, x1, rec_x0};
        s1_y          <= {y2, y1, rec_y0};
        s1_z0         <= rec_z0;
        s1_gx         <= rec_gx;
        s1_gy         <= rec_gy;
    end

    always @(posedge stage1_clk) begin
        if (in_first) begin
            s1_step     <= in_step;
            s1_inv_step <= in_inv_step;
            s1_origin_x <= in_origin_x;
            s1_origin_y <= in_origin_y;
            s1_tile_x   <= in_tile_x;
            s1_tile_y   <= in_tile_y;
            s1_clear    <= in_clear;
        end
    end

    // Stage 2: vertex offsets from the tile's first sample in light space times 256,
    // and the bounding box from the origin
    reg              s2_has_record;
    reg              s2_first;
    reg              s2_last;
    reg              s2_empty;
    reg  [3*17-1:0]  s2_a;
    reg  [3*17-1:0]  s2_b;
    reg  [3*29-1:0]  s2_dx;
    reg  [3*29-1:0]  s2_dy;
    reg  [23:0]      s2_z0;
    reg  [31:0]      s2_gx;
    reg  [31:0]      s2_gy;
    reg  [4*17-1:0]  s2_box;
    reg  [15:0]      s2_step;
    reg  [23:0]      s2_inv_step;
    reg  [5:0]       s2_tile_x;
    reg  [5:0]       s2_tile_y;
    reg  [23:0]      s2_clear;

    // step * 32 * tile + 256 * (origin - vertex) stays within 29 signed bits
    wire [21:0] step_tile_x = s1_step * s1_tile_x;
    wire [21:0] step_tile_y = s1_step * s1_tile_y;
    wire [3*29-1:0] dx;
    wire [3*29-1:0] dy;

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_offset
            wire signed [28:0] offset_x = $signed({2'b00, step_tile_x, 5'b00000}) +
                                          $signed({s1_origin_x, 8'b0}) -
                                          $signed({s1_x[16*k +: 16], 8'b0});
            wire signed [28:0] offset_y = $signed({2'b00, step_tile_y, 5'b00000}) +
                                          $signed({s1_origin_y, 8'b0}) -
                                          $signed({s1_y[16*k +: 16], 8'b0});
            assign dx[29*k +: 29] = offset_x;
            assign dy[29*k +: 29] = offset_y;
        end
    endgenerate

    wire signed [15:0] sx0 = s1_x[15:0];
    wire signed [15:0] sx1 = s1_x[31:16];
    wire signed [15:0] sx2 = s1_x[47:32];
    wire signed [15:0] sy0 = s1_y[15:0];
    wire signed [15:0] sy1 = s1_y[31:16];
    wire signed [15:0] sy2 = s1_y[47:32];

    wire signed [15:0] x01_min = (sx0 < sx1) ? sx0 : sx1;
    wire signed [15:0] x01_max = (sx0 < sx1) ? sx1 : sx0;
    wire signed [15:0] y01_min = (sy0 < sy1) ? sy0 : sy1;
    wire signed [15:0] y01_max = (sy0 < sy1) ? sy1 : sy0;
    wire signed [15:0] x_min   = (sx2 < x01_min) ? sx2 : x01_min;
    wire signed [15:0] x_max   = (sx2 > x01_max) ? sx2 : x01_max;
    wire signed [15:0] y_min   = (sy2 < y01_min) ? sy2 : y01_min;
    wire signed [15:0] y_max   = (sy2 > y01_max) ? sy2 : y01_max;

    wire signed [16:0] box_x_lo = x_min - $signed(s1_origin_x);
    wire signed [16:0] box_x_hi = x_max - $signed(s1_origin_x);
    wire signed [16:0] box_y_lo = y_min - $signed(s1_origin_y);
    wire signed [16:0] box_y_hi = y_max - $signed(s1_origin_y);

    always @(posedge stage2_clk) begin
        s2_has_record <= s1_has_record;
        s2_first      <= s1_first;
        s2_last       <= s1_last;
        s2_empty      <= s1_empty;
        s2_a          <= s1_a;
        s2_b          <= s1_b;
        s2_dx         <= dx;
        s2_dy         <= dy;
        s2_z0         <= s1_z0;
        s2_gx         <= s1_gx;
        s2_gy         <= s1_gy;
        s2_box        <= {box_y_hi, box_y_lo, box_x_hi, box_x_lo};
    end

    always @(posedge stage2_clk) begin
        if (s1_first) begin
            s2_step     <= s1_step;
            s2_inv_step <= s1_inv_step;
            s2_tile_x   <= s1_tile_x;
            s2_tile_y   <= s1_tile_y;
            s2_clear    <= s1_clear;
        end
    end

    // Stage 3: every product as Booth rows reduced to a sum and a carry vector, so
    // that the stage ends without a carry-propagate add. The vectors of a value that
    // is later tripled are two bits wider, because tripling is exact modulo 2^n.
    reg              s3_has_record;
    reg              s3_first;
    reg              s3_last;
    reg              s3_empty;
    reg  [23:0]      s3_clear;
    reg  [3*2*35-1:0] s3_a_pair;
    reg  [3*2*35-1:0] s3_b_pair;
    reg  [3*2*47-1:0] s3_c_pair;
    reg  [2*50-1:0]  s3_zx_pair;
    reg  [2*50-1:0]  s3_zy_pair;
    reg  [2*62-1:0]  s3_zt_pair;
    reg  [4*2*43-1:0] s3_box_pair;

    wire [3*2*35-1:0] a_pair;
    wire [3*2*35-1:0] b_pair;
    wire [3*2*47-1:0] c_pair;
    wire [2*50-1:0]   zx_pair;
    wire [2*50-1:0]   zy_pair;
    wire [2*62-1:0]   zt_pair;
    wire [4*2*43-1:0] box_pair;

    wire [16:0] step_code     = {1'b0, s2_step};
    wire [24:0] inv_step_code = {1'b0, s2_inv_step};

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_edge_product
            // a and b: coefficient times step
            wire [9*35-1:0] a_rows;
            wire [34:0]     a_correction;
            wire [34:0]     a_offset;
            wire [9*35-1:0] b_rows;
            wire [34:0]     b_correction;
            wire [34:0]     b_offset;

            cve_xform_booth #(.X_BITS(17), .Y_BITS(17), .WIDTH(35)) u_a_booth (
                .multiplicand (s2_a[17*k +: 17]),
                .multiplier   (step_code),
                .rows         (a_rows),
                .correction   (a_correction),
                .offset       (a_offset)
            );

            cve_xform_tree #(.WIDTH(35), .COUNT(11)) u_a_tree (
                .operands ({a_offset, a_correction, a_rows}),
                .sum      (a_pair[70*k +: 35]),
                .carry    (a_pair[70*k+35 +: 35])
            );

            cve_xform_booth #(.X_BITS(17), .Y_BITS(17), .WIDTH(35)) u_b_booth (
                .multiplicand (s2_b[17*k +: 17]),
                .multiplier   (step_code),
                .rows         (b_rows),
                .correction   (b_correction),
                .offset       (b_offset)
            );

            cve_xform_tree #(.WIDTH(35), .COUNT(11)) u_b_tree (
                .operands ({b_offset, b_correction, b_rows}),
                .sum      (b_pair[70*k +: 35]),
                .carry    (b_pair[70*k+35 +: 35])
            );

            // c: edge value at the tile's first sample, A * dx + B * dy
            wire [9*47-1:0] ca_rows;
            wire [46:0]     ca_correction;
            wire [46:0]     ca_offset;
            wire [9*47-1:0] cb_rows;
            wire [46:0]     cb_correction;
            wire [46:0]     cb_offset;

            cve_xform_booth #(.X_BITS(29), .Y_BITS(17), .WIDTH(47)) u_ca_booth (
                .multiplicand (s2_dx[29*k +: 29]),
                .multiplier   (s2_a[17*k +: 17]),
                .rows         (ca_rows),
                .correction   (ca_correction),
                .offset       (ca_offset)
            );

            cve_xform_booth #(.X_BITS(29), .Y_BITS(17), .WIDTH(47)) u_cb_booth (
                .multiplicand (s2_dy[29*k +: 29]),
                .multiplier   (s2_b[17*k +: 17]),
                .rows         (cb_rows),
                .correction   (cb_correction),
                .offset       (cb_offset)
            );

            cve_xform_tree #(.WIDTH(47), .COUNT(21)) u_c_tree (
                .operands ({ca_offset + cb_offset, cb_correction, cb_rows, ca_correction, ca_rows}),
                .sum      (c_pair[94*k +: 47]),
                .carry    (c_pair[94*k+47 +: 47])
            );
        end
    endgenerate

    // depth steps: gradient times step
    wire [9*50-1:0] zx_rows;
    wire [49:0]     zx_correction;
    wire [49:0]     zx_offset;
    wire [9*50-1:0] zy_rows;
    wire [49:0]     zy_correction;
    wire [49:0]     zy_offset;

    cve_xform_booth #(.X_BITS(32), .Y_BITS(17), .WIDTH(50)) u_zx_booth (
        .multiplicand (s2_gx),
        .multiplier   (step_code),
        .rows         (zx_rows),
        .correction   (zx_correction),
        .offset       (zx_offset)
    );

    cve_xform_tree #(.WIDTH(50), .COUNT(11)) u_zx_tree (
        .operands ({zx_offset, zx_correction, zx_rows}),
        .sum      (zx_pair[49:0]),
        .carry    (zx_pair[99:50])
    );

    cve_xform_booth #(.X_BITS(32), .Y_BITS(17), .WIDTH(50)) u_zy_booth (
        .multiplicand (s2_gy),
        .multiplier   (step_code),
        .rows         (zy_rows),
        .correction   (zy_correction),
        .offset       (zy_offset)
    );

    cve_xform_tree #(.WIDTH(50), .COUNT(11)) u_zy_tree (
        .operands ({zy_offset, zy_correction, zy_rows}),
        .sum      (zy_pair[49:0]),
        .carry    (zy_pair[99:50])
    );

    // depth at the tile's first sample: z0 * 2^24 + gx * dx0 + gy * dy0
    wire [15*62-1:0] zgx_rows;
    wire [61:0]      zgx_correction;
    wire [61:0]      zgx_offset;
    wire [15*62-1:0] zgy_rows;
    wire [61:0]      zgy_correction;
    wire [61:0]      zgy_offset;
    wire [61:0]      depth_base = {14'd0, s2_z0, 24'd0};

    cve_xform_booth #(.X_BITS(32), .Y_BITS(29), .WIDTH(62)) u_zgx_booth (
        .multiplicand (s2_gx),
        .multiplier   (s2_dx[28:0]),
        .rows         (zgx_rows),
        .correction   (zgx_correction),
        .offset       (zgx_offset)
    );

    cve_xform_booth #(.X_BITS(32), .Y_BITS(29), .WIDTH(62)) u_zgy_booth (
        .multiplicand (s2_gy),
        .multiplier   (s2_dy[28:0]),
        .rows         (zgy_rows),
        .correction   (zgy_correction),
        .offset       (zgy_offset)
    );

    cve_xform_tree #(.WIDTH(62), .COUNT(34)) u_zt_tree (
        .operands ({zgx_offset + zgy_offset, depth_base, zgy_correction, zgy_rows, zgx_correction, zgx_rows}),
        .sum      (zt_pair[61:0]),
        .carry    (zt_pair[123:62])
    );

    // bounding box times inv_step, less the tile's first sample times 2^16; the
    // upper bounds add 2^16 for their extra sample
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_box_product
            wire [5:0]       tile  = (k < 2) ? s2_tile_x : s2_tile_y;
            wire [42:0]      extra = (k % 2 == 1) ? 43'd65536 : 43'd0;
            wire [42:0]      shift = extra - {16'd0, tile, 21'd0};
            wire [13*43-1:0] rows;
            wire [42:0]      correction;
            wire [42:0]      offset;

            cve_xform_booth #(.X_BITS(17), .Y_BITS(25), .WIDTH(43)) u_booth (
                .multiplicand (s2_box[17*k +: 17]),
                .multiplier   (inv_step_code),
                .rows         (rows),
                .correction   (correction),
                .offset       (offset)
            );

            cve_xform_tree #(.WIDTH(43), .COUNT(15)) u_tree (
                .operands ({shift + offset, correction, rows}),
                .sum      (box_pair[86*k +: 43]),
                .carry    (box_pair[86*k+43 +: 43])
            );
        end
    endgenerate

    always @(posedge stage3_clk) begin
        s3_has_record <= s2_has_record;
        s3_first      <= s2_first;
        s3_last       <= s2_last;
        s3_empty      <= s2_empty;
        s3_a_pair     <= a_pair;
        s3_b_pair     <= b_pair;
        s3_c_pair     <= c_pair;
        s3_zx_pair    <= zx_pair;
        s3_zy_pair    <= zy_pair;
        s3_zt_pair    <= zt_pair;
        s3_box_pair   <= box_pair;
    end

    always @(posedge stage3_clk) begin
        if (s2_first)
            s3_clear <= s2_clear;
    end

    // Stage 4: carry-propagate adds, clamps and the block range of the bounding box
    wire [3*33-1:0] a_sum;
    wire [3*33-1:0] b_sum;
    wire [3*35-1:0] a3_sum;
    wire [3*35-1:0] b3_sum;
    wire [3*40-1:0] c_sum;

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_edge_sum
            wire [34:0] a_s = s3_a_pair[70*k +: 35];
            wire [34:0] a_c = s3_a_pair[70*k+35 +: 35];
            wire [34:0] b_s = s3_b_pair[70*k +: 35];
            wire [34:0] b_c = s3_b_pair[70*k+35 +: 35];
            wire [34:0] a_full  = a_s + a_c;
            wire [34:0] b_full  = b_s + b_c;
            wire [34:0] a_three = a_s + a_c + {a_s[33:0], 1'b0} + {a_c[33:0], 1'b0};
            wire [34:0] b_three = b_s + b_c + {b_s[33:0], 1'b0} + {b_c[33:0], 1'b0};
            assign a_sum[33*k +: 33]  = a_full[32:0];
            assign b_sum[33*k +: 33]  = b_full[32:0];
            assign a3_sum[35*k +: 35] = a_three;
            assign b3_sum[35*k +: 35] = b_three;

            // Samples of the tile step the edge by less than 2^38, so a value
            // clamped to 40 bits keeps every sign in the tile.
            wire [46:0] c_full = s3_c_pair[94*k +: 47] + s3_c_pair[94*k+47 +: 47];
            wire c_fits = (c_full[46:39] == 8'h00) || (c_full[46:39] == 8'hff);
            assign c_sum[40*k +: 40] = c_fits ? c_full[39:0] : {c_full[46], {39{!c_full[46]}}};
        end
    endgenerate

    wire [49:0] zx_full  = s3_zx_pair[49:0] + s3_zx_pair[99:50];
    wire [49:0] zy_full  = s3_zy_pair[49:0] + s3_zy_pair[99:50];
    wire [49:0] zx_three = s3_zx_pair[49:0] + s3_zx_pair[99:50] + {s3_zx_pair[48:0], 1'b0} + {s3_zx_pair[98:50], 1'b0};
    wire [49:0] zy_three = s3_zy_pair[49:0] + s3_zy_pair[99:50] + {s3_zy_pair[48:0], 1'b0} + {s3_zy_pair[98:50], 1'b0};

    // Samples of the tile step the depth by less than 2^53, so a value clamped
    // to 55 bits gives the same clamped depth everywhere in the tile.
    wire [61:0] zt_full = s3_zt_pair[61:0] + s3_zt_pair[123:62];
    wire        zt_fits = (zt_full[61:54] == 8'h00) || (zt_full[61:54] == 8'hff);
    wire [54:0] zt_sum  = zt_fits ? zt_full[54:0] : {zt_full[61], {54{!zt_full[61]}}};

    wire [4*26-1:0] box_rel;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_box_sum
            wire [42:0] full = s3_box_pair[86*k +: 43] + s3_box_pair[86*k+43 +: 43];
            assign box_rel[26*k +: 26] = full[41:16];
        end
    endgenerate

    wire signed [25:0] rel_x_lo = box_rel[25:0];
    wire signed [25:0] rel_x_hi = box_rel[51:26];
    wire signed [25:0] rel_y_lo = box_rel[77:52];
    wire signed [25:0] rel_y_hi = box_rel[103:78];

    wire none_x = rel_x_hi[25] || (rel_x_lo > 26'sd31);
    wire none_y = rel_y_hi[25] || (rel_y_lo > 26'sd31);
    wire [2:0] bu_lo = rel_x_lo[25] ? 3'd0 : rel_x_lo[4:2];
    wire [2:0] bv_lo = rel_y_lo[25] ? 3'd0 : rel_y_lo[4:2];
    wire [2:0] bu_hi = (rel_x_hi > 26'sd31) ? 3'd7 : rel_x_hi[4:2];
    wire [2:0] bv_hi = (rel_y_hi > 26'sd31) ? 3'd7 : rel_y_hi[4:2];

    always @(posedge stage4_clk) begin
        out_has_record <= s3_has_record;
        out_first      <= s3_first;
        out_last       <= s3_last;
        out_empty      <= s3_empty;
        out_none       <= none_x || none_y;
        out_bu_lo      <= bu_lo;
        out_bu_hi      <= bu_hi;
        out_bv_lo      <= bv_lo;
        out_bv_hi      <= bv_hi;
        out_a          <= a_sum;
        out_b          <= b_sum;
        out_a3         <= a3_sum;
        out_b3         <= b3_sum;
        out_c          <= c_sum;
        out_zx         <= zx_full[47:0];
        out_zy         <= zy_full[47:0];
        out_zx3        <= zx_three;
        out_zy3        <= zy_three;
        out_zt         <= zt_sum;
    end

    always @(posedge stage4_clk) begin
        if (s3_first)
            out_clear <= s3_clear;
    end

    assign busy = valid1 || valid2 || valid3 || out_valid;

endmodule
