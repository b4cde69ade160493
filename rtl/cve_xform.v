// Transform of records into the cascade's sample grid, one record per cycle.
// Edge and depth values are formed at the tile's first sample, so the raster only
// adds block and sample steps. Every stage keeps the configuration of the tile whose
// records it holds, loaded as the tile's first item passes, and the multiplies are
// split into 8-bit chunks so that each stage ends in one carry-propagate add.
module cve_xform (
    input  wire             clk,
    input  wire             rst_n,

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
    genvar m;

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

    // Stage 1: the other two vertices and the tile origin in light space times 256.
    // Setup writes 16-bit vertices, so the vertex sums are exact modulo 2^16.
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
    reg  [28:0]      s1_tile_px;
    reg  [28:0]      s1_tile_py;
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

    // step * 32 * tile + 256 * origin stays within 29 signed bits
    wire [21:0]        step_tile_x = in_step * in_tile_x;
    wire [21:0]        step_tile_y = in_step * in_tile_y;
    wire signed [28:0] tile_px = $signed({2'b00, step_tile_x, 5'b00000}) + $signed({in_origin_x, 8'b0});
    wire signed [28:0] tile_py = $signed({2'b00, step_tile_y, 5'b00000}) + $signed({in_origin_y, 8'b0});

    always @(posedge clk) begin
        if (load1) begin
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
    end

    always @(posedge clk) begin
        if (load1 && in_first) begin
            s1_tile_px  <= tile_px;
            s1_tile_py  <= tile_py;
            s1_step     <= in_step;
            s1_inv_step <= in_inv_step;
            s1_origin_x <= in_origin_x;
            s1_origin_y <= in_origin_y;
            s1_tile_x   <= in_tile_x;
            s1_tile_y   <= in_tile_y;
            s1_clear    <= in_clear;
        end
    end

    // Stage 2: vertex offsets from the tile origin and the bounding box from the origin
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

    wire [3*29-1:0] dx;
    wire [3*29-1:0] dy;

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_offset
            assign dx[29*k +: 29] = $signed(s1_tile_px) - $signed({s1_x[16*k +: 16], 8'b0});
            assign dy[29*k +: 29] = $signed(s1_tile_py) - $signed({s1_y[16*k +: 16], 8'b0});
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

    always @(posedge clk) begin
        if (load2) begin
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
    end

    always @(posedge clk) begin
        if (load2 && s1_first) begin
            s2_step     <= s1_step;
            s2_inv_step <= s1_inv_step;
            s2_tile_x   <= s1_tile_x;
            s2_tile_y   <= s1_tile_y;
            s2_clear    <= s1_clear;
        end
    end

    // Stage 3: 8-bit chunk products
    reg              s3_has_record;
    reg              s3_first;
    reg              s3_last;
    reg              s3_empty;
    reg  [23:0]      s3_z0;
    reg  [5:0]       s3_tile_x;
    reg  [5:0]       s3_tile_y;
    reg  [23:0]      s3_clear;
    reg  [3*2*25-1:0] s3_a_part;
    reg  [3*2*25-1:0] s3_b_part;
    reg  [3*37-1:0]  s3_ca_lo;
    reg  [3*38-1:0]  s3_ca_hi;
    reg  [3*37-1:0]  s3_cb_lo;
    reg  [3*38-1:0]  s3_cb_hi;
    reg  [2*40-1:0]  s3_zx_part;
    reg  [2*40-1:0]  s3_zy_part;
    reg  [4*37-1:0]  s3_zgx_part;
    reg  [4*37-1:0]  s3_zgy_part;
    reg  [4*3*25-1:0] s3_box_part;

    wire [3*2*25-1:0] a_part;
    wire [3*2*25-1:0] b_part;
    wire [3*37-1:0]   ca_lo;
    wire [3*38-1:0]   ca_hi;
    wire [3*37-1:0]   cb_lo;
    wire [3*38-1:0]   cb_hi;
    wire [2*40-1:0]   zx_part;
    wire [2*40-1:0]   zy_part;
    wire [4*37-1:0]   zgx_part;
    wire [4*37-1:0]   zgy_part;
    wire [4*3*25-1:0] box_part;

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_edge_product
            wire signed [16:0] coef_a = s2_a[17*k +: 17];
            wire signed [16:0] coef_b = s2_b[17*k +: 17];
            wire signed [28:0] off_x  = s2_dx[29*k +: 29];
            wire signed [28:0] off_y  = s2_dy[29*k +: 29];

            for (m = 0; m < 2; m = m + 1) begin : g_step
                wire signed [8:0] step_chunk = {1'b0, s2_step[8*m +: 8]};
                wire signed [24:0] prod_a = coef_a * step_chunk;
                wire signed [24:0] prod_b = coef_b * step_chunk;
                assign a_part[25*(2*k+m) +: 25] = prod_a;
                assign b_part[25*(2*k+m) +: 25] = prod_b;
            end

            wire signed [36:0] prod_ca_lo = $signed({1'b0, coef_a[7:0]}) * off_x;
            wire signed [37:0] prod_ca_hi = $signed(coef_a[16:8]) * off_x;
            wire signed [36:0] prod_cb_lo = $signed({1'b0, coef_b[7:0]}) * off_y;
            wire signed [37:0] prod_cb_hi = $signed(coef_b[16:8]) * off_y;
            assign ca_lo[37*k +: 37] = prod_ca_lo;
            assign ca_hi[38*k +: 38] = prod_ca_hi;
            assign cb_lo[37*k +: 37] = prod_cb_lo;
            assign cb_hi[38*k +: 38] = prod_cb_hi;
        end

        for (m = 0; m < 2; m = m + 1) begin : g_gradient_step
            wire signed [8:0]  step_chunk = {1'b0, s2_step[8*m +: 8]};
            wire signed [39:0] prod_x = $signed(s2_gx) * step_chunk;
            wire signed [39:0] prod_y = $signed(s2_gy) * step_chunk;
            assign zx_part[40*m +: 40] = prod_x;
            assign zy_part[40*m +: 40] = prod_y;
        end

        for (m = 0; m < 4; m = m + 1) begin : g_gradient_offset
            wire signed [8:0] chunk_x = (m == 3) ? $signed(s2_gx[31:24]) : $signed({1'b0, s2_gx[8*m +: 8]});
            wire signed [8:0] chunk_y = (m == 3) ? $signed(s2_gy[31:24]) : $signed({1'b0, s2_gy[8*m +: 8]});
            wire signed [36:0] prod_x = chunk_x * $signed(s2_dx[28:0]);
            wire signed [36:0] prod_y = chunk_y * $signed(s2_dy[28:0]);
            assign zgx_part[37*m +: 37] = prod_x;
            assign zgy_part[37*m +: 37] = prod_y;
        end

        for (k = 0; k < 4; k = k + 1) begin : g_box_product
            wire signed [16:0] box = s2_box[17*k +: 17];
            for (m = 0; m < 3; m = m + 1) begin : g_chunk
                wire signed [24:0] prod = box * $signed({1'b0, s2_inv_step[8*m +: 8]});
                assign box_part[25*(3*k+m) +: 25] = prod;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (load3) begin
            s3_has_record <= s2_has_record;
            s3_first      <= s2_first;
            s3_last       <= s2_last;
            s3_empty      <= s2_empty;
            s3_z0         <= s2_z0;
            s3_a_part     <= a_part;
            s3_b_part     <= b_part;
            s3_ca_lo      <= ca_lo;
            s3_ca_hi      <= ca_hi;
            s3_cb_lo      <= cb_lo;
            s3_cb_hi      <= cb_hi;
            s3_zx_part    <= zx_part;
            s3_zy_part    <= zy_part;
            s3_zgx_part   <= zgx_part;
            s3_zgy_part   <= zgy_part;
            s3_box_part   <= box_part;
        end
    end

    always @(posedge clk) begin
        if (load3 && s2_first) begin
            s3_tile_x <= s2_tile_x;
            s3_tile_y <= s2_tile_y;
            s3_clear  <= s2_clear;
        end
    end

    // Stage 4: sums, clamps and the block range of the bounding box
    wire [3*33-1:0] a_sum;
    wire [3*33-1:0] b_sum;
    wire [3*35-1:0] a3_sum;
    wire [3*35-1:0] b3_sum;
    wire [3*40-1:0] c_sum;

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_edge_sum
            wire signed [24:0] a_lo = s3_a_part[25*(2*k) +: 25];
            wire signed [24:0] a_hi = s3_a_part[25*(2*k+1) +: 25];
            wire signed [24:0] b_lo = s3_b_part[25*(2*k) +: 25];
            wire signed [24:0] b_hi = s3_b_part[25*(2*k+1) +: 25];
            wire signed [32:0] a_full  = a_lo + $signed({a_hi, 8'b0});
            wire signed [32:0] b_full  = b_lo + $signed({b_hi, 8'b0});
            wire signed [34:0] a_three = a_lo + $signed({a_lo, 1'b0}) + $signed({a_hi, 8'b0}) + $signed({a_hi, 9'b0});
            wire signed [34:0] b_three = b_lo + $signed({b_lo, 1'b0}) + $signed({b_hi, 8'b0}) + $signed({b_hi, 9'b0});
            assign a_sum[33*k +: 33]  = a_full;
            assign b_sum[33*k +: 33]  = b_full;
            assign a3_sum[35*k +: 35] = a_three;
            assign b3_sum[35*k +: 35] = b_three;

            // Samples of the tile step the edge by less than 2^38, so a value
            // clamped to 40 bits keeps every sign in the tile.
            wire signed [46:0] c_full = $signed(s3_ca_lo[37*k +: 37]) +
                                        $signed({s3_ca_hi[38*k +: 38], 8'b0}) +
                                        $signed(s3_cb_lo[37*k +: 37]) +
                                        $signed({s3_cb_hi[38*k +: 38], 8'b0});
            wire c_fits = (c_full[46:39] == 8'h00) || (c_full[46:39] == 8'hff);
            assign c_sum[40*k +: 40] = c_fits ? c_full[39:0] : {c_full[46], {39{!c_full[46]}}};
        end
    endgenerate

    wire signed [39:0] zx_lo = s3_zx_part[39:0];
    wire signed [39:0] zx_hi = s3_zx_part[79:40];
    wire signed [39:0] zy_lo = s3_zy_part[39:0];
    wire signed [39:0] zy_hi = s3_zy_part[79:40];
    wire signed [47:0] zx_full  = zx_lo + $signed({zx_hi, 8'b0});
    wire signed [47:0] zy_full  = zy_lo + $signed({zy_hi, 8'b0});
    wire signed [49:0] zx_three = zx_lo + $signed({zx_lo, 1'b0}) + $signed({zx_hi, 8'b0}) + $signed({zx_hi, 9'b0});
    wire signed [49:0] zy_three = zy_lo + $signed({zy_lo, 1'b0}) + $signed({zy_hi, 8'b0}) + $signed({zy_hi, 9'b0});

    // Samples of the tile step the depth by less than 2^53, so a value clamped
    // to 55 bits gives the same clamped depth everywhere in the tile.
    wire signed [61:0] zt_full = $signed({1'b0, s3_z0, 24'b0}) +
                                 $signed(s3_zgx_part[36:0]) +
                                 $signed({s3_zgx_part[73:37], 8'b0}) +
                                 $signed({s3_zgx_part[110:74], 16'b0}) +
                                 $signed({s3_zgx_part[147:111], 24'b0}) +
                                 $signed(s3_zgy_part[36:0]) +
                                 $signed({s3_zgy_part[73:37], 8'b0}) +
                                 $signed({s3_zgy_part[110:74], 16'b0}) +
                                 $signed({s3_zgy_part[147:111], 24'b0});
    wire        zt_fits = (zt_full[61:54] == 8'h00) || (zt_full[61:54] == 8'hff);
    wire [54:0] zt_sum  = zt_fits ? zt_full[54:0] : {zt_full[61], {54{!zt_full[61]}}};

    // box bound times inv_step, less the tile's first sample times 2^16; the upper
    // bounds add 2^16 for their extra sample
    wire [4*26-1:0] box_rel;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_box_sum
            wire [5:0]         tile  = (k < 2) ? s3_tile_x : s3_tile_y;
            wire signed [42:0] start = $signed({1'b0, tile, 21'b0});
            wire signed [42:0] extra = (k % 2 == 1) ? 43'sd65536 : 43'sd0;
            wire signed [42:0] full  = $signed(s3_box_part[25*(3*k) +: 25]) +
                                       $signed({s3_box_part[25*(3*k+1) +: 25], 8'b0}) +
                                       $signed({s3_box_part[25*(3*k+2) +: 25], 16'b0}) +
                                       extra - start;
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

    always @(posedge clk) begin
        if (load4) begin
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
            out_zx         <= zx_full;
            out_zy         <= zy_full;
            out_zx3        <= zx_three;
            out_zy3        <= zy_three;
            out_zt         <= zt_sum;
        end
    end

    always @(posedge clk) begin
        if (load4 && s3_first)
            out_clear <= s3_clear;
    end

    assign busy = valid1 || valid2 || valid3 || out_valid;

endmodule
