// Test rules: command grammar, partition status, crossing and reset latencies
`timescale 1ns/1ps

module cve_tb_rules;

    import cve_ref_model::*;
    import cve_tb_scoreboard::*;
    import cve_tb_stimulus::*;

    localparam int CTRL = 'h000;
    localparam int STATUS = 'h004;

    // Windows in which every cascade holds a tile, or none holds work
    bit expect_busy = 0;
    bit expect_idle = 0;
    int busy_checked = 0;
    int idle_checked = 0;

    // The partition's stat_busy is no port of the top in release 1.0, and the top's mutation
    // runs simulate a netlist without it, so only the partition's bench checks it.
`ifdef CVE_PARTITION_STATUS
    logic [3:0] stat_busy;

    assign stat_busy = {cve_tb.dut.u_cascade3.stat_busy, cve_tb.dut.u_cascade2.stat_busy,
                        cve_tb.dut.u_cascade1.stat_busy, cve_tb.dut.u_cascade0.stat_busy};

    always @(posedge cve_tb.clk) begin
        if (expect_busy) begin
            busy_checked++;
            if (stat_busy !== 4'b1111)
                cve_tb.sb.error($sformatf("stat_busy %b while every cascade holds a tile", stat_busy));
        end
        if (expect_idle) begin
            idle_checked++;
            if (stat_busy !== 4'b0000)
                cve_tb.sb.error($sformatf("stat_busy %b while no cascade holds work", stat_busy));
        end
    end
`endif

    task automatic idle_window(int length);
        expect_idle = 1;
        cve_tb.cycles(length);
        expect_idle = 0;
    endtask

    // The first two STATUS reads after a CTRL write end at the third and sixth pclk
    // edges after its access phase, within the transfer's shortest length.
    task automatic timed_commit(config_set_t set);
        logic [31:0] first;
        logic [31:0] second;
        cve_tb.write_set(set);
        cve_tb.write(CTRL, 32'h1);
        cve_tb.read(STATUS, first);
        cve_tb.read(STATUS, second);
        if (first[0] !== 1'b1 || second[0] !== 1'b1)
            cve_tb.sb.error($sformatf("STATUS.busy %b then %b in the reads that end 3 and 6 pclk edges after the commit",
                                      first[0], second[0]));
        cve_tb.wait_transfer();
        cve_tb.sb.commit_landed();
    endtask

    // rst_n rises 3 ns after a pclk edge, and a STATUS read ends at the fifth edge after it
    task automatic timed_core_reset(real offset_ns);
        logic [31:0] status;
        @(posedge cve_tb.pclk);
        #(offset_ns);
        cve_tb.rst_n = 1'b0;
        #(50.0 - offset_ns + 3.0);
        cve_tb.rst_n = 1'b1;
        repeat (2) @(posedge cve_tb.pclk);
        #1;
        cve_tb.read(STATUS, status);
        if (status[1] !== 1'b1)
            cve_tb.sb.error($sformatf("STATUS.core_wait %b in the read that ends at the fifth pclk edge after rst_n",
                                      status[1]));
        cve_tb.wait_config();
    endtask

    // Stray RECORD, END and kind-3 commands around one tile in every cascade
    task automatic stray_tiles(config_set_t set, bit pass_start);
        int slot;
        int tile_x;
        int tile_y;
        for (int c = 0; c < 4; c++) begin
            cve_tb.traffic.command(cve_tb.traffic.end_command(c));
            slot = cve_tb.traffic.take_slot();
            void'(cve_tb.traffic.put_triangle(cve_tb.traffic.shaped_triangle(BOX, slot, set.cascade[c], 8, 8)));
            cve_tb.traffic.command(cve_tb.traffic.record_command(c, slot), cve_tb.traffic.slot_written[slot]);
            cve_tb.traffic.command(cve_tb.traffic.reserved_command(c));
            cve_tb.traffic.random_tile(set.cascade[c], tile_x, tile_y);
            cve_tb.traffic.command(cve_tb.traffic.tile_command(c, tile_x, tile_y, pass_start));
            cve_tb.traffic.record_shape(c, BOX, cve_tb.traffic.take_slot(), set.cascade[c], tile_x, tile_y);
            cve_tb.traffic.command(cve_tb.traffic.end_command(c));
        end
    endtask

    task automatic run();
        config_set_t set;

        cve_tb.power_up();
        cve_tb.u_drain.mode = cve_tb.u_drain.ALWAYS;
        set = cve_tb.traffic.random_set();
        timed_commit(set);
        idle_window(200);

        // Two tiles a cascade behind a stopped drain, so each holds both buffers
        cve_tb.u_drain.mode = cve_tb.u_drain.STOPPED;
        stray_tiles(set, 1'b1);
        stray_tiles(set, 1'b0);
        while (!cve_tb.u_binner.idle())
            @(posedge cve_tb.clk);
        cve_tb.cycles(100);
        expect_busy = 1;
        cve_tb.cycles(300);
        expect_busy = 0;
        cve_tb.u_drain.mode = cve_tb.u_drain.ALWAYS;
        cve_tb.wait_drained();
        cve_tb.cycles(4);
        idle_window(200);

        // Strays again behind a running drain, in the same pass
        stray_tiles(set, 1'b0);
        cve_tb.wait_drained();

        for (int k = 0; k < 3; k++) begin
            set = cve_tb.traffic.random_set();
            timed_commit(set);
            cve_tb.traffic.probe_tiles(1'b1);
            cve_tb.wait_drained();
        end

        for (int k = 0; k < 3; k++) begin
            timed_core_reset(1.0 + 3.0 * k);
            cve_tb.traffic.probe_tiles(1'b1);
            cve_tb.wait_drained();
        end
        cve_tb.cycles(4);
        idle_window(100);

`ifdef CVE_PARTITION_STATUS
        if (busy_checked == 0 || idle_checked == 0)
            cve_tb.sb.error($sformatf("stat_busy checked in %0d busy and %0d idle cycles", busy_checked, idle_checked));
`endif
    endtask

endmodule
