// Reference model: triangle setup, record drawing and drain beats, in 64-bit integers
package cve_ref_model;

    localparam int TILE_SAMPLES = 1024;
    localparam longint DEPTH_MAX = (64'sd1 << 24) - 1;

    // One setup record, fields as the record word holds them
    class cve_record;
        longint a [3];
        longint b [3];
        longint x0;
        longint y0;
        longint z0;
        longint gx;
        longint gy;
        bit     empty;
        logic [255:0] source;
    endclass

    // Configuration that one cascade draws with
    typedef struct {
        longint step;
        longint inv_step;
        longint ox;
        longint oy;
        longint clear;
    } cascade_config_t;

    function automatic longint sat32(longint value);
        if (value > 64'sd2147483647)
            return 64'sd2147483647;
        if (value < -64'sd2147483648)
            return -64'sd2147483648;
        return value;
    endfunction

    function automatic longint signed16(logic [15:0] bits);
        return longint'($signed(bits));
    endfunction

    // Triangle setup
    function automatic cve_record setup(logic [255:0] word);
        cve_record record = new();
        longint x [3];
        longint y [3];
        longint z [3];
        longint swap;
        longint area;
        longint nx;
        longint ny;
        longint lz;
        longint mantissa;
        longint reciprocal;

        for (int k = 0; k < 3; k++) begin
            x[k] = signed16(word[16 + 56 * k +: 16]);
            y[k] = signed16(word[32 + 56 * k +: 16]);
            z[k] = longint'(word[48 + 56 * k +: 24]);
        end

        area = (x[1] - x[0]) * (y[2] - y[0]) - (x[2] - x[0]) * (y[1] - y[0]);
        if (area < 0) begin
            swap = x[1]; x[1] = x[2]; x[2] = swap;
            swap = y[1]; y[1] = y[2]; y[2] = swap;
            swap = z[1]; z[1] = z[2]; z[2] = swap;
            area = -area;
        end

        for (int k = 0; k < 3; k++) begin
            record.a[k] = y[k] - y[(k + 1) % 3];
            record.b[k] = x[(k + 1) % 3] - x[k];
        end
        record.x0 = x[0];
        record.y0 = y[0];
        record.z0 = z[0];
        record.empty = (area == 0);
        record.source = word;

        nx = (z[1] - z[0]) * (y[2] - y[0]) - (z[2] - z[0]) * (y[1] - y[0]);
        ny = (z[2] - z[0]) * (x[1] - x[0]) - (z[1] - z[0]) * (x[2] - x[0]);

        if (record.empty) begin
            record.gx = 0;
            record.gy = 0;
        end else begin
            lz = 0;
            while (((area << lz) & (64'sd1 << 34)) == 0)
                lz++;
            mantissa = ((area << lz) & ((64'sd1 << 35) - 1)) >> 19;
            reciprocal = (64'sd1 << 32) / mantissa;
            record.gx = sat32((nx * reciprocal) >>> (35 - lz));
            record.gy = sat32((ny * reciprocal) >>> (35 - lz));
        end
        return record;
    endfunction

    // Light-space vertices 1 and 2 rebuilt from the edges
    function automatic void vertices(cve_record record, output longint x [3], output longint y [3]);
        x[0] = record.x0;
        y[0] = record.y0;
        x[1] = x[0] + record.b[0];
        y[1] = y[0] - record.a[0];
        x[2] = x[1] + record.b[1];
        y[2] = y[1] - record.a[1];
    endfunction

    // Sample range [low, high] that the bounding box reaches along one axis
    function automatic void box_range(longint vmin, longint vmax, longint origin, longint inv_step,
                                      output longint low, output longint high);
        low = ((vmin - origin) * inv_step) >>> 16;
        high = (((vmax - origin) * inv_step) >>> 16) + 1;
    endfunction

    function automatic longint min3(longint p, longint q, longint r);
        longint m = p;
        if (q < m) m = q;
        if (r < m) m = r;
        return m;
    endfunction

    function automatic longint max3(longint p, longint q, longint r);
        longint m = p;
        if (q > m) m = q;
        if (r > m) m = r;
        return m;
    endfunction

    // Bit r of the result is set when the record visits block r of the tile
    function automatic logic [63:0] visited_blocks(cve_record record, cascade_config_t cfg,
                                                   int tile_x, int tile_y);
        longint x [3];
        longint y [3];
        longint xlo, xhi, ylo, yhi;
        longint sx, sy;
        logic [63:0] visit = '0;

        vertices(record, x, y);
        box_range(min3(x[0], x[1], x[2]), max3(x[0], x[1], x[2]), cfg.ox, cfg.inv_step, xlo, xhi);
        box_range(min3(y[0], y[1], y[2]), max3(y[0], y[1], y[2]), cfg.oy, cfg.inv_step, ylo, yhi);

        for (int r = 0; r < 64; r++) begin
            sx = 32 * tile_x + 4 * (r % 8);
            sy = 32 * tile_y + 4 * (r / 8);
            if (sx + 3 >= xlo && sx <= xhi && sy + 3 >= ylo && sy <= yhi)
                visit[r] = 1'b1;
        end
        return visit;
    endfunction

    // One tile of one cascade: its clear depth and the records drawn so far
    class cve_tile;
        int unsigned depth [TILE_SAMPLES];
        int tile_x;
        int tile_y;
        int cascade;
        int records;
        int blocks;

        function new(int cascade_index, int x, int y, longint clear);
            cascade = cascade_index;
            tile_x = x;
            tile_y = y;
            records = 0;
            blocks = 0;
            foreach (depth[i])
                depth[i] = clear[31:0];
        endfunction

        // Depth index is 16*block + 4*j + i
        function void draw(cve_record record, cascade_config_t cfg);
            longint x [3];
            longint y [3];
            longint ea [3];
            longint eb [3];
            longint ec [3];
            longint zx, zy, zc, zs;
            longint sx, sy;
            logic [63:0] visit;
            bit covered;

            records++;
            if (record.empty)
                return;
            visit = visited_blocks(record, cfg, tile_x, tile_y);
            blocks += $countones(visit);
            if (visit == '0)
                return;

            vertices(record, x, y);
            for (int k = 0; k < 3; k++) begin
                ea[k] = record.a[k] * cfg.step;
                eb[k] = record.b[k] * cfg.step;
                ec[k] = 256 * (record.a[k] * (cfg.ox - x[k]) + record.b[k] * (cfg.oy - y[k]));
            end
            zx = record.gx * cfg.step;
            zy = record.gy * cfg.step;
            zc = (record.z0 <<< 24) + 256 * (record.gx * (cfg.ox - record.x0) + record.gy * (cfg.oy - record.y0));

            // One flat loop over the 1,024 samples, so that simulators do not unroll it
            for (int n = 0; n < TILE_SAMPLES; n++) begin
                int r = n / 16;
                int s = n % 16;
                if (!visit[r])
                    continue;
                sx = 32 * tile_x + 4 * (r % 8) + (s % 4);
                sy = 32 * tile_y + 4 * (r / 8) + (s / 4);
                covered = 1'b1;
                for (int k = 0; k < 3; k++)
                    if (ea[k] * sx + eb[k] * sy + ec[k] < 0)
                        covered = 1'b0;
                if (!covered)
                    continue;
                zs = (zx * sx + zy * sy + zc) >>> 24;
                if (zs < 0)
                    zs = 0;
                if (zs > DEPTH_MAX)
                    zs = DEPTH_MAX;
                if (zs < longint'(depth[n]))
                    depth[n] = zs[31:0];
            end
        endfunction

        // Beats 3q to 3q+2 carry the 768-bit pair {row(2q+1), row(2q)}
        function logic [255:0] beat(int index);
            logic [767:0] pair;
            int q = index / 3;
            for (int s = 0; s < 32; s++)
                pair[24 * s +: 24] = depth[32 * q + s][23:0];
            return pair[256 * (index % 3) +: 256];
        endfunction
    endclass

    // Triangle word from three vertices
    function automatic logic [255:0] triangle_word(int slot, longint x [3], longint y [3], longint z [3],
                                                   logic [255:0] filler);
        logic [255:0] word = filler;
        word[9:0] = slot[9:0];
        for (int k = 0; k < 3; k++) begin
            word[16 + 56 * k +: 16] = x[k][15:0];
            word[32 + 56 * k +: 16] = y[k][15:0];
            word[48 + 56 * k +: 24] = z[k][23:0];
        end
        return word;
    endfunction

endpackage
