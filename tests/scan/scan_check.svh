// Scan shift through every chain, included by the generated bench of a level

    // Shift at 100 MHz, the scan mode's clock
    always #5 shift_clk = ~shift_clk;

    // pattern drawn from the seed
    bit pattern [PORTS][CYCLES];
    int seed = 1;

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        for (int port = 0; port < PORTS; port++)
            for (int cycle = 0; cycle < CYCLES; cycle++)
                pattern[port][cycle] = $urandom_range(1, 0);
    end

    // Every flop starts unknown, so a chain of n flops shows its first known
    // bit after exactly n edges. From then on each bit must follow the
    // pattern, n edges late. Chains are stitched to pass their input
    // through uninverted.
    int  measured   [PORTS];
    bit  inverted   [PORTS];
    int  mismatches [PORTS];
    int  failures = 0;

    // After the last edge the flop at position i of a chain holds the bit
    // shifted in i + 1 edges before, and stores it inverted where the list
    // gives polarity 1. QN shows the stored bit inverted.
    int flops_checked = 0;
    int flops_wrong   = 0;

    task automatic check_flop(int port, int position, bit polarity, logic qn);
        automatic logic expected = ~(pattern[port][CYCLES - 1 - position] ^ polarity);
        flops_checked++;
        if (qn !== expected) begin
            flops_wrong++;
            if (flops_wrong <= 10)
                $display("scan FAIL: flop %0d of scan_in[%0d] holds QN %b, %b expected from the chain list",
                    position, port, qn, expected);
        end
    endtask

    initial begin
        for (int port = 0; port < PORTS; port++) begin
            measured[port]   = -1;
            mismatches[port] = 0;
        end
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            for (int port = 0; port < PORTS; port++)
                scan_data[port] = pattern[port][cycle];
            @(posedge shift_clk);
            @(negedge shift_clk);
            for (int port = 0; port < PORTS; port++) begin
                automatic logic value = scan_out[port];
                if (measured[port] < 0) begin
                    if (!$isunknown(value)) begin
                        measured[port] = cycle + 1;
                        inverted[port] = value ^ pattern[port][0];
                    end
                end else if ($isunknown(value) || (value ^ inverted[port]) != pattern[port][cycle + 1 - measured[port]]) begin
                    mismatches[port]++;
                end
            end
        end

        check_flops();
        $display("scan flops: %0d in the chain lists, %0d out of place", flops_checked, flops_wrong);
        if (flops_wrong)
            failures++;

        for (int port = 0; port < PORTS; port++) begin
            if (measured[port] < 0) begin
                $display("scan FAIL: scan_out[%0d] still unknown after %0d cycles, %0d flops expected",
                    port, CYCLES, EXPECTED_LENGTH[port]);
                failures++;
                continue;
            end
            $display("scan scan_in[%0d]: %0d flops, %s, %0d bits checked, %0d wrong", port, measured[port],
                inverted[port] ? "inverted" : "uninverted", CYCLES - measured[port], mismatches[port]);
            if (measured[port] != EXPECTED_LENGTH[port]) begin
                $display("scan FAIL: scan_in[%0d] reaches scan_out[%0d] through %0d flops, %0d expected",
                    port, port, measured[port], EXPECTED_LENGTH[port]);
                failures++;
            end
            if (inverted[port]) begin
                $display("scan FAIL: scan_out[%0d] is inverted", port);
                failures++;
            end
            if (mismatches[port]) begin
                $display("scan FAIL: scan_out[%0d] differs from the pattern in %0d of %0d bits",
                    port, mismatches[port], CYCLES - measured[port]);
                failures++;
            end
        end
        if (failures) begin
            $display("scan FAIL: %0d problems", failures);
            $error("scan shift failed");
        end else begin
            $display("scan PASS: %0d chains", PORTS);
        end
        $finish;
    end
