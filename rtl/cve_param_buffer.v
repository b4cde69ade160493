// Parameter buffer: four banks of two 256x128 SRAMs, read data registered at each bank
module cve_param_buffer (
    input  wire          clk,
    input  wire          rst_n,
    input  wire [3:0]    bank_enable,
    input  wire [3:0]    bank_write,
    input  wire [31:0]   bank_row,
    input  wire [255:0]  write_data,
    output reg  [1023:0] bank_data
);

    reg [3:0] read_issued;

    always @(posedge clk) begin
        if (!rst_n)
            read_issued <= 4'd0;
        else
            read_issued <= bank_enable & ~bank_write;
    end

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            wire [127:0] low_data;
            wire [127:0] high_data;

            cve_sram_param u_low (
                .clk        (clk),
                .enable     (bank_enable[bank]),
                .write      (bank_write[bank]),
                .addr       (bank_row[8*bank +: 8]),
                .write_data (write_data[127:0]),
                .read_data  (low_data)
            );

            cve_sram_param u_high (
                .clk        (clk),
                .enable     (bank_enable[bank]),
                .write      (bank_write[bank]),
                .addr       (bank_row[8*bank +: 8]),
                .write_data (write_data[255:128]),
                .read_data  (high_data)
            );

            always @(posedge clk) begin
                if (read_issued[bank])
                    bank_data[256*bank +: 256] <= {high_data, low_data};
            end
        end
    endgenerate

endmodule
