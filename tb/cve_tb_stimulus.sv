// Triangle shapes placed around a cascade's tile, and tile-command words
package cve_tb_stimulus;

    import cve_ref_model::*;
    import cve_tb_scoreboard::*;

    typedef enum int {COVER, BOX, NEAR, TINY, FLAT, WILD} shape_t;

    // Queues between the tests and the binner; counts are kept by the binner
    class cve_stream;
        typedef struct {
            logic [255:0] word;
            longint after_commands;
        } triangle_item_t;

        typedef struct {
            logic [63:0] word;
            longint after_triangles;
        } command_item_t;

        triangle_item_t triangles [$];
        command_item_t commands [$];
        longint triangles_accepted = 0;
        longint commands_accepted = 0;
        longint commands_offered = 0;
        longint triangles_queued = 0;
        longint commands_queued = 0;

        // Returns the triangle's number, which a command can wait for
        function longint push_triangle(logic [255:0] word, longint after_commands = 0);
            triangle_item_t item;
            item.word = word;
            item.after_commands = after_commands;
            triangles.push_back(item);
            triangles_queued = triangles_accepted + triangles.size();
            return triangles_queued;
        endfunction

        function longint push_command(logic [63:0] word, longint after_triangles = 0);
            command_item_t item;
            item.word = word;
            item.after_triangles = after_triangles;
            commands.push_back(item);
            commands_queued = commands_accepted + commands.size();
            return commands_queued;
        endfunction

        function void flush();
            triangles.delete();
            commands.delete();
            triangles_queued = triangles_accepted;
            commands_queued = commands_accepted;
        endfunction
    endclass

    // Stimulus: triangle shapes around a cascade's tile, command words, whole tiles and passes
    class cve_traffic;
        cve_random random;
        cve_stream stream;
        cve_scoreboard sb;
        longint slot_written [1024];
        int next_slot = 0;

        function new(cve_random source, cve_stream queues, cve_scoreboard board);
            random = source;
            stream = queues;
            sb = board;
            forget_slots();
        endfunction

        function void forget_slots();
            foreach (slot_written[s])
                slot_written[s] = 0;
        endfunction

        function int take_slot();
            int slot = next_slot;
            next_slot = (next_slot + 1) % 1024;
            return slot;
        endfunction

        function longint put_triangle(logic [255:0] word, longint after_commands = 0);
            slot_written[word[9:0]] = stream.push_triangle(word, after_commands);
            return slot_written[word[9:0]];
        endfunction

        function longint put_command(logic [63:0] word, longint after_triangle = 0);
            return stream.push_command(word, after_triangle);
        endfunction

        function void command(logic [63:0] word, longint after_triangle = 0);
            void'(stream.push_command(word, after_triangle));
        endfunction

        function longint clamp16(longint value);
            if (value > 32767)
                return 32767;
            if (value < -32768)
                return -32768;
            return value;
        endfunction

        // Light-space position of a cascade sample coordinate, in sixteenths
        function longint to_light(real sample, longint origin, longint step);
            real position = real'(origin) + sample * real'(step) / 256.0;
            return clamp16(longint'($floor(position + 0.5)));
        endfunction

        function real uniform(real low, real high);
            return low + (high - low) * real'(random.range(0, 1000000)) / 1000000.0;
        endfunction

        function void random_depths(output longint z [3]);
            longint base;
            case (random.range(0, 9))
                0, 1: begin
                    base = random.range(1000, (1 << 24) - 1001);
                    for (int k = 0; k < 3; k++)
                        z[k] = base + random.range(-1000, 1000);
                end
                2: begin
                    for (int k = 0; k < 3; k++)
                        z[k] = random.chance(50) ? 0 : (1 << 24) - 1;
                end
                default: begin
                    for (int k = 0; k < 3; k++)
                        z[k] = random.range(0, (1 << 24) - 1);
                end
            endcase
        endfunction

        function logic [255:0] word_from_light(int slot, longint x [3], longint y [3], longint z [3]);
            longint swap;
            if (random.chance(50)) begin
                swap = x[1]; x[1] = x[2]; x[2] = swap;
                swap = y[1]; y[1] = y[2]; y[2] = swap;
                swap = z[1]; z[1] = z[2]; z[2] = swap;
            end
            return triangle_word(slot, x, y, z, random.bits256());
        endfunction

        // Vertices in tile-local samples (u, v), converted with the cascade's transform
        function logic [255:0] local_triangle(int slot, cascade_config_t cfg, int tile_x, int tile_y,
                                              real u [3], real v [3], longint z [3]);
            longint x [3];
            longint y [3];
            for (int k = 0; k < 3; k++) begin
                x[k] = to_light(32.0 * tile_x + u[k], cfg.ox, cfg.step);
                y[k] = to_light(32.0 * tile_y + v[k], cfg.oy, cfg.step);
            end
            return word_from_light(slot, x, y, z);
        endfunction

        // A triangle whose box lies inside blocks (block_x, block_y) to (block_x+width-1, block_y+height-1)
        function logic [255:0] box_triangle(int slot, cascade_config_t cfg, int tile_x, int tile_y,
                                            int block_x, int block_y, int width, int height,
                                            longint z [3]);
            real u [3];
            real v [3];
            real ulo = 4.0 * block_x + 0.3;
            real uhi = 4.0 * (block_x + width) - 1.6;
            real vlo = 4.0 * block_y + 0.3;
            real vhi = 4.0 * (block_y + height) - 1.6;
            u[0] = ulo;
            v[0] = vlo;
            u[1] = uhi;
            v[1] = uniform(vlo, vhi);
            u[2] = uniform(ulo, uhi);
            v[2] = vhi;
            if (random.chance(50)) begin
                u[0] = uhi;
                u[1] = ulo;
            end
            return local_triangle(slot, cfg, tile_x, tile_y, u, v, z);
        endfunction

        function logic [255:0] shaped_triangle(shape_t shape, int slot, cascade_config_t cfg,
                                               int tile_x, int tile_y);
            real u [3];
            real v [3];
            longint x [3];
            longint y [3];
            longint z [3];
            real margin;
            real reach;
            real cu;
            real cv;
            int width;
            int height;

            random_depths(z);
            case (shape)
                COVER: begin
                    margin = uniform(2.0, 24.0);
                    reach = uniform(34.0, 80.0);
                    u[0] = -margin; v[0] = -margin;
                    u[1] = reach;   v[1] = -margin;
                    u[2] = -margin; v[2] = reach;
                    if (random.chance(50))
                        for (int k = 0; k < 3; k++) u[k] = 31.0 - u[k];
                    if (random.chance(50))
                        for (int k = 0; k < 3; k++) v[k] = 31.0 - v[k];
                    return local_triangle(slot, cfg, tile_x, tile_y, u, v, z);
                end
                BOX: begin
                    width = random.range(1, 4);
                    height = random.range(1, 4);
                    return box_triangle(slot, cfg, tile_x, tile_y, random.range(0, 8 - width),
                                        random.range(0, 8 - height), width, height, z);
                end
                NEAR: begin
                    for (int k = 0; k < 3; k++) begin
                        u[k] = uniform(-16.0, 48.0);
                        v[k] = uniform(-16.0, 48.0);
                    end
                    return local_triangle(slot, cfg, tile_x, tile_y, u, v, z);
                end
                TINY: begin
                    cu = uniform(0.0, 32.0);
                    cv = uniform(0.0, 32.0);
                    for (int k = 0; k < 3; k++) begin
                        u[k] = cu + uniform(-0.8, 0.8);
                        v[k] = cv + uniform(-0.8, 0.8);
                    end
                    return local_triangle(slot, cfg, tile_x, tile_y, u, v, z);
                end
                FLAT: begin
                    x[0] = to_light(32.0 * tile_x + uniform(0.0, 32.0), cfg.ox, cfg.step);
                    y[0] = to_light(32.0 * tile_y + uniform(0.0, 32.0), cfg.oy, cfg.step);
                    x[1] = clamp16(x[0] + random.range(-200, 200));
                    y[1] = clamp16(y[0] + random.range(-200, 200));
                    if (random.chance(30)) begin
                        x[2] = x[0];
                        y[2] = y[0];
                    end else begin
                        x[2] = 2 * x[1] - x[0];
                        y[2] = 2 * y[1] - y[0];
                        if (x[2] != clamp16(x[2]) || y[2] != clamp16(y[2])) begin
                            x[2] = x[1];
                            y[2] = y[1];
                        end
                    end
                    return word_from_light(slot, x, y, z);
                end
                default: begin
                    for (int k = 0; k < 3; k++) begin
                        x[k] = random.range(-32768, 32767);
                        y[k] = random.range(-32768, 32767);
                    end
                    return word_from_light(slot, x, y, z);
                end
            endcase
        endfunction

        function shape_t random_shape();
            int pick = random.range(0, 99);
            if (pick < 30) return COVER;
            if (pick < 60) return BOX;
            if (pick < 75) return NEAR;
            if (pick < 85) return TINY;
            if (pick < 93) return FLAT;
            return WILD;
        endfunction

        // Command words; reserved bits carry noise
        function logic [63:0] tile_command(int cascade, int tile_x, int tile_y, bit pass_start);
            logic [63:0] word = random.next();
            word[16:0] = {pass_start, tile_y[5:0], tile_x[5:0], 2'd1, cascade[1:0]};
            return word;
        endfunction

        function logic [63:0] record_command(int cascade, int slot);
            logic [63:0] word = random.next();
            word[16:0] = {3'b000, slot[9:0], 2'd0, cascade[1:0]};
            return word;
        endfunction

        function logic [63:0] end_command(int cascade);
            logic [63:0] word = random.next();
            word[16:0] = {13'd0, 2'd2, cascade[1:0]};
            return word;
        endfunction

        function logic [63:0] reserved_command(int cascade);
            logic [63:0] word = random.next();
            word[3:0] = {2'd3, cascade[1:0]};
            return word;
        endfunction

        // Per-cascade configuration drawn at random; inv_step as software must give it
        function config_set_t random_set();
            config_set_t set;
            longint clear;
            case (random.range(0, 3))
                0: clear = 'hFFFFFF;
                1: clear = random.range(0, 'hFFFFFF);
                2: clear = random.range('h800000, 'hFFFFFF);
                default: clear = random.range(0, 'h100000);
            endcase
            for (int c = 0; c < 4; c++) begin
                case (random.range(0, 3))
                    0: set.cascade[c].step = 'h100;
                    1: set.cascade[c].step = random.range('h40, 'h100);
                    default: set.cascade[c].step = random.range('h100, 'h400);
                endcase
                set.cascade[c].inv_step = ((64'd1 << 25) / set.cascade[c].step + 1) / 2;
                if (random.chance(25))
                    set.cascade[c].inv_step += random.range(1, 40);
                set.cascade[c].ox = random.range(-12000, 12000);
                set.cascade[c].oy = random.range(-12000, 12000);
                set.cascade[c].clear = clear;
            end
            return set;
        endfunction

        // A tile whose light-space area stays inside the 16-bit vertex range
        function void random_tile(cascade_config_t cfg, output int tile_x, output int tile_y);
            longint left;
            longint right;
            longint top;
            longint bottom;
            for (int attempt = 0; attempt < 200; attempt++) begin
                tile_x = random.range(0, 63);
                tile_y = random.range(0, 63);
                left = to_light(32.0 * tile_x - 24.0, cfg.ox, cfg.step);
                right = to_light(32.0 * tile_x + 56.0, cfg.ox, cfg.step);
                top = to_light(32.0 * tile_y - 24.0, cfg.oy, cfg.step);
                bottom = to_light(32.0 * tile_y + 56.0, cfg.oy, cfg.step);
                if (left > -32000 && right < 32000 && top > -32000 && bottom < 32000)
                    return;
            end
        endfunction

        // Writes a triangle into a slot and names it in one cascade's stream
        function void record_shape(int c, shape_t shape, int slot, cascade_config_t cfg, int tile_x, int tile_y);
            void'(put_triangle(shaped_triangle(shape, slot, cfg, tile_x, tile_y), stream.commands_queued));
            void'(put_command(record_command(c, slot), slot_written[slot]));
        endfunction

        // A tile with one record in every cascade, placed with the set that the model expects it to use
        function void probe_tiles(bit pass_start);
            int slot;
            int tile_x;
            int tile_y;
            cascade_config_t cfg;
            for (int c = 0; c < 4; c++) begin
                cfg = pass_start ? sb.pending.cascade[c] : sb.applied[c];
                random_tile(cfg, tile_x, tile_y);
                slot = take_slot();
                void'(put_triangle(shaped_triangle(random.chance(50) ? NEAR : BOX, slot, cfg, tile_x, tile_y)));
                void'(put_command(tile_command(c, tile_x, tile_y, pass_start)));
                void'(put_command(record_command(c, slot), slot_written[slot]));
                void'(put_command(end_command(c)));
            end
        endfunction

        // One tile in one cascade with the given shapes in order
        function void shaped_tile(int c, cascade_config_t cfg, bit pass_start, shape_t shapes [$], bit ended = 1);
            int tile_x;
            int tile_y;
            random_tile(cfg, tile_x, tile_y);
            void'(put_command(tile_command(c, tile_x, tile_y, pass_start)));
            foreach (shapes[k])
                record_shape(c, shapes[k], take_slot(), cfg, tile_x, tile_y);
            if (ended)
                void'(put_command(end_command(c)));
        endfunction

        // A pass of random tiles in all four cascades, their commands interleaved at random
        function void random_pass(config_set_t set, int tiles, int max_records, bit strays);
            int tiles_left [4];
            int records_left [4];
            bit open [4];
            bit started [4];
            int tile_x [4];
            int tile_y [4];
            int c;
            int busy;
            int slot;
            for (int k = 0; k < 4; k++) begin
                tiles_left[k] = random.range(1, tiles);
                open[k] = 0;
                started[k] = 0;
            end
            forever begin
                busy = 0;
                for (int k = 0; k < 4; k++)
                    if (tiles_left[k] > 0 || open[k])
                        busy++;
                if (busy == 0)
                    break;
                do c = random.range(0, 3);
                while (!(tiles_left[c] > 0 || open[c]));

                if (strays && random.chance(3)) begin
                    case (random.range(0, 2))
                        0: void'(put_command(reserved_command(c)));
                        1: if (!open[c]) void'(put_command(end_command(c)));
                        default: if (!open[c]) void'(put_command(record_command(c, random.range(0, 1023))));
                    endcase
                end

                if (!open[c]) begin
                    random_tile(set.cascade[c], tile_x[c], tile_y[c]);
                    void'(put_command(tile_command(c, tile_x[c], tile_y[c], !started[c])));
                    started[c] = 1;
                    open[c] = 1;
                    tiles_left[c]--;
                    records_left[c] = random.range(0, max_records);
                end else if (records_left[c] > 0) begin
                    slot = random.range(0, 1023);
                    if (random.chance(30) && slot_written[slot] > 0)
                        void'(put_command(record_command(c, slot), slot_written[slot]));
                    else
                        record_shape(c, random_shape(), slot, set.cascade[c], tile_x[c], tile_y[c]);
                    records_left[c]--;
                end else if (strays && tiles_left[c] > 0 && random.chance(15)) begin
                    // A TILE inside an open tile ends it as END would
                    random_tile(set.cascade[c], tile_x[c], tile_y[c]);
                    void'(put_command(tile_command(c, tile_x[c], tile_y[c], 1'b0)));
                    tiles_left[c]--;
                    records_left[c] = random.range(0, max_records);
                end else begin
                    void'(put_command(end_command(c)));
                    open[c] = 0;
                end
            end
        endfunction
    endclass

endpackage
