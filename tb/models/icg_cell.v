// Behaviour of the kit's integrated clock gate, for simulators that lack the kit's cell models
module ICGx4_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg open_latch;

    always @(*) begin
        if (!CLK)
            open_latch = ENA | SE;
    end

    assign GCLK = CLK & open_latch;

endmodule
