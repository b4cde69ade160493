// Drain of finished tile buffers as 96 beats of 256 bits.
// Buffers are drained in the order their tiles started. Beat 3q is the first 256
// bits of row 2q, beat 3q+1 the rest of that row with the first 128 bits of row
// 2q+1, and beat 3q+2 the rest of row 2q+1, so two rows are read per three beats.
// Beats go straight from the read data into the port register or its skid entry,
// and the read side looks only at the registered skid state, never at tile_ready.
module cve_tile_drain (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          test_enable,

    // buffers
    input  wire [1:0]    buffer_done,
    output wire          read_valid,
    output wire          read_buffer,
    output wire [5:0]    read_row,
    input  wire [383:0]  read_data,
    output wire          consume,
    output wire          release_buffer,

    // drain port
    output reg           tile_valid,
    input  wire          tile_ready,
    output reg  [255:0]  tile_data,
    output reg           tile_last,

    output wire          busy
);

    reg          active;
    reg          buffer;
    reg  [4:0]   pair;
    reg  [1:0]   third;
    reg          read_pending;
    reg  [127:0] rest_low;
    reg  [127:0] rest_high;

    reg          skid_valid;
    reg  [255:0] skid_data;
    reg          skid_last;

    // beat from the read data or from the rest of the odd row
    wire         data_ready = active && ((third == 2'd2) || read_pending);
    wire         push       = data_ready && !skid_valid;
    wire         final_beat = (pair == 5'd31) && (third == 2'd2);
    reg  [255:0] beat;

    always @* begin
        case (third)
            2'd0:    beat = read_data[255:0];
            2'd1:    beat = {read_data[127:0], rest_low};
            default: beat = {rest_high, rest_low};
        endcase
    end

    // rest of the row: low half after either row, high half after the odd row
    wire rest_low_clk;
    wire rest_high_clk;

    cve_clock_gate u_cg_rest_low (
        .clk         (clk),
        .enable      (push && (third != 2'd2)),
        .test_enable (test_enable),
        .gated_clk   (rest_low_clk)
    );

    cve_clock_gate u_cg_rest_high (
        .clk         (clk),
        .enable      (push && (third == 2'd1)),
        .test_enable (test_enable),
        .gated_clk   (rest_high_clk)
    );

    always @(posedge rest_low_clk) begin
        rest_low <= third[0] ? read_data[255:128] : read_data[383:256];
    end

    always @(posedge rest_high_clk) begin
        rest_high <= read_data[383:256];
    end

    assign consume        = push && (third != 2'd2);
    assign release_buffer = push && final_beat;

    // next beat and the row it needs; the other buffer follows at once
    wire       tile_end    = push && final_beat;
    wire       next_buffer = tile_end ? !buffer : buffer;
    wire       next_active = (active && !tile_end) || buffer_done[next_buffer];
    wire [4:0] next_pair   = (push && (third == 2'd2)) ? pair + 5'd1 : pair;
    wire [1:0] next_third  = push ? ((third == 2'd2) ? 2'd0 : third + 2'd1) : third;

    // The row is read again in every cycle that its beat waits, so no read data has
    // to be held, and its written flag is cleared only when the beat is taken.
    assign read_valid  = next_active && (next_third != 2'd2);
    assign read_buffer = next_buffer;
    assign read_row    = {next_pair, next_third[0]};

    always @(posedge clk) begin
        if (!rst_n) begin
            active       <= 1'b0;
            buffer       <= 1'b0;
            pair         <= 5'd0;
            third        <= 2'd0;
            read_pending <= 1'b0;
        end else begin
            active       <= next_active;
            buffer       <= next_buffer;
            pair         <= next_pair;
            third        <= next_third;
            read_pending <= read_valid;
        end
    end

    // port register and skid entry
    wire advance = tile_ready || !tile_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            tile_valid <= 1'b0;
            tile_last  <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (advance) begin
                tile_valid <= skid_valid || push;
                tile_last  <= skid_valid ? skid_last : (push && final_beat);
            end
            skid_valid <= (skid_valid || push) && tile_valid && !tile_ready;
        end
    end

    // The port register keeps a load enable, because its enable comes from
    // tile_ready. Its clock runs only while a beat waits or arrives: a load in
    // any other cycle clears tile_valid, and the beat it took is never read.
    wire port_clk;

    cve_clock_gate u_cg_port (
        .clk         (clk),
        .enable      (skid_valid || push),
        .test_enable (test_enable),
        .gated_clk   (port_clk)
    );

    always @(posedge port_clk) begin
        if (advance)
            tile_data <= skid_valid ? skid_data : beat;
    end

    // The skid entry is read only after a cycle in which it took a beat.
    wire skid_clk;

    cve_clock_gate u_cg_skid (
        .clk         (clk),
        .enable      (push),
        .test_enable (test_enable),
        .gated_clk   (skid_clk)
    );

    always @(posedge skid_clk) begin
        skid_data <= beat;
        skid_last <= final_beat;
    end

    assign busy = active || skid_valid || tile_valid;

endmodule
