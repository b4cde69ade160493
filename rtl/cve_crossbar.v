// Cascade crossbar. Each cascade's fetches wait in a two-entry queue on the ungated
// clock, so fetch_ready can stay high while the unit sleeps. Every bank grants one
// request a cycle from the registered queue heads: the setup write first, then the
// cascades in rotation. A head waits while a triangle for its slot is in setup and
// newer than the fetch. Grants return after a fixed three cycles, so each cascade's
// records come back in order.
module cve_crossbar (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    output wire          gated_clk,

    // cascade fetches and returns
    input  wire [3:0]    fetch_valid,
    input  wire [39:0]   fetch_slot,
    output reg  [3:0]    fetch_ready,
    output reg  [3:0]    record_valid,
    output wire [1023:0] record_data,

    // setup write and slot ordering
    input  wire          write_valid,
    input  wire [9:0]    write_slot,
    input  wire [5:0]    pending_valid,
    input  wire [59:0]   pending_slots,
    input  wire          entry_valid,
    input  wire          entry_checked,
    input  wire [9:0]    entry_slot,
    input  wire          snapshot,
    output wire          marks_pending,

    // RECORD commands from the dispatch
    input  wire [3:0]    shadow_push,
    input  wire [9:0]    shadow_slot,
    output wire [23:0]   shadow_count,

    // parameter buffer
    output wire [3:0]    bank_enable,
    output wire [3:0]    bank_write,
    output wire [31:0]   bank_row,
    input  wire [1023:0] bank_data
);

    // fetch queues, ungated
    reg  [3:0]  head_valid;
    reg  [39:0] head_slot;
    reg  [3:0]  tail_valid;
    reg  [39:0] tail_slot;
    wire [3:0]  grant;
    wire [3:0]  accept = fetch_valid & fetch_ready;

    wire [3:0]  head_free       = ~head_valid | grant;
    wire [3:0]  head_valid_next = (head_free & (tail_valid | accept)) | ~head_free;
    wire [3:0]  tail_valid_next = (head_free & tail_valid & accept) | (~head_free & (tail_valid | accept));

    integer cascade;

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid  <= 4'd0;
            tail_valid  <= 4'd0;
            fetch_ready <= 4'd0;
        end else begin
            head_valid  <= head_valid_next;
            tail_valid  <= tail_valid_next;
            fetch_ready <= ~tail_valid_next;
        end
    end

    always @(posedge clk) begin
        for (cascade = 0; cascade < 4; cascade = cascade + 1) begin
            if (!head_valid[cascade] || grant[cascade])
                head_slot[10*cascade +: 10] <= tail_valid[cascade] ? tail_slot[10*cascade +: 10] : fetch_slot[10*cascade +: 10];
            if (accept[cascade])
                tail_slot[10*cascade +: 10] <= fetch_slot[10*cascade +: 10];
        end
    end

    // clock gate
    reg  [3:0] granted;
    wire       gate_enable = !rst_n | (|head_valid) | write_valid | snapshot | (|shadow_push)
                           | (|granted) | (|record_valid);

    cve_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // shadow queues; a grant pops its entry one cycle later, which keeps the grant path short
    wire [3:0] marks_left;
    wire [3:0] any_marked;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_shadow
            cve_crossbar_shadow u_shadow (
                .clk           (gated_clk),
                .rst_n         (rst_n),
                .push          (shadow_push[lane]),
                .push_slot     (shadow_slot),
                .pop           (granted[lane]),
                .snapshot      (snapshot),
                .snapshot_slot (entry_slot),
                .count         (shadow_count[6*lane +: 6]),
                .marks_left    (marks_left[lane]),
                .any_marked    (any_marked[lane])
            );
        end
    endgenerate

    assign marks_pending = |any_marked;

    // heads that must wait for a setup write
    reg [3:0] blocked;
    integer   stage;

    always @(*) begin
        for (cascade = 0; cascade < 4; cascade = cascade + 1) begin
            blocked[cascade] = entry_valid && entry_checked && !marks_left[cascade]
                               && entry_slot == head_slot[10*cascade +: 10];
            for (stage = 0; stage < 6; stage = stage + 1) begin
                if (pending_valid[stage] && pending_slots[10*stage +: 10] == head_slot[10*cascade +: 10])
                    blocked[cascade] = 1'b1;
            end
        end
    end

    // per-bank grant: the write wins, cascades rotate after the last one granted
    function [3:0] rotate_grant;
        input [3:0] request;
        input [1:0] last;
        integer     offset;
        reg   [1:0] candidate;
        reg         found;
        begin
            rotate_grant = 4'd0;
            found        = 1'b0;
            for (offset = 1; offset <= 4; offset = offset + 1) begin
                candidate = last + offset[1:0];
                if (request[candidate] && !found) begin
                    rotate_grant[candidate] = 1'b1;
                    found                   = 1'b1;
                end
            end
        end
    endfunction

    reg [7:0]  last_granted;
    reg [15:0] bank_grant;
    reg [3:0]  bank_request;
    reg [3:0]  write_here;
    integer    bank;

    always @(*) begin
        for (bank = 0; bank < 4; bank = bank + 1) begin
            write_here[bank] = write_valid && write_slot[1:0] == bank[1:0];
            for (cascade = 0; cascade < 4; cascade = cascade + 1)
                bank_request[cascade] = head_valid[cascade] && !blocked[cascade]
                                        && head_slot[10*cascade +: 2] == bank[1:0];
            bank_grant[4*bank +: 4] = write_here[bank] ? 4'd0 : rotate_grant(bank_request, last_granted[2*bank +: 2]);
        end
    end

    assign grant = bank_grant[3:0] | bank_grant[7:4] | bank_grant[11:8] | bank_grant[15:12];

    // SRAM controls, sampled by the macros at the next edge
    reg [31:0] row_select;

    always @(*) begin
        for (bank = 0; bank < 4; bank = bank + 1) begin
            row_select[8*bank +: 8] = write_here[bank] ? write_slot[9:2] : 8'd0;
            for (cascade = 0; cascade < 4; cascade = cascade + 1) begin
                if (bank_grant[4*bank + cascade])
                    row_select[8*bank +: 8] = row_select[8*bank +: 8] | head_slot[10*cascade + 2 +: 8];
            end
        end
    end

    assign bank_enable = write_here | {|bank_grant[15:12], |bank_grant[11:8], |bank_grant[7:4], |bank_grant[3:0]};
    assign bank_write  = write_here;
    assign bank_row    = row_select;

    // rotation state and return tracking
    reg [7:0] granted_bank;
    reg [7:0] record_bank;

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            last_granted <= 8'd0;
            granted      <= 4'd0;
            record_valid <= 4'd0;
        end else begin
            for (bank = 0; bank < 4; bank = bank + 1) begin
                for (cascade = 0; cascade < 4; cascade = cascade + 1) begin
                    if (bank_grant[4*bank + cascade])
                        last_granted[2*bank +: 2] <= cascade[1:0];
                end
            end
            granted      <= grant;
            record_valid <= granted;
        end
    end

    always @(posedge gated_clk) begin
        for (cascade = 0; cascade < 4; cascade = cascade + 1) begin
            if (grant[cascade])
                granted_bank[2*cascade +: 2] <= head_slot[10*cascade +: 2];
            if (granted[cascade])
                record_bank[2*cascade +: 2] <= granted_bank[2*cascade +: 2];
        end
    end

    // return steering from the bank registers
    genvar target;
    generate
        for (target = 0; target < 4; target = target + 1) begin : g_return
            assign record_data[256*target +: 256] = bank_data[256*record_bank[2*target +: 2] +: 256];
        end
    endgenerate

endmodule
