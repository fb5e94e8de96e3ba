// ------------------------------------------------------------------
// sram_edges_tb.sv : core resets between clock edges over SRAM traffic
// ------------------------------------------------------------------
`timescale 1ns/1ps

`define SRAM_MEMORY(wrapper) wrapper.u_macro.i_SRAM_1P_behavioral_bm_bist.memory

module sram_edges_tb #(
    parameter int LANES = 2
);

    // ------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------

    localparam logic [15:0] ADDR_CTRL    = 16'h0000;
    localparam logic [15:0] ADDR_STATUS  = 16'h0004;
    localparam logic [15:0] ADDR_ID      = 16'h001C;
    localparam logic [15:0] ADDR_SPECTRA = 16'h4000;

    localparam logic [31:0] ID_VALUE    = 32'h5253_4350;
    localparam logic [31:0] CTRL_ARM    = 32'h1;
    localparam logic [31:0] CTRL_START  = 32'h2;
    localparam logic [31:0] ST_ARMED    = 32'h001;
    localparam logic [31:0] ST_CAP_DONE = 32'h004;
    localparam logic [31:0] ST_RUNNING  = 32'h008;

    localparam logic [1:0] TRANS_NONSEQ = 2'd2;

    localparam int STATUS_OKAY  = 0;
    localparam int STATUS_ERROR = 1;
    localparam int STATUS_RESET = 2;

    // Chips 0 to 1119 cover both windows at their default offsets.
    localparam int CHIPS  = 1120;
    localparam int MACROS = 8;

    localparam realtime WATCHDOG_NS = 3.0e7;

    // ------------------------------------------------------------------
    // Activity that a reset is placed in
    // ------------------------------------------------------------------

    localparam int SPEC_WRITE = 0;
    localparam int MID_WRITE  = 1;
    localparam int DW_WRITE   = 2;
    localparam int DW_READ    = 3;
    localparam int MID_READ   = 4;
    localparam int SPEC_READ  = 5;

    // Reset offsets from a clk_core rising edge, in ns. The clock is high
    // for the first 3.617 ns of its 7.2338 ns period.
    localparam int OFFSETS = 5;
    realtime offsets [OFFSETS] = '{0.6, 2.4, 3.7, 5.0, 6.4};

    // ------------------------------------------------------------------
    // Clocks, resets and ports
    // ------------------------------------------------------------------

    real core_period = 7.2338;
    real fabric_period = 10.0;
    real fabric_phase = 2.3;

    reg clk_core    = 1'b0;
    reg clk_fabric  = 1'b0;
    reg rst_core_n  = 1'b0;
    reg ahb_hresetn = 1'b0;

    reg         smp_valid = 1'b0;
    reg         smp_sof   = 1'b0;
    reg  [95:0] smp_data  = 96'd0;
    wire        res_valid;
    wire [31:0] res_data;
    wire        irq;
    wire        ahb_hsel;
    wire [15:0] ahb_haddr;
    wire [1:0]  ahb_htrans;
    wire        ahb_hwrite;
    wire [2:0]  ahb_hsize;
    wire [31:0] ahb_hwdata;
    wire        ahb_hready;
    wire [31:0] ahb_hrdata;
    wire        ahb_hreadyout;
    wire        ahb_hresp;
    wire [8:0]  scan_out;

    rscp #(
        .LANES (LANES)
    ) dut (
        .clk_core      (clk_core),
        .clk_fabric    (clk_fabric),
        .rst_core_n    (rst_core_n),
        .smp_valid     (smp_valid),
        .smp_sof       (smp_sof),
        .smp_data      (smp_data),
        .res_valid     (res_valid),
        .res_data      (res_data),
        .res_ready     (1'b1),
        .irq           (irq),
        .ahb_hresetn   (ahb_hresetn),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (9'd0),
        .scan_out      (scan_out)
    );

    rscp_ahb_master ahb (
        .hclk      (clk_fabric),
        .hresetn   (ahb_hresetn),
        .hsel      (ahb_hsel),
        .haddr     (ahb_haddr),
        .htrans    (ahb_htrans),
        .hwrite    (ahb_hwrite),
        .hsize     (ahb_hsize),
        .hwdata    (ahb_hwdata),
        .hready    (ahb_hready),
        .hrdata    (ahb_hrdata),
        .hreadyout (ahb_hreadyout),
        .hresp     (ahb_hresp)
    );

    // ------------------------------------------------------------------
    // Macro probes
    // ------------------------------------------------------------------

    wire [3:0] spec_en   = {dut.u_estimator.u_spectra.spec3.en, dut.u_estimator.u_spectra.spec2.en,
                            dut.u_estimator.u_spectra.spec1.en, dut.u_estimator.u_spectra.spec0.en};
    wire [3:0] spec_we   = {dut.u_estimator.u_spectra.spec3.we, dut.u_estimator.u_spectra.spec2.we,
                            dut.u_estimator.u_spectra.spec1.we, dut.u_estimator.u_spectra.spec0.we};
    wire [3:0] window_en = {dut.u_capture.cap_dw1.en, dut.u_capture.cap_dw0.en,
                            dut.u_capture.cap_mid1.en, dut.u_capture.cap_mid0.en};
    wire [3:0] window_we = {dut.u_capture.cap_dw1.we, dut.u_capture.cap_dw0.we,
                            dut.u_capture.cap_mid1.we, dut.u_capture.cap_mid0.we};

    string macro_names [MACROS] = '{"spec0", "spec1", "spec2", "spec3",
                                    "cap_mid0", "cap_mid1", "cap_dw0", "cap_dw1"};

    typedef logic [47:0] image_t [MACROS][256];

    // Contents of the eight single-port macros, read from the kit model.
    task automatic take_image(output image_t image);
        for (int word = 0; word < 256; word++) begin
            image[0][word] = `SRAM_MEMORY(dut.u_estimator.u_spectra.spec0)[word];
            image[1][word] = `SRAM_MEMORY(dut.u_estimator.u_spectra.spec1)[word];
            image[2][word] = `SRAM_MEMORY(dut.u_estimator.u_spectra.spec2)[word];
            image[3][word] = `SRAM_MEMORY(dut.u_estimator.u_spectra.spec3)[word];
            image[4][word] = `SRAM_MEMORY(dut.u_capture.cap_mid0)[word];
            image[5][word] = `SRAM_MEMORY(dut.u_capture.cap_mid1)[word];
            image[6][word] = `SRAM_MEMORY(dut.u_capture.cap_dw0)[word];
            image[7][word] = `SRAM_MEMORY(dut.u_capture.cap_dw1)[word];
        end
    endtask

    function automatic bit active(input int kind);
        case (kind)
            SPEC_WRITE: return |(spec_en & spec_we);
            MID_WRITE:  return window_en[0] & window_we[0];
            DW_WRITE:   return window_en[2] & window_we[2];
            DW_READ:    return window_en[2] & ~window_we[2];
            MID_READ:   return window_en[0] & ~window_we[0];
            default:    return |(spec_en & ~spec_we);
        endcase
    endfunction

    function automatic string kind_name(input int kind);
        case (kind)
            SPEC_WRITE: return "spectra write";
            MID_WRITE:  return "midamble window write";
            DW_WRITE:   return "DwPTS window write";
            DW_READ:    return "DwPTS window read";
            MID_READ:   return "midamble window read";
            default:    return "spectra read";
        endcase
    endfunction

    // ------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------

    int errors = 0;
    int resets = 0;
    realtime release_time = 0.0;

    task automatic fail(input string message);
        errors++;
        $display("SRAM EDGES FAIL %t: %s", $realtime, message);
        $error("%s", message);
    endtask

    task automatic note(input string message);
        $display("%t %s", $realtime, message);
    endtask

    // ------------------------------------------------------------------
    // Bus access
    // ------------------------------------------------------------------

    // Polls ID until the bridge answers OKAY, which it does once the core
    // is ready.
    task automatic wait_ready(input string what);
        int          status;
        int          attempts;
        logic [31:0] data;
        attempts = 0;
        do begin
            ahb.read(ADDR_ID, data, status);
            attempts++;
            if (attempts > 40) begin
                fail($sformatf("%s: no OKAY after %0d reads of ID", what, attempts));
                return;
            end
        end while (status != STATUS_OKAY);
        if (data !== ID_VALUE)
            fail($sformatf("%s: ID reads %08h", what, data));
        note($sformatf("%s: first OKAY read ended %0.1f ns after rst_core_n rose", what,
                       $realtime - release_time));
    endtask

    task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
        int status;
        ahb.write(addr, data, status);
        if (status != STATUS_OKAY)
            fail($sformatf("write of %08h to %04h ended %s", data, addr, ahb.status_name(status)));
    endtask

    task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
        int status;
        ahb.read(addr, data, status);
        if (status != STATUS_OKAY)
            fail($sformatf("read of %04h ended %s", addr, ahb.status_name(status)));
    endtask

    // ------------------------------------------------------------------
    // Spectra
    // ------------------------------------------------------------------

    logic [23:0] spectra [8][128][2];

    function automatic logic [15:0] spectra_addr(input int cell_index, input int bin, input int half);
        return ADDR_SPECTRA + 16'(8 * (128 * cell_index + bin) + 4 * half);
    endfunction

    function automatic string spectra_name(input int cell_index, input int bin, input int half);
        return $sformatf("%s[%0d][%0d] (%04h)", half ? "SPEC" : "INV", cell_index, bin,
                         spectra_addr(cell_index, bin, half));
    endfunction

    task automatic load_spectra();
        for (int cell_index = 0; cell_index < 8; cell_index++)
            for (int bin = 0; bin < 128; bin++)
                for (int half = 0; half < 2; half++) begin
                    spectra[cell_index][bin][half] = 24'((((cell_index * 128 + bin) * 2 + half) * 32'h0001_0B03) ^ 32'h0035_A000);
                    void'(ahb.post_write(spectra_addr(cell_index, bin, half),
                                         {8'd0, spectra[cell_index][bin][half]}, 1'b1));
                end
        ahb.drain();
    endtask

    task automatic expect_spectra(input int cell_index, input int bin, input int half, input string what);
        logic [31:0] data;
        reg_read(spectra_addr(cell_index, bin, half), data);
        if (data !== {8'd0, spectra[cell_index][bin][half]})
            fail($sformatf("%s: %s reads %08h, holds %08h", what, spectra_name(cell_index, bin, half),
                           data, {8'd0, spectra[cell_index][bin][half]}));
    endtask

    // The words beside a spectra word: the bins on either side, the other
    // half of its SRAM word, the same bin of the cell_index that shares its macro,
    // and bin 0, where the estimator's address rests after a reset.
    task automatic expect_around(input int cell_index, input int bin, input int half, input string what);
        for (int side = -1; side <= 1; side += 2)
            for (int other = 0; other < 2; other++)
                expect_spectra(cell_index, (bin + side + 128) % 128, other, what);
        expect_spectra(cell_index, bin, 1 - half, what);
        expect_spectra(cell_index ^ 1, bin, 0, what);
        expect_spectra(cell_index ^ 1, bin, 1, what);
        if (bin != 0) begin
            expect_spectra(cell_index, 0, 0, what);
            expect_spectra(cell_index, 0, 1, what);
        end
    endtask

    // ------------------------------------------------------------------
    // Sample port
    // ------------------------------------------------------------------

    function automatic logic [95:0] chip_value(input int pattern, input int chip);
        logic [23:0] field;
        field = {pattern[7:0], 3'd0, chip[12:0]};
        return {field ^ 24'hC0_0000, field ^ 24'h80_0000, field ^ 24'h40_0000, field};
    endfunction

    task automatic send_subframe(input int pattern);
        for (int chip = 0; chip < CHIPS; chip++) begin
            @(posedge clk_core);
            #(1.0);
            smp_valid = 1'b1;
            smp_sof   = chip == 0;
            smp_data  = chip_value(pattern, chip);
        end
        @(posedge clk_core);
        #(1.0);
        smp_valid = 1'b0;
        smp_sof   = 1'b0;
        smp_data  = 96'd0;
    endtask

    task automatic capture(input int pattern, input string what);
        logic [31:0] status;
        reg_write(ADDR_CTRL, CTRL_ARM);
        reg_read(ADDR_STATUS, status);
        if (status !== ST_ARMED)
            fail($sformatf("%s: STATUS reads %08h after ARM", what, status));
        send_subframe(pattern);
        status = 32'd0;
        for (int attempt = 0; attempt < 20 && !status[2]; attempt++)
            reg_read(ADDR_STATUS, status);
        if (status !== ST_CAP_DONE)
            fail($sformatf("%s: STATUS reads %08h after the subframe", what, status));
        reg_write(ADDR_STATUS, ST_CAP_DONE);
    endtask

    // ------------------------------------------------------------------
    // Core reset between edges
    // ------------------------------------------------------------------

    // Returns the time of the count-th rising edge after which the activity
    // is seen, sampled 50 ps after the edge.
    task automatic wait_activity(input int kind, input int count, input int limit,
                                 output realtime edge_time, output bit found);
        int seen;
        seen = 0;
        found = 1'b0;
        for (int cycle = 0; cycle < limit; cycle++) begin
            @(posedge clk_core);
            edge_time = $realtime;
            #(0.05);
            if (active(kind)) begin
                seen++;
                if (seen == count) begin
                    found = 1'b1;
                    return;
                end
            end
        end
    endtask

    task automatic assert_reset(input realtime edge_time, input realtime offset, input string what);
        #(edge_time + offset - $realtime);
        rst_core_n = 1'b0;
        resets++;
        note($sformatf("%s: rst_core_n asserted %0.1f ns after the edge at %0.3f ns", what,
                       offset, edge_time));
    endtask

    // The release is asynchronous too, away from both edges.
    task automatic release_reset();
        repeat (5) @(posedge clk_core);
        #(3.1);
        rst_core_n = 1'b1;
        release_time = $realtime;
    endtask

    // Every word of every macro unchanged, but for the window words that
    // may hold the new chip and at most one spectra half that may hold the
    // written value.
    task automatic compare_images(input image_t prior, input image_t after, input image_t fresh,
                                  input bit windows_new, input bit spectra_new,
                                  input logic [23:0] written, input string what,
                                  output int window_words, output int spectra_words);
        window_words = 0;
        spectra_words = 0;
        for (int macro = 0; macro < MACROS; macro++)
            for (int word = 0; word < 256; word++)
                if (after[macro][word] !== prior[macro][word]) begin
                    if (macro >= 4 && windows_new && after[macro][word] === fresh[macro][word])
                        window_words++;
                    else if (macro < 4 && spectra_new && spectra_words == 0
                             && ((after[macro][word][47:24] === prior[macro][word][47:24]
                                  && after[macro][word][23:0] === written)
                                 || (after[macro][word][23:0] === prior[macro][word][23:0]
                                     && after[macro][word][47:24] === written)))
                        spectra_words++;
                    else
                        fail($sformatf("%s: %s word %0d changed from %012h to %012h", what,
                                       macro_names[macro], word, prior[macro][word],
                                       after[macro][word]));
                end
    endtask

    // ------------------------------------------------------------------
    // (a) Spectra write
    // ------------------------------------------------------------------

    task automatic spectra_write_reset(input int step);
        int          cell_index;
        int          bin;
        int          half;
        int          status;
        int          waits;
        int          window_words;
        int          spectra_words;
        bit          found;
        realtime     edge_time;
        logic [23:0] written;
        logic [31:0] rdata;
        logic [31:0] readback;
        image_t      prior;
        image_t      after;
        string       what;

        cell_index = (2 * step + step / 4) % 8;
        bin = 6;
        half = step % 2;
        written = 24'hA0_0000 | 24'(step * 24'h0111);
        what = $sformatf("write of %s", spectra_name(cell_index, bin, half));
        take_image(prior);

        @(posedge clk_fabric);
        fork
            ahb.transfer(1'b1, TRANS_NONSEQ, 1'b1, 3'd2, spectra_addr(cell_index, bin, half),
                         {8'd0, written}, status, rdata, waits);
            begin
                wait_activity(SPEC_WRITE, 1, 400, edge_time, found);
                if (!found)
                    fail($sformatf("%s: no spectra write seen", what));
                else begin
                    assert_reset(edge_time, offsets[step], what);
                    release_reset();
                end
            end
        join
        wait_ready(what);

        reg_read(spectra_addr(cell_index, bin, half), readback);
        if (readback !== {8'd0, spectra[cell_index][bin][half]} && readback !== {8'd0, written})
            fail($sformatf("%s: reads %08h, neither the old %06h nor the new %06h", what,
                           readback, spectra[cell_index][bin][half], written));
        else if (status == STATUS_OKAY && readback !== {8'd0, written})
            fail($sformatf("%s: ended OKAY, but reads %08h", what, readback));
        note($sformatf("%s: transfer ended %s, word holds the %s value %06h", what,
                       ahb.status_name(status),
                       readback === {8'd0, written} ? "new" : "old", readback[23:0]));
        expect_around(cell_index, bin, half, what);

        take_image(after);
        compare_images(prior, after, after, 1'b0, 1'b1, written, what, window_words, spectra_words);
        spectra[cell_index][bin][half] = readback[23:0];
    endtask

    // ------------------------------------------------------------------
    // (b) Capture
    // ------------------------------------------------------------------

    task automatic capture_reset(input int step);
        int          pattern;
        int          kind;
        int          count;
        int          window_words;
        int          spectra_words;
        int          changed;
        bit          found;
        realtime     edge_time;
        logic [31:0] status;
        image_t      at_reset;
        image_t      after;
        image_t      fresh;
        string       what;

        pattern = step + 1;
        kind = step % 2 ? DW_WRITE : MID_WRITE;
        count = 17 + 53 * step;
        what = $sformatf("%s %0d of subframe %0d", kind_name(kind), count, pattern);

        reg_write(ADDR_CTRL, CTRL_ARM);
        reg_read(ADDR_STATUS, status);
        if (status !== ST_ARMED)
            fail($sformatf("%s: STATUS reads %08h after ARM", what, status));
        fork
            send_subframe(pattern);
            begin
                wait_activity(kind, count, 2 * CHIPS, edge_time, found);
                if (!found)
                    fail($sformatf("%s: not reached", what));
                else begin
                    assert_reset(edge_time, offsets[step], what);
                    take_image(at_reset);
                    release_reset();
                end
            end
        join
        wait_ready(what);
        expect_around(0, 6, 0, what);
        expect_around(7, 127, 1, what);
        take_image(after);

        // The same subframe captured in full gives the new window contents.
        capture(pattern, {what, ", clean capture"});
        take_image(fresh);
        compare_images(at_reset, after, fresh, 1'b1, 1'b0, 24'd0, what, window_words, spectra_words);
        changed = 0;
        for (int word = 0; word < 256; word++)
            if (at_reset[kind == MID_WRITE ? 4 : 6][word] !== fresh[kind == MID_WRITE ? 4 : 6][word])
                changed++;
        if (changed == 0)
            fail($sformatf("%s: the window held the new subframe before the reset", what));
        note($sformatf("%s: %0d words of the window SRAMs written after the reset was asserted, %0d of %s still old",
                       what, window_words, changed, macro_names[kind == MID_WRITE ? 4 : 6]));
    endtask

    // ------------------------------------------------------------------
    // (c) Set
    // ------------------------------------------------------------------

    task automatic set_reset(input int kind, input int step, input int offset_index);
        int          count;
        int          window_words;
        int          spectra_words;
        bit          found;
        realtime     edge_time;
        logic [31:0] status;
        image_t      at_reset;
        image_t      after;
        string       what;

        count = 10 + 37 * step;
        what = $sformatf("set, %s %0d", kind_name(kind), count);

        reg_write(ADDR_CTRL, CTRL_START);
        reg_read(ADDR_STATUS, status);
        if (status !== ST_RUNNING)
            fail($sformatf("%s: STATUS reads %08h after START", what, status));
        wait_activity(kind, count, 60000, edge_time, found);
        if (!found) begin
            fail($sformatf("%s: not reached", what));
            return;
        end
        assert_reset(edge_time, offsets[offset_index], what);
        take_image(at_reset);
        release_reset();
        wait_ready(what);
        reg_read(ADDR_STATUS, status);
        if (status !== 32'd0)
            fail($sformatf("%s: STATUS reads %08h after the reset", what, status));
        expect_around(step % 8, 6 + 20 * step, step % 2, what);
        take_image(after);
        compare_images(at_reset, after, after, 1'b0, 1'b0, 24'd0, what, window_words, spectra_words);
    endtask

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    initial begin
        fork
            forever #(core_period / 2.0) clk_core = ~clk_core;
            begin
                #(fabric_phase);
                forever #(fabric_period / 2.0) clk_fabric = ~clk_fabric;
            end
            begin
                #(WATCHDOG_NS);
                fail("watchdog expired");
                $finish;
            end
        join_none

        note($sformatf("clk_core %0.4f ns, clk_fabric %0.1f ns, LANES %0d", core_period,
                       fabric_period, LANES));
        repeat (6) @(posedge clk_fabric);
        #(3.3);
        rst_core_n = 1'b1;
        release_time = $realtime;
        @(posedge clk_fabric);
        #(0.5);
        ahb_hresetn = 1'b1;
        wait_ready("power-up");

        load_spectra();
        capture(0, "first capture");
        note("spectra and windows loaded");

        for (int step = 0; step < OFFSETS; step++)
            spectra_write_reset(step);
        for (int step = 0; step < OFFSETS; step++)
            capture_reset(step);
        for (int kind = DW_READ; kind <= SPEC_READ; kind++)
            for (int step = 0; step < OFFSETS; step++)
                set_reset(kind, step, step);

        // totals of the bound checks
        repeat (10) @(posedge clk_core);
        -> sram_edges_pkg::report;
        #(1.0);
        if (sram_edges_pkg::wrappers != 8 + 2 * LANES)
            fail($sformatf("%0d SRAM wrappers checked, expected %0d", sram_edges_pkg::wrappers,
                           8 + 2 * LANES));
        if (sram_edges_pkg::reported != sram_edges_pkg::wrappers)
            fail($sformatf("%0d of %0d SRAM wrappers reported", sram_edges_pkg::reported,
                           sram_edges_pkg::wrappers));
        if (sram_edges_pkg::quiet_wrappers != 0)
            fail($sformatf("%0d SRAM wrappers saw no edge or no input change",
                           sram_edges_pkg::quiet_wrappers));
        $display("sram edges: %0d core resets, %0d wrappers, %0d input changes, %0d between clock edges",
                 resets, sram_edges_pkg::wrappers, sram_edges_pkg::changes,
                 sram_edges_pkg::between_edges);
        if (errors + ahb.protocol_errors + sram_edges_pkg::between_edges == 0)
            $display("SRAM EDGES PASS");
        else
            $display("SRAM EDGES FAIL: %0d bench errors, %0d bus errors, %0d changes between edges",
                     errors, ahb.protocol_errors, sram_edges_pkg::between_edges);
        $finish;
    end

endmodule
