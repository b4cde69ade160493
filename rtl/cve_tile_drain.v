// Drain of finished tile buffers as 96 beats of 256 bits.
// Buffers are drained in the order their tiles started. A beat register takes the
// first 256 bits of an even row, then the remaining 128 bits with the first 128 of
// the odd row, then the rest of the odd row, so two rows are read per three beats.
// A skid entry ahead of the port register keeps tile_ready away from the read logic.
module cve_tile_drain (
    input  wire          clk,
    input  wire          rst_n,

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

    reg          beat_valid;
    reg  [255:0] beat_data;
    reg          beat_last;
    reg  [255:0] rest;

    reg          skid_valid;
    reg  [255:0] skid_data;
    reg          skid_last;

    // beat stage
    wire beat_accept = !beat_valid || !skid_valid;
    wire data_ready  = active && ((third == 2'd2) || read_pending);
    wire load_beat   = beat_accept && data_ready;
    wire final_beat  = (pair == 5'd31) && (third == 2'd2);

    assign consume        = load_beat && (third != 2'd2);
    assign release_buffer = load_beat && final_beat;

    // next beat to load and the row it needs; the other buffer follows at once
    wire       tile_end    = active && load_beat && final_beat;
    wire       next_buffer = tile_end ? !buffer : buffer;
    wire       next_active = (active && !tile_end) || buffer_done[next_buffer];
    wire [4:0] next_pair   = (load_beat && (third == 2'd2)) ? pair + 5'd1 : pair;
    wire [1:0] next_third  = load_beat ? ((third == 2'd2) ? 2'd0 : third + 2'd1) : third;

    // The buffer is read again in every cycle the beat stage waits, so no read data
    // has to be held; the flag is cleared only when the row is taken.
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

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_last  <= 1'b0;
        end else if (beat_accept) begin
            beat_valid <= data_ready;
            beat_last  <= final_beat;
        end
    end

    always @(posedge clk) begin
        if (load_beat) begin
            case (third)
                2'd0: begin
                    beat_data   <= read_data[255:0];
                    rest[127:0] <= read_data[383:256];
                end
                2'd1: begin
                    beat_data <= {read_data[127:0], rest[127:0]};
                    rest      <= read_data[383:128];
                end
                default: begin
                    beat_data <= rest;
                end
            endcase
        end
    end

    // skid entry and port register
    wire push    = beat_valid && !skid_valid;
    wire advance = tile_ready || !tile_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            tile_valid <= 1'b0;
            tile_last  <= 1'b0;
            skid_valid <= 1'b0;
            skid_last  <= 1'b0;
        end else begin
            if (advance) begin
                tile_valid <= skid_valid || push;
                tile_last  <= skid_valid ? skid_last : beat_last;
            end
            skid_valid <= (skid_valid || push) && tile_valid && !tile_ready;
            if (!skid_valid)
                skid_last <= beat_last;
        end
    end

    always @(posedge clk) begin
        if (advance)
            tile_data <= skid_valid ? skid_data : beat_data;
        if (!skid_valid)
            skid_data <= beat_data;
    end

    assign busy = active || beat_valid || skid_valid || tile_valid;

endmodule
