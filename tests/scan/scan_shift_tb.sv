module scan_shift_tb;

    logic       clk = 1'b0;
    logic       scan_en = 1'b1;
    logic       test_mode = 1'b1;
    logic [7:0] scan_in = '0;
    wire  [7:0] scan_out;

    `include "scan_bench.svh"

    logic pattern [CHAINS][CYCLES + 1];
    logic observed [CHAINS][CYCLES + 1];
    int   shifted_total = 0;

    // PATTERN
    // One xorshift sequence per chain, so that a chain crossed with another
    // shows up as a mismatch.
    initial begin
        int unsigned state;
        for (int chain = 0; chain < CHAINS; chain++) begin
            state = 32'h9e3779b9 * (chain + 1);
            for (int cycle = 0; cycle <= CYCLES; cycle++) begin
                state ^= state << 13;
                state ^= state >> 17;
                state ^= state << 5;
                pattern[chain][cycle] = state[16];
            end
        end
    end

    // SHIFT
    // scan_out is sampled half a period after scan_in changes and before the
    // next rising edge, so observed[c][k] is the chain's output after k edges.
    initial begin
        int failures;
        #20;
        for (int cycle = 0; cycle <= CYCLES; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = pattern[chain][cycle];
            end
            #5;
            for (int chain = 0; chain < CHAINS; chain++) begin
                observed[chain][cycle] = scan_out[chain];
            end
            clk = 1'b1;
            #5;
            clk = 1'b0;
        end

        failures = 0;
        $display("%s: %0d shift cycles, %0d chains", LEVEL, CYCLES, CHAINS);
        $display("%5s %8s %8s %10s  %s", "chain", "traced", "shifted", "inverting", "result");
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!check_chain(chain)) begin
                failures++;
            end
        end
        if (failures == 0 && shifted_total != SCAN_FLOPS) begin
            $display("FAIL: the chains shift through %0d flops, the netlist has %0d scan flops", shifted_total, SCAN_FLOPS);
            failures++;
        end
        $display("SCAN SHIFT %s %s", LEVEL, failures == 0 ? "PASS" : "FAIL");
        $finish;
    end

    // CHECK
    // The shortest delay at which the whole record after it matches the
    // pattern, directly or inverted, is the chain's length in flops.
    function automatic bit check_chain(int chain);
        int   shifted = -1;
        logic inverted = 1'b0;
        int   ones = 0;
        int   unknown = 0;
        string result;
        for (int delay = 0; delay + PATTERN_MINIMUM <= CYCLES && shifted < 0; delay++) begin
            logic flip = observed[chain][delay] ^ pattern[chain][0];
            bit   match = 1'b1;
            for (int cycle = delay; cycle <= CYCLES && match; cycle++) begin
                match = observed[chain][cycle] === (pattern[chain][cycle - delay] ^ flip);
            end
            if (match) begin
                shifted = delay;
                inverted = flip;
            end
        end
        for (int cycle = CYCLES - PATTERN_MINIMUM; cycle <= CYCLES; cycle++) begin
            if (observed[chain][cycle] === 1'b1) ones++;
            if ($isunknown(observed[chain][cycle])) unknown++;
        end

        if (shifted < 0) begin
            if (unknown > 0) result = $sformatf("FAIL: %0d unknown bits at scan_out", unknown);
            else if (ones == 0) result = "FAIL: stuck at 0";
            else if (ones == PATTERN_MINIMUM + 1) result = "FAIL: stuck at 1";
            else result = "FAIL: the pattern does not come out at any length";
        end else if (LENGTH[chain] < 0) begin
            result = "FAIL: no traced length to compare";
        end else if (shifted != LENGTH[chain] || inverted != INVERTING[chain]) begin
            result = $sformatf("FAIL: traced %0d flops %s", LENGTH[chain],
                               INVERTING[chain] ? "inverting" : "not inverting");
        end else begin
            result = "pass";
        end
        if (shifted >= 0) begin
            shifted_total += shifted;
        end
        $display("%5d %8s %8s %10s  %s", chain, LENGTH[chain] < 0 ? "-" : $sformatf("%0d", LENGTH[chain]),
                 shifted < 0 ? "-" : $sformatf("%0d", shifted), shifted < 0 ? "-" : (inverted ? "yes" : "no"),
                 result);
        return result == "pass";
    endfunction

endmodule
