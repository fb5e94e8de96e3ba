// ------------------------------------------------------------------
// rscp_tb.sv : self-checking top-level testbench of the RSCP engine
// ------------------------------------------------------------------
`timescale 1ns/1ps

module rscp_tb;

    // ------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------

    localparam logic [15:0] ADDR_CTRL         = 16'h0000;
    localparam logic [15:0] ADDR_STATUS       = 16'h0004;
    localparam logic [15:0] ADDR_INT_MASK     = 16'h0008;
    localparam logic [15:0] ADDR_MID_OFFSET   = 16'h000C;
    localparam logic [15:0] ADDR_DW_OFFSET    = 16'h0010;
    localparam logic [15:0] ADDR_ALIGN        = 16'h0014;
    localparam logic [15:0] ADDR_TAP_THRESH   = 16'h0018;
    localparam logic [15:0] ADDR_ID           = 16'h001C;
    localparam logic [15:0] ADDR_SET_CYCLES   = 16'h0020;
    localparam logic [15:0] ADDR_TOTAL_CYCLES = 16'h0024;
    localparam logic [15:0] ADDR_CODE         = 16'h0040;
    localparam logic [15:0] ADDR_SPECTRA      = 16'h4000;

    localparam logic [31:0] ID_VALUE = 32'h5253_4350;

    localparam logic [31:0] CTRL_ARM   = 32'h1;
    localparam logic [31:0] CTRL_START = 32'h2;

    localparam logic [31:0] ST_ARMED         = 32'h001;
    localparam logic [31:0] ST_CAPTURING     = 32'h002;
    localparam logic [31:0] ST_CAP_DONE      = 32'h004;
    localparam logic [31:0] ST_RUNNING       = 32'h008;
    localparam logic [31:0] ST_SET_DONE      = 32'h010;
    localparam logic [31:0] ST_ARM_REFUSED   = 32'h020;
    localparam logic [31:0] ST_START_REFUSED = 32'h040;
    localparam logic [31:0] ST_CAP_ABORT     = 32'h100;
    localparam logic [31:0] INT_MASK_BITS    = 32'h174;

    localparam logic [1:0] TRANS_IDLE   = 2'd0;
    localparam logic [1:0] TRANS_BUSY   = 2'd1;
    localparam logic [1:0] TRANS_NONSEQ = 2'd2;

    localparam int STATUS_OKAY  = 0;
    localparam int STATUS_ERROR = 1;
    localparam int STATUS_RESET = 2;

    localparam int READY_HIGH   = 0;
    localparam int READY_LOW    = 1;
    localparam int READY_RANDOM = 2;
    localparam int READY_SPANS  = 3;
    localparam int READY_COUNT  = 4;
    localparam int AHB_RING     = 4096;

    localparam int CHIPS        = 1120;
    localparam int WRITE_LINES  = 2200;
    localparam int SET_TIMEOUT  = 200000;
    localparam int TOTAL_SLACK  = 16;
    localparam int STALL_CYCLES = 70000;
    localparam int IDLE_CYCLES  = 3000;

    // The specification derives 8,320 cycles of correlation per set, and
    // correlation does not depend on the data, so 10% above it is an error.
    localparam int CORRELATION_BUDGET = 9152;

    localparam realtime WATCHDOG_NS = 6.0e6;

    // ------------------------------------------------------------------
    // Clocks, resets and ports
    // ------------------------------------------------------------------

    real     core_period = 7.2338;
    real     fabric_period = 10.0;
    realtime fabric_phase = 0.0;

    reg clk_core    = 1'b0;
    reg clk_fabric  = 1'b0;
    reg rst_core_n  = 1'b0;
    reg ahb_hresetn = 1'b0;

    wire        smp_valid;
    wire        smp_sof;
    wire [95:0] smp_data;
    wire        res_valid;
    wire [31:0] res_data;
    wire        res_ready;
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

    rscp dut (
        .clk_core      (clk_core),
        .clk_fabric    (clk_fabric),
        .rst_core_n    (rst_core_n),
        .smp_valid     (smp_valid),
        .smp_sof       (smp_sof),
        .smp_data      (smp_data),
        .res_valid     (res_valid),
        .res_data      (res_data),
        .res_ready     (res_ready),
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

    rscp_result_sink sink (
        .clk       (clk_core),
        .rst_n     (rst_core_n),
        .res_valid (res_valid),
        .res_data  (res_data),
        .res_ready (res_ready)
    );

    rscp_sample_source source (
        .clk       (clk_core),
        .smp_valid (smp_valid),
        .smp_sof   (smp_sof),
        .smp_data  (smp_data)
    );

    // ------------------------------------------------------------------
    // Bench state
    // ------------------------------------------------------------------

    string       test_name = "";
    string       case_root = "tests/cases";
    int          errors = 0;
    bit          reset_applied = 1'b0;
    bit          irq_watch = 1'b0;
    bit          data_unknown_noted = 1'b0;
    realtime     core_reset_fall_time = 0.0;
    logic [3:0]  ctrl_set_id = 4'd0;

    logic [47:0] case_writes [WRITE_LINES];
    logic [31:0] case_expected [32];
    int          write_count = 0;
    int          case_mid_offset = 352;
    int          case_dw_offset = 864;

    // ------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------

    task automatic fail(input string message);
        errors++;
        $display("BENCH FAIL %t %s: %s", $realtime, test_name, message);
        $error("%s", message);
    endtask

    task automatic note(input string message);
        $display("%t %s: %s", $realtime, test_name, message);
    endtask

    function automatic int name_hash(input string text);
        int hash;
        hash = 17;
        for (int index = 0; index < text.len(); index++)
            hash = (hash * 31 + int'(text[index])) % 65521;
        return hash;
    endfunction

    // ------------------------------------------------------------------
    // Port monitors
    // ------------------------------------------------------------------

    always begin
        @(posedge clk_core);
        #(1.0);
        if (reset_applied) begin
            if ($isunknown({res_valid, irq}))
                fail("res_valid or irq unknown after reset");
            if (!rst_core_n && irq !== 1'b0 && $realtime > core_reset_fall_time)
                fail("irq high during core reset");
            if (irq_watch && irq !== 1'b0) begin
                fail("irq rose while the set ran with only finished-set bits enabled");
                irq_watch = 1'b0;
            end
            // Unqualified data may be unknown, so this is only reported once.
            if (!data_unknown_noted && $isunknown({res_data, ahb_hrdata, scan_out})) begin
                data_unknown_noted = 1'b1;
                note($sformatf("unknown bits while not qualified: res_data %b, ahb_hrdata %b, scan_out %b",
                               $isunknown(res_data), $isunknown(ahb_hrdata), $isunknown(scan_out)));
            end
        end
    end

    always @(negedge rst_core_n)
        core_reset_fall_time = $realtime;

    // ------------------------------------------------------------------
    // Four-state check
    // ------------------------------------------------------------------

    // With +xcheck the control outputs and both handshakes must be known in
    // every cycle from the end of their domain's first reset on. Only the
    // first unknown cycle of each domain is reported.
    bit          xcheck = 1'b0;
    bit          core_released = 1'b0;
    bit          fabric_released = 1'b0;
    int          xcheck_core_cycles = 0;
    int          xcheck_fabric_cycles = 0;
    int          xcheck_core_unknown = 0;
    int          xcheck_fabric_unknown = 0;

    always @(posedge rst_core_n)
        core_released = 1'b1;

    always @(posedge ahb_hresetn)
        fabric_released = 1'b1;

    always begin
        @(posedge clk_core);
        #(1.0);
        if (xcheck && core_released) begin
            xcheck_core_cycles++;
            if ($isunknown({res_valid, irq, res_ready})) begin
                if (xcheck_core_unknown == 0)
                    fail($sformatf("unknown core control: res_valid %b, irq %b, res_ready %b",
                                   res_valid, irq, res_ready));
                xcheck_core_unknown++;
            end
        end
    end

    always begin
        @(posedge clk_fabric);
        #(1.0);
        if (xcheck && fabric_released) begin
            xcheck_fabric_cycles++;
            if ($isunknown({ahb_hreadyout, ahb_hresp, ahb_hready})) begin
                if (xcheck_fabric_unknown == 0)
                    fail($sformatf("unknown AHB control: hreadyout %b, hresp %b, hready %b",
                                   ahb_hreadyout, ahb_hresp, ahb_hready));
                xcheck_fabric_unknown++;
            end
        end
    end

    // ------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------

    task automatic wait_core(input int cycles);
        repeat (cycles) @(posedge clk_core);
        #(1.0);
    endtask

    task automatic wait_fabric(input int cycles);
        repeat (cycles) @(posedge clk_fabric);
        #(1.0);
    endtask

    // HRESETn is released in step with the fabric clock, as an AHB system does.
    task automatic ahb_reset_release();
        @(posedge clk_fabric);
        #(0.5);
        ahb_hresetn = 1'b1;
    endtask

    task automatic reset_all();
        rst_core_n = 1'b0;
        ahb_hresetn = 1'b0;
        wait_fabric(6);
        reset_applied = 1'b1;
        #(realtime'($urandom_range(9000)) / 1000.0);
        rst_core_n = 1'b1;
        ahb_reset_release();
        ctrl_set_id = 4'd0;
        wait_ready("after power-on reset");
    endtask

    // Polls ID until the bridge answers OKAY. ERROR is legal while the core
    // comes out of reset.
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
    endtask

    // ------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------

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

    task automatic expect_reg(input logic [15:0] addr, input logic [31:0] expected,
                              input string what);
        logic [31:0] data;
        reg_read(addr, data);
        if (data !== expected)
            fail($sformatf("%s: %04h reads %08h, expected %08h", what, addr, data, expected));
    endtask

    task automatic expect_status(input logic [31:0] expected, input string what);
        expect_reg(ADDR_STATUS, expected, what);
    endtask

    task automatic expect_error(input bit write, input logic [2:0] size,
                                input logic [15:0] addr, input logic [31:0] data,
                                input string what);
        int          status;
        int          waits;
        logic [31:0] rdata;
        ahb.transfer(1'b1, TRANS_NONSEQ, write, size, addr, data, status, rdata, waits);
        if (status != STATUS_ERROR)
            fail($sformatf("%s: %s of %04h (size %0d) ended %s, expected ERROR", what,
                           kind_name(write ? 0 : 1), addr, size, ahb.status_name(status)));
    endtask

    task automatic write_ctrl(input logic [31:0] bits);
        reg_write(ADDR_CTRL, {24'd0, ctrl_set_id, 4'd0} | bits);
    endtask

    task automatic expect_irq(input bit level, input string what);
        wait_core(3);
        if (irq !== level)
            fail($sformatf("%s: irq is %b, expected %b", what, irq, level));
    endtask

    function automatic logic [15:0] spectra_addr(input int cell_index, input int bin, input int half);
        return ADDR_SPECTRA + 16'(8 * (128 * cell_index + bin) + 4 * half);
    endfunction

    // ------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------

    task automatic load_case(input string name);
        string folder;
        folder = {case_root, "/", name, "/"};

        for (int index = 0; index < WRITE_LINES; index++)
            case_writes[index] = 48'd0;
        $readmemh({folder, "writes.hex"}, case_writes);
        write_count = -1;
        for (int index = 0; index < WRITE_LINES; index++)
            if (case_writes[index] === 48'hFFFF_0000_0000) begin
                write_count = index;
                break;
            end
        if (write_count < 0)
            fail($sformatf("%swrites.hex missing or without its end marker", folder));

        case_mid_offset = 352;
        case_dw_offset = 864;
        for (int index = 0; index < write_count; index++) begin
            if (case_writes[index][47:32] == ADDR_MID_OFFSET)
                case_mid_offset = int'(case_writes[index][12:0]);
            if (case_writes[index][47:32] == ADDR_DW_OFFSET)
                case_dw_offset = int'(case_writes[index][12:0]);
        end

        // no legal result word reads DEADBEEF, so it marks lines not loaded
        for (int index = 0; index < 32; index++)
            case_expected[index] = 32'hDEAD_BEEF;
        $readmemh({folder, "expected.hex"}, case_expected);
        for (int index = 0; index < 32; index++)
            if (case_expected[index] === 32'hDEAD_BEEF) begin
                fail($sformatf("%sexpected.hex missing or short", folder));
                break;
            end

        if (!source.load({folder, "samples.hex"}))
            fail($sformatf("%ssamples.hex missing or short", folder));

        note($sformatf("case %s: %0d writes, midamble at chip %0d, DwPTS at chip %0d",
                       name, write_count, case_mid_offset, case_dw_offset));
    endtask

    // Register writes fall below the spectra window, spectra writes inside it.
    task automatic apply_writes(input bit registers, input bit spectra);
        logic [15:0] addr;
        for (int index = 0; index < write_count; index++) begin
            addr = case_writes[index][47:32];
            if ((addr < ADDR_SPECTRA && registers) || (addr >= ADDR_SPECTRA && spectra))
                void'(ahb.post_write(addr, case_writes[index][31:0], 1'b1));
        end
        ahb.drain();
    endtask

    // ------------------------------------------------------------------
    // Capture and sets
    // ------------------------------------------------------------------

    task automatic wait_capture_done(input logic [31:0] expected, input string what);
        logic [31:0] status;
        status = 32'd0;
        for (int attempt = 0; attempt < 20 && !status[2]; attempt++)
            reg_read(ADDR_STATUS, status);
        if (status !== expected)
            fail($sformatf("%s: STATUS reads %08h after capture, expected %08h",
                           what, status, expected));
    endtask

    task automatic capture_case(input string what);
        write_ctrl(CTRL_ARM);
        expect_status(ST_ARMED, {what, ", armed"});
        source.send(0, CHIPS - 1, 1'b0);
        wait_capture_done(ST_CAP_DONE, what);
        reg_write(ADDR_STATUS, ST_CAP_DONE);
    endtask

    task automatic start_set(input logic [3:0] set_id, output longint start_cycle);
        int          status;
        int          waits;
        logic [31:0] rdata;
        ctrl_set_id = set_id;
        ahb.transfer(1'b1, TRANS_NONSEQ, 1'b1, 3'd2, ADDR_CTRL,
                     {24'd0, set_id, 4'd0} | CTRL_START, status, rdata, waits);
        start_cycle = sink.cycle;
        if (status != STATUS_OKAY)
            fail($sformatf("START write ended %s", ahb.status_name(status)));
    endtask

    task automatic wait_records(input int count, input string what);
        int cycles;
        cycles = 0;
        while (sink.records_waiting() < count) begin
            @(posedge clk_core);
            cycles++;
            if (cycles > SET_TIMEOUT) begin
                fail($sformatf("%s: %0d of %0d records after %0d cycles", what,
                               sink.records_waiting(), count, SET_TIMEOUT));
                return;
            end
        end
        #(1.0);
    endtask

    // Compares the receiver's complete records with the case, first words
    // with the set number in bits 30:27.
    task automatic check_records(input logic [3:0] set_id, input int first_record,
                                 input int count, input string what);
        logic [31:0] expected;
        logic [31:0] got;
        int          mismatches;
        mismatches = 0;
        if (sink.records_waiting() < count) begin
            fail($sformatf("%s: %0d records received, %0d expected", what,
                           sink.records_waiting(), count));
            return;
        end
        for (int record = 0; record < count; record++)
            for (int word = 0; word < 4; word++) begin
                expected = case_expected[4 * (first_record + record) + word];
                if (word == 0)
                    expected = expected | {1'b0, set_id, 27'd0};
                got = sink.record_words.pop_front();
                if (got !== expected) begin
                    mismatches++;
                    if (mismatches <= 4)
                        fail($sformatf("%s: record %0d word %0d is %08h, expected %08h",
                                       what, first_record + record, word, got, expected));
                end
            end
        if (mismatches == 0)
            note($sformatf("%s: %0d records of set %0d match", what, count, set_id));
    endtask

    task automatic expect_quiet_port(input string what);
        wait_core(40);
        if (sink.records_waiting() != 0 || sink.partial_count != 0)
            fail($sformatf("%s: %0d words arrived after the last record", what,
                           4 * sink.records_waiting() + sink.partial_count));
        sink.clear_records();
    endtask

    // ------------------------------------------------------------------
    // Full flow of one case
    // ------------------------------------------------------------------

    task automatic full_flow(input string case_name, input logic [3:0] set_id,
                             input bit figures);
        longint      start_cycle;
        longint      total;
        logic [31:0] set_cycles;
        logic [31:0] total_cycles;

        load_case(case_name);
        reset_all();
        apply_writes(1'b1, 1'b0);
        reg_write(ADDR_INT_MASK, ST_CAP_DONE | ST_SET_DONE);

        // Spectra load while the subframe streams in.
        write_ctrl(CTRL_ARM);
        expect_status(ST_ARMED, "armed");
        fork
            source.send(0, CHIPS - 1, 1'b0);
            apply_writes(1'b0, 1'b1);
        join
        wait_capture_done(ST_CAP_DONE, "capture");
        expect_irq(1'b1, "capture done with its interrupt enabled");
        reg_write(ADDR_STATUS, ST_CAP_DONE);
        expect_status(32'd0, "capture done cleared");
        expect_irq(1'b0, "capture done cleared");

        expect_reg(ADDR_TOTAL_CYCLES, 32'd0, "TOTAL_CYCLES before the first set");
        start_set(set_id, start_cycle);
        irq_watch = 1'b1;
        expect_status(ST_RUNNING, "set running");
        wait_records(8, case_name);
        irq_watch = 1'b0;
        total = sink.last_accept_cycle - start_cycle;
        check_records(set_id, 0, 8, case_name);
        expect_irq(1'b1, "set done with its interrupt enabled");
        expect_status(ST_SET_DONE, "set done");

        reg_read(ADDR_SET_CYCLES, set_cycles);
        reg_read(ADDR_TOTAL_CYCLES, total_cycles);
        note($sformatf("SET_CYCLES %0d, TOTAL_CYCLES %0d, measured %0d from START to last word",
                       set_cycles, total_cycles, total));
        if (figures) begin
            $display("FIGURE set_cycles %0d", set_cycles);
            $display("FIGURE set_total_cycles %0d", total);
        end
        if (total > longint'(total_cycles) + longint'(TOTAL_SLACK) || total + longint'(TOTAL_SLACK) < longint'(total_cycles))
            fail($sformatf("measured set time %0d differs from TOTAL_CYCLES %0d by over %0d",
                           total, total_cycles, TOTAL_SLACK));
        if (set_cycles == 0 || set_cycles >= total_cycles)
            fail($sformatf("SET_CYCLES %0d not within TOTAL_CYCLES %0d", set_cycles, total_cycles));
        else if (total_cycles - set_cycles > CORRELATION_BUDGET)
            fail($sformatf("correlation and order took %0d cycles, over the budget of %0d",
                           total_cycles - set_cycles, CORRELATION_BUDGET));

        reg_write(ADDR_STATUS, ST_SET_DONE);
        expect_status(32'd0, "set done cleared");
        expect_irq(1'b0, "set done cleared");
        expect_quiet_port(case_name);

        // both counters keep the last set's figures between sets
        wait_core(IDLE_CYCLES);
        expect_reg(ADDR_SET_CYCLES, set_cycles, "SET_CYCLES between sets");
        expect_reg(ADDR_TOTAL_CYCLES, total_cycles, "TOTAL_CYCLES between sets");
    endtask

    // ------------------------------------------------------------------
    // Back-pressure
    // ------------------------------------------------------------------

    task automatic test_backpressure();
        longint      start_cycle;
        longint      total;
        logic [31:0] total_cycles;
        logic [31:0] code_value;
        logic [31:0] inv_value;
        int          cycles;

        load_case("workload");
        reset_all();
        apply_writes(1'b1, 1'b1);
        capture_case("capture");
        reg_read(ADDR_CODE, code_value);
        reg_read(spectra_addr(0, 0, 0), inv_value);

        sink.ready_mode = READY_LOW;
        start_set(4'd3, start_cycle);
        cycles = 0;
        while (res_valid !== 1'b1 && cycles < SET_TIMEOUT) begin
            @(posedge clk_core);
            cycles++;
        end
        if (res_valid !== 1'b1)
            fail("no result word offered");

        // The stall takes the set past 65,536 cycles, so TOTAL_CYCLES must
        // carry beyond 16 bits.
        while (sink.cycle - start_cycle < STALL_CYCLES)
            wait_core(1000);

        // refused while records wait, the START with another set number
        ctrl_set_id = 4'd5;
        write_ctrl(CTRL_START);
        expect_status(ST_RUNNING | ST_START_REFUSED, "START while records wait");
        write_ctrl(CTRL_ARM);
        expect_status(ST_RUNNING | ST_START_REFUSED | ST_ARM_REFUSED, "ARM while records wait");
        expect_error(1'b1, 3'd2, ADDR_CODE, ~code_value, "CODE write while records wait");
        expect_error(1'b0, 3'd2, ADDR_CODE + 16'd4, 32'd0, "CODE read while records wait");
        expect_error(1'b1, 3'd2, spectra_addr(0, 0, 0), ~inv_value, "INV write while records wait");
        expect_error(1'b0, 3'd2, spectra_addr(3, 5, 1), 32'd0, "SPEC read while records wait");
        reg_write(ADDR_STATUS, ST_START_REFUSED | ST_ARM_REFUSED);
        expect_status(ST_RUNNING, "refusals cleared");
        expect_reg(ADDR_CTRL, 32'h50, "SET_ID written with a refused START");

        // the set runs until its last word is transferred
        reg_write(ADDR_INT_MASK, ST_SET_DONE);
        sink.ready_mode = READY_SPANS;
        sink.hold_at_word = 31;
        cycles = 0;
        while (!(sink.words_accepted == 31 && res_valid === 1'b1) && cycles < SET_TIMEOUT) begin
            @(posedge clk_core);
            cycles++;
        end
        wait_core(50);
        expect_status(ST_RUNNING, "last word waiting");
        if (irq !== 1'b0)
            fail("irq high while the last word waits");
        sink.hold_at_word = -1;
        wait_records(8, "back-pressured set");
        check_records(4'd3, 0, 8, "back-pressured set");
        reg_read(ADDR_TOTAL_CYCLES, total_cycles);
        total = sink.last_accept_cycle - start_cycle;
        note($sformatf("TOTAL_CYCLES %0d, measured %0d", total_cycles, total));
        if (total > longint'(total_cycles) + longint'(TOTAL_SLACK) || total + longint'(TOTAL_SLACK) < longint'(total_cycles))
            fail($sformatf("back-pressured set: measured time %0d differs from TOTAL_CYCLES %0d by over %0d",
                           total, total_cycles, TOTAL_SLACK));
        wait_core(4);
        expect_status(ST_SET_DONE, "back-pressured set done");
        expect_irq(1'b1, "back-pressured set done");
        reg_write(ADDR_INT_MASK, 32'd0);
        expect_reg(ADDR_CODE, code_value, "CODE after refused write");
        expect_reg(spectra_addr(0, 0, 0), inv_value, "INV after refused write");
        reg_write(ADDR_STATUS, ST_SET_DONE);
        expect_quiet_port("back-pressured set");

        sink.ready_mode = READY_RANDOM;
        sink.ready_percent = 30;
        start_set(4'd9, start_cycle);
        wait_records(8, "second set");
        check_records(4'd9, 0, 8, "second set");
        wait_core(4);
        expect_status(ST_SET_DONE, "second set done");
        expect_quiet_port("second set");
    endtask

    // ------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------

    // Checks the port while the core is held in reset, then an access in the
    // first fabric cycle after release: ERROR until the core is ready, then OKAY.
    task automatic core_reset_window(input string what);
        int          status;
        int          errors_seen;
        logic [31:0] data;
        logic [31:0] inv_value;

        #(0.1 + realtime'($urandom_range(5000)) / 1000.0);
        rst_core_n = 1'b0;
        wait_fabric(4);
        expect_error(1'b0, 3'd2, ADDR_ID, 32'd0, {what, ", read during core reset"});
        expect_error(1'b1, 3'd2, spectra_addr(7, 127, 0), 32'h00AB_CDEF,
                     {what, ", INV write during core reset"});
        expect_error(1'b1, 3'd2, ADDR_TAP_THRESH, 32'h0012_3456,
                     {what, ", register write during core reset"});
        wait_core(5);
        #(realtime'($urandom_range(7000)) / 1000.0);
        rst_core_n = 1'b1;

        @(posedge clk_fabric);
        errors_seen = 0;
        do begin
            ahb.write(ADDR_TAP_THRESH, 32'h0000_0777, status);
            if (status == STATUS_ERROR)
                errors_seen++;
        end while (status == STATUS_ERROR && errors_seen < 40);
        if (errors_seen == 0)
            fail($sformatf("%s: first access after core reset completed OKAY before the core was ready", what));
        if (status != STATUS_OKAY)
            fail($sformatf("%s: access after core reset ended %s", what, ahb.status_name(status)));
        note($sformatf("%s: %0d ERROR responses before the core was ready", what, errors_seen));
        expect_reg(ADDR_TAP_THRESH, 32'h0000_0777, {what, ", first write after core reset"});
        reg_read(spectra_addr(7, 127, 0), inv_value);
        if (inv_value === 32'h00AB_CDEF)
            fail($sformatf("%s: INV write during core reset took effect", what));

        expect_status(32'd0, {what, ", STATUS after core reset"});
        expect_reg(ADDR_CTRL, 32'd0, {what, ", CTRL default"});
        expect_reg(ADDR_INT_MASK, 32'd0, {what, ", INT_MASK default"});
        expect_reg(ADDR_MID_OFFSET, 32'd352, {what, ", MID_OFFSET default"});
        expect_reg(ADDR_DW_OFFSET, 32'd864, {what, ", DW_OFFSET default"});
        expect_reg(ADDR_ALIGN, 32'h1F0, {what, ", ALIGN default"});
        expect_reg(ADDR_CODE + 16'd12, 32'd0, {what, ", CODE default"});
        expect_reg(ADDR_SET_CYCLES, 32'd0, {what, ", SET_CYCLES default"});
        ctrl_set_id = 4'd0;
    endtask

    task automatic test_core_reset();
        longint start_cycle;
        int     cycles;
        int     words_before;

        load_case("workload");
        reset_all();
        apply_writes(1'b1, 1'b1);
        capture_case("first capture");

        // mid-set
        start_set(4'd1, start_cycle);
        wait_core(2000 + $urandom_range(4000));
        if (sink.words_accepted != 0)
            fail("records arrived before the mid-set reset");
        core_reset_window("mid-set reset");
        wait_core(100);
        if (sink.words_accepted != 0)
            fail("the set went on after a core reset");

        // the chip count is unknown until the next start of frame
        apply_writes(1'b1, 1'b0);
        write_ctrl(CTRL_ARM);
        source.send(1, CHIPS - 1, 1'b0);
        wait_core(10);
        expect_status(ST_ARMED, "chips without a start of frame after core reset");

        // mid-record, after one or two words of record 1
        words_before = 4 + 1 + $urandom_range(1);
        capture_case("second capture");
        sink.ready_mode = READY_COUNT;
        sink.accept_budget = words_before;
        start_set(4'd2, start_cycle);
        cycles = 0;
        while (sink.words_accepted < words_before && cycles < SET_TIMEOUT) begin
            @(posedge clk_core);
            cycles++;
        end
        wait_core(3 + $urandom_range(20));
        if (res_valid !== 1'b1)
            fail("no word waiting when the mid-record reset came");
        check_records(4'd2, 0, 1, "record before the mid-record reset");
        if (sink.partial_count != words_before - 4)
            fail($sformatf("receiver holds %0d words of record 1", sink.partial_count));
        core_reset_window("mid-record reset");

        // complete set, which must realign the receiver
        sink.drop_allowed = 1'b1;
        sink.ready_mode = READY_RANDOM;
        sink.ready_percent = 70;
        apply_writes(1'b1, 1'b0);
        capture_case("third capture");
        start_set(4'd4, start_cycle);
        wait_records(8, "set after core reset");
        sink.drop_allowed = 1'b0;
        if (sink.partial_drops != 1)
            fail($sformatf("receiver dropped %0d partial records, expected 1", sink.partial_drops));
        check_records(4'd4, 0, 8, "set after core reset");
        wait_core(4);
        expect_status(ST_SET_DONE, "set after core reset done");
        expect_quiet_port("set after core reset");
    endtask

    // ------------------------------------------------------------------
    // AHB reset
    // ------------------------------------------------------------------

    // Places a bus reset in the given phase of a transfer, then issues a
    // write and a read in the first cycle after release.
    task automatic ahb_reset_during(input int kind, input int phase, input logic [31:0] value);
        int          id;
        int          write_id;
        int          read_id;
        int          cycles;
        string       what;
        logic [31:0] rdata;

        @(posedge clk_fabric);
        case (kind)
            0: id = ahb.post_write(ADDR_INT_MASK, ~value & INT_MASK_BITS, 1'b0);
            1: id = ahb.post_read(ADDR_ID);
            default: id = ahb.post_write(ADDR_CODE + 16'd8, 32'h1234_5678, 1'b0);
        endcase
        if (phase == 0)
            what = "bus reset in the address phase of a ";
        else if (phase < 0)
            what = "bus reset in the ERROR response of a ";
        else
            what = $sformatf("bus reset in wait state %0d of a ", phase);
        if (kind == 0)
            what = {what, "write"};
        else if (kind == 1)
            what = {what, "read"};
        else
            what = {what, "refused CODE write"};

        cycles = 0;
        if (phase == 0) begin
            while (ahb.current_addr_id != id && cycles < 50) begin
                @(posedge clk_fabric);
                #(1.0);
                cycles++;
            end
        end else if (phase > 0) begin
            while (!(ahb.current_data_id == id && ahb.wait_count >= phase - 1) && cycles < 200) begin
                @(posedge clk_fabric);
                #(1.0);
                cycles++;
            end
        end else begin
            while (!(ahb.current_data_id == id && ahb_hresp === 1'b1) && cycles < 200) begin
                @(posedge clk_fabric);
                #(1.0);
                cycles++;
            end
        end
        if (ahb.finished_count > id)
            fail($sformatf("%s: the transfer ended before the reset", what));

        #(1.0 + realtime'($urandom_range(6000)) / 1000.0);
        ahb_hresetn = 1'b0;
        wait_fabric(1 + $urandom_range(3));
        ahb_reset_release();
        write_id = ahb.post_write(ADDR_INT_MASK, value, 1'b0);
        read_id = ahb.post_read(ADDR_INT_MASK);
        ahb.wait_done(read_id);

        if (ahb.result_status[id % AHB_RING] != STATUS_RESET)
            fail($sformatf("%s: transfer ended %s", what,
                           ahb.status_name(ahb.result_status[id % AHB_RING])));
        if (ahb.result_status[write_id % AHB_RING] != STATUS_OKAY)
            fail($sformatf("%s: first write after reset ended %s", what,
                           ahb.status_name(ahb.result_status[write_id % AHB_RING])));
        if (ahb.result_waits[write_id % AHB_RING] < 15)
            fail($sformatf("%s: first write after reset held only %0d cycles", what,
                           ahb.result_waits[write_id % AHB_RING]));
        if (ahb.result_status[read_id % AHB_RING] != STATUS_OKAY)
            fail($sformatf("%s: first read after reset ended %s", what,
                           ahb.status_name(ahb.result_status[read_id % AHB_RING])));
        rdata = ahb.result_rdata[read_id % AHB_RING];
        if (rdata !== value)
            fail($sformatf("%s: INT_MASK reads %08h after reset, written %08h", what, rdata, value));
        note($sformatf("%s: first write held %0d cycles", what,
                       ahb.result_waits[write_id % AHB_RING]));
    endtask

    task automatic test_ahb_reset();
        longint      start_cycle;
        logic [31:0] value;
        logic [31:0] code_value;

        load_case("workload");
        reset_all();
        apply_writes(1'b1, 1'b1);
        capture_case("capture");
        reg_read(ADDR_CODE + 16'd8, code_value);
        sink.ready_mode = READY_RANDOM;
        sink.ready_percent = 60;
        start_set(4'd6, start_cycle);

        value = 32'h0000_0004;
        for (int kind = 0; kind < 3; kind++)
            for (int phase = -1; phase <= 3; phase++)
                if ((phase < 0) == (kind == 2) && phase != 2) begin
                    ahb_reset_during(kind, phase, value);
                    value = (value << 1 | 32'h4) & INT_MASK_BITS;
                end

        // long reset between transfers
        ahb_hresetn = 1'b0;
        wait_fabric(20);
        ahb_reset_release();
        expect_status(ST_RUNNING, "set running after bus resets");

        wait_records(8, "set under bus resets");
        check_records(4'd6, 0, 8, "set under bus resets");
        wait_core(4);
        expect_status(ST_SET_DONE, "set under bus resets done");
        expect_reg(ADDR_CODE + 16'd8, code_value, "CODE after refused write");
        expect_quiet_port("set under bus resets");
    endtask

    // ------------------------------------------------------------------
    // Short resets swept over a transfer
    // ------------------------------------------------------------------

    int sweep_outcomes [2][2][3];

    function automatic string side_name(input int side);
        if (side == 0)
            return "bus";
        return "core";
    endfunction

    function automatic string kind_name(input int kind);
        if (kind == 0)
            return "write";
        return "read";
    endfunction

    int sweep_written_on_error = 0;

    // One iteration: a transfer starts in a known fabric cycle, and a
    // one-cycle reset of one side falls offset ns later.
    task automatic sweep_step(input int side, input int kind, input realtime offset,
                              input logic [15:0] target, input logic [31:0] old_value,
                              input logic [31:0] new_value, input logic [15:0] other,
                              input logic [31:0] other_value, output logic [31:0] final_value);
        int          status;
        int          waits;
        logic [31:0] rdata;
        logic [31:0] readback;
        string       what;

        what = $sformatf("%s reset %0.1f ns into a %s of %04h", side_name(side),
                         offset, kind_name(kind), target);
        wait_ready(what);

        // leave another value in the bridge's read path
        reg_read(other, rdata);
        if (rdata !== other_value)
            fail($sformatf("%s: %04h reads %08h before the sweep, expected %08h",
                           what, other, rdata, other_value));

        @(posedge clk_fabric);
        fork
            ahb.transfer(1'b1, TRANS_NONSEQ, kind == 0, 3'd2, target, new_value,
                         status, rdata, waits);
            begin
                #(offset);
                if (side == 0) begin
                    ahb_hresetn = 1'b0;
                    ahb_reset_release();
                end else begin
                    rst_core_n = 1'b0;
                    #(core_period);
                    rst_core_n = 1'b1;
                end
            end
        join
        sweep_outcomes[side][kind][status]++;

        wait_ready(what);
        final_value = old_value;
        if (kind == 0) begin
            reg_read(target, readback);
            final_value = readback;
            if (status == STATUS_OKAY && readback !== new_value)
                fail($sformatf("%s: OKAY, but reads %08h, written %08h", what, readback, new_value));
            if (status == STATUS_ERROR && readback !== old_value) begin
                // An SRAM write that the core made before its reset stays.
                if (side == 1 && readback === new_value)
                    sweep_written_on_error++;
                else
                    fail($sformatf("%s: ERROR, but reads %08h, was %08h", what, readback, old_value));
            end
            if (status == STATUS_RESET && readback !== old_value && readback !== new_value)
                fail($sformatf("%s: reads %08h, neither %08h nor %08h", what, readback,
                               old_value, new_value));
        end else if (status == STATUS_OKAY && rdata !== old_value) begin
            fail($sformatf("%s: OKAY with %08h, holds %08h", what, rdata, old_value));
        end
    endtask

    task automatic test_short_resets();
        realtime     start;
        realtime     duration;
        realtime     offset;
        logic [31:0] value;
        logic [31:0] other_value;
        logic [31:0] known [128];
        int          bin;
        int          iteration;

        reset_all();
        for (bin = 0; bin < 128; bin++) begin
            known[bin] = 32'h0010_0000 + 32'(bin) * 32'h0001_0203;
            known[bin][31:24] = 8'd0;
            void'(ahb.post_write(spectra_addr(2, bin, 0), known[bin], 1'b1));
        end
        ahb.drain();
        reg_write(ADDR_MID_OFFSET, 32'h0000_0ABC);
        reg_write(ADDR_TAP_THRESH, 32'h0055_0000);

        @(posedge clk_fabric);
        start = $realtime;
        reg_write(ADDR_TAP_THRESH, 32'h0055_0000);
        duration = $realtime - start;
        note($sformatf("one write takes %0.1f ns", duration));

        // bus side, on registers that a bus reset leaves alone
        value = 32'h0055_0000;
        other_value = 32'h0000_0ABC;
        iteration = 0;
        for (int kind = 0; kind < 2; kind++)
            for (offset = 0.3; offset < duration + 12.0; offset += 2.5) begin
                logic [31:0] next_value;
                next_value = 32'h0060_0000 + 32'(iteration) * 32'h0000_0101;
                sweep_step(0, kind, offset, ADDR_TAP_THRESH, value, next_value,
                           ADDR_MID_OFFSET, other_value, value);
                iteration++;
            end

        // core side, on spectra words that a core reset leaves alone
        iteration = 0;
        for (int kind = 0; kind < 2; kind++)
            for (offset = 0.3; offset < duration + 12.0; offset += 2.5) begin
                logic [31:0] next_value;
                bin = (iteration * 5) % 128;
                next_value = 32'h00A0_0000 + 32'(iteration) * 32'h0000_0301;
                sweep_step(1, kind, offset, spectra_addr(2, bin, 0), known[bin], next_value,
                           spectra_addr(2, (bin + 1) % 128, 0), known[(bin + 1) % 128],
                           known[bin]);
                iteration++;
            end

        for (int side = 0; side < 2; side++)
            for (int kind = 0; kind < 2; kind++)
                note($sformatf("%s resets over %ss: %0d OKAY, %0d ERROR, %0d ended by reset",
                               side_name(side), kind_name(kind),
                               sweep_outcomes[side][kind][STATUS_OKAY],
                               sweep_outcomes[side][kind][STATUS_ERROR],
                               sweep_outcomes[side][kind][STATUS_RESET]));
        note($sformatf("%0d spectra writes ended ERROR after the core had made them",
                       sweep_written_on_error));
    endtask

    // ------------------------------------------------------------------
    // Arming and start rules
    // ------------------------------------------------------------------

    task automatic test_arm_rules();
        longint start_cycle;
        int     middle_chip;
        int     last_chip;

        load_case("workload");
        reset_all();
        apply_writes(1'b1, 1'b1);

        // ARM is evaluated before START in one write
        write_ctrl(CTRL_ARM | CTRL_START);
        expect_status(ST_ARMED | ST_START_REFUSED, "ARM and START in one write");
        reg_write(ADDR_STATUS, 32'd0);
        expect_status(ST_ARMED | ST_START_REFUSED, "STATUS after writing zeros");
        reg_write(ADDR_STATUS, ~ST_START_REFUSED);
        expect_status(ST_ARMED | ST_START_REFUSED, "STATUS after clearing other bits");
        reg_write(ADDR_STATUS, ST_START_REFUSED);
        expect_status(ST_ARMED, "START_REFUSED cleared");
        expect_reg(ADDR_CTRL, 32'h1, "CTRL while armed");

        write_ctrl(CTRL_START);
        expect_status(ST_ARMED | ST_START_REFUSED, "START while armed");
        reg_write(ADDR_STATUS, ST_START_REFUSED);

        // START during capture, then a start of frame that aborts it
        middle_chip = (case_mid_offset + case_dw_offset + 256) / 2;
        source.send(0, middle_chip, 1'b1);
        expect_status(ST_CAPTURING, "inside the capture");
        write_ctrl(CTRL_START);
        expect_status(ST_CAPTURING | ST_START_REFUSED, "START while capturing");
        reg_write(ADDR_STATUS, ST_START_REFUSED);
        source.send(0, CHIPS - 1, 1'b1);
        wait_core(10);
        expect_status(ST_CAP_ABORT, "start of frame inside the capture");
        reg_write(ADDR_STATUS, ST_CAP_ABORT);

        // ARM just after the midamble window's first chip waits a subframe
        source.send(0, case_mid_offset, 1'b1);
        write_ctrl(CTRL_ARM);
        source.send(case_mid_offset + 1, CHIPS - 1, 1'b1);
        wait_core(10);
        expect_status(ST_ARMED, "armed late, after that subframe");
        source.send(0, middle_chip, 1'b0);
        expect_status(ST_CAPTURING, "capture in the next subframe");

        // ARM while capturing arms the subframe after
        write_ctrl(CTRL_ARM);
        expect_status(ST_CAPTURING | ST_ARMED, "ARM while capturing");
        source.send(middle_chip + 1, CHIPS - 1, 1'b0);
        wait_capture_done(ST_CAP_DONE | ST_ARMED, "capture armed again");
        reg_write(ADDR_STATUS, ST_CAP_DONE);
        last_chip = (case_mid_offset > case_dw_offset ? case_mid_offset : case_dw_offset) + 255;
        source.send(0, last_chip - 1, 1'b0);
        wait_core(20);
        expect_status(ST_CAPTURING, "capture before its last chip");
        source.send(last_chip, CHIPS - 1, 1'b0);
        wait_capture_done(ST_CAP_DONE, "second capture of the case");
        reg_write(ADDR_STATUS, ST_CAP_DONE);

        // ARM during the set
        start_set(4'd5, start_cycle);
        write_ctrl(CTRL_ARM);
        expect_status(ST_RUNNING | ST_ARM_REFUSED, "ARM while running");
        reg_write(ADDR_STATUS, ST_ARM_REFUSED);
        expect_status(ST_RUNNING, "ARM_REFUSED cleared");
        ctrl_set_id = 4'd11;
        write_ctrl(CTRL_ARM | CTRL_START);
        expect_status(ST_RUNNING | ST_ARM_REFUSED | ST_START_REFUSED, "ARM and START while running");
        reg_write(ADDR_STATUS, ST_ARM_REFUSED | ST_START_REFUSED);
        expect_status(ST_RUNNING, "both refusals cleared");

        wait_records(8, "set after the late arm");
        check_records(4'd5, 0, 8, "set after the late arm");
        wait_core(4);
        expect_status(ST_SET_DONE, "set after the late arm done");
        reg_write(ADDR_STATUS, ST_SET_DONE);
        expect_status(32'd0, "SET_DONE cleared");
        expect_quiet_port("set after the late arm");
    endtask

    // ------------------------------------------------------------------
    // Access errors, register map and interrupts
    // ------------------------------------------------------------------

    task automatic test_errors();
        int          status;
        int          waits;
        int          ids [16];
        logic [31:0] rdata;
        logic [15:0] unmapped [10];

        reset_all();

        // defaults
        expect_reg(ADDR_CTRL, 32'd0, "CTRL default");
        expect_status(32'd0, "STATUS default");
        expect_reg(ADDR_INT_MASK, 32'd0, "INT_MASK default");
        expect_reg(ADDR_MID_OFFSET, 32'd352, "MID_OFFSET default");
        expect_reg(ADDR_DW_OFFSET, 32'd864, "DW_OFFSET default");
        expect_reg(ADDR_ALIGN, 32'h1F0, "ALIGN default");
        expect_reg(ADDR_TAP_THRESH, 32'd64, "TAP_THRESH default");
        expect_reg(ADDR_ID, ID_VALUE, "ID");
        expect_reg(ADDR_SET_CYCLES, 32'd0, "SET_CYCLES default");
        expect_reg(ADDR_TOTAL_CYCLES, 32'd0, "TOTAL_CYCLES default");
        for (int index = 0; index < 16; index++)
            expect_reg(ADDR_CODE + 16'(4 * index), 32'd0, "CODE default");
        if (irq !== 1'b0)
            fail("irq high after reset");

        // field widths and read-only registers
        note("defaults checked");
        reg_write(ADDR_MID_OFFSET, 32'hFFFF_FFFF);
        expect_reg(ADDR_MID_OFFSET, 32'h1FFF, "MID_OFFSET width");
        reg_write(ADDR_DW_OFFSET, 32'hFFFF_FFFF);
        expect_reg(ADDR_DW_OFFSET, 32'h1FFF, "DW_OFFSET width");
        reg_write(ADDR_ALIGN, 32'hFFFF_FFFF);
        expect_reg(ADDR_ALIGN, 32'h1FF, "ALIGN width");
        reg_write(ADDR_TAP_THRESH, 32'hFFFF_FFFF);
        expect_reg(ADDR_TAP_THRESH, 32'hFF_FFFF, "TAP_THRESH width");
        reg_write(ADDR_INT_MASK, 32'hFFFF_FFFF);
        expect_reg(ADDR_INT_MASK, INT_MASK_BITS, "INT_MASK bits");
        reg_write(ADDR_INT_MASK, 32'h0000_0080);
        expect_reg(ADDR_INT_MASK, 32'd0, "INT_MASK reserved bit");
        reg_write(ADDR_CTRL, 32'hFFFF_FFFC);
        expect_reg(ADDR_CTRL, 32'hF0, "CTRL SET_ID");
        reg_write(ADDR_CTRL, 32'd0);
        reg_write(ADDR_ID, 32'd0);
        expect_reg(ADDR_ID, ID_VALUE, "ID after a write");
        reg_write(ADDR_SET_CYCLES, 32'h1234);
        expect_reg(ADDR_SET_CYCLES, 32'd0, "SET_CYCLES after a write");
        expect_status(32'd0, "STATUS after field writes");
        reg_write(ADDR_MID_OFFSET, 32'd352);
        reg_write(ADDR_DW_OFFSET, 32'd864);
        reg_write(ADDR_ALIGN, 32'h1F0);
        reg_write(ADDR_TAP_THRESH, 32'h0000_1357);

        // code registers and spectra, pipelined
        note("field widths checked");
        for (int index = 0; index < 16; index++)
            void'(ahb.post_write(ADDR_CODE + 16'(4 * index), 32'hC0DE_0000 + 32'(index * 257), 1'b1));
        for (int index = 0; index < 16; index++)
            ids[index] = ahb.post_read(ADDR_CODE + 16'(4 * index));
        ahb.drain();
        for (int index = 0; index < 16; index++)
            if (ahb.result_rdata[ids[index] % AHB_RING] !== 32'hC0DE_0000 + 32'(index * 257)
                || ahb.result_status[ids[index] % AHB_RING] != STATUS_OKAY)
                fail($sformatf("CODE word %0d reads %08h", index,
                               ahb.result_rdata[ids[index] % AHB_RING]));
        for (int cell_index = 0; cell_index < 8; cell_index++) begin
            reg_write(spectra_addr(cell_index, cell_index * 9, 0), 32'hFFFF_FFFF);
            reg_write(spectra_addr(cell_index, cell_index * 9, 1), 32'h5A00_0000 + 32'(cell_index * 4369));
        end
        for (int cell_index = 0; cell_index < 8; cell_index++) begin
            expect_reg(spectra_addr(cell_index, cell_index * 9, 0), 32'h00FF_FFFF, "INV word beside its SPEC");
            expect_reg(spectra_addr(cell_index, cell_index * 9, 1), 32'(cell_index * 4369), "SPEC word beside its INV");
        end

        // sizes and alignment
        note("code and spectra words checked");
        for (int size = 0; size < 4; size++)
            for (int offset = 0; offset < 4; offset++)
                if (size != 2 || offset != 0) begin
                    expect_error(1'b1, 3'(size), ADDR_TAP_THRESH + 16'(offset), 32'hFFFF_FFFF,
                                 "illegal write");
                    expect_error(1'b0, 3'(size), ADDR_TAP_THRESH + 16'(offset), 32'd0,
                                 "illegal read");
                end
        expect_error(1'b1, 3'd0, 16'h6001, 32'hFFFF_FFFF, "byte write to an unmapped address");
        expect_reg(ADDR_TAP_THRESH, 32'h0000_1357, "TAP_THRESH after illegal writes");

        // ERROR followed by a pipelined transfer, kept and withdrawn
        for (int cancel = 0; cancel < 2; cancel++) begin
            ahb.cancel_on_error = cancel[0];
            ids[0] = ahb.post(1'b1, TRANS_NONSEQ, 1'b1, 3'd1, ADDR_TAP_THRESH, 32'hFFFF_FFFF, 1'b0);
            ids[1] = ahb.post_write(ADDR_TAP_THRESH, 32'h0000_2468 + 32'(cancel), 1'b1);
            ids[2] = ahb.post_read(ADDR_TAP_THRESH);
            ahb.drain();
            if (ahb.result_status[ids[0] % AHB_RING] != STATUS_ERROR)
                fail("halfword write in a pipeline not refused");
            if (ahb.result_rdata[ids[2] % AHB_RING] !== 32'h0000_2468 + 32'(cancel))
                fail($sformatf("write after an ERROR response: TAP_THRESH reads %08h",
                               ahb.result_rdata[ids[2] % AHB_RING]));
        end
        ahb.cancel_on_error = 1'b0;

        // IDLE, BUSY and unselected transfers
        note("illegal sizes and addresses answered with ERROR");
        ahb.transfer(1'b1, TRANS_IDLE, 1'b1, 3'd2, ADDR_TAP_THRESH, 32'h0000_0BAD, status, rdata, waits);
        ahb.transfer(1'b1, TRANS_BUSY, 1'b1, 3'd2, ADDR_TAP_THRESH, 32'h0000_0BAD, status, rdata, waits);
        ahb.transfer(1'b0, TRANS_NONSEQ, 1'b1, 3'd2, ADDR_TAP_THRESH, 32'h0000_0BAD, status, rdata, waits);
        ahb.transfer(1'b1, TRANS_IDLE, 1'b1, 3'd2, ADDR_CTRL, 32'h0000_0003, status, rdata, waits);
        expect_reg(ADDR_TAP_THRESH, 32'h0000_2469, "TAP_THRESH after IDLE, BUSY and unselected writes");
        expect_status(32'd0, "STATUS after an IDLE write to CTRL");

        // unmapped addresses
        note("IDLE, BUSY and unselected transfers ignored");
        unmapped = '{16'h0028, 16'h002C, 16'h003C, 16'h0080, 16'h0100,
                     16'h0FFC, 16'h3FFC, 16'h6000, 16'h8000, 16'hFFFC};
        foreach (unmapped[index]) begin
            reg_write(unmapped[index], 32'hFFFF_FFFF);
            expect_reg(unmapped[index], 32'd0, "unmapped address");
        end
        expect_status(32'd0, "STATUS after unmapped writes");
        expect_reg(ADDR_CTRL, 32'd0, "CTRL after unmapped writes");
        expect_reg(ADDR_TAP_THRESH, 32'h0000_2469, "TAP_THRESH after unmapped writes");
        expect_reg(ADDR_CODE, 32'hC0DE_0000, "CODE after unmapped writes");

        // sticky bits, W1C and the interrupt
        note("unmapped addresses checked");
        write_ctrl(CTRL_ARM | CTRL_START);
        expect_status(ST_ARMED | ST_START_REFUSED, "ARM and START in one write");
        expect_irq(1'b0, "START_REFUSED masked");
        reg_write(ADDR_INT_MASK, ST_START_REFUSED);
        expect_irq(1'b1, "START_REFUSED enabled");
        reg_write(ADDR_INT_MASK, ~ST_START_REFUSED);
        expect_irq(1'b0, "START_REFUSED masked again");
        reg_write(ADDR_INT_MASK, ST_START_REFUSED);
        expect_irq(1'b1, "START_REFUSED enabled again");
        reg_write(ADDR_STATUS, ~ST_START_REFUSED);
        expect_status(ST_ARMED | ST_START_REFUSED, "W1C of the other bits");
        expect_irq(1'b1, "W1C of the other bits");
        reg_write(ADDR_STATUS, ST_START_REFUSED);
        expect_status(ST_ARMED, "START_REFUSED cleared");
        expect_irq(1'b0, "START_REFUSED cleared");

        reg_write(ADDR_INT_MASK, ST_CAP_DONE);
        source.gap_percent = 10;
        source.send(0, CHIPS - 1, 1'b1);
        wait_capture_done(ST_CAP_DONE, "capture of random chips");
        expect_irq(1'b1, "CAP_DONE enabled");
        reg_write(ADDR_STATUS, ST_CAP_DONE);
        expect_status(32'd0, "CAP_DONE cleared");
        expect_irq(1'b0, "CAP_DONE cleared");

        reg_write(ADDR_INT_MASK, ST_CAP_ABORT);
        write_ctrl(CTRL_ARM);
        source.send(0, 400, 1'b1);
        expect_status(ST_CAPTURING, "capturing");
        source.send(0, 20, 1'b1);
        expect_status(ST_CAP_ABORT, "capture aborted");
        expect_irq(1'b1, "CAP_ABORT enabled");
        reg_write(ADDR_STATUS, ST_CAP_ABORT);
        expect_irq(1'b0, "CAP_ABORT cleared");
        source.gap_percent = 0;
        reg_write(ADDR_INT_MASK, 32'd0);
        expect_status(32'd0, "STATUS at the end");
        note("sticky bits and irq checked");
    endtask

    // ------------------------------------------------------------------
    // Capture limits
    // ------------------------------------------------------------------

    // The chip count stops at 8191. If it wrapped, chip 8192 + MID_OFFSET
    // of a long subframe would start the armed capture.
    task automatic capture_count_stop();
        int long_last;

        long_last = 8192 + case_mid_offset + 8;
        source.send(0, case_mid_offset + 40, 1'b1);
        write_ctrl(CTRL_ARM);
        source.send(case_mid_offset + 41, long_last, 1'b1);
        wait_core(10);
        expect_status(ST_ARMED, "armed through a subframe of 8200 chips and more");
        capture_case("capture after the long subframe");
        expect_status(32'd0, "STATUS after the long subframe");
    endtask

    // Offsets written during a capture may act at once or from the next
    // subframe on, and the capture must end within its windows either way.
    // Acting at once restarts the midamble window at chip 400 while the
    // DwPTS window from chip 360 runs on, so the DwPTS window ends first.
    task automatic capture_moved_offsets();
        logic [31:0] status;

        reg_write(ADDR_MID_OFFSET, 32'd352);
        reg_write(ADDR_DW_OFFSET, 32'd360);
        write_ctrl(CTRL_ARM);
        source.send(0, 380, 1'b1);
        expect_status(ST_CAPTURING, "both windows open");
        reg_write(ADDR_MID_OFFSET, 32'd400);
        write_ctrl(CTRL_ARM);
        expect_status(ST_CAPTURING | ST_ARMED, "armed again with MID_OFFSET moved");

        source.send(381, 630, 1'b1);
        reg_read(ADDR_STATUS, status);
        if (status !== ST_CAPTURING && status !== (ST_CAP_DONE | ST_ARMED))
            fail($sformatf("chip 630 with MID_OFFSET moved to 400: STATUS %08h, expected %08h or %08h",
                           status, ST_CAPTURING, ST_CAP_DONE | ST_ARMED));

        source.send(631, 700, 1'b1);
        wait_core(10);
        reg_read(ADDR_STATUS, status);
        if (status !== ST_CAP_DONE && status !== (ST_CAP_DONE | ST_ARMED))
            fail($sformatf("chip 700 with MID_OFFSET moved to 400: STATUS %08h, expected %08h or %08h",
                           status, ST_CAP_DONE, ST_CAP_DONE | ST_ARMED));
        note($sformatf("capture with MID_OFFSET moved ended with STATUS %08h", status));
        reg_write(ADDR_STATUS, ST_CAP_DONE);
    endtask

    task automatic test_edge();
        full_flow("edge", 4'd13, 1'b0);
        capture_count_stop();
        capture_moved_offsets();
    endtask

    // ------------------------------------------------------------------
    // Test selection
    // ------------------------------------------------------------------

    initial begin
        real period;
        int  seed;

        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if ($value$plusargs("period_ns=%f", period))
            core_period = period;
        seed = 0;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cases=%s", case_root));
        xcheck = $test$plusargs("xcheck");
        fabric_phase = realtime'((name_hash(test_name) + seed * 13) % 97) / 10.0;
        note($sformatf("clk_core %0.4f ns, clk_fabric %0.1f ns delayed %0.1f ns",
                       core_period, fabric_period, fabric_phase));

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

        case (test_name)
            "workload": full_flow("workload", 4'd7, 1'b1);
            "spread": begin
                source.gap_percent = 20;
                sink.ready_mode = READY_RANDOM;
                sink.ready_percent = 70;
                full_flow("spread", 4'd10, 1'b0);
            end
            "worst": full_flow("worst", 4'd14, 1'b1);
            "sat": begin
                source.gap_percent = 5;
                full_flow("sat", 4'd12, 1'b0);
            end
            "thresh": begin
                sink.ready_mode = READY_RANDOM;
                sink.ready_percent = 40;
                full_flow("thresh", 4'd15, 1'b0);
            end
            "backpressure": test_backpressure();
            "core_reset":   test_core_reset();
            "ahb_reset":    test_ahb_reset();
            "short_resets": test_short_resets();
            "arm_rules":    test_arm_rules();
            "errors":       test_errors();
            "edge":         test_edge();
            default:        fail($sformatf("unknown test %s", test_name));
        endcase

        wait_core(10);
        if (xcheck)
            note($sformatf("four-state check: %0d core and %0d fabric cycles, %0d and %0d with unknown controls",
                           xcheck_core_cycles, xcheck_fabric_cycles,
                           xcheck_core_unknown, xcheck_fabric_unknown));
        if (errors + ahb.protocol_errors + sink.errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %s: %0d errors", test_name,
                     errors + ahb.protocol_errors + sink.errors);
        $finish;
    end

endmodule
