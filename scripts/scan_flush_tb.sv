// Scan shift flush through every chain of a stitched netlist

`timescale 1ns/1ps

module scan_flush_tb;

    // Chain count, lengths and the level come from the generated package
    import scan_chains::*;

    localparam real PERIOD = 10.0;
    localparam int PATTERN = 96;
    localparam int LONGEST = max_length();

    logic clk = 1'b0;
    logic scan_en = 1'b1;
    logic test_mode = 1'b1;
    logic [CHAINS-1:0] scan_in = 'x;
    wire  [CHAINS-1:0] scan_out;

    logic [PATTERN-1:0] pattern [CHAINS];
    int errors = 0;
    int early = 0;

    function automatic int max_length();
        int longest = 0;
        foreach (LENGTH[chain]) begin
            if (LENGTH[chain] > longest)
                longest = LENGTH[chain];
        end
        return longest;
    endfunction

    // Device under test
    // Every other input floats. With scan_en high each scan flip-flop takes
    // SI alone and every clock gate is open, so X on them reaches no chain.
    generate
        if (TOP) begin : g_top
            hsr dut (
                .clk       (clk),
                .rst_n     (1'b1),
                .aclk      (clk),
                .aresetn   (1'b1),
                .scan_en   (scan_en),
                .test_mode (test_mode),
                .scan_in   (scan_in),
                .scan_out  (scan_out)
            );
        end else begin : g_lane
            hsr_lane dut (
                .clk       (clk),
                .rst_n     (1'b1),
                .scan_en   (scan_en),
                .test_mode (test_mode),
                .scan_in   (scan_in),
                .scan_out  (scan_out)
            );
        end
    endgenerate

    // Patterns
    // A 32-bit LFSR seeded per chain, so neighbouring chains differ and a
    // chain that is one flip-flop short or long shows a mismatch.
    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic logic [31:0] state = 32'h1d872b41 ^ (chain * 32'h9e3779b9);
            for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
                pattern[chain][bit_index] = state[0];
                state = {state[0] ^ state[10] ^ state[30] ^ state[31], state[31:1]};
            end
        end
    end

    // The clock starts low for half a period, so clock gate latches settle
    // with scan_en high before the first edge.
    initial begin
        #(PERIOD / 2);
        forever begin
            clk = 1'b1;
            #(PERIOD / 2);
            clk = 1'b0;
            #(PERIOD / 2);
        end
    end

    // Shift
    // Inputs change and outputs are sampled at the falling edge. The value
    // seen in cycle n + length is the one driven in cycle n, inverted once per
    // scan flip-flop, since each feeds QN to the next SI. INVERT holds that
    // parity.
    initial begin
        automatic int cycles = LONGEST + PATTERN + 2;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                automatic int shifted = cycle - LENGTH[chain];
                logic expected;
                if (shifted < 0) begin
                    if (!$isunknown(scan_out[chain])) begin
                        if (early < 20)
                            $display("chain %0d: cycle %0d scan_out %b ahead of the pattern", chain, cycle, scan_out[chain]);
                        early++;
                    end
                end else if (shifted < PATTERN) begin
                    expected = pattern[chain][shifted] ^ INVERT[chain];
                    if (scan_out[chain] !== expected) begin
                        if (errors < 20)
                            $display("chain %0d: cycle %0d scan_out %b, expected %b (bit %0d of the pattern)",
                                     chain, cycle, scan_out[chain], expected, shifted);
                        errors++;
                    end
                end
            end
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = cycle < PATTERN ? pattern[chain][cycle] : 1'bx;
        end

        // A known value ahead of its time means the chain is shorter than its report
        $display("chains %0d, longest %0d, pattern %0d bits, %0d cycles", CHAINS, LONGEST, PATTERN, cycles);
        $display("mismatches %0d, known outputs before the chain length %0d", errors, early);
        if (errors || early)
            $error("scan flush failed");
        else
            $display("scan flush passed");
        $finish;
    end

endmodule
