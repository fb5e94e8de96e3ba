// ------------------------------------------------------------------
// scan_flush_tb.sv : scan shift and flush through every chain
// ------------------------------------------------------------------
`timescale 1ns/1ps

module scan_flush_tb;

    localparam int CHAINS       = 9;
    localparam int SHIFT_PERIOD = 40;
    localparam int MAX_LENGTH   = 8192;
    localparam int MARGIN       = 32;
    localparam int PHASES       = 7;
    localparam int MAX_STEPS    = PHASES * (MAX_LENGTH + MARGIN);
    localparam int REPORT_LIMIT = 5;

    // ------------------------------------------------------------------
    // Block in shift mode
    // ------------------------------------------------------------------

    logic              shift_clock = 1'b0;
    logic [CHAINS-1:0] scan_in     = '0;
    wire  [CHAINS-1:0] scan_out;

    always #(SHIFT_PERIOD / 2) shift_clock = ~shift_clock;

    // Both clocks shift in phase, since no chain crosses a domain.
    // Functional inputs are held at rest.
    rscp dut (
        .clk_core      (shift_clock),
        .clk_fabric    (shift_clock),
        .rst_core_n    (1'b1),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .smp_valid     (1'b0),
        .smp_sof       (1'b0),
        .smp_data      (96'd0),
        .res_valid     (),
        .res_data      (),
        .res_ready     (1'b0),
        .irq           (),
        .ahb_hresetn   (1'b1),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (16'd0),
        .ahb_htrans    (2'd0),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd0),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hrdata    (),
        .ahb_hreadyout (),
        .ahb_hresp     ()
    );

    // ------------------------------------------------------------------
    // Shift history
    // ------------------------------------------------------------------

    // Step s drives shifted_in[s] before a rising edge and samples
    // shifted_out[s] on the falling edge after it. A chain of L flops
    // therefore gives shifted_out[s] = shifted_in[s + 1 - L].
    logic [CHAINS-1:0] shifted_in  [MAX_STEPS];
    logic [CHAINS-1:0] shifted_out [MAX_STEPS];
    int                steps = 0;

    task automatic shift(input logic [CHAINS-1:0] value);
        scan_in = value;
        shifted_in[steps] = value;
        @(posedge shift_clock);
        @(negedge shift_clock);
        shifted_out[steps] = scan_out;
        steps++;
    endtask

    task automatic shift_constant(input logic value, input int count);
        repeat (count) shift({CHAINS{value}});
    endtask

    task automatic shift_marker(input logic value, input int count);
        shift({CHAINS{value}});
        shift_constant(~value, count - 1);
    endtask

    // ------------------------------------------------------------------
    // Length and polarity
    // ------------------------------------------------------------------

    int expected_length   [CHAINS];
    int expected_inverted [CHAINS];
    int measured_length   [CHAINS];
    int measured_inverted [CHAINS];
    int failures = 0;

    // The marker goes in at step first, after a fill that has reached the
    // output by step first - 1. Within the window exactly one sample may
    // differ from the fill, and none may be unknown.
    function automatic int find_marker(input int chain, input int first, input int window);
        logic rest;
        int   found;
        int   changes;
        rest    = shifted_out[first - 1][chain];
        found   = -1;
        changes = 0;
        if ($isunknown(rest)) begin
            return -1;
        end
        for (int step = first; step < first + window; step++) begin
            if ($isunknown(shifted_out[step][chain])) begin
                return -1;
            end
            if (shifted_out[step][chain] !== rest) begin
                changes++;
                found = step - first + 1;
            end
        end
        return changes == 1 ? found : -1;
    endfunction

    task automatic measure(input int chain, input int window);
        int   length_one;
        int   length_zero;
        logic inverted;

        length_one  = find_marker(chain, window, window);
        length_zero = find_marker(chain, 3 * window, window);
        inverted    = shifted_out[window - 1][chain];
        measured_length[chain]   = length_one;
        measured_inverted[chain] = inverted;

        if (length_one < 0 || length_zero < 0) begin
            $display("chain %0d: FAIL, no single marker within %0d shifts (one in zeros %0d, zero in ones %0d)",
                     chain, window, length_one, length_zero);
            failures++;
        end else if (length_one != length_zero) begin
            $display("chain %0d: FAIL, a one takes %0d shifts and a zero %0d", chain, length_one, length_zero);
            failures++;
        end else if (shifted_out[3 * window - 1][chain] !== ~inverted) begin
            $display("chain %0d: FAIL, output after a fill of ones is %b", chain, shifted_out[3 * window - 1][chain]);
            failures++;
        end

        if (expected_length[chain] < 0) begin
            $display("chain %0d: FAIL, the netlist trace gives no length", chain);
            failures++;
        end else if (length_one >= 0 && measured_length[chain] != expected_length[chain]
                     || measured_inverted[chain] != expected_inverted[chain]) begin
            $display("chain %0d: FAIL, %0d flops %s shifted against %0d %s traced", chain,
                     measured_length[chain], measured_inverted[chain] ? "inverted" : "direct",
                     expected_length[chain], expected_inverted[chain] ? "inverted" : "direct");
            failures++;
        end
    endtask

    // ------------------------------------------------------------------
    // Flush check
    // ------------------------------------------------------------------

    // Every sample from the first that the chain fills onwards must equal
    // the bit shifted in one chain length earlier, with the chain's
    // polarity. This covers the marker runs as well as the patterns.
    task automatic check_flush(input int chain, input int pattern_start, input int pattern_bits,
                               output int mismatches, output int patterns_checked);
        int   length;
        logic expected;
        length           = measured_length[chain];
        mismatches       = 0;
        patterns_checked = 0;
        for (int step = length - 1; step < steps; step++) begin
            expected = shifted_in[step + 1 - length][chain] ^ measured_inverted[chain];
            if (shifted_out[step][chain] !== expected) begin
                if (mismatches < REPORT_LIMIT) begin
                    $display("chain %0d: mismatch at shift %0d, scan_out %b, expected %b",
                             chain, step, shifted_out[step][chain], expected);
                end
                mismatches++;
            end else if (step + 1 - length >= pattern_start
                         && step + 1 - length < pattern_start + pattern_bits) begin
                patterns_checked++;
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    initial begin
        int          window;
        int          longest;
        int unsigned seed;
        int          pattern_start;
        int          pattern_bits;
        int          mismatches;
        int          patterns_checked;
        logic [CHAINS-1:0] random_bits;

        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("expect_length%0d=%%d", chain), expected_length[chain])) begin
                expected_length[chain] = -1;
            end
            if (!$value$plusargs($sformatf("expect_inverted%0d=%%d", chain), expected_inverted[chain])) begin
                expected_inverted[chain] = 0;
            end
            if (expected_length[chain] > longest) begin
                longest = expected_length[chain];
            end
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end

        // The window holds the longest traced chain with a margin, so a
        // chain longer than traced shows no marker and fails.
        window = longest + MARGIN;
        if (longest == 0 || longest > MAX_LENGTH) begin
            $display("SCAN FLUSH FAIL: traced chain lengths missing or above %0d", MAX_LENGTH);
            $error("scan flush failed");
            $finish;
        end

        @(negedge shift_clock);

        // Markers in both polarities
        shift_constant(1'b0, window);
        shift_marker(1'b1, window);
        shift_constant(1'b1, window);
        shift_marker(1'b0, window);
        for (int chain = 0; chain < CHAINS; chain++) begin
            measure(chain, window);
        end

        // Patterns: 0011 repeated, then random, then zeros to unload
        pattern_start = steps;
        for (int step = 0; step < window; step++) begin
            shift({CHAINS{step[1]}});
        end
        void'($urandom(seed));
        for (int step = 0; step < window; step++) begin
            random_bits = $urandom;
            shift(random_bits);
        end
        pattern_bits = 2 * window;
        shift_constant(1'b0, window);

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (measured_length[chain] < 0) begin
                $display("chain %0d: FAIL, flush not checked without a length", chain);
                failures++;
                continue;
            end
            check_flush(chain, pattern_start, pattern_bits, mismatches, patterns_checked);
            if (mismatches > 0 || patterns_checked != pattern_bits) begin
                $display("chain %0d: FAIL, %0d mismatches, %0d of %0d pattern bits seen", chain,
                         mismatches, patterns_checked, pattern_bits);
                failures++;
            end
            $display("chain %0d: length %0d %s, %0d pattern bits, %0d mismatches", chain,
                     measured_length[chain], measured_inverted[chain] ? "inverted" : "direct",
                     patterns_checked, mismatches);
        end

        $display("scan flush: %0d chains, %0d shifts of %0d ns, seed %0d", CHAINS, steps, SHIFT_PERIOD, seed);
        if (failures == 0) begin
            $display("SCAN FLUSH PASS");
        end else begin
            $display("SCAN FLUSH FAIL: %0d findings", failures);
            $error("scan flush failed");
        end
        $finish;
    end

endmodule
