// Binner: triangle and tile-command streams, each item held back until its dependence has been accepted
module cve_tb_binner (
    input  logic         clk,
    input  logic         rst_n,
    output logic         tri_valid,
    input  logic         tri_ready,
    output logic [255:0] tri_data,
    output logic         cmd_valid,
    input  logic         cmd_ready,
    output logic [63:0]  cmd_data
);

    import cve_tb_scoreboard::*;
    import cve_tb_stimulus::*;

    cve_stream stream = new();
    int triangle_gap_percent = 0;
    int command_gap_percent = 0;
    cve_random random = new(1);

    function void reseed(longint unsigned seed);
        random = new(seed);
    endfunction

    function bit idle();
        return stream.triangles.size() == 0 && stream.commands.size() == 0 && !tri_valid && !cmd_valid;
    endfunction

    // The binner resets its interface state with rst_n
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tri_valid <= 1'b0;
            cmd_valid <= 1'b0;
            stream.flush();
        end else begin
            if (cmd_valid && cmd_ready) begin
                void'(stream.commands.pop_front());
                stream.commands_accepted++;
            end
            if (tri_valid && tri_ready) begin
                void'(stream.triangles.pop_front());
                stream.triangles_accepted++;
            end

            if (!cmd_valid || cmd_ready) begin
                if (stream.commands.size() > 0 && stream.triangles_accepted >= stream.commands[0].after_triangles
                    && !random.chance(command_gap_percent)) begin
                    cmd_valid <= 1'b1;
                    cmd_data <= stream.commands[0].word;
                    stream.commands_offered++;
                end else begin
                    cmd_valid <= 1'b0;
                end
            end

            if (!tri_valid || tri_ready) begin
                if (stream.triangles.size() > 0 && stream.commands_offered >= stream.triangles[0].after_commands
                    && !random.chance(triangle_gap_percent)) begin
                    tri_valid <= 1'b1;
                    tri_data <= stream.triangles[0].word;
                end else begin
                    tri_valid <= 1'b0;
                end
            end
        end
    end

endmodule


// Drain receiver with a chosen ready pattern
module cve_tb_drain (
    input  logic clk,
    output logic drain_ready
);

    import cve_tb_scoreboard::*;

    localparam int ALWAYS = 0;
    localparam int RANDOM = 1;
    localparam int STOPPED = 2;

    int mode = ALWAYS;
    int ready_percent = 100;
    cve_random random = new(2);

    function void reseed(longint unsigned seed);
        random = new(seed);
    endfunction

    initial drain_ready = 1'b0;

    always @(posedge clk) begin
        case (mode)
            ALWAYS: drain_ready <= 1'b1;
            RANDOM: drain_ready <= random.chance(ready_percent);
            default: drain_ready <= 1'b0;
        endcase
    end

endmodule


// APB3 master; a transfer in flight is dropped when preset_n is asserted
module cve_tb_apb (
    input  logic        pclk,
    input  logic        preset_n,
    output logic        apb_sel,
    output logic        apb_enable,
    output logic        apb_write,
    output logic [11:0] apb_addr,
    output logic [31:0] apb_wdata,
    input  logic [31:0] apb_rdata,
    input  logic        apb_ready,
    input  logic        apb_slverr
);

    typedef struct {
        bit write;
        logic [11:0] address;
        logic [31:0] wdata;
        logic [31:0] rdata;
        logic error;
        bit done;
    } request_t;

    request_t requests [$];
    request_t results [longint];
    longint issued = 0;
    longint finished = 0;

    initial begin
        apb_sel = 1'b0;
        apb_enable = 1'b0;
        apb_write = 1'b0;
        apb_addr = '0;
        apb_wdata = '0;
    end

    // Callers queue a request and wait for its number; one process drives the port
    task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output bit done);
        request_t request;
        longint ticket;
        request.write = write;
        request.address = address;
        request.wdata = wdata;
        requests.push_back(request);
        ticket = ++issued;
        wait (finished >= ticket);
        request = results[ticket];
        results.delete(ticket);
        rdata = request.rdata;
        error = request.error;
        done = request.done;
    endtask

    always @(posedge pclk) begin
        request_t request;
        if (preset_n && requests.size() > 0 && !apb_sel) begin
            request = requests.pop_front();
            request.done = 0;
            request.error = 1'b0;
            request.rdata = 'x;
            apb_sel <= 1'b1;
            apb_enable <= 1'b0;
            apb_write <= request.write;
            apb_addr <= request.address;
            apb_wdata <= request.write ? request.wdata : ~request.wdata;
            @(posedge pclk);
            if (preset_n) begin
                apb_enable <= 1'b1;
                forever begin
                    @(posedge pclk);
                    if (!preset_n)
                        break;
                    if (apb_ready !== 1'b0) begin
                        request.rdata = apb_rdata;
                        request.error = apb_ready === 1'b1 ? apb_slverr : 1'bx;
                        request.done = 1;
                        break;
                    end
                end
            end
            apb_sel <= 1'b0;
            apb_enable <= 1'b0;
            finished++;
            results[finished] = request;
        end
    end

    always @(negedge preset_n) begin
        apb_sel <= 1'b0;
        apb_enable <= 1'b0;
    end

endmodule
