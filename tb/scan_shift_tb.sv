`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int PERIOD = 40;
    localparam int PREAMBLE = 4;
    localparam int EXTRA = 256;

    logic              clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;
    wire               pix_ready;
    wire  [47:0]       det_data;
    wire               det_valid;

    // one tester clock on both clock ports, resets released, scan shift
    harmonium dut (
        .clk_core   (clk),
        .clk_pix    (clk),
        .rst_core_n (1'b1),
        .rst_pix_n  (1'b1),
        .pix_data   (32'd0),
        .pix_valid  (1'b0),
        .pix_ready  (pix_ready),
        .det_data   (det_data),
        .det_valid  (det_valid),
        .det_ready  (1'b0),
        .scan_en    (1'b1),
        .test_mode  (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    int length [CHAINS];
    bit sent [CHAINS][$];
    bit seen [CHAINS][$];
    logic [31:0] state [CHAINS];

    function automatic bit next_bit(int chain);
        logic [31:0] value = state[chain];
        value ^= value << 13;
        value ^= value >> 17;
        value ^= value << 5;
        state[chain] = value;
        return value[0];
    endfunction

    // cycles in which scan_out differs from scan_in delayed by the given cycles
    function automatic int mismatches(int chain, int delay, output int first);
        int count = 0;
        first = -1;
        for (int cycle = delay; cycle < seen[chain].size(); cycle++) begin
            if (seen[chain][cycle] != sent[chain][cycle - delay]) begin
                if (first < 0)
                    first = cycle;
                count++;
            end
        end
        return count;
    endfunction

    initial begin
        int longest = 0;
        int cycles;
        int failures = 0;

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
                $fatal(1, "scan_shift: FAIL no length given for chain %0d", chain);
            longest = length[chain] > longest ? length[chain] : longest;
            state[chain] = 32'h9e3779b9 ^ (32'h01000193 * (chain + 1));
        end
        cycles = longest + EXTRA;

        // The clock gates' latches settle while the clock is low, so a few
        // unrecorded cycles come first.
        repeat (PREAMBLE) begin
            #(PERIOD / 2) clk = 1'b1;
            #(PERIOD / 2) clk = 1'b0;
        end

        // Each cycle samples scan_out and sets scan_in while the clock is low.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen[chain].push_back(scan_out[chain]);
                sent[chain].push_back(next_bit(chain));
                scan_in[chain] = sent[chain][cycle];
            end
            #(PERIOD / 2) clk = 1'b1;
            #(PERIOD / 2) clk = 1'b0;
        end

        // Declarations in an initial block are static and initialized once,
        // so every value below is assigned in the loop.
        for (int chain = 0; chain < CHAINS; chain++) begin
            int first;
            int errors;
            int found;

            errors = mismatches(chain, length[chain], first);
            found = -1;
            if (errors == 0) begin
                $display("scan_shift: chain %0d: %0d bits out after exactly %0d cycles", chain,
                    cycles - length[chain], length[chain]);
                continue;
            end
            failures++;

            for (int delay = 0; delay < cycles - 64 && found < 0; delay++) begin
                int unused;
                if (mismatches(chain, delay, unused) == 0)
                    found = delay;
            end
            if (found >= 0)
                $display("scan_shift: FAIL chain %0d: bits come out after %0d cycles, %0d flops expected",
                    chain, found, length[chain]);
            else
                $display("scan_shift: FAIL chain %0d: %0d of %0d bits wrong from cycle %0d, no shift length fits",
                    chain, errors, cycles - length[chain], first);
        end

        if (failures > 0)
            $fatal(1, "scan_shift: FAIL %0d of %0d chains", failures, CHAINS);
        $display("scan_shift: PASS %0d chains, %0d cycles", CHAINS, cycles);
        $finish;
    end

endmodule
