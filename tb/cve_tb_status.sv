    // Cascade status, STATUS bits 7:4. Included in cve_tb.
    //
    // The bench may not look inside the engine, so each cascade's stat_busy level is known
    // from its ports alone, as a window of clk cycles in which it may change. A command can
    // reach its cascade in the cycle after its acceptance, and within STATUS_RISE_MAX cycles
    // when nothing is queued ahead of it. The partition hands its beats to the drain port
    // through at most STATUS_DRAIN_AHEAD beats of buffering, so it still holds a tile while
    // the port shows a beat up to 95 - STATUS_DRAIN_AHEAD - 1, and its level has fallen
    // STATUS_FALL_MAX cycles after the tile's last beat. These three bounds are the bench's,
    // not the interface's.
    localparam int STATUS_RISE_MAX = 16;
    localparam int STATUS_DRAIN_AHEAD = 4;
    localparam int STATUS_FALL_MAX = 4;

    // Levels as masks: bit 0 set when the level can be 0, bit 1 when it can be 1
    localparam logic [1:0] LEVEL_LOW = 2'b01;
    localparam logic [1:0] LEVEL_HIGH = 2'b10;
    localparam logic [1:0] LEVEL_EITHER = 2'b11;

    // Read bins by the pclk edge at which the read ends, counted from the change window
    localparam int BIN_OLD1 = 0;
    localparam int BIN_OLD2 = 1;
    localparam int BIN_EITHER = 2;
    localparam int BIN_NEW4 = 3;

    // Work given to each cascade, from the ports
    longint status_cycle = 0;
    longint status_tiles [4][$];
    longint status_command_cycle [4] = '{default: -1000};
    longint status_beat_cycle [4] = '{default: -1000};
    longint status_any_command_cycle = -1000;
    longint status_any_beat_cycle = -1000;
    bit status_fresh [4] = '{default: 1'b1};
    int status_port_cascade = -1;
    int status_port_beats = 0;

    // Set by the status test, which keeps every cascade's work small enough that each command
    // reaches its cascade within STATUS_RISE_MAX cycles and no pass start waits
    bit status_exact = 0;
    bit status_flags_checked = 0;

    logic [1:0] status_level [4] = '{default: LEVEL_EITHER};
    logic [1:0] status_window [4] = '{default: LEVEL_EITHER};

    // Crossing model in pclk: the values each stage can hold
    logic [1:0] status_first [4] = '{default: LEVEL_EITHER};
    logic [1:0] status_second [4] = '{default: LEVEL_EITHER};
    logic [1:0] status_history [4][4];
    bit status_core_fell = 0;
    int status_edges_in_reset = 0;
    int status_edges_since_release = 1000;
    int status_edges_settled = 0;

    longint status_reads = 0;
    logic [1:0] status_last_allowed [4];
    longint status_reads_definite = 0;
    int status_bins [4][2][4];
    int status_either_new [4][2];
    int status_reset_reads [4];

    function automatic logic [1:0] status_known_level(int c);
        bit holding = 0;
        bit idle = 0;
        bit port_late = status_port_cascade == c && status_port_beats > 95 - STATUS_DRAIN_AHEAD - 1;
        bit port_early = status_port_cascade == c && status_port_beats > 0 && !port_late;
        if (!rst_n)
            return LEVEL_EITHER;
        if (status_fresh[c])
            return LEVEL_LOW;
        if (port_early)
            holding = 1;
        if (status_exact) begin
            if (status_tiles[c].size() >= 1 && status_cycle >= status_tiles[c][0] + STATUS_RISE_MAX && !port_late)
                holding = 1;
            if (status_tiles[c].size() >= 2 && status_cycle >= status_tiles[c][1] + STATUS_RISE_MAX)
                holding = 1;
            idle = status_tiles[c].size() == 0 && status_cycle >= status_command_cycle[c] + STATUS_RISE_MAX
                   && status_cycle >= status_beat_cycle[c] + STATUS_FALL_MAX;
        end else begin
            idle = status_cycle >= status_any_command_cycle + STATUS_RISE_MAX
                   && status_cycle >= status_any_beat_cycle + STATUS_FALL_MAX;
            for (int k = 0; k < 4; k++)
                if (status_tiles[k].size() != 0)
                    idle = 0;
        end
        if (holding)
            return LEVEL_HIGH;
        if (idle)
            return LEVEL_LOW;
        return LEVEL_EITHER;
    endfunction

    // Work monitor; rst_n drops every tile in flight
    always @(negedge rst_n) begin
        status_core_fell = 1;
        for (int c = 0; c < 4; c++) begin
            status_tiles[c].delete();
            status_fresh[c] = 1;
            status_level[c] = LEVEL_EITHER;
            status_window[c] = LEVEL_EITHER;
        end
        status_port_cascade = -1;
        status_port_beats = 0;
    end

    always @(posedge clk) begin
        int c;
        status_cycle++;
        if (rst_n) begin
            if (cmd_valid && cmd_ready === 1'b1) begin
                c = cmd_data[1:0];
                status_command_cycle[c] = status_cycle;
                status_any_command_cycle = status_cycle;
                status_fresh[c] = 0;
                if (cmd_data[3:2] == 2'd1)
                    status_tiles[c].push_back(status_cycle);
            end
            if (drain_valid === 1'b1 && drain_ready) begin
                c = drain_cascade;
                status_port_cascade = c;
                status_port_beats++;
                status_beat_cycle[c] = status_cycle;
                status_any_beat_cycle = status_cycle;
                if (drain_last === 1'b1) begin
                    if (status_tiles[c].size() > 0)
                        void'(status_tiles[c].pop_front());
                    status_port_cascade = -1;
                    status_port_beats = 0;
                end
            end
        end
        for (int k = 0; k < 4; k++) begin
            status_level[k] = status_known_level(k);
            status_window[k] |= status_level[k];
        end
    end

    // STATUS reads on the bus, then the crossing model's step at this pclk edge
    always @(posedge pclk) begin
        logic [1:0] sampled [4];
        bit first_reset_edge;
        first_reset_edge = status_core_fell && status_edges_in_reset == 0;

        if (preset_n && apb_sel && apb_enable && apb_ready === 1'b1 && !apb_write && apb_addr == 12'(STATUS))
            status_read_checked(apb_rdata, first_reset_edge);

        for (int c = 0; c < 4; c++)
            sampled[c] = status_window[c] | status_level[c];
        for (int c = 0; c < 4; c++) begin
            for (int k = 3; k > 0; k--)
                status_history[c][k] = status_history[c][k - 1];
            status_history[c][0] = sampled[c];
            if (!rst_n || status_core_fell) begin
                if (first_reset_edge) begin
                    status_second[c] = status_first[c] | LEVEL_LOW;
                    status_first[c] = sampled[c] | LEVEL_LOW;
                end else begin
                    status_second[c] = LEVEL_LOW;
                    status_first[c] = LEVEL_LOW;
                end
            end else if (status_edges_since_release < 4) begin
                status_second[c] = status_first[c] | LEVEL_LOW;
                status_first[c] = sampled[c] | LEVEL_LOW;
            end else begin
                status_second[c] = status_first[c];
                status_first[c] = sampled[c];
            end
            status_window[c] = status_level[c];
        end

        if (!rst_n || status_core_fell) begin
            status_edges_in_reset = !rst_n ? status_edges_in_reset + 1 : 0;
            status_edges_since_release = 0;
        end else begin
            status_edges_in_reset = 0;
            status_edges_since_release++;
        end
        status_core_fell = !rst_n && status_core_fell && status_edges_in_reset == 0;
        status_edges_settled = rst_n && !sb.awaiting_config ? status_edges_settled + 1 : 0;
    end

    // One STATUS read ending at this pclk edge: the value of each stage-two model as it stood
    // at the start of the access phase, which is the value held now
    function automatic void status_read_checked(logic [31:0] value, bit first_reset_edge);
        bit definite = 0;
        status_reads++;
        if ($isunknown(value)) begin
            sb.error($sformatf("STATUS read %08h has unknown bits", value));
            return;
        end
        if (value[31:8] != 0 || value[3:2] != 0)
            sb.error($sformatf("STATUS read %08h: bits 31:8 and 3:2 must read 0", value));
        for (int c = 0; c < 4; c++) begin
            logic [1:0] allowed = status_second[c];
            bit level = value[4 + c];
            status_last_allowed[c] = allowed;
            if (!allowed[level])
                sb.error($sformatf("STATUS read %08h: cascade_busy[%0d] %b, expected %0s", value, c, level,
                                   allowed == LEVEL_LOW ? "0" : allowed == LEVEL_HIGH ? "1" : "nothing"));
            if (allowed != LEVEL_EITHER)
                definite = 1;
            if (!rst_n || first_reset_edge || status_edges_since_release < 6)
                status_reset_reads[c]++;
            else
                status_bin_read(c, level);
        end
        if (definite)
            status_reads_definite++;
        if (status_flags_checked) begin
            if (status_edges_in_reset >= 5 && value[1] !== 1'b1)
                sb.error($sformatf("STATUS read %08h with rst_n asserted for %0d pclk edges: core_wait expected",
                                   value, status_edges_in_reset));
            if (status_edges_settled >= 5 && rst_n && !first_reset_edge && value[1] !== 1'b0)
                sb.error($sformatf("STATUS read %08h with the configuration loaded: core_wait expected 0", value));
            if (status_edges_settled >= 10 && rst_n && !first_reset_edge && value[0] !== 1'b0)
                sb.error($sformatf("STATUS read %08h with no transfer in flight: busy expected 0", value));
        end
    endfunction

    // Sorts a read by the pclk edge at which it ends, counted from the change window of
    // cascade c. history[k] is what the first stage could take k + 1 edges ago, and the
    // window now open is what it can take at this edge.
    function automatic void status_bin_read(int c, bit level);
        logic [1:0] now = status_window[c] | status_level[c];
        logic [1:0] last = status_history[c][0];
        logic [1:0] second = status_history[c][1];
        logic [1:0] third = status_history[c][2];
        logic [1:0] fourth = status_history[c][3];
        logic [1:0] prior;
        if (second == LEVEL_EITHER) begin
            prior = third != LEVEL_EITHER ? third : fourth;
            if (prior != LEVEL_EITHER) begin
                status_bins[c][prior == LEVEL_LOW][BIN_EITHER]++;
                if (level == (prior == LEVEL_LOW))
                    status_either_new[c][prior == LEVEL_LOW]++;
            end
        end else if (third == second && last == second && now != second) begin
            status_bins[c][second == LEVEL_LOW][BIN_OLD1]++;
        end else if (third == second && last != second) begin
            status_bins[c][second == LEVEL_LOW][BIN_OLD2]++;
        end else if (third != second) begin
            status_bins[c][second == LEVEL_HIGH][BIN_NEW4]++;
        end
    endfunction

    // ------------------------------------------------------------------
    // Cascade status: each cascade busy and idle alone and together, reads
    // aimed around the crossing's latency, and each reset at its minimum
    // ------------------------------------------------------------------

    bit status_polling = 0;
    bit status_poller_running = 0;

    // Back-to-back STATUS reads, one every three pclk edges
    task automatic status_poll_start();
        status_polling = 1;
        status_poller_running = 1;
        fork
            begin
                logic [31:0] value;
                while (status_polling)
                    read(STATUS, value);
                status_poller_running = 0;
            end
        join_none
    endtask

    task automatic status_poll_stop();
        status_polling = 0;
        wait (!status_poller_running);
    endtask

    task automatic status_after_reads(int count, real offset_ns = 0.0);
        longint seen = status_reads;
        wait (status_reads >= seen + count);
        #(offset_ns);
    endtask

    task automatic status_wait_level(int c, logic [1:0] level, string what, int limit = 4000);
        for (int n = 0; n < limit; n++) begin
            if (status_level[c] == level)
                return;
            @(posedge clk);
        end
        sb.error($sformatf("cascade %0d: %0s not reached in %0d cycles", c, what, limit));
    endtask

    task automatic status_give_tile(int c, bit close = 1);
        int tile_x;
        int tile_y;
        traffic.random_tile(sb.applied[c], tile_x, tile_y);
        traffic.command(traffic.tile_command(c, tile_x, tile_y, 1'b0));
        if (close)
            traffic.command(traffic.end_command(c));
    endtask

    task automatic status_settle(bit [3:0] busy);
        for (int c = 0; c < 4; c++)
            status_wait_level(c, busy[c] ? LEVEL_HIGH : LEVEL_LOW, busy[c] ? "busy" : "idle");
        status_after_reads(4);
    endtask

    // One cascade goes busy at an offset into the read cycle and idle at another
    task automatic status_alone(int c, real rise_ns, real fall_ns);
        u_drain.mode = u_drain.STOPPED;
        status_after_reads(1, rise_ns);
        status_give_tile(c);
        status_settle(4'b1 << c);
        status_after_reads(1, fall_ns);
        u_drain.mode = u_drain.ALWAYS;
        status_settle(4'b0000);
    endtask

    // Each cascade in the given set holds an empty tile behind a stopped drain, given at
    // spread offsets; the drain then takes them in its rotation
    task automatic status_together(bit [3:0] set, real spread_ns, real fall_ns);
        u_drain.mode = u_drain.STOPPED;
        status_after_reads(1);
        for (int c = 0; c < 4; c++)
            if (set[c]) begin
                status_give_tile(c);
                #(real'(random.range(0, int'(spread_ns * 10.0))) / 10.0);
            end
        status_settle(set);
        status_after_reads(1, fall_ns);
        u_drain.mode = u_drain.ALWAYS;
        status_settle(4'b0000);
    endtask

    // Cascade a falls while cascade b rises, within a few pclk cycles of each other
    task automatic status_crossed(int a, int b, real offset_ns);
        u_drain.mode = u_drain.STOPPED;
        status_give_tile(a);
        status_settle(4'b1 << a);
        u_drain.mode = u_drain.ALWAYS;
        while (!(status_port_cascade == a && status_port_beats >= 80))
            @(posedge clk);
        #(offset_ns);
        status_give_tile(b, 1'b0);
        status_settle(4'b1 << b);
        traffic.command(traffic.end_command(b));
        status_settle(4'b0000);
    endtask

    task automatic status_core_reset_trial(real offset_ns, real length_ns);
        u_drain.mode = u_drain.STOPPED;
        status_give_tile(0);
        status_give_tile(1, 1'b0);
        status_give_tile(2);
        status_settle(4'b0111);
        status_after_reads(1, offset_ns);
        rst_n = 1'b0;
        #(length_ns);
        rst_n = 1'b1;
        u_drain.mode = u_drain.ALWAYS;
        wait_config();
        status_after_reads(6);
        status_settle(4'b0000);
        status_give_tile(3);
        status_settle(4'b1000);
        status_settle(4'b0000);
    endtask

    // preset_n while cascade 0 holds an open tile, cascade 2's tile drains and cascade 3 starts one
    task automatic status_apb_reset_trial(real offset_ns);
        u_drain.mode = u_drain.STOPPED;
        status_give_tile(0, 1'b0);
        status_give_tile(2);
        status_settle(4'b0101);
        u_drain.mode = u_drain.ALWAYS;
        while (!(status_port_cascade == 2 && status_port_beats >= 40))
            @(posedge clk);
        #(offset_ns);
        preset_n = 1'b0;
        status_give_tile(3, 1'b0);
        #(RESET_MIN_NS);
        preset_n = 1'b1;
        status_after_reads(1);
        if (status_last_allowed[0] != LEVEL_HIGH || status_last_allowed[3] != LEVEL_HIGH
            || status_last_allowed[1] != LEVEL_LOW)
            sb.error("the first read after preset_n was not one that the bench can judge");
        status_settle(4'b1001);
        traffic.command(traffic.end_command(0));
        traffic.command(traffic.end_command(3));
        status_settle(4'b0000);
        check_registers();
    endtask

    // Both resets overlapping by their minimum, in three orders
    task automatic status_both_trial(int order, real offset_ns);
        real overlap = RESET_MIN_NS;
        u_drain.mode = u_drain.STOPPED;
        status_give_tile(1);
        status_give_tile(3, 1'b0);
        status_settle(4'b1010);
        status_after_reads(1, offset_ns);
        case (order)
            0: begin
                rst_n = 1'b0;
                preset_n = 1'b0;
                #(overlap);
                rst_n = 1'b1;
                preset_n = 1'b1;
            end
            1: begin
                rst_n = 1'b0;
                #(7.0);
                preset_n = 1'b0;
                #(overlap);
                rst_n = 1'b1;
                #(10.0);
                preset_n = 1'b1;
            end
            default: begin
                preset_n = 1'b0;
                #(3.0);
                rst_n = 1'b0;
                #(overlap);
                preset_n = 1'b1;
                #(60.0);
                rst_n = 1'b1;
            end
        endcase
        u_drain.mode = u_drain.ALWAYS;
        wait_config();
        status_after_reads(6);
        status_settle(4'b0000);
        check_registers();
    endtask

    task automatic test_status();
        int steps = 12;
        real cycle_ns = 3.0 * PCLK_PERIOD_NS;
        bit missing = 0;

        void'($value$plusargs("steps=%d", steps));
        power_up();
        u_drain.mode = u_drain.ALWAYS;
        status_exact = 1;
        status_flags_checked = 1;
        status_poll_start();
        status_settle(4'b0000);

        // Each cascade alone, rise and fall swept over the read cycle
        for (int c = 0; c < 4; c++)
            for (int step = 0; step < steps; step++)
                status_alone(c, cycle_ns * step / steps + 0.1 * random.range(0, 7),
                             cycle_ns * ((step + c + 3) % steps) / steps + 0.1 * random.range(0, 7));

        // Together: all four, every pair, and crossing directions
        for (int step = 0; step < 3; step++)
            status_together(4'b1111, 4.0, cycle_ns * step / 3.0);
        for (int a = 0; a < 4; a++)
            for (int b = a + 1; b < 4; b++)
                status_together((4'b1 << a) | (4'b1 << b), 20.0, real'(random.range(0, 299)) / 10.0);
        for (int step = 0; step < 4; step++)
            status_crossed(step, (step + 1 + random.range(0, 2)) % 4, real'(random.range(0, 199)) / 10.0);

        // Random mixes with back-pressure on the drain
        for (int round = 0; round < 6; round++) begin
            bit [3:0] given = '0;
            bit [3:0] left_open = '0;
            u_drain.mode = u_drain.RANDOM;
            u_drain.ready_percent = random.range(20, 90);
            for (int c = 0; c < 4; c++)
                if (random.chance(60)) begin
                    status_give_tile(c);
                    given[c] = 1'b1;
                end
            cycles(random.range(20, 300));
            for (int c = 0; c < 4; c++)
                if (random.chance(50) && !given[c]) begin
                    left_open[c] = random.chance(30);
                    status_give_tile(c, !left_open[c]);
                end
            cycles(random.range(20, 300));
            for (int c = 0; c < 4; c++)
                if (left_open[c])
                    traffic.command(traffic.end_command(c));
            wait_drained();
            status_settle(4'b0000);
        end
        u_drain.mode = u_drain.ALWAYS;

        // rst_n alone at its minimum, then once longer; preset_n alone; both
        for (int step = 0; step < 6; step++)
            status_core_reset_trial(cycle_ns * step / 6.0 + 0.1 * random.range(1, 40), RESET_MIN_NS);
        status_core_reset_trial(0.1 * random.range(1, 99), RESET_MIN_NS + 0.1 * random.range(1, 500));
        for (int step = 0; step < 3; step++)
            status_apb_reset_trial(PCLK_PERIOD_NS * step * 2.0 / 3.0 + 0.1 * random.range(0, 60));
        for (int order = 0; order < 3; order++)
            status_both_trial(order, 0.1 * random.range(0, 299));

        wait_drained();
        status_after_reads(4);
        status_poll_stop();

        $display("STATUS reads %0d, %0d with a bit 7:4 that the bench could judge", status_reads,
                 status_reads_definite);
        for (int c = 0; c < 4; c++)
            for (int rise = 0; rise < 2; rise++) begin
                $display("cascade %0d %0s: edge 1 %0d, edge 2 %0d, either %0d (%0d new), edge 4 %0d; %0d reads near rst_n",
                         c, rise ? "rise" : "fall", status_bins[c][rise][BIN_OLD1], status_bins[c][rise][BIN_OLD2],
                         status_bins[c][rise][BIN_EITHER], status_either_new[c][rise], status_bins[c][rise][BIN_NEW4],
                         status_reset_reads[c]);
                if (status_bins[c][rise][BIN_OLD2] == 0 || status_bins[c][rise][BIN_NEW4] == 0
                    || status_bins[c][rise][BIN_EITHER] == 0)
                    missing = 1;
            end
        if (missing)
            sb.error("some cascade's change was never read at the edge before the latency, at the either edge and at the first edge after it");
        status_exact = 0;
    endtask
