// Drain arbiter. Whole tiles are taken from the partitions in rotation, skipping a
// partition with nothing to drain, and the next owner is chosen in the cycle of the
// last beat so that a handover to another cascade costs no cycle. The owner's own next
// tile is not yet visible then, so it follows after one idle cycle. Beats pass through
// an output register and a skid register, which lets tile_ready be registered.
module cve_drain_arb (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    // partitions
    input  wire [3:0]    tile_valid,
    output reg  [3:0]    tile_ready,
    input  wire [1023:0] tile_data,
    input  wire [3:0]    tile_last,

    // drain port
    output reg           drain_valid,
    input  wire          drain_ready,
    output reg  [255:0]  drain_data,
    output reg  [1:0]    drain_cascade,
    output reg           drain_last
);

    // clock gate
    reg  wake;
    reg  owner_valid;
    reg  skid_valid;
    wire gated_clk;
    wire gate_enable = !rst_n | wake | (|tile_ready) | owner_valid | drain_valid | skid_valid;

    always @(posedge clk) begin
        wake <= |tile_valid;
    end

    cve_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // incoming beat from the owner
    reg  [1:0]   owner;
    wire         beat_valid = |(tile_valid & tile_ready);
    wire [255:0] beat_data  = tile_data[256*owner +: 256];
    wire         beat_last  = tile_last[owner];

    // owner choice: rotate after the owner, never back to it at its own handover
    wire [3:0] candidates = tile_valid & ~(tile_ready & tile_last);
    reg  [3:0] pick;
    reg  [1:0] pick_index;
    reg        pick_found;
    integer    offset;
    reg  [1:0] candidate;

    always @(*) begin
        pick       = 4'd0;
        pick_index = owner;
        pick_found = 1'b0;
        for (offset = 1; offset <= 4; offset = offset + 1) begin
            candidate = owner + offset[1:0];
            if (candidates[candidate] && !pick_found) begin
                pick[candidate] = 1'b1;
                pick_index      = candidate;
                pick_found      = 1'b1;
            end
        end
    end

    wire tile_done   = beat_valid & beat_last;
    wire choose      = !owner_valid | tile_done;
    wire owner_next  = choose ? pick_found : owner_valid;

    // output register and skid
    reg  [255:0] skid_data;
    reg  [1:0]   skid_cascade;
    reg          skid_last;
    wire         out_free   = !drain_valid | drain_ready;
    wire         skid_next  = skid_valid ? !out_free : (beat_valid & drain_valid & !drain_ready);
    wire         out_next   = skid_valid | beat_valid | (drain_valid & !drain_ready);

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            owner_valid <= 1'b0;
            owner       <= 2'd0;
            tile_ready  <= 4'd0;
            drain_valid <= 1'b0;
            skid_valid  <= 1'b0;
        end else begin
            owner_valid <= owner_next;
            if (choose && pick_found)
                owner <= pick_index;
            tile_ready  <= (choose ? pick : (4'd1 << owner)) & {4{owner_next & !skid_next}};
            drain_valid <= out_next;
            skid_valid  <= skid_next;
        end
    end

    always @(posedge gated_clk) begin
        if (out_free) begin
            drain_data    <= skid_valid ? skid_data : beat_data;
            drain_cascade <= skid_valid ? skid_cascade : owner;
            drain_last    <= skid_valid ? skid_last : beat_last;
        end
        if (!skid_valid) begin
            skid_data    <= beat_data;
            skid_cascade <= owner;
            skid_last    <= beat_last;
        end
    end

endmodule
