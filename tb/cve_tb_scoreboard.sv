// Scoreboard: configuration, slot contents and expected tiles, checked beat by beat
package cve_tb_scoreboard;

    import cve_ref_model::*;

    // xorshift64* so that every simulator draws the same stimulus from a seed
    class cve_random;
        longint unsigned state;

        function new(longint unsigned seed);
            state = seed * 64'h9E3779B97F4A7C15 + 64'h632BE59BD9B4E019;
            if (state == 0)
                state = 1;
        endfunction

        function longint unsigned next();
            state ^= state >> 12;
            state ^= state << 25;
            state ^= state >> 27;
            return state * 64'h2545F4914F6CDD1D;
        endfunction

        function int range(int low, int high);
            longint unsigned span = longint'(high) - longint'(low) + 1;
            return low + int'(next() % span);
        endfunction

        function bit chance(int percent);
            return range(0, 99) < percent;
        endfunction

        function logic [255:0] bits256();
            return {next(), next(), next(), next()};
        endfunction
    endclass

    localparam longint DEFAULT_STEP = 'h0100;
    localparam longint DEFAULT_INV_STEP = 'h010000;
    localparam longint DEFAULT_CLEAR = 'hFFFFFF;

    // A set as software writes it: four cascades, one clear depth
    typedef struct {
        cascade_config_t cascade [4];
    } config_set_t;

    function automatic config_set_t default_set();
        config_set_t set;
        for (int c = 0; c < 4; c++) begin
            set.cascade[c].step = DEFAULT_STEP;
            set.cascade[c].inv_step = DEFAULT_INV_STEP;
            set.cascade[c].ox = 0;
            set.cascade[c].oy = 0;
            set.cascade[c].clear = DEFAULT_CLEAR;
        end
        return set;
    endfunction

    // A tile that has ended, with a second image where the configuration is one of two
    class expected_tile;
        cve_tile image;
        cve_tile other;
        int serial;
        bit first_of_pass;
    endclass

    class cve_scoreboard;
        int errors;
        int error_limit = 30;
        longint cycle;

        // APB side
        config_set_t staging;
        config_set_t committed;

        // Core side: pending, fixed for the current pass, applied per cascade
        config_set_t pending;
        config_set_t pending_other;
        bit pending_ambiguous;
        config_set_t fixed;
        config_set_t fixed_other;
        bit fixed_ambiguous;
        cascade_config_t applied [4];
        cascade_config_t applied_other [4];
        bit applied_ambiguous [4];
        bit [3:0] started;
        bit pass_open;

        // Replay after rst_n
        bit core_in_reset;
        bit awaiting_config;
        config_set_t replay_set;
        bit replay_ambiguous;

        // Parameter buffer
        cve_record slots [1024];
        bit slot_known [1024];

        // Tiles
        cve_tile open_tile [4];
        cve_tile open_other [4];
        bit open_first [4];
        expected_tile expected [4][$];
        int tile_serial;

        // Drain
        expected_tile current;
        int beat_index;
        logic [1:0] current_cascade;
        logic [767:0] pair;
        bit image_ok;
        bit other_ok;
        int tiles_drained;
        int tiles_drained_cascade [4];
        int tiles_ended;
        int first_of_pass_drained;
        longint blocks [4];
        int records_in_tiles [4];
        int min_record_blocks;
        int empty_records;

        function new();
            errors = 0;
            staging = default_set();
            committed = default_set();
            pending = default_set();
            pending_other = pending;
            fixed = pending;
            fixed_other = pending;
            for (int c = 0; c < 4; c++) begin
                applied[c] = pending.cascade[c];
                applied_other[c] = applied[c];
                applied_ambiguous[c] = 0;
            end
            pending_ambiguous = 0;
            fixed_ambiguous = 0;
            replay_ambiguous = 0;
            awaiting_config = 1;
            core_in_reset = 1;
            flush_core();
        endfunction

        function void error(string text);
            errors++;
            if (errors <= error_limit)
                $display("BENCH ERROR cycle %0d: %s", cycle, text);
        endfunction

        function void flush_core();
            for (int c = 0; c < 4; c++) begin
                open_tile[c] = null;
                open_other[c] = null;
                expected[c].delete();
                blocks[c] = 0;
                records_in_tiles[c] = 0;
            end
            foreach (slot_known[s])
                slot_known[s] = 0;
            current = null;
            beat_index = 0;
            started = '0;
            pass_open = 0;
            min_record_blocks = 64;
            empty_records = 0;
        endfunction

        // APB register file as software sees it
        function bit register_writable(int address);
            if (address == 'h000 || address == 'h008)
                return 1;
            if (address >= 'h010 && address < 'h050 && (address % 16) != 'hC)
                return 1;
            return 0;
        endfunction

        function bit register_readable(int address);
            if (address <= 'h00C)
                return 1;
            if (address >= 'h010 && address < 'h050 && (address % 16) != 'hC)
                return 1;
            if (address >= 'h100 && address < 'h120)
                return 1;
            return 0;
        endfunction

        // Expected read value of a register whose value the bench knows
        function bit register_value(int address, int samples, output logic [31:0] value);
            int c = (address - 'h010) / 16;
            value = '0;
            case (address)
                'h000: return 1;
                'h008: begin value = staging.cascade[0].clear[23:0]; return 1; end
                'h00C: begin value = samples; return 1; end
                default: ;
            endcase
            if (address >= 'h010 && address < 'h050) begin
                case (address % 16)
                    'h0: value = staging.cascade[c].step[15:0];
                    'h4: value = staging.cascade[c].inv_step[23:0];
                    'h8: value = {staging.cascade[c].oy[15:0], staging.cascade[c].ox[15:0]};
                    default: return 0;
                endcase
                return 1;
            end
            return 0;
        endfunction

        function void register_write(int address, logic [31:0] data);
            int c = (address - 'h010) / 16;
            if (address == 'h008) begin
                for (int k = 0; k < 4; k++)
                    staging.cascade[k].clear = data[23:0];
            end else if (address >= 'h010 && address < 'h050) begin
                case (address % 16)
                    'h0: staging.cascade[c].step = data[15:0];
                    'h4: staging.cascade[c].inv_step = data[23:0];
                    'h8: begin
                        staging.cascade[c].ox = signed16(data[15:0]);
                        staging.cascade[c].oy = signed16(data[31:16]);
                    end
                    default: ;
                endcase
            end else if (address == 'h000 && data[0]) begin
                committed = staging;
            end
        endfunction

        // Checks one APB transfer against the register map and keeps the staging copy
        function void apb_checked(bit write, int address, logic [31:0] data, logic [31:0] rdata, logic response,
                                  int samples);
            logic [31:0] want;
            bit expect_error = write ? !register_writable(address) : !register_readable(address);
            if (response !== expect_error)
                error($sformatf("APB %s %03h: slverr %b, expected %b", write ? "write" : "read", address, response,
                                expect_error));
            if (expect_error)
                return;
            if (write) begin
                register_write(address, data);
            end else begin
                if (register_value(address, samples, want) && rdata !== want)
                    error($sformatf("APB read %03h: %08h, expected %08h", address, rdata, want));
                if ($isunknown(rdata))
                    error($sformatf("APB read %03h: unknown bits %08h", address, rdata));
            end
        endfunction

        // A commit's transfer has ended, so the core holds the set as pending
        function void commit_landed();
            pending = committed;
            pending_ambiguous = 0;
        endfunction

        // The core may or may not have taken the transfer that preset_n cut short
        function void commit_cut(config_set_t written, config_set_t previous);
            pending = written;
            pending_other = previous;
            pending_ambiguous = 1;
        endfunction

        function void apb_reset();
            staging = default_set();
            committed = default_set();
            if (awaiting_config && !core_in_reset)
                replay_ambiguous = 1;
        endfunction

        function void core_reset_assert();
            core_in_reset = 1;
            awaiting_config = 1;
            replay_ambiguous = 0;
            flush_core();
        endfunction

        function void core_reset_release();
            core_in_reset = 0;
            replay_set = committed;
        endfunction

        // cmd_ready rose after rst_n: the replayed set is loaded and pending
        function void config_loaded();
            awaiting_config = 0;
            pending = replay_set;
            pending_other = default_set();
            pending_ambiguous = replay_ambiguous;
            for (int c = 0; c < 4; c++) begin
                applied[c] = pending.cascade[c];
                applied_other[c] = pending_other.cascade[c];
                applied_ambiguous[c] = pending_ambiguous;
            end
            fixed = pending;
            fixed_other = pending_other;
            fixed_ambiguous = pending_ambiguous;
        endfunction

        function void triangle(logic [255:0] word);
            int slot = word[9:0];
            slots[slot] = setup(word);
            slot_known[slot] = 1;
        endfunction

        function void close_tile(int c);
            expected_tile tile = new();
            tile.image = open_tile[c];
            tile.other = open_other[c];
            tile.serial = tile_serial++;
            tile.first_of_pass = open_first[c];
            expected[c].push_back(tile);
            open_tile[c] = null;
            open_other[c] = null;
            tiles_ended++;
        endfunction

        function void command(logic [63:0] word);
            int c = word[1:0];
            int kind = word[3:2];
            int slot = word[13:4];
            int tile_x = word[9:4];
            int tile_y = word[15:10];
            bit pass_start = word[16];
            int previous;

            case (kind)
                0: begin
                    if (open_tile[c] == null)
                        return;
                    if (!slot_known[slot]) begin
                        error($sformatf("bench named slot %0d before writing it", slot));
                        return;
                    end
                    previous = open_tile[c].blocks;
                    open_tile[c].draw(slots[slot], applied[c]);
                    if (open_other[c] != null)
                        open_other[c].draw(slots[slot], applied_other[c]);
                    blocks[c] += open_tile[c].blocks - previous;
                    records_in_tiles[c]++;
                    if (slots[slot].empty)
                        empty_records++;
                    else if (open_tile[c].blocks - previous < min_record_blocks)
                        min_record_blocks = open_tile[c].blocks - previous;
                end
                1: begin
                    if (open_tile[c] != null)
                        close_tile(c);
                    if (pass_start) begin
                        if (!pass_open || started[c]) begin
                            fixed = pending;
                            fixed_other = pending_other;
                            fixed_ambiguous = pending_ambiguous;
                            started = '0;
                            pass_open = 1;
                        end
                        started[c] = 1'b1;
                        applied[c] = fixed.cascade[c];
                        applied_other[c] = fixed_other.cascade[c];
                        applied_ambiguous[c] = fixed_ambiguous;
                    end
                    open_tile[c] = new(c, tile_x, tile_y, applied[c].clear);
                    open_other[c] = null;
                    if (applied_ambiguous[c])
                        open_other[c] = new(c, tile_x, tile_y, applied_other[c].clear);
                    open_first[c] = pass_start;
                end
                2: begin
                    if (open_tile[c] != null)
                        close_tile(c);
                end
                default: ;
            endcase
        endfunction

        function int outstanding();
            int count = 0;
            for (int c = 0; c < 4; c++)
                count += expected[c].size();
            if (current != null)
                count++;
            return count;
        endfunction

        function void compare_pair(int q);
            logic [767:0] want;
            logic [767:0] alternative;
            int shown = 0;
            for (int s = 0; s < 32; s++) begin
                want[24 * s +: 24] = current.image.depth[32 * q + s][23:0];
                if (current.other != null)
                    alternative[24 * s +: 24] = current.other.depth[32 * q + s][23:0];
            end
            if (pair !== want)
                image_ok = 0;
            if (current.other == null || pair !== alternative)
                other_ok = 0;
            if (image_ok || other_ok)
                return;
            for (int s = 0; s < 32 && shown < 3; s++) begin
                if (pair[24 * s +: 24] !== want[24 * s +: 24]) begin
                    error($sformatf("cascade %0d tile (%0d,%0d) serial %0d block %0d sample %0d: depth %h, expected %h",
                                    current_cascade, current.image.tile_x, current.image.tile_y, current.serial,
                                    2 * q + s / 16, s % 16, pair[24 * s +: 24], want[24 * s +: 24]));
                    shown++;
                end
            end
        endfunction

        // One accepted drain beat
        function void beat(logic [255:0] data, logic [1:0] cascade, logic last);
            if (beat_index == 0) begin
                current_cascade = cascade;
                image_ok = 1;
                other_ok = 1;
                if ($isunknown(cascade) || expected[cascade].size() == 0) begin
                    error($sformatf("tile from cascade %0d with no tile expected", cascade));
                    current = null;
                end else begin
                    current = expected[cascade].pop_front();
                end
            end else if (cascade !== current_cascade) begin
                error($sformatf("drain_cascade changed from %0d to %0d at beat %0d", current_cascade, cascade,
                                beat_index));
            end

            if (last !== (beat_index == 95))
                error($sformatf("drain_last %b at beat %0d", last, beat_index));

            pair[256 * (beat_index % 3) +: 256] = data;
            if (current != null && beat_index % 3 == 2)
                compare_pair(beat_index / 3);

            if (beat_index == 95) begin
                if (current != null) begin
                    tiles_drained++;
                    tiles_drained_cascade[current_cascade]++;
                    if (current.first_of_pass)
                        first_of_pass_drained++;
                end
                current = null;
                beat_index = 0;
            end else begin
                beat_index++;
            end
        endfunction

        // rst_n cut the tile on the port short
        function void drain_cut();
            current = null;
            beat_index = 0;
        endfunction

    endclass

endpackage
