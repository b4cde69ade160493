// Workload bench that stops at the close of one power window
`timescale 1ns/1ps
module idle_power_bench;

    cve_tb bench ();

    real window_end_ns;

    initial begin
        if ($value$plusargs("window_end_ns=%f", window_end_ns)) begin
            #(window_end_ns);
            $display("POWER window_end_ns %0.1f cycle %0d", $realtime, bench.cycle);
            $finish;
        end
    end

endmodule
