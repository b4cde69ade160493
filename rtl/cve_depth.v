// Depth test and write-back for the two tile buffers, and the drain's read path.
// Each issue reads its row at the edge it enters the unit, selects the stored,
// forwarded or clear depth a cycle later, keeps the nearer depth per covered
// sample and writes the row back, so the array is written four edges after the
// read. Blocks issued in the four edges before are forwarded from the pipeline,
// and a written flag per row makes an unwritten row read as its buffer's clear depth.
`include "cve_params.vh"

module cve_depth (
    input  wire                        clk,
    input  wire                        rst_n,

    // issue tag, in the cycle before the read address edge
    input  wire                        issue_valid,
    input  wire                        issue_end,
    input  wire                        issue_buffer,
    input  wire [5:0]                  issue_row,
    input  wire [1:0]                  issue_phase,

    // samples of that issue, registered one edge after the read address edge
    input  wire [24*`CVE_SAMPLES-1:0]  sample_depth,
    input  wire [`CVE_SAMPLES-1:0]     sample_cover,

    // tile start and buffer state
    input  wire                        start_valid,
    input  wire                        start_buffer,
    input  wire [23:0]                 start_clear,
    output reg  [1:0]                  buffer_free,
    output reg  [1:0]                  buffer_done,

    // drain
    input  wire                        drain_read,
    input  wire                        drain_buffer,
    input  wire [5:0]                  drain_row,
    output wire [383:0]                drain_data,
    input  wire                        drain_consume,
    input  wire                        drain_release,

    output wire                        busy
);

    localparam integer SAMPLES = `CVE_SAMPLES;
    localparam integer PHASES  = 16 / SAMPLES;
    localparam integer SLICE   = 24 * SAMPLES;

    genvar k;
    genvar s;

    // buffer state
    reg  [23:0] clear_a;
    reg  [23:0] clear_b;
    reg  [63:0] written_a;
    reg  [63:0] written_b;

    // issue pipeline: t0 at the read edge, t1 with read data, t2 after the compare,
    // w at the write port, h1 and h2 keep the two writes that the array has not shown yet
    reg              t0_valid;
    reg              t0_end;
    reg              t0_buffer;
    reg  [5:0]       t0_row;
    reg  [1:0]       t0_phase;
    reg              t0_written;
    reg  [3:0]       t0_match;
    reg              t0_any;

    reg              t1_valid;
    reg              t1_end;
    reg              t1_buffer;
    reg  [5:0]       t1_row;
    reg  [1:0]       t1_phase;
    reg              t1_written;
    reg  [3:0]       t1_match;
    reg              t1_any;
    reg  [SLICE-1:0] t1_stored;

    reg              t2_valid;
    reg              t2_end;
    reg              t2_buffer;
    reg  [5:0]       t2_row;
    reg  [1:0]       t2_phase;
    reg              t2_full;
    reg  [SLICE-1:0] t2_slice;

    reg              w_valid;
    reg              w_end;
    reg              w_buffer;
    reg  [5:0]       w_row;
    reg  [1:0]       w_phase;
    reg              w_full;
    reg  [SLICE-1:0] w_slice;

    reg  [SLICE-1:0] h1_slice;
    reg  [SLICE-1:0] h2_slice;

    // read ports
    wire         issue_on_a = issue_valid && !issue_buffer;
    wire         issue_on_b = issue_valid && issue_buffer;
    wire         read_en_a  = issue_on_a || (drain_read && !drain_buffer);
    wire         read_en_b  = issue_on_b || (drain_read && drain_buffer);
    wire [5:0]   read_addr_a = issue_on_a ? issue_row : drain_row;
    wire [5:0]   read_addr_b = issue_on_b ? issue_row : drain_row;
    wire [383:0] read_data_a;
    wire [383:0] read_data_b;

    // write port
    wire         write_en_a = w_valid && !w_buffer;
    wire         write_en_b = w_valid && w_buffer;
    wire [23:0]  w_clear = w_buffer ? clear_b : clear_a;
    wire [383:0] write_data;
    wire [383:0] write_mask;

    generate
        for (k = 0; k < PHASES; k = k + 1) begin : g_phase
            assign write_data[k*SLICE +: SLICE] = (w_phase == k) ? w_slice : {SAMPLES{w_clear}};
            assign write_mask[k*SLICE +: SLICE] = {SLICE{w_full || (w_phase == k)}};
        end
    endgenerate

    // macro k of each buffer holds bits 64k to 64k+63 of every row
    generate
        for (k = 0; k < 6; k = k + 1) begin : g_slice
            cve_sram_depth u_ram_a (
                .clk        (clk),
                .read_en    (read_en_a),
                .read_addr  (read_addr_a),
                .read_data  (read_data_a[64*k +: 64]),
                .write_en   (write_en_a),
                .write_addr (w_row),
                .write_data (write_data[64*k +: 64]),
                .write_mask (write_mask[64*k +: 64])
            );

            cve_sram_depth u_ram_b (
                .clk        (clk),
                .read_en    (read_en_b),
                .read_addr  (read_addr_b),
                .read_data  (read_data_b[64*k +: 64]),
                .write_en   (write_en_b),
                .write_addr (w_row),
                .write_data (write_data[64*k +: 64]),
                .write_mask (write_mask[64*k +: 64])
            );
        end
    endgenerate

    // forwarding compares against the issues at t0, t1, t2 and w
    wire near_t0 = t0_valid && (t0_buffer == issue_buffer) && (t0_row == issue_row);
    wire near_t1 = t1_valid && (t1_buffer == issue_buffer) && (t1_row == issue_row);
    wire near_t2 = t2_valid && (t2_buffer == issue_buffer) && (t2_row == issue_row);
    wire near_w  = w_valid  && (w_buffer  == issue_buffer) && (w_row  == issue_row);

    wire [3:0] issue_match;
    assign issue_match[0] = near_t0 && (t0_phase == issue_phase);
    assign issue_match[1] = near_t1 && (t1_phase == issue_phase);
    assign issue_match[2] = near_t2 && (t2_phase == issue_phase);
    assign issue_match[3] = near_w  && (w_phase  == issue_phase);

    wire issue_written = issue_buffer ? written_b[issue_row] : written_a[issue_row];

    // read edge
    always @(posedge clk) begin
        if (!rst_n) begin
            t0_valid <= 1'b0;
            t0_end   <= 1'b0;
        end else begin
            t0_valid <= issue_valid;
            t0_end   <= issue_end;
        end
    end

    always @(posedge clk) begin
        t0_buffer  <= issue_buffer;
        t0_row     <= issue_row;
        t0_phase   <= issue_phase;
        t0_written <= issue_written;
        t0_match   <= issue_match;
        t0_any     <= near_t0 || near_t1 || near_t2 || near_w;
    end

    // read data through the buffer steering, then the issue's phase
    wire [383:0]     issue_row_data = t0_buffer ? read_data_b : read_data_a;
    wire [SLICE-1:0] issue_slice;

    generate
        if (PHASES == 1) begin : g_whole_row
            assign issue_slice = issue_row_data;
        end else if (PHASES == 2) begin : g_half_row
            assign issue_slice = t0_phase[0] ? issue_row_data[383:192] : issue_row_data[191:0];
        end else begin : g_quarter_row
            assign issue_slice = issue_row_data[t0_phase*SLICE +: SLICE];
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            t1_valid <= 1'b0;
            t1_end   <= 1'b0;
        end else begin
            t1_valid <= t0_valid;
            t1_end   <= t0_end;
        end
    end

    always @(posedge clk) begin
        t1_buffer  <= t0_buffer;
        t1_row     <= t0_row;
        t1_phase   <= t0_phase;
        t1_written <= t0_written;
        t1_match   <= t0_match;
        t1_any     <= t0_any;
        t1_stored  <= issue_slice;
    end

    // forwarding select, youngest first
    wire [SLICE-1:0] forward_slice = t1_match[0] ? t2_slice :
                                     t1_match[1] ? w_slice :
                                     t1_match[2] ? h1_slice :
                                     h2_slice;
    wire [23:0]      t1_clear = t1_buffer ? clear_b : clear_a;
    wire [SLICE-1:0] stored_slice = t1_written ? t1_stored : {SAMPLES{t1_clear}};
    wire [SLICE-1:0] old_slice = (|t1_match) ? forward_slice : stored_slice;

    // depth test
    wire [SLICE-1:0] merged_slice;

    generate
        for (s = 0; s < SAMPLES; s = s + 1) begin : g_sample
            wire [23:0] old_depth = old_slice[24*s +: 24];
            wire [23:0] new_depth = sample_depth[24*s +: 24];
            wire        replace   = sample_cover[s] && (new_depth < old_depth);
            assign merged_slice[24*s +: 24] = replace ? new_depth : old_depth;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            t2_valid <= 1'b0;
            t2_end   <= 1'b0;
        end else begin
            t2_valid <= t1_valid;
            t2_end   <= t1_end;
        end
    end

    // A row that is unwritten in the array and not written by any issue in
    // flight gets a full write, so the samples outside this phase take the clear depth.
    always @(posedge clk) begin
        t2_buffer <= t1_buffer;
        t2_row    <= t1_row;
        t2_phase  <= t1_phase;
        t2_full   <= !t1_written && !t1_any;
        t2_slice  <= merged_slice;
    end

    // write port
    always @(posedge clk) begin
        if (!rst_n) begin
            w_valid <= 1'b0;
            w_end   <= 1'b0;
        end else begin
            w_valid <= t2_valid;
            w_end   <= t2_end;
        end
    end

    always @(posedge clk) begin
        w_buffer <= t2_buffer;
        w_row    <= t2_row;
        w_phase  <= t2_phase;
        w_full   <= t2_full;
        w_slice  <= t2_slice;
        h1_slice <= w_slice;
        h2_slice <= h1_slice;
    end

    // drain read data, one cycle after its read edge
    reg        drain_buffer_q;
    reg  [5:0] drain_row_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            drain_buffer_q <= 1'b0;
            drain_row_q    <= 6'd0;
        end else if (drain_read) begin
            drain_buffer_q <= drain_buffer;
            drain_row_q    <= drain_row;
        end
    end

    wire         drain_written = drain_buffer_q ? written_b[drain_row_q] : written_a[drain_row_q];
    wire [23:0]  drain_clear   = drain_buffer_q ? clear_b : clear_a;
    wire [383:0] drain_stored  = drain_buffer_q ? read_data_b : read_data_a;
    assign drain_data = drain_written ? drain_stored : {16{drain_clear}};

    // written flags: set as the write reaches the array, cleared as the drain takes the row
    wire [63:0] set_a   = write_en_a ? (64'd1 << w_row) : 64'd0;
    wire [63:0] set_b   = write_en_b ? (64'd1 << w_row) : 64'd0;
    wire [63:0] clear_flag_a = (drain_consume && !drain_buffer_q) ? (64'd1 << drain_row_q) : 64'd0;
    wire [63:0] clear_flag_b = (drain_consume && drain_buffer_q) ? (64'd1 << drain_row_q) : 64'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            written_a <= 64'd0;
            written_b <= 64'd0;
        end else begin
            written_a <= (written_a | set_a) & ~clear_flag_a;
            written_b <= (written_b | set_b) & ~clear_flag_b;
        end
    end

    // clear depth per buffer, latched as its tile starts
    always @(posedge clk) begin
        if (start_valid && !start_buffer)
            clear_a <= start_clear;
        if (start_valid && start_buffer)
            clear_b <= start_clear;
    end

    // A buffer is done once its tile's end token reaches the array edge, and free
    // again when the drain has taken its last row.
    always @(posedge clk) begin
        if (!rst_n) begin
            buffer_free <= 2'b11;
            buffer_done <= 2'b00;
        end else begin
            if (start_valid)
                buffer_free[start_buffer] <= 1'b0;
            if (w_end)
                buffer_done[w_buffer] <= 1'b1;
            if (drain_release) begin
                buffer_free[drain_buffer_q] <= 1'b1;
                buffer_done[drain_buffer_q] <= 1'b0;
            end
        end
    end

    assign busy = t0_valid || t0_end || t1_valid || t1_end || t2_valid || t2_end ||
                  w_valid || w_end || !buffer_free[0] || !buffer_free[1];

endmodule
