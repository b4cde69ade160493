// Control outputs of cve_top and its partitions after resets of the minimum length
`timescale 1ns/1ps

module cve_reset_x_tb;

    localparam real CLK_PERIOD_NS  = 0.740;
    localparam real PCLK_PERIOD_NS = 10.0;

    // Minimum lengths: 40 ns for either reset, and 16 clk cycles for rst_n
    localparam real RESET_NS = 40.0;
    localparam int  RESET_CYCLES = 16;
    localparam real CORE_RESET_NS = RESET_NS > RESET_CYCLES * CLK_PERIOD_NS ? RESET_NS : RESET_CYCLES * CLK_PERIOD_NS;

    // 600 clk cycles are 44 pclk cycles, enough for the synchronizers, the
    // reset pipeline and the configuration load after rst_n
    localparam int SETTLE_CYCLES = 600;

    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n = 1'b1;
    logic preset_n = 1'b1;

    logic         tri_ready;
    logic         cmd_ready;
    logic         drain_valid;
    logic [255:0] drain_data;
    logic [1:0]   drain_cascade;
    logic         drain_last;
    logic [31:0]  apb_rdata;
    logic         apb_ready;
    logic         apb_slverr;
    logic [39:0]  scan_out;
    logic         apb_sel = 1'b0;
    logic         apb_enable = 1'b0;
    logic [11:0]  apb_addr = 12'd0;

    cve_top dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .pclk          (pclk),
        .preset_n      (preset_n),
        .tri_valid     (1'b0),
        .tri_ready     (tri_ready),
        .tri_data      (256'd0),
        .cmd_valid     (1'b0),
        .cmd_ready     (cmd_ready),
        .cmd_data      (64'd0),
        .drain_valid   (drain_valid),
        .drain_ready   (1'b1),
        .drain_data    (drain_data),
        .drain_cascade (drain_cascade),
        .drain_last    (drain_last),
        .apb_sel       (apb_sel),
        .apb_enable    (apb_enable),
        .apb_write     (1'b0),
        .apb_addr      (apb_addr),
        .apb_wdata     (32'd0),
        .apb_rdata     (apb_rdata),
        .apb_ready     (apb_ready),
        .apb_slverr    (apb_slverr),
        .scan_en       (1'b0),
        .scan_in       (40'd0),
        .scan_out      (scan_out)
    );

    // control outputs
    localparam string TOP_NAMES[8] = '{"tri_ready", "cmd_ready", "drain_valid", "drain_last",
        "drain_cascade[1]", "drain_cascade[0]", "apb_ready", "apb_slverr"};
    localparam string PARTITION_NAMES[6] = '{"tcmd_ready", "fetch_valid", "tile_valid", "tile_last",
        "stat_eval", "stat_busy"};

    wire [7:0] top_controls = {tri_ready, cmd_ready, drain_valid, drain_last, drain_cascade,
        apb_ready, apb_slverr};
    wire [5:0] partition_controls [4];

    assign partition_controls[0] = {dut.u_cascade0.tcmd_ready, dut.u_cascade0.fetch_valid,
        dut.u_cascade0.tile_valid, dut.u_cascade0.tile_last, dut.u_cascade0.stat_eval, dut.u_cascade0.stat_busy};
    assign partition_controls[1] = {dut.u_cascade1.tcmd_ready, dut.u_cascade1.fetch_valid,
        dut.u_cascade1.tile_valid, dut.u_cascade1.tile_last, dut.u_cascade1.stat_eval, dut.u_cascade1.stat_busy};
    assign partition_controls[2] = {dut.u_cascade2.tcmd_ready, dut.u_cascade2.fetch_valid,
        dut.u_cascade2.tile_valid, dut.u_cascade2.tile_last, dut.u_cascade2.stat_eval, dut.u_cascade2.stat_busy};
    assign partition_controls[3] = {dut.u_cascade3.tcmd_ready, dut.u_cascade3.fetch_valid,
        dut.u_cascade3.tile_valid, dut.u_cascade3.tile_last, dut.u_cascade3.stat_eval, dut.u_cascade3.stat_busy};

    int failures = 0;
    bit checking = 1'b0;
    string phase = "power-up";

    function automatic string unknown_controls();
        automatic string found = "";
        for (int bit_index = 0; bit_index < 8; bit_index++)
            if ($isunknown(top_controls[7 - bit_index]))
                found = {found, " ", TOP_NAMES[bit_index]};
        for (int cascade = 0; cascade < 4; cascade++)
            for (int bit_index = 0; bit_index < 6; bit_index++)
                if ($isunknown(partition_controls[cascade][5 - bit_index]))
                    found = {found, $sformatf(" u_cascade%0d.%s", cascade, PARTITION_NAMES[bit_index])};
        return found;
    endfunction

    task automatic fail(string message);
        failures++;
        if (failures <= 20)
            $display("reset_x: %s at %0.3f ns: %s", phase, $realtime, message);
    endtask

    // clocks, pclk at an offset that moves with the seed
    int seed = 1;
    initial begin
        void'($value$plusargs("seed=%d", seed));
        fork
            forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
            begin
                #(PCLK_PERIOD_NS * ((seed * 37) % 100) / 100.0);
                forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
            end
        join_none
    end

    // checks, away from the active edges
    always @(negedge clk) begin
        if (checking) begin
            automatic string unknown = unknown_controls();
            if (unknown != "")
                fail({"unknown:", unknown});
        end
        if (!rst_n && (tri_ready !== 1'b0 || cmd_ready !== 1'b0 || drain_valid !== 1'b0))
            fail($sformatf("rst_n asserted but tri_ready %b cmd_ready %b drain_valid %b",
                tri_ready, cmd_ready, drain_valid));
    end

    always @(negedge pclk) begin
        if (!preset_n && apb_ready !== 1'b0)
            fail($sformatf("preset_n asserted but apb_ready %b", apb_ready));
    end

    // APB read of STATUS
    task automatic read_status(output logic [31:0] status);
        @(posedge pclk);
        apb_sel  <= 1'b1;
        apb_addr <= 12'h004;
        @(posedge pclk);
        apb_enable <= 1'b1;
        do
            @(posedge pclk);
        while (apb_ready !== 1'b1);
        status = apb_rdata;
        apb_sel    <= 1'b0;
        apb_enable <= 1'b0;
    endtask

    // Each reset is asserted a third of the way into a clk cycle, so that
    // the synchronizers see it asynchronously.
    task automatic reset_pulse(bit core, bit apb);
        logic [31:0] status;
        checking = 1'b0;
        @(posedge clk);
        #(CLK_PERIOD_NS / 3.0);
        if (core)
            rst_n = 1'b0;
        if (apb)
            preset_n = 1'b0;
        #(core ? CORE_RESET_NS : RESET_NS);
        rst_n = 1'b1;
        preset_n = 1'b1;
        checking = 1'b1;
        repeat (SETTLE_CYCLES) @(posedge clk);
        read_status(status);
        if (status[1] !== 1'b0)
            fail($sformatf("STATUS %h: the core still waits for its configuration", status));
        if (drain_valid !== 1'b0)
            fail($sformatf("drain_valid %b with nothing to drain", drain_valid));
    endtask

    initial begin
        repeat (4) @(posedge clk);

        phase = "both resets";
        reset_pulse(1, 1);

        phase = "rst_n alone";
        reset_pulse(1, 0);

        phase = "preset_n alone";
        reset_pulse(0, 1);

        if (failures) begin
            $display("reset_x FAIL: %0d checks failed", failures);
            $error("reset_x failed");
        end else begin
            $display("reset_x PASS");
        end
        $finish;
    end

endmodule
