// Tile-command dispatch. Commands are split by cascade into four FIFOs and offered to
// the partitions from one register each. A pass-start TILE carries the pass set on
// cfg_*, and a cascade that has already applied the current set waits there until
// all four have, so that the next pass can fix the pending set. RECORD commands inside
// a tile are also pushed into the crossbar's shadow queues for slot ordering.
module cve_cmd_dispatch (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // command port
    input  wire         cmd_valid,
    input  wire [16:0]  cmd_data,
    output reg          cmd_ready,

    // partitions
    output reg  [3:0]   tcmd_valid,
    input  wire [3:0]   tcmd_ready,
    output reg  [67:0]  tcmd_data,
    output reg  [3:0]   cfg_load,
    output reg  [63:0]  cfg_step,
    output reg  [95:0]  cfg_inv_step,
    output reg  [63:0]  cfg_origin_x,
    output reg  [63:0]  cfg_origin_y,
    output reg  [95:0]  cfg_clear_depth,

    // shadow queues in the crossbar
    output wire [3:0]   shadow_push,
    output wire [9:0]   shadow_slot,
    input  wire [23:0]  shadow_count,

    // configuration from the APB crossing
    input  wire         capture,
    input  wire         capture_commit,
    input  wire [311:0] config_data,
    output reg          config_needed
);

    localparam KIND_RECORD = 2'd0;
    localparam KIND_TILE   = 2'd1;
    localparam KIND_END    = 2'd2;

    // clock gate
    reg         wake;
    reg         in_valid;
    reg  [16:0] in_data;
    reg  [3:0]  applied;
    wire [3:0]  fifo_empty;
    wire        gated_clk;
    wire        work = in_valid | ~(&fifo_empty) | (|tcmd_valid);
    wire        gate_enable = !rst_n | wake | cmd_ready | work | capture | (|cfg_load) | (&applied);

    always @(posedge clk) begin
        wake <= cmd_valid;
    end

    cve_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // input register
    always @(posedge gated_clk) begin
        if (!rst_n)
            in_valid <= 1'b0;
        else
            in_valid <= cmd_valid & cmd_ready;
    end

    always @(posedge gated_clk) begin
        if (cmd_ready)
            in_data <= cmd_data;
    end

    // classify: RECORD and END outside a tile and kind 3 are dropped here
    wire [1:0] in_cascade = in_data[1:0];
    wire [1:0] in_kind    = in_data[3:2];
    reg  [3:0] tile_open;
    wire       in_open    = tile_open[in_cascade];
    wire       in_forward = in_valid & ((in_kind == KIND_TILE) | (in_open & ((in_kind == KIND_RECORD) | (in_kind == KIND_END))));
    wire       in_record  = in_valid & in_open & (in_kind == KIND_RECORD);
    wire [3:0] in_target  = 4'd1 << in_cascade;
    wire [3:0] fifo_push  = in_forward ? in_target : 4'd0;

    always @(posedge gated_clk) begin
        if (!rst_n)
            tile_open <= 4'd0;
        else if (in_valid && (in_kind == KIND_TILE || in_kind == KIND_END))
            tile_open[in_cascade] <= (in_kind == KIND_TILE);
    end

    assign shadow_push = in_record ? in_target : 4'd0;
    assign shadow_slot = in_data[13:4];

    // command FIFOs
    wire [67:0] head_data;
    wire [19:0] fifo_count;
    wire [3:0]  fifo_pop;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_fifo
            cve_fifo #(
                .WIDTH     (17),
                .DEPTH     (16),
                .ADDR_BITS (4)
            ) u_fifo (
                .clk         (gated_clk),
                .rst_n       (rst_n),
                .test_enable (scan_en),
                .push        (fifo_push[lane]),
                .push_data   (in_data),
                .pop         (fifo_pop[lane]),
                .pop_data    (head_data[17*lane +: 17]),
                .empty       (fifo_empty[lane]),
                .full        (),
                .count       (fifo_count[5*lane +: 5])
            );
        end
    endgenerate

    // pass state
    reg  [3:0]   head_pass;
    reg  [3:0]   offered_pass;
    reg          pending_valid;
    reg  [311:0] pending_set;

    integer cascade;

    always @(*) begin
        for (cascade = 0; cascade < 4; cascade = cascade + 1) begin
            head_pass[cascade]    = !fifo_empty[cascade] && head_data[17*cascade + 2 +: 2] == KIND_TILE
                                    && head_data[17*cascade + 16];
            offered_pass[cascade] = tcmd_valid[cascade] && tcmd_data[17*cascade + 2 +: 2] == KIND_TILE
                                    && tcmd_data[17*cascade + 16];
        end
    end

    // the pending set is fixed one cycle after the decision, keeping the FIFO heads
    // off the paths into the pass set
    reg        fix_now;
    wire [3:0] out_free   = ~tcmd_valid | tcmd_ready;
    wire [3:0] taken_pass = offered_pass & tcmd_ready;

    // A start taken this cycle counts as applied. Otherwise the same cascade's
    // next start, right behind it, pops with the old set.
    wire [3:0] applied_now = applied | taken_pass;
    wire       pass_open   = (applied_now == 4'd0) & pending_valid;
    wire [3:0] pass_ok     = ~head_pass | (~applied_now & {4{!pass_open}});

    assign fifo_pop = ~fifo_empty & out_free & pass_ok;

    // offer registers
    always @(posedge gated_clk) begin
        if (!rst_n)
            tcmd_valid <= 4'd0;
        else
            tcmd_valid <= fifo_pop | (tcmd_valid & ~tcmd_ready);
    end

    always @(posedge gated_clk) begin
        for (cascade = 0; cascade < 4; cascade = cascade + 1) begin
            if (fifo_pop[cascade])
                tcmd_data[17*cascade +: 17] <= head_data[17*cascade +: 17];
        end
    end

    // applied mask, pending set and configuration load
    always @(posedge gated_clk) begin
        if (!rst_n) begin
            applied       <= 4'd0;
            pending_valid <= 1'b0;
            config_needed <= 1'b1;
            cfg_load      <= 4'd0;
            fix_now       <= 1'b0;
        end else begin
            cfg_load <= 4'd0;
            fix_now  <= pass_open & (|head_pass) & ~(|offered_pass) & !fix_now;
            if (capture && config_needed) begin
                applied       <= 4'd0;
                pending_valid <= 1'b0;
                config_needed <= 1'b0;
                cfg_load      <= 4'hF;
            end else begin
                applied <= (&applied ? 4'd0 : applied) | taken_pass;
                if (capture && capture_commit)
                    pending_valid <= 1'b1;
                else if (fix_now)
                    pending_valid <= 1'b0;
            end
        end
    end

    always @(posedge gated_clk) begin
        if (capture && capture_commit && !config_needed)
            pending_set <= config_data;
    end

    // pass set, shown on cfg_* of every cascade
    wire         load_pass = capture & config_needed;
    wire [311:0] next_set  = load_pass ? config_data : pending_set;

    always @(posedge gated_clk) begin
        if (load_pass || fix_now) begin
            for (cascade = 0; cascade < 4; cascade = cascade + 1) begin
                cfg_clear_depth[24*cascade +: 24] <= next_set[23:0];
                cfg_step[16*cascade +: 16]        <= next_set[24 + 72*cascade +: 16];
                cfg_inv_step[24*cascade +: 24]    <= next_set[40 + 72*cascade +: 24];
                cfg_origin_x[16*cascade +: 16]    <= next_set[64 + 72*cascade +: 16];
                cfg_origin_y[16*cascade +: 16]    <= next_set[80 + 72*cascade +: 16];
            end
        end
    end

    // command port ready: room for the command in the input register and one more
    reg room;

    always @(*) begin
        room = 1'b1;
        for (cascade = 0; cascade < 4; cascade = cascade + 1) begin
            if ({1'b0, fifo_count[5*cascade +: 5]} + {5'd0, fifo_push[cascade]} + {5'd0, cmd_ready} > 6'd15)
                room = 1'b0;
            if ({1'b0, shadow_count[6*cascade +: 6]} + {6'd0, shadow_push[cascade]} + {6'd0, cmd_ready} > 7'd35)
                room = 1'b0;
        end
    end

    always @(posedge gated_clk) begin
        if (!rst_n)
            cmd_ready <= 1'b0;
        else
            cmd_ready <= !config_needed & (wake | work) & room;
    end

endmodule
