// Self-checking testbench of cve_top
`timescale 1ns/1ps
`include "cve_params.vh"

module cve_tb;

    import cve_ref_model::*;
    import cve_tb_scoreboard::*;
    import cve_tb_stimulus::*;

    localparam int SAMPLES = `CVE_SAMPLES;
    localparam real PCLK_PERIOD_NS = 10.0;
    localparam real RESET_MIN_NS = 40.0;

    localparam int CTRL = 'h000;
    localparam int STATUS = 'h004;
    localparam int CLEAR_DEPTH = 'h008;
    localparam int SAMPLES_REG = 'h00C;

    // Clocks, resets and ports
    real period_ns = 0.740;
    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n = 1'b0;
    logic preset_n = 1'b0;

    logic         tri_valid;
    logic         tri_ready;
    logic [255:0] tri_data;
    logic         cmd_valid;
    logic         cmd_ready;
    logic [63:0]  cmd_data;
    logic         drain_valid;
    logic         drain_ready;
    logic [255:0] drain_data;
    logic [1:0]   drain_cascade;
    logic         drain_last;
    logic         apb_sel;
    logic         apb_enable;
    logic         apb_write;
    logic [11:0]  apb_addr;
    logic [31:0]  apb_wdata;
    logic [31:0]  apb_rdata;
    logic         apb_ready;
    logic         apb_slverr;
    logic         scan_en = 1'b0;
    logic [39:0]  scan_in = '0;
    logic [39:0]  scan_out;

    cve_top dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .pclk          (pclk),
        .preset_n      (preset_n),
        .tri_valid     (tri_valid),
        .tri_ready     (tri_ready),
        .tri_data      (tri_data),
        .cmd_valid     (cmd_valid),
        .cmd_ready     (cmd_ready),
        .cmd_data      (cmd_data),
        .drain_valid   (drain_valid),
        .drain_ready   (drain_ready),
        .drain_data    (drain_data),
        .drain_cascade (drain_cascade),
        .drain_last    (drain_last),
        .apb_sel       (apb_sel),
        .apb_enable    (apb_enable),
        .apb_write     (apb_write),
        .apb_addr      (apb_addr),
        .apb_wdata     (apb_wdata),
        .apb_rdata     (apb_rdata),
        .apb_ready     (apb_ready),
        .apb_slverr    (apb_slverr),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    cve_tb_binner u_binner (
        .clk       (clk),
        .rst_n     (rst_n),
        .tri_valid (tri_valid),
        .tri_ready (tri_ready),
        .tri_data  (tri_data),
        .cmd_valid (cmd_valid),
        .cmd_ready (cmd_ready),
        .cmd_data  (cmd_data)
    );

    cve_tb_drain u_drain (
        .clk         (clk),
        .drain_ready (drain_ready)
    );

    cve_tb_apb u_apb (
        .pclk       (pclk),
        .preset_n   (preset_n),
        .apb_sel    (apb_sel),
        .apb_enable (apb_enable),
        .apb_write  (apb_write),
        .apb_addr   (apb_addr),
        .apb_wdata  (apb_wdata),
        .apb_rdata  (apb_rdata),
        .apb_ready  (apb_ready),
        .apb_slverr (apb_slverr)
    );

    cve_tb_rules u_rules ();

    cve_scoreboard sb = new();
    cve_random random = new(1);
    cve_traffic traffic;
    string test_name = "workload";
    int seed = 1;
    longint max_cycles = 200000;
    longint cycle = 0;
    bit verbose = 0;

    // Clock generation; pclk starts at a phase drawn from the seed
    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("max_cycles=%d", max_cycles));
        verbose = $test$plusargs("verbose");
        random = new(seed);
        traffic = new(random, u_binner.stream, sb);
        u_binner.reseed(seed * 3 + 1);
        u_drain.reseed(seed * 5 + 2);
        fork
            forever #(period_ns / 2.0) clk = ~clk;
            begin
                #(real'(random.range(1, 97)) * PCLK_PERIOD_NS / 100.0);
                forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
            end
        join_none
    end

    // Reset events for the model
    always @(negedge rst_n) begin
        sb.core_reset_assert();
        drain_pending = 0;
        if (traffic != null)
            traffic.forget_slots();
    end

    always @(posedge rst_n)
        sb.core_reset_release();

    always @(negedge preset_n)
        sb.apb_reset();

    // Drain timing for the handover checks
    typedef struct {
        longint first_cycle;
        longint last_cycle;
        realtime first_time;
        int cascade;
    } drained_t;

    drained_t drained [$];
    longint beat_cycle;
    bit drain_pending = 0;
    logic [255:0] held_data;
    logic [1:0] held_cascade;
    logic held_last;
    bit rst_n_before = 0;
    bit powered = 0;
    bit settled = 0;
    longint release_cycle = 0;
    int beats_seen = 0;

    // Acceptance cycles by slot, for stimulus aimed at the ports
    longint named_cycle [1024];
    longint written_cycle [1024];
    int same_cycle_pairs = 0;

    // Monitor: handshakes in order (command before triangle), port rules during reset
    always @(posedge clk) begin
        cycle++;
        sb.cycle = cycle;

        if (rst_n && !rst_n_before) begin
            release_cycle = cycle;
            powered = 1;
        end
        settled = rst_n && !sb.awaiting_config && cycle > release_cycle + 4;

        if (!rst_n && !rst_n_before && powered) begin
            if (tri_ready !== 1'b0 || cmd_ready !== 1'b0 || drain_valid !== 1'b0)
                sb.error($sformatf("rst_n asserted but tri_ready %b cmd_ready %b drain_valid %b",
                                   tri_ready, cmd_ready, drain_valid));
        end

        if (rst_n) begin
            if (settled && ($isunknown(tri_ready) || $isunknown(cmd_ready) || $isunknown(drain_valid)))
                sb.error("unknown value on tri_ready, cmd_ready or drain_valid");
            if (sb.awaiting_config && !sb.core_in_reset && cmd_ready === 1'b1)
                sb.config_loaded();
            if (cmd_valid && cmd_ready === 1'b1)
                sb.command(cmd_data);
            if (tri_valid && tri_ready === 1'b1)
                sb.triangle(tri_data);

            if (cmd_valid && cmd_ready === 1'b1 && cmd_data[3:2] == 2'd0)
                named_cycle[cmd_data[13:4]] = cycle;
            if (tri_valid && tri_ready === 1'b1) begin
                written_cycle[tri_data[9:0]] = cycle;
                if (cmd_valid && cmd_ready === 1'b1 && cmd_data[3:2] == 2'd0 && cmd_data[13:4] == tri_data[9:0])
                    same_cycle_pairs++;
            end

            if (drain_pending && rst_n_before) begin
                if (drain_valid !== 1'b1)
                    sb.error("drain_valid fell before its beat was taken");
                else if (drain_data !== held_data || drain_cascade !== held_cascade || drain_last !== held_last)
                    sb.error("drain beat changed previous it was taken");
            end

            if (drain_valid === 1'b1) begin
                if ($isunknown({drain_cascade, drain_last}))
                    sb.error("unknown drain_cascade or drain_last");
                if (drain_ready) begin
                    if (sb.beat_index == 0) begin
                        drained_t entry;
                        entry.first_cycle = cycle;
                        entry.first_time = $realtime;
                        entry.cascade = drain_cascade;
                        drained.push_back(entry);
                    end
                    if (drain_last === 1'b1 && drained.size() > 0)
                        drained[drained.size() - 1].last_cycle = cycle;
                    sb.beat(drain_data, drain_cascade, drain_last);
                    beats_seen++;
                    beat_cycle = cycle;
                end
            end
            drain_pending = drain_valid === 1'b1 && !drain_ready;
            held_data = drain_data;
            held_cascade = drain_cascade;
            held_last = drain_last;
        end else begin
            sb.drain_cut();
            drain_pending = 0;
        end
        rst_n_before = rst_n;

        if (cycle >= max_cycles) begin
            sb.error($sformatf("watchdog: %0d cycles", cycle));
            finish_run();
        end
        if (sb.errors > sb.error_limit)
            finish_run();
    end

    // APB reset rule
    bit preset_before = 0;
    bit apb_powered = 0;
    always @(posedge pclk) begin
        if (preset_n)
            apb_powered = 1;
        if (!preset_n && !preset_before && apb_powered && apb_ready !== 1'b0)
            sb.error($sformatf("preset_n asserted but apb_ready %b", apb_ready));
        preset_before = preset_n;
    end

    function void finish_run();
        $display("RECORD and triangle of one slot accepted in one cycle: %0d times", same_cycle_pairs);
        $display("FIGURE cycles %0d", cycle);
        if (sb.errors == 0)
            $display("BENCH PASS");
        else begin
            $display("BENCH FAIL: %0d errors", sb.errors);
            $fatal(1, "bench failed");
        end
        $finish;
    endfunction

    // Basic steps
    task automatic cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic pclk_cycles(int count);
        repeat (count) @(posedge pclk);
    endtask

    // Asserts rst_n at a point inside a clk cycle, so the synchronizer sees it asynchronously
    task automatic core_reset(real length_ns = RESET_MIN_NS);
        @(posedge clk);
        #(period_ns * real'(random.range(5, 95)) / 100.0);
        rst_n = 1'b0;
        #(length_ns);
        rst_n = 1'b1;
    endtask

    task automatic apb_reset(real length_ns = RESET_MIN_NS);
        @(posedge pclk);
        #(PCLK_PERIOD_NS * real'(random.range(5, 95)) / 100.0);
        preset_n = 1'b0;
        #(length_ns);
        preset_n = 1'b1;
    endtask

    task automatic both_resets(real length_ns = RESET_MIN_NS, real skew_ns = 0.0);
        #(real'(random.range(0, 1000)) / 100.0);
        rst_n = 1'b0;
        #(skew_ns);
        preset_n = 1'b0;
        #(length_ns);
        rst_n = 1'b1;
        #(skew_ns);
        preset_n = 1'b1;
    endtask

    // The core has loaded its set once STATUS.core_wait clears; cmd_ready may wait for a valid command
    task automatic wait_config(int limit = 200);
        logic [31:0] status;
        while (!rst_n)
            @(posedge clk);
        for (int poll = 0; poll < limit; poll++) begin
            read(STATUS, status);
            if (status[1] === 1'b0 && rst_n) begin
                if (sb.awaiting_config)
                    sb.config_loaded();
                return;
            end
        end
        sb.error($sformatf("STATUS.core_wait still set after rst_n: STATUS %08h", status));
        finish_run();
    endtask

    task automatic power_up();
        rst_n = 1'b0;
        preset_n = 1'b0;
        #(RESET_MIN_NS + real'(random.range(0, 2000)) / 100.0);
        if (random.chance(50)) begin
            preset_n = 1'b1;
            #(real'(random.range(0, 3000)) / 100.0);
            rst_n = 1'b1;
        end else begin
            rst_n = 1'b1;
            #(real'(random.range(0, 3000)) / 100.0);
            preset_n = 1'b1;
        end
        wait_config();
    endtask

    // Waits until the binner is empty and every ended tile has drained; fails after a stretch with no transfer
    task automatic wait_drained(int limit = 20000);
        int waited = 0;
        longint progress = -1;
        while (!u_binner.idle() || sb.outstanding() != 0) begin
            @(posedge clk);
            waited++;
            if (progress != u_binner.stream.triangles_accepted + u_binner.stream.commands_accepted + beats_seen) begin
                progress = u_binner.stream.triangles_accepted + u_binner.stream.commands_accepted + beats_seen;
                waited = 0;
            end
            if (waited > limit) begin
                sb.error($sformatf("%0d tiles still expected, no transfer for %0d cycles; %0d triangles and %0d commands accepted, %0d and %0d waiting, %0d tiles drained",
                                   sb.outstanding(), limit, u_binner.stream.triangles_accepted,
                                   u_binner.stream.commands_accepted, u_binner.stream.triangles.size(),
                                   u_binner.stream.commands.size(), sb.tiles_drained));
                if (u_binner.stream.commands.size() > 0)
                    $display("  command %h waits for triangle %0d; tri_valid %b tri_ready %b cmd_valid %b cmd_ready %b",
                             u_binner.stream.commands[0].word, u_binner.stream.commands[0].after_triangles, tri_valid,
                             tri_ready, cmd_valid, cmd_ready);
                if (u_binner.stream.triangles.size() > 0)
                    $display("  triangle for slot %0d waits for command %0d; %0d offered",
                             u_binner.stream.triangles[0].word[9:0], u_binner.stream.triangles[0].after_commands,
                             u_binner.stream.commands_offered);
                finish_run();
            end
        end
        cycles(2);
    endtask

    // APB transfers, checked against the register model
    task automatic write(int address, logic [31:0] data);
        logic [31:0] rdata;
        logic response;
        bit done;
        u_apb.transfer(1'b1, address[11:0], data, rdata, response, done);
        if (done)
            sb.apb_checked(1'b1, address, data, rdata, response, SAMPLES);
    endtask

    task automatic read(int address, output logic [31:0] value);
        logic response;
        bit done;
        u_apb.transfer(1'b0, address[11:0], '0, value, response, done);
        if (done)
            sb.apb_checked(1'b0, address, '0, value, response, SAMPLES);
    endtask

    task automatic wait_transfer(int limit = 400);
        logic [31:0] status;
        for (int poll = 0; poll < limit; poll++) begin
            read(STATUS, status);
            if (status[0] === 1'b0)
                return;
        end
        sb.error("STATUS.busy did not clear");
        finish_run();
    endtask

    typedef longint write_list_t [$];

    // Address (bits 43:32) and data of every staging register of a set
    function automatic write_list_t register_writes(config_set_t set);
        write_list_t writes;
        writes.push_back({32'(CLEAR_DEPTH), 8'd0, set.cascade[0].clear[23:0]});
        for (int c = 0; c < 4; c++) begin
            writes.push_back({32'('h010 + 16 * c), 16'd0, set.cascade[c].step[15:0]});
            writes.push_back({32'('h014 + 16 * c), 8'd0, set.cascade[c].inv_step[23:0]});
            writes.push_back({32'('h018 + 16 * c), set.cascade[c].oy[15:0], set.cascade[c].ox[15:0]});
        end
        return writes;
    endfunction

    task automatic write_set(config_set_t set);
        longint writes [$] = register_writes(set);
        foreach (writes[k])
            write(writes[k][43:32], writes[k][31:0]);
    endtask

    task automatic commit(config_set_t set);
        write_set(set);
        write(CTRL, 32'h1);
        wait_transfer();
        sb.commit_landed();
    endtask

    task automatic check_registers();
        logic [31:0] value;
        int addresses [$] = {CLEAR_DEPTH, SAMPLES_REG, CTRL};
        for (int c = 0; c < 4; c++)
            addresses = {addresses, 'h010 + 16 * c, 'h014 + 16 * c, 'h018 + 16 * c};
        foreach (addresses[k])
            read(addresses[k], value);
    endtask

    // Unlisted addresses and read-only registers answer with slverr and change nothing
    task automatic check_register_errors();
        logic [31:0] value;
        write(STATUS, random.next());
        write(SAMPLES_REG, random.next());
        write('h100 + 8 * random.range(0, 7), random.next());
        write('h01C + 16 * random.range(0, 3), random.next());
        write('h800, random.next());
        read('h01C + 16 * random.range(0, 3), value);
        read('h120, value);
        read('hFFC, value);
        check_registers();
    endtask

    // Holds the test until the binner has fewer than the given commands waiting
    task automatic throttle(int limit);
        while (u_binner.stream.commands.size() > limit)
            @(posedge clk);
    endtask

    // Counters
    task automatic snapshot();
        write(CTRL, 32'h2);
        wait_transfer();
    endtask

    // ------------------------------------------------------------------
    // Sustained workload
    // ------------------------------------------------------------------
    task automatic test_workload();
        config_set_t set;
        int rounds = 8;
        int layers = 5;
        int smalls = 16;
        int start_x [4] = '{5, 9, 13, 17};
        int start_y [4] = '{3, 7, 11, 15};
        longint base_x = -6000;
        longint base_y = -4000;
        logic [31:0] value;
        logic [31:0] eval [4];
        logic [31:0] span [4];
        longint tri_number;
        int order [$];
        int slot;
        int tile_x;
        int tile_y;
        int blocks;
        int min_blocks = 64;
        longint z [3];
        longint first_command_cycle;
        longint triangles_before;
        longint commands_before;
        real rate;
        real sustained = 1.0e9;
        int tiles;
        logic [255:0] word;
        cve_record record;
        realtime busy_start;
        realtime busy_end;
        realtime idle_start;
        realtime idle_end;

        void'($value$plusargs("rounds=%d", rounds));
        power_up();
        read(SAMPLES_REG, value);
        if (value != SAMPLES)
            sb.error($sformatf("SAMPLES reads %0d, built with %0d", value, SAMPLES));

        // Same step in every cascade and origins that put tile k of each cascade on one light-space area
        for (int c = 0; c < 4; c++) begin
            set.cascade[c].step = 'h100;
            set.cascade[c].inv_step = 'h10000;
            set.cascade[c].ox = base_x - 32 * start_x[c];
            set.cascade[c].oy = base_y - 32 * start_y[c];
            set.cascade[c].clear = 'hFFFFFF;
        end
        commit(set);
        cycles(20);

        u_drain.mode = u_drain.ALWAYS;
        triangles_before = u_binner.stream.triangles_accepted;
        commands_before = u_binner.stream.commands_accepted;
        first_command_cycle = cycle;

        for (int k = 0; k < rounds; k++) begin
            for (int c = 0; c < 4; c++)
                traffic.command(traffic.tile_command(c, start_x[c] + k % 4, start_y[c] + k / 4, k == 0));
            order.delete();
            for (int j = 0; j < layers + smalls; j++)
                order.push_back(j < layers ? 1 : 0);
            for (int j = order.size() - 1; j > 0; j--) begin
                int other = random.range(0, j);
                int swap = order[j];
                order[j] = order[other];
                order[other] = swap;
            end
            foreach (order[j]) begin
                slot = traffic.take_slot();
                traffic.random_depths(z);

                // Small records lie in front of the layers, so that a lost record shows in the depths
                for (int v = 0; v < 3; v++)
                    z[v] = z[v] / 64;
                if (order[j] == 1)
                    word = traffic.shaped_triangle(COVER, slot, set.cascade[0], start_x[0] + k % 4, start_y[0] + k / 4);
                else if (random.chance(50))
                    word = traffic.box_triangle(slot, set.cascade[0], start_x[0] + k % 4, start_y[0] + k / 4,
                                        random.range(0, 6), random.range(0, 4), 2, 4, z);
                else
                    word = traffic.box_triangle(slot, set.cascade[0], start_x[0] + k % 4, start_y[0] + k / 4,
                                        random.range(0, 4), random.range(0, 6), 4, 2, z);
                record = setup(word);

                // A box flattened by rounding is an empty record; it gives no raster work, so draw it again
                while (record.empty) begin
                    word = traffic.box_triangle(slot, set.cascade[0], start_x[0] + k % 4, start_y[0] + k / 4,
                                                random.range(0, 6), random.range(0, 4), 2, 4, z);
                    record = setup(word);
                end
                for (int c = 0; c < 4; c++) begin
                    blocks = $countones(visited_blocks(record, set.cascade[c], start_x[c] + k % 4,
                                                       start_y[c] + k / 4));
                    if (blocks < min_blocks)
                        min_blocks = blocks;
                end
                if (verbose) begin
                    cve_tile probe = new(0, start_x[0] + k % 4, start_y[0] + k / 4, 'hFFFFFF);
                    int drawn = 0;
                    probe.draw(record, set.cascade[0]);
                    foreach (probe.depth[n])
                        if (probe.depth[n] != 'hFFFFFF)
                            drawn++;
                    $display("round %0d record %0d slot %0d: %0s, %0d blocks, visited %h, %0d samples drawn",
                             k, j, slot, order[j] == 1 ? "layer" : "box", probe.blocks,
                             visited_blocks(record, set.cascade[0], start_x[0] + k % 4, start_y[0] + k / 4), drawn);
                end
                tri_number = traffic.put_triangle(word);
                for (int c = 0; c < 4; c++)
                    traffic.command(traffic.record_command(c, slot), tri_number);
            end
            for (int c = 0; c < 4; c++)
                traffic.command(traffic.end_command(c));
        end

        wait_drained();
        tiles = drained.size();

        // Tiles that wait at the drain follow drain_last with no idle cycle, in rotation
        for (int k = 0; k + 3 < tiles; k += 4) begin
            bit [3:0] seen = '0;
            for (int t = k; t < k + 4; t++) begin
                seen[drained[t].cascade] = 1'b1;
                if (t > k && drained[t].first_cycle != drained[t - 1].last_cycle + 1)
                    sb.error($sformatf("round %0d: idle cycles between drain_last (cycle %0d) and the next tile (%0d)",
                                       k / 4, drained[t - 1].last_cycle, drained[t].first_cycle));
            end
            if (seen != 4'b1111)
                sb.error($sformatf("round %0d drained cascades %b, expected one tile of each", k / 4, seen));
        end
        if (tiles != 4 * rounds)
            sb.error($sformatf("%0d tiles drained, expected %0d", tiles, 4 * rounds));

        // Counters, after a transfer
        snapshot();
        for (int c = 0; c < 4; c++) begin
            read('h100 + 8 * c, eval[c]);
            read('h104 + 8 * c, span[c]);
            if (eval[c] != sb.blocks[c] * 16 / SAMPLES)
                sb.error($sformatf("EVAL[%0d] %0d, expected %0d", c, eval[c], sb.blocks[c] * 16 / SAMPLES));
            if (span[c] < eval[c] || span[c] == 0)
                sb.error($sformatf("SPAN[%0d] %0d with EVAL %0d", c, span[c], eval[c]));
            else begin
                rate = real'(SAMPLES) * real'(eval[c]) / real'(span[c]);
                $display("cascade %0d: EVAL %0d SPAN %0d, %0.4f samples per cycle", c, eval[c], span[c], rate);
                if (rate < sustained)
                    sustained = rate;
            end
        end
        $display("FIGURE sustained_samples_per_cycle %0.4f", sustained);
        $display("FIGURE configured_samples_per_cycle %0d", value);
        $display("FIGURE workload_raster_cycles_per_tile %0d", sb.blocks[0] * 16 / SAMPLES / rounds);
        $display("FIGURE workload_min_blocks_per_record %0d", min_blocks);
        $display("FIGURE workload_triangles_per_cycle %0.4f",
                 real'(u_binner.stream.triangles_accepted - triangles_before) / real'(beat_cycle - first_command_cycle));
        $display("FIGURE workload_commands_per_cycle %0.4f",
                 real'(u_binner.stream.commands_accepted - commands_before) / real'(beat_cycle - first_command_cycle));
        if (min_blocks < 8)
            sb.error($sformatf("a workload record visits only %0d blocks", min_blocks));

        // Busy window: all cascades drawing, from the second round's drain to the last round's
        busy_start = drained[4].first_time;
        busy_end = drained[tiles - 4].first_time;
        $display("FIGURE busy_start_ns %0.1f", busy_start);
        $display("FIGURE busy_end_ns %0.1f", busy_end);

        // Idle window with the clocks running
        cycles(64);
        idle_start = $realtime;
        cycles(400);
        idle_end = $realtime;
        $display("FIGURE idle_start_ns %0.1f", idle_start);
        $display("FIGURE idle_end_ns %0.1f", idle_end);
    endtask

    // ------------------------------------------------------------------
    // Random traffic with back-pressure on every port
    // ------------------------------------------------------------------
    task automatic test_random();
        config_set_t set;
        int passes = 3;
        int tiles = 3;
        int records = 10;
        logic [31:0] value;
        logic [31:0] eval;
        logic [31:0] span;

        void'($value$plusargs("passes=%d", passes));
        void'($value$plusargs("tiles=%d", tiles));
        void'($value$plusargs("records=%d", records));
        power_up();
        check_registers();
        check_register_errors();

        u_drain.mode = u_drain.RANDOM;
        for (int pass = 0; pass < passes; pass++) begin
            u_drain.ready_percent = random.range(20, 95);
            u_binner.triangle_gap_percent = random.range(0, 60);
            u_binner.command_gap_percent = random.range(0, 60);

            // The previous pass has fixed its set once one of its start tiles has drained
            while (pass > 0 && sb.first_of_pass_drained < 4 * (pass - 1) + 1)
                @(posedge clk);
            set = traffic.random_set();
            commit(set);
            traffic.random_pass(set, tiles, records, 1'b1);
            if (random.chance(50))
                check_register_errors();
        end
        wait_drained();

        snapshot();
        for (int c = 0; c < 4; c++) begin
            read('h100 + 8 * c, eval);
            read('h104 + 8 * c, span);
            if (eval > span)
                sb.error($sformatf("EVAL[%0d] %0d above SPAN %0d", c, eval, span));
        end
    endtask

    // A 2x2-block triangle near the front that covers at least one sample of the tile
    function automatic logic [255:0] visible_triangle(int slot, cascade_config_t cfg, int tile_x, int tile_y,
                                                      int block_x, int block_y);
        longint z [3] = '{2, 2, 2};
        logic [255:0] word;
        cve_tile probe;
        int drawn;
        do begin
            word = traffic.box_triangle(slot, cfg, tile_x, tile_y, block_x, block_y, 2, 2, z);
            probe = new(0, tile_x, tile_y, 'hFFFFFF);
            probe.draw(setup(word), cfg);
            drawn = 0;
            foreach (probe.depth[n])
                if (probe.depth[n] != 'hFFFFFF)
                    drawn++;
        end while (drawn == 0);
        return word;
    endfunction

    // One tile in which a RECORD names a slot's old record and a triangle rewrites the slot,
    // accepted `target` cycles after the RECORD (0 is the same cycle, where the command is
    // the older), and a second RECORD names the new record. The pair starts from idle ports
    // or behind ten RECORDs that stream one a cycle. The ports' ready latency is not part of
    // the interface, so the lead is corrected from the cycles seen at the ports, and every
    // attempt is checked by the scoreboard.
    task automatic aligned_pair(int c, cascade_config_t cfg, int target, bit streaming);
        int tile_x;
        int tile_y;
        int slot;
        int lead = streaming ? 2 - target : target;
        int apart;
        int fillers [$];
        longint far [3] = '{'h400000, 'h400000, 'h400000};
        longint old_write;
        longint new_write;
        longint named;
        logic [255:0] renewed;

        for (int attempt = 0; attempt < 4; attempt++) begin
            traffic.random_tile(cfg, tile_x, tile_y);
            slot = traffic.take_slot();
            old_write = traffic.put_triangle(visible_triangle(slot, cfg, tile_x, tile_y, 1, 1));
            renewed = visible_triangle(slot, cfg, tile_x, tile_y, 5, 4);
            fillers.delete();
            if (streaming)
                for (int r = 0; r < 10; r++) begin
                    fillers.push_back(traffic.take_slot());
                    void'(traffic.put_triangle(traffic.box_triangle(fillers[r], cfg, tile_x, tile_y, r % 8, 7, 1, 1,
                                                                    far)));
                end
            traffic.command(traffic.tile_command(c, tile_x, tile_y, 1'b0));
            wait_drained();
            cycles(40);

            // Offer the pair; when streaming, the triangle goes with the command `lead` places ahead
            if (streaming) begin
                foreach (fillers[r])
                    traffic.command(traffic.record_command(c, fillers[r]), traffic.slot_written[fillers[r]]);
                named = traffic.put_command(traffic.record_command(c, slot), old_write);
                if (lead < 0)
                    lead = 0;
                if (lead > fillers.size())
                    lead = fillers.size();
                new_write = traffic.put_triangle(renewed, named - lead);
            end else begin
                @(negedge clk);
                if (lead < 0) begin
                    new_write = traffic.put_triangle(renewed);
                    repeat (-lead)
                        @(negedge clk);
                    named = traffic.put_command(traffic.record_command(c, slot), old_write);
                end else begin
                    named = traffic.put_command(traffic.record_command(c, slot), old_write);
                    repeat (lead)
                        @(negedge clk);
                    new_write = traffic.put_triangle(renewed);
                end
            end

            while (u_binner.stream.triangles_accepted < new_write || u_binner.stream.commands_accepted < named)
                @(posedge clk);
            apart = int'(written_cycle[slot] - named_cycle[slot]);
            traffic.command(traffic.record_command(c, slot), new_write);
            traffic.command(traffic.end_command(c));
            wait_drained();
            if (verbose)
                $display("cascade %0d slot %0d: triangle accepted %0d cycles after the RECORD, aimed at %0d",
                         c, slot, apart, target);
            if (apart == target)
                return;
            lead += streaming ? apart - target : target - apart;
        end
        sb.error($sformatf("cascade %0d: in four attempts no triangle was accepted %0d cycles after a RECORD of its slot%s",
                           c, target, streaming ? " behind streaming RECORDs" : ""));
    endtask

    // ------------------------------------------------------------------
    // Bank contention, depth-loop forwarding and slot ordering at the ports
    // ------------------------------------------------------------------
    task automatic test_hazard();
        config_set_t set = default_set();
        int pool [8];
        int block_x [8];
        int block_y [8];
        longint number [8];
        longint z [3];
        int tile_x;
        int tile_y;
        int pick;
        int targets;
        int slot;
        logic [255:0] word;

        power_up();
        for (int c = 0; c < 4; c++) begin
            set.cascade[c].ox = -3000 + 700 * c;
            set.cascade[c].oy = -2000 + 500 * c;
            set.cascade[c].clear = 'hF00000 + c;
        end
        commit(set);

        // One block hit again at distances 1 to 4: one cascade at a time, one record per cycle
        for (int round = 0; round < 8; round++) begin
            int c = round % 4;
            tile_x = 20 + round;
            tile_y = 30;
            targets = 1 + round % 3;
            for (int k = 0; k < 8; k++) begin
                pool[k] = 512 + 8 * round + k;
                block_x[k] = 3 + (k % targets);
                block_y[k] = 4 + (k % 2) * (round / 4);
                traffic.random_depths(z);
                word = traffic.box_triangle(pool[k], set.cascade[c], tile_x, tile_y, block_x[k], block_y[k], 1, 1,
                                    z);
                if (k % 3 == 2)
                    word = traffic.shaped_triangle(COVER, pool[k], set.cascade[c], tile_x, tile_y);
                number[k] = traffic.put_triangle(word);
            end
            traffic.command(traffic.tile_command(c, tile_x, tile_y, round < 4));
            for (int r = 0; r < 48; r++) begin
                pick = random.range(0, 7);
                traffic.command(traffic.record_command(c, pool[pick]), number[7]);
            end
            traffic.command(traffic.end_command(c));
            wait_drained();
        end

        // Every cascade on bank 0 while setup writes the same bank
        u_drain.mode = u_drain.RANDOM;
        u_drain.ready_percent = 70;
        for (int c = 0; c < 4; c++)
            traffic.command(traffic.tile_command(c, 21 + c, 31, 1'b1));
        for (int r = 0; r < 64; r++) begin
            for (int c = 0; c < 4; c++) begin
                slot = 4 * random.range(0, 15);
                if (random.chance(40) || traffic.slot_written[slot] == 0 || traffic.slot_written[slot] <= 0) begin
                    word = traffic.shaped_triangle(random.chance(70) ? BOX : TINY, slot, set.cascade[c], 21 + c, 31);
                    traffic.slot_written[slot] = traffic.put_triangle(word, u_binner.stream.commands_queued);
                end
                traffic.command(traffic.record_command(c, slot), traffic.slot_written[slot]);
            end
        end
        for (int c = 0; c < 4; c++)
            traffic.command(traffic.end_command(c));
        wait_drained();

        // A slot named and rewritten in the same cycle, and named right after its write
        u_drain.mode = u_drain.ALWAYS;
        for (int k = 0; k < 3; k++)
            traffic.slot_written[8 * k + 1] = traffic.put_triangle(traffic.shaped_triangle(TINY, 8 * k + 1, set.cascade[0], 25, 33));
        for (int c = 0; c < 4; c++)
            traffic.command(traffic.tile_command(c, 25 + c, 33, 1'b0));
        for (int r = 0; r < 48; r++) begin
            int c = r % 4;
            slot = 8 * (r % 3) + 1;
            word = traffic.shaped_triangle(BOX, slot, set.cascade[c], 25 + c, 33);
            if (r % 2 == 0) begin
                traffic.command(traffic.record_command(c, slot), traffic.slot_written[slot]);
                traffic.slot_written[slot] = traffic.put_triangle(word, u_binner.stream.commands_queued);
            end else begin
                traffic.slot_written[slot] = traffic.put_triangle(word, u_binner.stream.commands_queued);
                traffic.command(traffic.record_command(c, slot), traffic.slot_written[slot]);
            end
        end
        for (int c = 0; c < 4; c++)
            traffic.command(traffic.end_command(c));
        wait_drained();

        // A RECORD and a rewrite of its slot accepted in one cycle, and one cycle apart either way
        for (int streaming = 0; streaming < 2; streaming++)
            for (int c = 0; c < 4; c++)
                for (int target = -1; target <= 1; target++)
                    aligned_pair(c, set.cascade[c], target, streaming);
    endtask

    // ------------------------------------------------------------------
    // Resets: each alone in mid-traffic, at minimum length, inside a transfer
    // ------------------------------------------------------------------

    task automatic traffic_pass(config_set_t set, int tiles = 2);
        traffic.random_pass(set, tiles, 8, 1'b0);
    endtask

    task automatic test_reset();
        config_set_t set;
        config_set_t previous;
        logic [31:0] value;
        int sweep = 28;
        real offset;
        bit done;

        void'($value$plusargs("sweep=%d", sweep));
        power_up();
        set = traffic.random_set();
        commit(set);
        u_drain.mode = u_drain.RANDOM;
        u_drain.ready_percent = 60;

        // rst_n alone in mid-traffic; the binner offers again in the first cycle after it ends
        for (int k = 0; k < 3; k++) begin
            traffic_pass(set, 3);
            cycles(random.range(50, 600));
            fork
                core_reset(k == 0 ? RESET_MIN_NS : RESET_MIN_NS + real'(random.range(0, 4000)) / 100.0);
                begin
                    @(negedge rst_n);
                    #1;
                    traffic.probe_tiles(1'b1);
                end
            join
            wait_config();
            wait_drained();
        end

        // STATUS.core_wait while the core is held in reset
        fork
            core_reset(200.0);
            begin
                @(negedge rst_n);
                pclk_cycles(4);
                read(STATUS, value);
                if (value[1] !== 1'b1)
                    sb.error($sformatf("STATUS %08h during rst_n, core_wait expected", value));
            end
        join
        wait_config();
        pclk_cycles(8);
        read(STATUS, value);
        if (value[1] !== 1'b0)
            sb.error($sformatf("STATUS %08h after the configuration loaded", value));

        // preset_n alone in mid-traffic: the core keeps its set, APB reads reset values
        traffic_pass(set, 2);
        cycles(random.range(100, 400));
        apb_reset();
        check_registers();
        pclk_cycles(4);
        read(CLEAR_DEPTH, value);
        traffic.probe_tiles(1'b0);
        wait_drained();
        set = traffic.random_set();
        commit(set);
        traffic.probe_tiles(1'b1);
        wait_drained();

        // Both at minimum length, together
        traffic_pass(set, 2);
        cycles(random.range(100, 400));
        both_resets(RESET_MIN_NS + 16 * period_ns, 0.0);
        wait_config();
        set = default_set();
        check_registers();
        traffic.probe_tiles(1'b0);
        wait_drained();

        // Each kind of reset at every point of a commit's transfer: clk steps first, then coarser
        for (int point = 0; point < 3 * sweep; point++) begin
            int kind = point % 3;
            int step = point / 3;
            int c = random.range(0, 3);
            previous = sb.pending;
            write(CLEAR_DEPTH, random.range(0, 'hFFFFFF));
            write('h018 + 16 * c, random.next());
            set = sb.staging;
            if (step < 16)
                offset = real'(step) * period_ns;
            else
                offset = 16.0 * period_ns + real'(step - 15) * 90.0 / real'(sweep - 15);
            fork
                write(CTRL, 32'h1);
                begin
                    @(posedge apb_enable);
                    @(posedge pclk);
                    #(offset + 0.05);
                    case (kind)
                        0: begin
                            rst_n = 1'b0;
                            #(RESET_MIN_NS);
                            rst_n = 1'b1;
                        end
                        1: begin
                            preset_n = 1'b0;
                            #(RESET_MIN_NS);
                            preset_n = 1'b1;
                        end
                        default: begin
                            rst_n = 1'b0;
                            preset_n = 1'b0;
                            #(RESET_MIN_NS);
                            rst_n = 1'b1;
                            preset_n = 1'b1;
                        end
                    endcase
                end
            join
            wait_config();
            pclk_cycles(2);
            wait_transfer();
            if (kind == 1) begin
                // The core took the cut transfer or not; its applied set is unchanged either way
                sb.commit_cut(set, previous);
                traffic.probe_tiles(1'b0);
                wait_drained();
                set = traffic.random_set();
                commit(set);
            end else if (kind == 2) begin
                set = default_set();
            end
            traffic.probe_tiles(1'b1);
            wait_drained();
        end
    endtask

    // ------------------------------------------------------------------
    // Design review cases R1, R2, R5 and R9
    // ------------------------------------------------------------------
    task automatic test_review();
        config_set_t set;
        config_set_t next;
        int slot;
        int tile_x;
        int tile_y;
        int start;
        longint z [3];

        power_up();
        set = traffic.random_set();
        commit(set);
        u_drain.mode = u_drain.ALWAYS;

        // R1: single-record tiles after idle gaps, the record written long previous or just previous
        for (int k = 0; k < 12; k++) begin
            int c = k < 4 ? (k + seed) % 4 : random.range(0, 3);
            cycles(random.range(30, 400));
            traffic.random_tile(set.cascade[c], tile_x, tile_y);
            slot = traffic.take_slot();
            traffic.slot_written[slot] = traffic.put_triangle(traffic.shaped_triangle(random.chance(50) ? COVER : BOX, slot,
                                                              set.cascade[c], tile_x, tile_y));
            if (k % 2 == 0)
                cycles(40);
            traffic.command(traffic.tile_command(c, tile_x, tile_y, k < 4));
            traffic.command(traffic.record_command(c, slot), traffic.slot_written[slot]);
            traffic.command(traffic.end_command(c));
            wait_drained();
        end

        // R2: a tile with no records right after rst_n drains the clear depth
        core_reset();
        wait_config();
        for (int c = 0; c < 4; c++) begin
            traffic.command(traffic.tile_command(c, c, 2 * c, 1'b0));
            traffic.command(traffic.end_command(c));
        end
        wait_drained();

        // R2: clear depth changed between passes, both buffers of every cascade reused
        for (int pass = 0; pass < 3; pass++) begin
            next = set;
            for (int c = 0; c < 4; c++)
                next.cascade[c].clear = random.range(0, 'hFFFFFF);
            commit(next);
            set = next;
            for (int t = 0; t < 3; t++)
                for (int c = 0; c < 4; c++) begin
                    traffic.random_tile(set.cascade[c], tile_x, tile_y);
                    traffic.command(traffic.tile_command(c, tile_x, tile_y, t == 0));
                    if (t != 1) begin
                        slot = traffic.take_slot();
                        traffic.record_shape(c, BOX, slot, set.cascade[c], tile_x, tile_y);
                    end
                    traffic.command(traffic.end_command(c));
                end
            wait_drained();
        end

        // R2: rst_n in mid-tile, then the next tiles in both buffers
        for (int k = 0; k < 2; k++) begin
            for (int c = 0; c < 4; c++) begin
                traffic.random_tile(set.cascade[c], tile_x, tile_y);
                traffic.command(traffic.tile_command(c, tile_x, tile_y, 1'b0));
                for (int r = 0; r < 6; r++) begin
                    slot = traffic.take_slot();
                    z[0] = random.range(0, 20);
                    z[1] = z[0];
                    z[2] = z[0];
                    traffic.slot_written[slot] = traffic.put_triangle(traffic.box_triangle(slot, set.cascade[c], tile_x, tile_y, 0, 0, 8,
                                                                   8, z));
                    traffic.command(traffic.record_command(c, slot), traffic.slot_written[slot]);
                end
                if (k == 1)
                    traffic.command(traffic.end_command(c));
            end
            cycles(random.range(30, 200));
            core_reset();
            wait_config();
            for (int t = 0; t < 2; t++)
                for (int c = 0; c < 4; c++) begin
                    traffic.random_tile(set.cascade[c], tile_x, tile_y);
                    traffic.command(traffic.tile_command(c, tile_x, tile_y, t == 0 && k == 0));
                    if (t == 0) begin
                        slot = traffic.take_slot();
                        traffic.record_shape(c, TINY, slot, set.cascade[c], tile_x, tile_y);
                    end
                    traffic.command(traffic.end_command(c));
                end
            wait_drained();
        end

        // R5: a commit mid-pass reaches every cascade at the next pass start, not previous
        for (int c = 0; c < 4; c++) begin
            traffic.random_tile(set.cascade[c], tile_x, tile_y);
            traffic.command(traffic.tile_command(c, tile_x, tile_y, 1'b1));
            traffic.record_shape(c, COVER, traffic.take_slot(), set.cascade[c], tile_x, tile_y);
            traffic.command(traffic.end_command(c));
        end
        start = sb.first_of_pass_drained;
        while (sb.first_of_pass_drained == start)
            @(posedge clk);
        next = traffic.random_set();
        commit(next);
        for (int c = 0; c < 4; c++) begin
            traffic.random_tile(set.cascade[c], tile_x, tile_y);
            traffic.command(traffic.tile_command(c, tile_x, tile_y, 1'b0));
            traffic.record_shape(c, NEAR, traffic.take_slot(), set.cascade[c], tile_x, tile_y);
            traffic.command(traffic.end_command(c));
        end
        wait_drained();
        set = next;
        traffic.probe_tiles(1'b1);
        wait_drained();

        // R5: rst_n alone with a committed set, then a pass
        next = traffic.random_set();
        commit(next);
        set = next;
        core_reset();
        wait_config();
        traffic.probe_tiles(1'b0);
        wait_drained();
        traffic.probe_tiles(1'b1);
        wait_drained();

        // R5: preset_n alone in mid-traffic
        u_drain.mode = u_drain.RANDOM;
        u_drain.ready_percent = 50;
        traffic.random_pass(set, 3, 6, 1'b0);
        cycles(random.range(50, 300));
        apb_reset();
        check_registers();
        wait_drained();
        next = traffic.random_set();
        commit(next);
        set = next;
        traffic.probe_tiles(1'b1);
        wait_drained();

        // R9: rst_n at beat 40 of a drain
        for (int k = 0; k < 2; k++) begin
            u_drain.mode = k == 0 ? u_drain.ALWAYS : u_drain.RANDOM;
            traffic.probe_tiles(1'b0);
            traffic.probe_tiles(1'b0);
            while (!(sb.beat_index == 40 && drain_valid && drain_ready))
                @(posedge clk);
            #(period_ns * 0.3);
            rst_n = 1'b0;
            #(RESET_MIN_NS);
            rst_n = 1'b1;
            wait_config();
            traffic.probe_tiles(1'b0);
            wait_drained();
        end
    endtask

    // ------------------------------------------------------------------
    // Second review: clear depth against a waiting tile, commit across
    // cascades, replay with preset_n, slot reuse inside one tile
    // ------------------------------------------------------------------
    task automatic test_second();
        config_set_t set;
        config_set_t next;
        int slot;
        int tile_x;
        int tile_y;
        int ring;
        int count;
        longint z [3];
        longint number;
        longint named [1024];

        power_up();
        set = traffic.random_set();
        commit(set);

        // (a) a new clear depth applied while the last tile of the previous pass waits, then while it drains
        for (int k = 0; k < 2; k++) begin
            u_drain.mode = u_drain.STOPPED;
            for (int c = 0; c < 4; c++) begin
                traffic.random_tile(set.cascade[c], tile_x, tile_y);
                traffic.command(traffic.tile_command(c, tile_x, tile_y, 1'b1));
                traffic.record_shape(c, BOX, traffic.take_slot(), set.cascade[c], tile_x, tile_y);
                traffic.command(traffic.end_command(c));
            end
            cycles(300);
            if (k == 1) begin
                u_drain.mode = u_drain.RANDOM;
                u_drain.ready_percent = 5;
                while (sb.beat_index == 0)
                    @(posedge clk);
            end
            next = set;
            for (int c = 0; c < 4; c++)
                next.cascade[c].clear = random.range(0, 'hFFFFFF);
            commit(next);
            set = next;
            for (int c = 0; c < 4; c++) begin
                traffic.random_tile(set.cascade[c], tile_x, tile_y);
                traffic.command(traffic.tile_command(c, tile_x, tile_y, 1'b1));
                traffic.record_shape(c, TINY, traffic.take_slot(), set.cascade[c], tile_x, tile_y);
                traffic.command(traffic.end_command(c));
            end
            cycles(300);
            u_drain.mode = u_drain.ALWAYS;
            wait_drained();
        end

        // (b) a commit while cascade 0 draws the pass, cascade 1 waits behind full buffers and 2, 3 have not started
        u_drain.mode = u_drain.STOPPED;
        for (int t = 0; t < 2; t++) begin
            traffic.random_tile(set.cascade[1], tile_x, tile_y);
            traffic.command(traffic.tile_command(1, tile_x, tile_y, 1'b0));
            traffic.record_shape(1, COVER, traffic.take_slot(), set.cascade[1], tile_x, tile_y);
            traffic.command(traffic.end_command(1));
        end
        cycles(200);
        for (int c = 0; c < 2; c++) begin
            traffic.random_tile(set.cascade[c], tile_x, tile_y);
            traffic.command(traffic.tile_command(c, tile_x, tile_y, 1'b1));
            traffic.record_shape(c, NEAR, traffic.take_slot(), set.cascade[c], tile_x, tile_y);
            traffic.command(traffic.end_command(c));
        end
        cycles(200);
        next = traffic.random_set();
        commit(next);
        u_drain.mode = u_drain.ALWAYS;
        for (int c = 2; c < 4; c++) begin
            traffic.random_tile(set.cascade[c], tile_x, tile_y);
            traffic.command(traffic.tile_command(c, tile_x, tile_y, 1'b1));
            traffic.record_shape(c, NEAR, traffic.take_slot(), set.cascade[c], tile_x, tile_y);
            traffic.command(traffic.end_command(c));
        end
        wait_drained();
        set = next;
        traffic.probe_tiles(1'b1);
        wait_drained();

        // (c) replay when rst_n ends previous preset_n
        next = traffic.random_set();
        commit(next);
        rst_n = 1'b0;
        #(7.3);
        preset_n = 1'b0;
        #(RESET_MIN_NS);
        rst_n = 1'b1;
        #(100.0);
        preset_n = 1'b1;
        wait_config();
        set = default_set();
        check_registers();
        traffic.probe_tiles(1'b0);
        wait_drained();
        traffic.probe_tiles(1'b1);
        wait_drained();

        // (c) preset_n pulsing during the replay: the set loaded is the committed one or the reset values
        for (int k = 0; k < 6; k++) begin
            next = traffic.random_set();
            commit(next);
            core_reset();
            #(real'(k) * 15.0 + real'(random.range(0, 100)) / 10.0);
            preset_n = 1'b0;
            #(RESET_MIN_NS);
            preset_n = 1'b1;
            wait_config();
            traffic.probe_tiles(1'b0);
            wait_drained();
            set = traffic.random_set();
            commit(set);
            traffic.probe_tiles(1'b1);
            wait_drained();
        end

        // (d) more than 1,024 triangles in one tile; each slot is written again as soon as its record is sent
        u_drain.mode = u_drain.ALWAYS;
        tile_x = 0;
        tile_y = 0;
        traffic.random_tile(set.cascade[0], tile_x, tile_y);
        traffic.command(traffic.tile_command(0, tile_x, tile_y, 1'b0));
        count = 1100;
        void'($value$plusargs("many=%d", count));
        for (int k = 0; k < count; k++) begin
            ring = k < count - 64 ? 1024 : 4;
            slot = k % ring;
            traffic.random_depths(z);
            number = traffic.put_triangle(traffic.box_triangle(slot, set.cascade[0], tile_x, tile_y, random.range(0, 7),
                                               random.range(0, 7), 1, 1, z),
                                  k >= ring ? named[slot] : 0);
            named[slot] = u_binner.stream.push_command(traffic.record_command(0, slot), number);
            throttle(64);
        end
        traffic.command(traffic.end_command(0));
        wait_drained();
    endtask

    // ------------------------------------------------------------------
    // A tile whose last block is row 0 (run with SAMPLES = 4)
    // ------------------------------------------------------------------
    task automatic test_row0();
        config_set_t set;
        int tile_x;
        int tile_y;
        int slot;
        longint z [3];

        power_up();
        set = traffic.random_set();
        commit(set);
        u_drain.mode = u_drain.ALWAYS;
        for (int k = 0; k < 6; k++) begin
            for (int c = 0; c < 4; c++) begin
                traffic.random_tile(set.cascade[c], tile_x, tile_y);
                traffic.command(traffic.tile_command(c, tile_x, tile_y, k == 0));
                traffic.record_shape(c, COVER, traffic.take_slot(), set.cascade[c], tile_x, tile_y);
                slot = traffic.take_slot();
                z[0] = random.range(0, 1000);
                z[1] = random.range(0, 1000);
                z[2] = random.range(0, 1000);
                traffic.slot_written[slot] = traffic.put_triangle(traffic.box_triangle(slot, set.cascade[c], tile_x, tile_y, 0, 0, 1, 1,
                                                               z));
                traffic.command(traffic.record_command(c, slot), traffic.slot_written[slot]);
                traffic.command(traffic.end_command(c));
            end
            if (k % 2 == 1)
                wait_drained();
        end
        wait_drained();
    endtask

    // ------------------------------------------------------------------
    // Corner cases: reciprocal rounding, the whole step range, a stalled
    // fetch with its slot named again, a full shadow list, newer RECORDs
    // of a waiting triangle's slot on every shadow entry, a full tile
    // queue, a pending set through preset_n, the counters after rst_n, and
    // a depth that clamps at the tile origin
    // ------------------------------------------------------------------

    // Normalized areas whose quotient 2^32 / m lies within 8 of an integer, and 2^15
    function automatic void close_quotients(ref int areas [$]);
        longint remainder;
        areas.delete();
        for (longint m = 'h8000; m < 'h10000; m++) begin
            remainder = (64'd1 << 32) % m;
            if (m == 'h8000 || remainder < 8 || m - remainder <= 8)
                areas.push_back(int'(m));
        end
    endfunction

    // A steep triangle with area 2m, so that its normalized area is m; vertex 1 sits
    // one unit off the first edge to reach every area with small integer sides
    function automatic logic [255:0] area_triangle(int slot, cascade_config_t cfg, int tile_x, int tile_y, int m);
        longint x [3];
        longint y [3];
        longint z [3];
        longint area = 2 * longint'(m);
        longint width = longint'($ceil($sqrt(real'(area))));
        longint height = (area + width - 1) / width;
        x[0] = traffic.to_light(32.0 * tile_x + 2.0, cfg.ox, cfg.step);
        y[0] = traffic.to_light(32.0 * tile_y + 2.0, cfg.oy, cfg.step);
        x[1] = x[0] + width;
        y[1] = y[0] + 1;
        x[2] = x[0] + width * height - area;
        y[2] = y[0] + height;
        z[0] = random.range('h200000, 'h400000);
        z[1] = z[0] + random.range('h100000, 'h200000);
        z[2] = z[0] + random.range(-'h80000, 'h80000);
        return traffic.word_from_light(slot, x, y, z);
    endfunction

    // Each cascade gets a step from its own quarter of the range, with origins that keep some tiles in reach
    function automatic config_set_t wide_step_set(int rotation);
        config_set_t set = traffic.random_set();
        int low [4] = '{'h800, 'h1000, 'h2000, 'h6000};
        int high [4] = '{'hFFF, 'h1FFF, 'h5FFF, 'hFFFF};
        for (int c = 0; c < 4; c++) begin
            int band = (c + rotation) % 4;
            set.cascade[c].step = random.range(low[band], high[band]);
            set.cascade[c].inv_step = ((64'd1 << 25) / set.cascade[c].step + 1) / 2;
            set.cascade[c].ox = random.range(-31000, -29500);
            set.cascade[c].oy = random.range(-31000, -29500);
        end
        return set;
    endfunction

    task automatic test_corners();
        config_set_t set;
        config_set_t next;
        int areas [$];
        int slot;
        int tile_x;
        int tile_y;
        int c;
        int gap = 300;
        int first_tile;
        longint number;
        longint start_cycle [4];
        longint last_cycle [4];
        longint z [3];
        logic [31:0] eval [4];
        logic [31:0] span [4];
        logic [31:0] status;
        bit waited;
        int quiet;
        int shared_slot;
        int ahead [$];
        int behind [$];
        longint old_write;
        longint new_write;
        int other_x;
        int other_y;
        longint filler;

        power_up();
        u_drain.mode = u_drain.ALWAYS;

        // Reciprocal rounding: one steep triangle per tile at sixteen units a sample
        set = traffic.random_set();
        for (int k = 0; k < 4; k++) begin
            set.cascade[k].step = 'h1000;
            set.cascade[k].inv_step = 'h1000;
            set.cascade[k].ox = -30000;
            set.cascade[k].oy = -30000;
        end
        commit(set);
        close_quotients(areas);
        foreach (areas[k]) begin
            c = k % 4;
            tile_x = random.range(2, 60);
            tile_y = random.range(2, 60);
            slot = traffic.take_slot();
            traffic.slot_written[slot] = traffic.put_triangle(area_triangle(slot, set.cascade[c], tile_x, tile_y, areas[k]));
            traffic.command(traffic.tile_command(c, tile_x, tile_y, k < 4));
            traffic.command(traffic.record_command(c, slot), traffic.slot_written[slot]);
            traffic.command(traffic.end_command(c));
            if (k % 8 == 7)
                wait_drained();
        end
        wait_drained();

        // Steps from 8 to 255 units a sample, every cascade in every quarter of the range
        for (int pass = 0; pass < 4; pass++) begin
            set = wide_step_set(pass);
            commit(set);
            traffic.random_pass(set, 2, 6, 1'b0);
            wait_drained();
        end

        // Twenty triangles in a row each wait for the fetch of an older RECORD of their
        // slot, held back by a 16-block record ahead of it, and each slot is named again
        // after its triangle. Nine records fill the pipeline first, so that two rounds a
        // cascade put the older RECORDs in every shadow entry, odd ones and even ones.
        for (int k = 0; k < 8; k++) begin
            int renamed [20];
            longint written [20];
            longint far [3];
            c = k / 2;
            set.cascade[c] = sb.applied[c];
            traffic.random_tile(set.cascade[c], tile_x, tile_y);
            z = '{5, 5, 5};
            for (int r = 0; r < 20; r++) begin
                renamed[r] = traffic.take_slot();
                written[r] = traffic.put_triangle(traffic.box_triangle(renamed[r], set.cascade[c], tile_x, tile_y,
                                                                       r % 8, r / 8, 1, 1, z));
            end
            traffic.command(traffic.tile_command(c, tile_x, tile_y, 1'b0), written[19]);
            for (int r = 0; r < 29; r++) begin
                if (r >= 9)
                    traffic.command(traffic.record_command(c, renamed[r - 9]), written[r - 9]);
                slot = traffic.take_slot();
                far = '{random.range('h800000, 'hFFFFFF), random.range('h800000, 'hFFFFFF), random.range('h800000, 'hFFFFFF)};
                number = traffic.put_triangle(traffic.box_triangle(slot, set.cascade[c], tile_x, tile_y, 2, 2, 4, 4, far),
                                              u_binner.stream.commands_queued);
                traffic.command(traffic.record_command(c, slot), number);
            end
            for (int r = 0; r < 20; r++)
                written[r] = traffic.put_triangle(traffic.box_triangle(renamed[r], set.cascade[c], tile_x, tile_y,
                                                                       r % 8, 4 + r / 8, 1, 1, z),
                                                  u_binner.stream.commands_queued);
            for (int r = 0; r < 20; r++)
                traffic.command(traffic.record_command(c, renamed[r]), written[r]);
            traffic.command(traffic.end_command(c));
            wait_drained();
        end

        // Cascade 1's shadow list fills. Its first fetch names a slot whose rewrite waits at
        // setup for cascade 0's older RECORD of it, and cascade 0 is held by a stopped drain
        // with both buffers full, so 45 more RECORDs of cascade 1 pile up until the shadow
        // count, not the command FIFO, takes cmd_ready down.
        u_drain.mode = u_drain.STOPPED;
        for (int k = 0; k < 2; k++)
            set.cascade[k] = sb.applied[k];
        for (int t = 0; t < 2; t++)
            traffic.shaped_tile(0, set.cascade[0], 1'b0, '{BOX});
        traffic.random_tile(set.cascade[0], tile_x, tile_y);
        traffic.random_tile(set.cascade[1], other_x, other_y);
        shared_slot = traffic.take_slot();
        old_write = traffic.put_triangle(traffic.shaped_triangle(TINY, shared_slot, set.cascade[0], tile_x, tile_y));
        for (int r = 0; r < 34; r++) begin
            ahead.push_back(traffic.take_slot());
            void'(traffic.put_triangle(traffic.shaped_triangle(BOX, ahead[r], set.cascade[0], tile_x, tile_y)));
        end
        for (int r = 0; r < 45; r++) begin
            behind.push_back(traffic.take_slot());
            void'(traffic.put_triangle(traffic.shaped_triangle(TINY, behind[r], set.cascade[1], other_x, other_y)));
        end
        traffic.command(traffic.tile_command(0, tile_x, tile_y, 1'b0));
        foreach (ahead[r])
            traffic.command(traffic.record_command(0, ahead[r]), traffic.slot_written[ahead[r]]);
        traffic.command(traffic.record_command(0, shared_slot), old_write);
        traffic.command(traffic.end_command(0));
        new_write = traffic.put_triangle(traffic.shaped_triangle(BOX, shared_slot, set.cascade[1], other_x, other_y),
                                         u_binner.stream.commands_queued);
        traffic.command(traffic.tile_command(1, other_x, other_y, 1'b0));
        traffic.command(traffic.record_command(1, shared_slot), new_write);
        foreach (behind[r])
            traffic.command(traffic.record_command(1, behind[r]), traffic.slot_written[behind[r]]);
        traffic.command(traffic.end_command(1));
        cycles(1500);
        u_drain.mode = u_drain.ALWAYS;
        wait_drained();

        // A triangle waits at the entry register for an older RECORD of its slot in a stalled
        // cascade, while forty newer RECORDs of the slot, in the next tile, queue behind it and
        // pass through most shadow entries before the older is granted. A newer one granted
        // before the rewrite draws the old triangle's nearer depth. Each round pushes 84
        // RECORDs, so the three rounds of a cascade start a third of the list apart.
        for (int k = 0; k < 12; k++) begin
            c = k / 3;
            set.cascade[c] = sb.applied[c];
            u_drain.mode = u_drain.STOPPED;
            for (int t = 0; t < 2; t++)
                traffic.shaped_tile(c, set.cascade[c], 1'b0, '{BOX});
            traffic.random_tile(set.cascade[c], tile_x, tile_y);
            traffic.command(traffic.tile_command(c, tile_x, tile_y, 1'b0));
            for (int r = 0; r < 40; r++)
                traffic.record_shape(c, TINY, traffic.take_slot(), set.cascade[c], tile_x, tile_y);
            traffic.random_tile(set.cascade[c], other_x, other_y);
            shared_slot = traffic.take_slot();
            z = '{3, 3, 3};
            old_write = traffic.put_triangle(traffic.box_triangle(shared_slot, set.cascade[c], other_x, other_y, 1, 1, 1, 1,
                                                                  z), u_binner.stream.commands_queued);
            traffic.command(traffic.record_command(c, shared_slot), old_write);
            slot = traffic.take_slot();
            number = traffic.put_triangle(traffic.shaped_triangle(TINY, slot, set.cascade[c], tile_x, tile_y),
                                          u_binner.stream.commands_queued);
            filler = traffic.put_command(traffic.record_command(c, slot), number);
            traffic.command(traffic.end_command(c));
            z = '{7, 7, 7};
            new_write = traffic.put_triangle(traffic.box_triangle(shared_slot, set.cascade[c], other_x, other_y, 6, 6, 1,
                                                                  1, z), filler);
            traffic.command(traffic.tile_command(c, other_x, other_y, 1'b0));
            for (int r = 0; r < 40; r++)
                traffic.command(traffic.record_command(c, shared_slot), new_write);
            traffic.command(traffic.end_command(c));
            cycles(600);
            u_drain.mode = u_drain.ALWAYS;
            wait_drained();
        end

        // Sixteen tiles in every cascade behind a stopped drain: the two buffers, the raster,
        // the transform stages and the tile queue fill, and the rest wait as commands
        u_drain.mode = u_drain.STOPPED;
        for (int t = 0; t < 16; t++)
            for (int k = 0; k < 4; k++) begin
                set.cascade[k] = sb.applied[k];
                traffic.random_tile(set.cascade[k], tile_x, tile_y);
                traffic.command(traffic.tile_command(k, tile_x, tile_y, 1'b0));
                if (t % 4 == 0)
                    traffic.record_shape(k, BOX, traffic.take_slot(), set.cascade[k], tile_x, tile_y);
                traffic.command(traffic.end_command(k));
            end
        cycles(600);
        u_drain.mode = u_drain.ALWAYS;
        wait_drained();

        // A set committed after the pass has started everywhere stays pending through preset_n
        set = traffic.random_set();
        commit(set);
        traffic.probe_tiles(1'b1);
        wait_drained();
        next = traffic.random_set();
        commit(next);
        apb_reset();
        check_registers();
        traffic.probe_tiles(1'b1);
        wait_drained();

        // STATUS.core_wait after rst_n: set until the set has loaded, then clear for good.
        // Reads start at three phases, so that one samples each pclk cycle after the release.
        for (int phase = 0; phase < 3; phase++) begin
            fork
                core_reset();
                begin
                    @(negedge rst_n);
                    pclk_cycles(phase);
                    waited = 0;
                    quiet = 0;
                    for (int poll = 0; poll < 300 && quiet < 8; poll++) begin
                        read(STATUS, status);
                        if (status[1] === 1'b1) begin
                            if (waited && quiet > 0)
                                sb.error($sformatf("STATUS.core_wait set again %0d reads after it cleared", quiet));
                            waited = 1;
                            quiet = 0;
                        end else if (waited) begin
                            quiet++;
                        end
                    end
                end
            join
            wait_config();
        end

        // Counters since that rst_n: three cascades draw, then after a gap all four
        first_tile = drained.size();
        for (int k = 1; k < 4; k++) begin
            start_cycle[k] = cycle;
            traffic.shaped_tile(k, sb.applied[k], 1'b0, '{COVER, BOX});
        end
        wait_drained();
        cycles(gap);
        start_cycle[0] = cycle;
        for (int k = 0; k < 4; k++)
            traffic.shaped_tile(k, sb.applied[k], 1'b0, '{COVER});
        wait_drained();
        for (int t = first_tile; t < drained.size(); t++)
            last_cycle[drained[t].cascade] = drained[t].last_cycle;
        snapshot();
        for (int k = 0; k < 4; k++) begin
            read('h100 + 8 * k, eval[k]);
            read('h104 + 8 * k, span[k]);
            if (eval[k] != sb.blocks[k] * 16 / SAMPLES)
                sb.error($sformatf("EVAL[%0d] %0d, expected %0d", k, eval[k], sb.blocks[k] * 16 / SAMPLES));
            if (span[k] > last_cycle[k] - start_cycle[k])
                sb.error($sformatf("SPAN[%0d] %0d, longer than the %0d cycles from its first command to its last beat",
                                   k, span[k], last_cycle[k] - start_cycle[k]));
            if (k != 0 && span[k] < eval[k] + gap)
                sb.error($sformatf("SPAN[%0d] %0d with EVAL %0d, missing the %0d idle cycles", k, span[k], eval[k],
                                   gap));
        end

        // A sliver in the far corner of light space, drawn in tile (0, 0) at the widest step,
        // so that the depth at the tile origin clamps both ways
        set = traffic.random_set();
        for (int k = 0; k < 4; k++) begin
            set.cascade[k].step = 'hFFFF;
            set.cascade[k].inv_step = ((64'd1 << 25) / 'hFFFF + 1) / 2;
            set.cascade[k].ox = -32768;
            set.cascade[k].oy = -32768;
        end
        commit(set);
        for (int k = 0; k < 8; k++) begin
            longint x [3] = '{32767 - 2 * (k / 4), 32766, 32767};
            longint y [3] = '{32767, 32767, 32766};
            z = k < 4 ? '{0, 'hFFFFFF, 'hFFFFFF} : '{'hFFFFFF, 0, 0};
            slot = traffic.take_slot();
            traffic.slot_written[slot] = traffic.put_triangle(traffic.word_from_light(slot, x, y, z));
            traffic.command(traffic.tile_command(k % 4, 0, 0, k < 4));
            traffic.command(traffic.record_command(k % 4, slot), traffic.slot_written[slot]);
            traffic.command(traffic.end_command(k % 4));
        end
        wait_drained();
    endtask

    // ------------------------------------------------------------------
    // Pass starts of one cascade back to back: its last start of pass p, then
    // its first start of pass p+1, which ends the open tile
    // ------------------------------------------------------------------
    task automatic test_passes();
        config_set_t set;
        config_set_t next;
        int tile_x;
        int tile_y;
        int last;

        power_up();
        set = traffic.random_set();
        commit(set);
        for (int round = 0; round < 8; round++) begin
            last = (round + random.range(0, 3)) % 4;

            // pass p in every cascade but one
            for (int c = 0; c < 4; c++) begin
                if (c != last) begin
                    traffic.random_tile(set.cascade[c], tile_x, tile_y);
                    traffic.command(traffic.tile_command(c, tile_x, tile_y, 1'b1));
                    traffic.record_shape(c, NEAR, traffic.take_slot(), set.cascade[c], tile_x, tile_y);
                    traffic.command(traffic.end_command(c));
                end
            end
            wait_drained();

            // a commit that ends before pass p+1 starts, so pass p+1 takes it
            next = traffic.random_set();
            commit(next);

            // the last start of pass p and the same cascade's start of pass p+1 in the next cycle
            traffic.random_tile(set.cascade[last], tile_x, tile_y);
            traffic.command(traffic.tile_command(last, tile_x, tile_y, 1'b1));
            traffic.random_tile(next.cascade[last], tile_x, tile_y);
            traffic.command(traffic.tile_command(last, tile_x, tile_y, 1'b1));
            traffic.record_shape(last, NEAR, traffic.take_slot(), next.cascade[last], tile_x, tile_y);
            traffic.command(traffic.end_command(last));
            for (int c = 0; c < 4; c++) begin
                if (c != last) begin
                    traffic.random_tile(next.cascade[c], tile_x, tile_y);
                    traffic.command(traffic.tile_command(c, tile_x, tile_y, 1'b1));
                    traffic.record_shape(c, NEAR, traffic.take_slot(), next.cascade[c], tile_x, tile_y);
                    traffic.command(traffic.end_command(c));
                end
            end
            wait_drained();
            set = next;
        end
    endtask

    `include "cve_tb_status.sv"

    // Test selection
    initial begin
        #0;
        $display("test %s seed %0d period %0.3f ns SAMPLES %0d", test_name, seed, period_ns, SAMPLES);
        case (test_name)
            "rules": u_rules.run();
            "workload": test_workload();
            "random": test_random();
            "hazard": test_hazard();
            "reset": test_reset();
            "review": test_review();
            "second": test_second();
            "row0": test_row0();
            "corners": test_corners();
            "status": test_status();
            "passes": test_passes();
            default: sb.error($sformatf("unknown test %s", test_name));
        endcase
        wait_drained();
        finish_run();
    end

endmodule
