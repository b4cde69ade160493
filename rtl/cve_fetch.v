// Tile-command grammar and record fetch for one cascade.
// Accepted commands are filtered into TILE, RECORD and END entries, and each TILE
// takes a snapshot of the applied configuration. A RECORD is requested as it leaves
// the command queue, and only when the record buffer has room for every reply still to
// come. Its first and last flags follow once the next command shows whether it ends
// the tile; holding the request until then could deadlock against a triangle that
// waits for this fetch before setup.
module cve_fetch (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          test_enable,

    // tile commands
    input  wire          tcmd_valid,
    output reg           tcmd_ready,
    input  wire [16:0]   tcmd_data,

    // configuration
    input  wire          cfg_load,
    input  wire [15:0]   cfg_step,
    input  wire [23:0]   cfg_inv_step,
    input  wire [15:0]   cfg_origin_x,
    input  wire [15:0]   cfg_origin_y,
    input  wire [23:0]   cfg_clear_depth,

    // record requests and returns
    output reg           fetch_valid,
    input  wire          fetch_ready,
    output reg  [9:0]    fetch_slot,
    input  wire          record_valid,
    input  wire [255:0]  record_data,

    // items in order: a record, or a tile with no record
    output wire          out_valid,
    output wire          out_has_record,
    output wire          out_first,
    output wire          out_last,
    output wire [222:0]  out_record,
    output wire [5:0]    out_tile_x,
    output wire [5:0]    out_tile_y,
    output wire [15:0]   out_step,
    output wire [23:0]   out_inv_step,
    output wire [15:0]   out_origin_x,
    output wire [15:0]   out_origin_y,
    output wire [23:0]   out_clear,
    input  wire          out_take,

    output wire          busy
);

    localparam [1:0] KIND_RECORD = 2'd0;
    localparam [1:0] KIND_TILE   = 2'd1;
    localparam [1:0] KIND_END    = 2'd2;

    localparam integer COMMAND_DEPTH = 16;
    localparam integer COMMAND_LIMIT = 15;
    localparam integer RECORD_DEPTH  = 8;

    // command and configuration input registers
    reg          in_valid;
    reg  [14:0]  in_command;
    reg  [95:0]  in_config;
    reg  [95:0]  applied;

    always @(posedge clk) begin
        if (!rst_n)
            in_valid <= 1'b0;
        else
            in_valid <= tcmd_valid && tcmd_ready;
    end

    // Command and configuration are read only while in_valid, which follows a
    // cycle with tcmd_ready high, so they load only in those cycles.
    wire input_clk;

    cve_clock_gate u_cg_input (
        .clk         (clk),
        .enable      (tcmd_ready),
        .test_enable (test_enable),
        .gated_clk   (input_clk)
    );

    always @(posedge input_clk) begin
        in_command <= tcmd_data[16:2];
        in_config  <= {cfg_clear_depth, cfg_origin_y, cfg_origin_x, cfg_inv_step, cfg_step};
    end

    wire [1:0] in_kind       = in_command[1:0];
    wire [9:0] in_slot       = in_command[11:2];
    wire [5:0] in_tile_x     = in_command[7:2];
    wire [5:0] in_tile_y     = in_command[13:8];
    wire       in_pass_start = in_command[14];
    wire       in_is_tile    = in_valid && (in_kind == KIND_TILE);

    // A cfg_load in the cycle after a pass start was accepted is the newer of the two.
    always @(posedge clk) begin
        if (cfg_load)
            applied <= {cfg_clear_depth, cfg_origin_y, cfg_origin_x, cfg_inv_step, cfg_step};
        else if (in_is_tile && in_pass_start)
            applied <= in_config;
    end

    // grammar
    reg in_tile;

    wire in_record = in_valid && (in_kind == KIND_RECORD) && in_tile;
    wire in_end    = in_valid && (in_kind == KIND_END) && in_tile;

    always @(posedge clk) begin
        if (!rst_n)
            in_tile <= 1'b0;
        else if (in_is_tile || in_end)
            in_tile <= in_is_tile;
    end

    // command FIFO: kind, closes an open tile, slot
    wire        command_push = in_record || in_end || in_is_tile;
    wire [12:0] command_entry = {in_kind, in_is_tile && in_tile, in_slot};
    wire        command_pop;
    wire [12:0] command_head;
    wire        command_empty;
    wire        command_full;
    wire [4:0]  command_count;

    cve_fifo #(
        .WIDTH     (13),
        .DEPTH     (COMMAND_DEPTH),
        .ADDR_BITS (4),
        .ROW_GATES (1)
    ) u_command_fifo (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .push        (command_push),
        .push_data   (command_entry),
        .pop         (command_pop),
        .pop_data    (command_head),
        .empty       (command_empty),
        .full        (command_full),
        .count       (command_count)
    );

    // tile FIFO: position and configuration snapshot of each accepted TILE
    wire [107:0] tile_entry = {in_tile_y, in_tile_x, in_pass_start ? in_config : applied};
    wire         tile_pop;
    wire [107:0] tile_head;
    wire         tile_empty;
    wire         tile_full;
    wire [2:0]   tile_count;

    cve_fifo #(
        .WIDTH     (108),
        .DEPTH     (4),
        .ADDR_BITS (2),
        .ROW_GATES (1)
    ) u_tile_fifo (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .push        (in_is_tile),
        .push_data   (tile_entry),
        .pop         (tile_pop),
        .pop_data    (tile_head),
        .empty       (tile_empty),
        .full        (tile_full),
        .count       (tile_count)
    );

    // Ready is raised only while a command is offered, so the clock gate, which
    // opens on the registered valid, is open at every edge where ready is high. The
    // room check counts the input register and a transfer in this cycle as pushes,
    // and stops at 15 entries, so that with the held RECORD at most 16 wait for a request.
    wire [5:0] command_pending = command_count + in_valid + tcmd_ready;
    wire [3:0] tile_pending    = tile_count + in_valid + tcmd_ready;
    wire       room = (command_pending < COMMAND_LIMIT) && (tile_pending < 4);

    always @(posedge clk) begin
        if (!rst_n)
            tcmd_ready <= 1'b0;
        else
            tcmd_ready <= tcmd_valid && room;
    end

    // request stage
    reg        held_valid;
    reg        held_first;
    reg  [9:0] held_slot;
    reg        pending_first;
    reg  [3:0] credit;
    reg        skid_valid;
    reg  [9:0] skid_slot;

    wire [1:0] head_kind   = command_head[12:11];
    wire       head_closes = command_head[10];
    wire [9:0] head_slot   = command_head[9:0];
    wire       head_record = (head_kind == KIND_RECORD);
    wire       head_ends   = (head_kind == KIND_END) || ((head_kind == KIND_TILE) && head_closes);

    wire emit_record = held_valid && (head_record || head_ends);
    wire emit_empty  = !held_valid && pending_first && head_ends;
    wire emit        = emit_record || emit_empty;
    wire emit_first  = held_valid ? held_first : 1'b1;

    wire tag_full;
    wire emit_ok = (!emit || !tag_full) && (!head_record || ((credit < RECORD_DEPTH) && !skid_valid));
    wire proceed = !command_empty && emit_ok;
    wire request = proceed && head_record;

    assign command_pop = proceed;

    always @(posedge clk) begin
        if (!rst_n) begin
            held_valid    <= 1'b0;
            pending_first <= 1'b0;
        end else if (proceed) begin
            if (head_record) begin
                held_valid    <= 1'b1;
                pending_first <= 1'b0;
            end else begin
                held_valid    <= 1'b0;
                pending_first <= (head_kind == KIND_TILE);
            end
        end
    end

    always @(posedge clk) begin
        if (proceed && head_record) begin
            held_first <= pending_first;
            held_slot  <= head_slot;
        end
    end

    // request register with a skid entry, so fetch_ready reaches only these flops
    always @(posedge clk) begin
        if (!rst_n) begin
            fetch_valid <= 1'b0;
            skid_valid  <= 1'b0;
        end else begin
            if (!fetch_valid)
                fetch_valid <= request;
            else if (fetch_ready)
                fetch_valid <= skid_valid || request;
            skid_valid <= (skid_valid || request) && fetch_valid && !fetch_ready;
        end
    end

    always @(posedge clk) begin
        if (!fetch_valid || fetch_ready)
            fetch_slot <= skid_valid ? skid_slot : head_slot;
        if (!skid_valid)
            skid_slot <= head_slot;
    end

    // record input register
    reg          return_valid;
    reg  [222:0] return_record;

    always @(posedge clk) begin
        if (!rst_n)
            return_valid <= 1'b0;
        else
            return_valid <= record_valid;
    end

    // The record is read only while return_valid, so it loads only with record_valid.
    wire return_clk;

    cve_clock_gate u_cg_return (
        .clk         (clk),
        .enable      (record_valid),
        .test_enable (test_enable),
        .gated_clk   (return_clk)
    );

    always @(posedge return_clk) begin
        return_record <= record_data[222:0];
    end

    // Record buffer: each entry loads on its own gated clock. Credits keep the
    // count within RECORD_DEPTH, so a returned record always finds a free entry.
    reg  [2:0]   record_write;
    reg  [2:0]   record_read;
    reg  [3:0]   record_count;
    wire [RECORD_DEPTH*223-1:0] record_entries;
    wire         record_pop;
    wire         record_empty = (record_count == 4'd0);

    genvar e;

    generate
        for (e = 0; e < RECORD_DEPTH; e = e + 1) begin : g_record
            wire entry_clk;

            cve_clock_gate u_cg_entry (
                .clk         (clk),
                .enable      (return_valid && (record_write == e)),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            reg [222:0] entry;

            always @(posedge entry_clk) begin
                entry <= return_record;
            end

            assign record_entries[223*e +: 223] = entry;
        end
    endgenerate

    assign out_record = record_entries[223*record_read +: 223];

    always @(posedge clk) begin
        if (!rst_n) begin
            record_write <= 3'd0;
            record_read  <= 3'd0;
            record_count <= 4'd0;
        end else begin
            if (return_valid)
                record_write <= record_write + 3'd1;
            if (record_pop)
                record_read <= record_read + 3'd1;
            record_count <= record_count + return_valid - record_pop;
        end
    end

    // tag FIFO: has a record, first of its tile, last of its tile
    wire       tag_pop;
    wire [2:0] tag_head;
    wire       tag_empty;
    wire [4:0] tag_count;

    cve_fifo #(
        .WIDTH     (3),
        .DEPTH     (16),
        .ADDR_BITS (4)
    ) u_tag_fifo (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .push        (proceed && emit),
        .push_data   ({emit_record, emit_first, head_ends}),
        .pop         (tag_pop),
        .pop_data    (tag_head),
        .empty       (tag_empty),
        .full        (tag_full),
        .count       (tag_count)
    );

    // output
    assign out_has_record = tag_head[2];
    assign out_first      = tag_head[1];
    assign out_last       = tag_head[0];
    assign out_valid      = !tag_empty && (!out_has_record || !record_empty);

    wire out_done = out_valid && out_take;
    assign tag_pop    = out_done;
    assign record_pop = out_done && out_has_record;
    assign tile_pop   = out_done && out_first;

    assign out_tile_y   = tile_head[107:102];
    assign out_tile_x   = tile_head[101:96];
    assign out_clear    = tile_head[95:72];
    assign out_origin_y = tile_head[71:56];
    assign out_origin_x = tile_head[55:40];
    assign out_inv_step = tile_head[39:16];
    assign out_step     = tile_head[15:0];

    // credits: records requested and not yet passed on
    always @(posedge clk) begin
        if (!rst_n)
            credit <= 4'd0;
        else if (request && !record_pop)
            credit <= credit + 4'd1;
        else if (record_pop && !request)
            credit <= credit - 4'd1;
    end

    assign busy = in_valid || !command_empty || held_valid || fetch_valid || skid_valid ||
                  (credit != 4'd0) || !tag_empty || !tile_empty;

endmodule
