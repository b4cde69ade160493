// Triangle setup. A triangle waits in the entry register until every older RECORD
// command that names its slot has been granted, then runs a fixed 20-cycle pipeline
// that writes its 256-bit record. Triangles enter the pipeline at least 4 cycles apart,
// which lets one a*b - c*d unit and one gradient unit serve every triangle.
module cve_tri_setup (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // triangle port
    input  wire         tri_valid,
    input  wire [9:0]   tri_slot,
    input  wire [167:0] tri_vertices,
    output reg          tri_ready,

    // slot ordering with the crossbar
    output reg          entry_valid,
    output reg          entry_checked,
    output wire [9:0]   entry_slot,
    output reg          snapshot,
    input  wire         marks_pending,
    output wire [5:0]   pending_valid,
    output wire [59:0]  pending_slots,

    // record write
    output wire         write_valid,
    output reg  [9:0]   write_slot,
    output reg  [255:0] write_data
);

    // clock gate
    reg  [19:0] busy;
    reg         wake;
    wire        gated_clk;
    wire        gate_enable = !rst_n | wake | tri_ready | entry_valid | (|busy);

    always @(posedge clk) begin
        wake <= tri_valid;
    end

    cve_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // entry register
    reg [9:0]   entry_slot_q;
    reg [167:0] entry_vertices;

    wire move = entry_valid & entry_checked & !marks_pending & !(busy[0] | busy[1] | busy[2]);

    always @(posedge gated_clk) begin
        if (tri_ready) begin
            entry_slot_q   <= tri_slot;
            entry_vertices <= tri_vertices;
        end
    end

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            tri_ready     <= 1'b0;
            entry_valid   <= 1'b0;
            entry_checked <= 1'b0;
            snapshot      <= 1'b0;
            busy          <= 20'd0;
        end else begin
            tri_ready     <= !tri_ready & wake & (!entry_valid | move);
            entry_valid   <= tri_ready ? tri_valid : (entry_valid & !move);
            snapshot      <= tri_ready & tri_valid;
            entry_checked <= snapshot | (entry_checked & !move);
            busy          <= {busy[18:0], move};
        end
    end

    assign entry_slot = entry_slot_q;

    // vertex fields
    wire [15:0] entry_x0 = entry_vertices[15:0];
    wire [15:0] entry_y0 = entry_vertices[31:16];
    wire [23:0] entry_z0 = entry_vertices[55:32];
    wire [15:0] entry_x1 = entry_vertices[71:56];
    wire [15:0] entry_y1 = entry_vertices[87:72];
    wire [23:0] entry_z1 = entry_vertices[111:88];
    wire [15:0] entry_x2 = entry_vertices[127:112];
    wire [15:0] entry_y2 = entry_vertices[143:128];
    wire [23:0] entry_z2 = entry_vertices[167:144];

    // cycle 0: triangle context
    reg [9:0]  ctx_slot;
    reg [15:0] ctx_x0;
    reg [15:0] ctx_y0;
    reg [23:0] ctx_z0;
    reg [15:0] ctx_x1;
    reg [15:0] ctx_y1;
    reg [23:0] ctx_z1;
    reg [15:0] ctx_x2;
    reg [15:0] ctx_y2;
    reg [23:0] ctx_z2;

    always @(posedge gated_clk) begin
        if (move) begin
            ctx_slot <= entry_slot_q;
            ctx_x0   <= entry_x0;
            ctx_y0   <= entry_y0;
            ctx_z0   <= entry_z0;
            ctx_x1   <= entry_x1;
            ctx_y1   <= entry_y1;
            ctx_z1   <= entry_z1;
            ctx_x2   <= entry_x2;
            ctx_y2   <= entry_y2;
            ctx_z2   <= entry_z2;
        end
    end

    // cycle 1: differences to vertex 0
    wire [16:0] fresh_dx1 = {ctx_x1[15], ctx_x1} - {ctx_x0[15], ctx_x0};
    wire [16:0] fresh_dx2 = {ctx_x2[15], ctx_x2} - {ctx_x0[15], ctx_x0};
    wire [16:0] fresh_dy1 = {ctx_y1[15], ctx_y1} - {ctx_y0[15], ctx_y0};
    wire [16:0] fresh_dy2 = {ctx_y2[15], ctx_y2} - {ctx_y0[15], ctx_y0};
    reg [16:0] dx1;
    reg [16:0] dx2;
    reg [16:0] dy1;
    reg [16:0] dy2;
    reg [24:0] dz1;
    reg [24:0] dz2;

    always @(posedge gated_clk) begin
        if (busy[0]) begin
            dx1 <= fresh_dx1;
            dx2 <= fresh_dx2;
            dy1 <= fresh_dy1;
            dy2 <= fresh_dy2;
            dz1 <= {1'b0, ctx_z1} - {1'b0, ctx_z0};
            dz2 <= {1'b0, ctx_z2} - {1'b0, ctx_z0};
        end
    end

    // cycles 1 to 3: D, Nx and Ny on the shared a*b - c*d unit, from operand registers
    reg  [24:0] dot_a;
    reg  [16:0] dot_b;
    reg  [24:0] dot_c;
    reg  [16:0] dot_d;
    wire [42:0] dot_result;

    always @(posedge gated_clk) begin
        if (busy[0]) begin
            dot_a <= {{8{fresh_dx1[16]}}, fresh_dx1};
            dot_b <= fresh_dy2;
            dot_c <= {{8{fresh_dx2[16]}}, fresh_dx2};
            dot_d <= fresh_dy1;
        end else if (busy[1]) begin
            dot_a <= dz1;
            dot_b <= dy2;
            dot_c <= dz2;
            dot_d <= dy1;
        end else if (busy[2]) begin
            dot_a <= dz2;
            dot_b <= dx1;
            dot_c <= dz1;
            dot_d <= dx2;
        end
    end

    cve_tri_setup_dot u_dot (
        .clk           (gated_clk),
        .load_products (busy[1] | busy[2] | busy[3]),
        .load_result   (busy[2] | busy[3] | busy[4]),
        .a             (dot_a),
        .b             (dot_b),
        .c             (dot_c),
        .d             (dot_d),
        .result        (dot_result)
    );

    // cycle 4: sign and magnitude of D
    reg        negative;
    reg        empty;
    reg [33:0] area;

    always @(posedge gated_clk) begin
        if (busy[3]) begin
            negative <= dot_result[42];
            empty    <= (dot_result == 43'd0);
            area     <= dot_result[42] ? (34'd0 - dot_result[33:0]) : dot_result[33:0];
        end
    end

    // cycle 5: leading zeros of the area
    reg  [5:0] lead_zeros;
    reg  [5:0] lead_count;
    reg        lead_found;
    integer    bit_index;

    always @(*) begin
        lead_count = 6'd34;
        lead_found = 1'b0;
        for (bit_index = 33; bit_index >= 0; bit_index = bit_index - 1) begin
            if (area[bit_index] && !lead_found) begin
                lead_count = 6'd34 - bit_index[5:0];
                lead_found = 1'b1;
            end
        end
    end

    always @(posedge gated_clk) begin
        if (busy[4])
            lead_zeros <= lead_count;
    end

    // cycles 5 and 6: Nx and Ny with the exchange folded in
    reg [42:0] nx;
    reg [42:0] ny;

    always @(posedge gated_clk) begin
        if (busy[4])
            nx <= negative ? (43'd0 - dot_result) : dot_result;
        if (busy[5])
            ny <= negative ? (43'd0 - dot_result) : dot_result;
    end

    // cycles 6 to 14: reciprocal
    wire [17:0] recip;

    cve_tri_setup_recip u_recip (
        .clk        (gated_clk),
        .load       (busy[13:5]),
        .area       (area),
        .lead_zeros (lead_zeros),
        .quotient   (recip)
    );

    // carried fields, each register held for one 4-cycle window
    reg [9:0]  carry1_slot;
    reg [95:0] carry1_xy;
    reg [23:0] carry1_z0;

    always @(posedge gated_clk) begin
        if (busy[3]) begin
            carry1_slot <= ctx_slot;
            carry1_xy   <= {ctx_y2, ctx_x2, ctx_y1, ctx_x1, ctx_y0, ctx_x0};
            carry1_z0   <= ctx_z0;
        end
    end

    reg [9:0]  carry2_slot;
    reg [95:0] carry2_xy;
    reg [23:0] carry2_z0;
    reg [42:0] carry2_nx;
    reg [42:0] carry2_ny;
    reg [5:0]  carry2_lead;
    reg        carry2_negative;
    reg        carry2_empty;

    always @(posedge gated_clk) begin
        if (busy[7]) begin
            carry2_slot     <= carry1_slot;
            carry2_xy       <= carry1_xy;
            carry2_z0       <= carry1_z0;
            carry2_nx       <= nx;
            carry2_ny       <= ny;
            carry2_lead     <= lead_zeros;
            carry2_negative <= negative;
            carry2_empty    <= empty;
        end
    end

    reg [9:0]  carry3_slot;
    reg [95:0] carry3_xy;
    reg [23:0] carry3_z0;
    reg [42:0] carry3_nx;
    reg [42:0] carry3_ny;
    reg [5:0]  carry3_lead;
    reg        carry3_negative;
    reg        carry3_empty;

    always @(posedge gated_clk) begin
        if (busy[11]) begin
            carry3_slot     <= carry2_slot;
            carry3_xy       <= carry2_xy;
            carry3_z0       <= carry2_z0;
            carry3_nx       <= carry2_nx;
            carry3_ny       <= carry2_ny;
            carry3_lead     <= carry2_lead;
            carry3_negative <= carry2_negative;
            carry3_empty    <= carry2_empty;
        end
    end

    reg [9:0]  carry4_slot;
    reg [95:0] carry4_xy;
    reg [23:0] carry4_z0;
    reg [5:0]  carry4_shift;
    reg        carry4_negative;
    reg        carry4_empty;

    always @(posedge gated_clk) begin
        if (busy[15]) begin
            carry4_slot     <= carry3_slot;
            carry4_xy       <= carry3_xy;
            carry4_z0       <= carry3_z0;
            carry4_shift    <= 6'd35 - carry3_lead;
            carry4_negative <= carry3_negative;
            carry4_empty    <= carry3_empty;
        end
    end

    // cycles 14 to 18: gx then gy on the shared gradient unit
    reg  [42:0] grad_numerator;
    wire [31:0] gradient;

    always @(posedge gated_clk) begin
        if (busy[13])
            grad_numerator <= carry3_nx;
        else if (busy[14])
            grad_numerator <= carry3_ny;
    end

    cve_tri_setup_grad u_grad (
        .clk           (gated_clk),
        .load_products (busy[14] | busy[15]),
        .load_sum      (busy[15] | busy[16]),
        .load_result   (busy[16] | busy[17]),
        .numerator     (grad_numerator),
        .recip         (recip),
        .shift         (carry4_shift),
        .gradient      (gradient)
    );

    reg [31:0] gx;

    always @(posedge gated_clk) begin
        if (busy[17])
            gx <= gradient;
    end

    // cycle 19: edges after the exchange and the record
    wire [15:0] x0 = carry4_xy[15:0];
    wire [15:0] y0 = carry4_xy[31:16];
    wire [15:0] xa = carry4_negative ? carry4_xy[79:64] : carry4_xy[47:32];
    wire [15:0] ya = carry4_negative ? carry4_xy[95:80] : carry4_xy[63:48];
    wire [15:0] xb = carry4_negative ? carry4_xy[47:32] : carry4_xy[79:64];
    wire [15:0] yb = carry4_negative ? carry4_xy[63:48] : carry4_xy[95:80];

    wire [16:0] edge_a0 = {y0[15], y0} - {ya[15], ya};
    wire [16:0] edge_a1 = {ya[15], ya} - {yb[15], yb};
    wire [16:0] edge_a2 = {yb[15], yb} - {y0[15], y0};
    wire [16:0] edge_b0 = {xa[15], xa} - {x0[15], x0};
    wire [16:0] edge_b1 = {xb[15], xb} - {xa[15], xa};
    wire [16:0] edge_b2 = {x0[15], x0} - {xb[15], xb};

    wire [31:0] record_gx = carry4_empty ? 32'd0 : gx;
    wire [31:0] record_gy = carry4_empty ? 32'd0 : gradient;

    always @(posedge gated_clk) begin
        if (busy[18]) begin
            write_slot <= carry4_slot;
            write_data <= {33'd0, carry4_empty, record_gy, record_gx, carry4_z0, y0, x0,
                           edge_b2, edge_a2, edge_b1, edge_a1, edge_b0, edge_a0};
        end
    end

    assign write_valid = busy[19];

    // slots accepted by the pipeline and not yet written
    assign pending_valid = {busy[19], |busy[18:16], |busy[15:12], |busy[11:8], |busy[7:4], |busy[3:0]};
    assign pending_slots = {write_slot, carry4_slot, carry3_slot, carry2_slot, carry1_slot, ctx_slot};

endmodule
