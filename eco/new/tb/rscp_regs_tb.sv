// ------------------------------------------------------------------
// rscp_regs_tb.sv : unit testbench of the correlator saturation flag
// ------------------------------------------------------------------
`timescale 1ns/1ps

module rscp_regs_tb;

    localparam logic [15:0] ADDR_STATUS   = 16'h0004;
    localparam logic [15:0] ADDR_INT_MASK = 16'h0008;
    localparam logic [31:0] ST_CORR_SAT   = 32'h080;

    // ------------------------------------------------------------------
    // Clock, reset and unit
    // ------------------------------------------------------------------

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #5 clk = ~clk;

    reg         bus_valid = 1'b0;
    reg         bus_write = 1'b0;
    reg  [15:0] bus_addr = 16'd0;
    reg  [31:0] bus_wdata = 32'd0;
    reg         corr_sat = 1'b0;
    wire        bus_done;
    wire [31:0] bus_rdata;
    wire        bus_err;
    wire        irq;

    /* verilator lint_off PINCONNECTEMPTY */
    rscp_regs dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .bus_valid   (bus_valid),
        .bus_write   (bus_write),
        .bus_addr    (bus_addr),
        .bus_wdata   (bus_wdata),
        .bus_size_ok (1'b1),
        .bus_done    (bus_done),
        .bus_rdata   (bus_rdata),
        .bus_err     (bus_err),
        .arm_set     (),
        .start       (),
        .set_id      (),
        .mid_offset  (),
        .dw_offset   (),
        .align       (),
        .tap_thresh  (),
        .codes       (),
        .host_en     (),
        .host_we     (),
        .host_cell   (),
        .host_bin    (),
        .host_half   (),
        .host_wdata  (),
        .host_rdata  (24'd0),
        .armed       (1'b0),
        .capturing   (1'b0),
        .cap_done    (1'b0),
        .cap_abort   (1'b0),
        .running     (1'b0),
        .est_start   (1'b0),
        .set_done    (1'b0),
        .corr_sat    (corr_sat),
        .irq         (irq)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ------------------------------------------------------------------
    // Checks and bus access
    // ------------------------------------------------------------------

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        $display("BENCH FAIL %t: %s", $realtime, message);
        $error("%s", message);
    endtask

    // Inputs change on the falling edge, away from the flops' sampling.
    task automatic cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    // One access as the bridge makes it: bus_valid for one cycle and the
    // answer with bus_done in the next. with_event raises corr_sat in the
    // cycle of the write strobe.
    task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                          input bit with_event, output logic [31:0] rdata);
        @(negedge clk);
        bus_valid = 1'b1;
        bus_write = write;
        bus_addr  = addr;
        bus_wdata = data;
        if (with_event)
            corr_sat = 1'b1;
        @(negedge clk);
        bus_valid = 1'b0;
        corr_sat  = 1'b0;
        if (bus_done !== 1'b1 || bus_err !== 1'b0)
            fail($sformatf("access to %04h: done %b, err %b", addr, bus_done, bus_err));
        rdata = bus_rdata;
    endtask

    task automatic expect_reg(input logic [15:0] addr, input logic [31:0] expected, input string what);
        logic [31:0] data;
        access(1'b0, addr, 32'd0, 1'b0, data);
        if (data !== expected)
            fail($sformatf("%s: %04h reads %08h, expected %08h", what, addr, data, expected));
    endtask

    task automatic write_reg(input logic [15:0] addr, input logic [31:0] data, input bit with_event);
        logic [31:0] unused;
        access(1'b1, addr, data, with_event, unused);
    endtask

    // irq is a flop behind the status and mask flops, so it settles within
    // two cycles of a change.
    task automatic expect_irq(input bit level, input string what);
        cycles(2);
        if (irq !== level)
            fail($sformatf("%s: irq is %b, expected %b", what, irq, level));
    endtask

    task automatic pulse_corr_sat(input int count);
        @(negedge clk);
        corr_sat = 1'b1;
        cycles(count);
        corr_sat = 1'b0;
    endtask

    task automatic core_reset(input bit sat_in_reset, input bit sat_after_release);
        @(negedge clk);
        rst_n = 1'b0;
        corr_sat = sat_in_reset;
        cycles(3);
        if (irq !== 1'b0)
            fail("irq high during core reset");
        corr_sat = sat_after_release;
        #2;
        rst_n = 1'b1;
        @(negedge clk);
        corr_sat = 1'b0;
    endtask

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    initial begin
        fork
            begin
                #100000;
                fail("watchdog expired");
                $finish;
            end
        join_none

        // defaults, and saturation held through reset only
        core_reset(1'b1, 1'b0);
        expect_reg(ADDR_STATUS, 32'd0, "STATUS after reset with corr_sat in reset");
        expect_reg(ADDR_INT_MASK, 32'd0, "INT_MASK after reset");
        expect_irq(1'b0, "after reset");

        // set, read and mask
        pulse_corr_sat(1);
        expect_reg(ADDR_STATUS, ST_CORR_SAT, "one-cycle corr_sat");
        expect_irq(1'b0, "CORR_SAT masked");
        write_reg(ADDR_INT_MASK, ST_CORR_SAT, 1'b0);
        expect_reg(ADDR_INT_MASK, ST_CORR_SAT, "INT_MASK bit 7");
        expect_irq(1'b1, "CORR_SAT enabled");
        write_reg(ADDR_INT_MASK, ~ST_CORR_SAT, 1'b0);
        expect_reg(ADDR_INT_MASK, 32'h174, "INT_MASK without bit 7");
        expect_irq(1'b0, "CORR_SAT masked again");
        write_reg(ADDR_INT_MASK, ST_CORR_SAT, 1'b0);
        expect_irq(1'b1, "CORR_SAT enabled again");

        // W1C: only a 1 in bit 7 clears it
        write_reg(ADDR_STATUS, ~ST_CORR_SAT, 1'b0);
        expect_reg(ADDR_STATUS, ST_CORR_SAT, "W1C of the other bits");
        expect_irq(1'b1, "W1C of the other bits");
        write_reg(ADDR_STATUS, ST_CORR_SAT, 1'b0);
        expect_reg(ADDR_STATUS, 32'd0, "CORR_SAT cleared");
        expect_irq(1'b0, "CORR_SAT cleared");

        // an event in the cycle of the clear wins, on a set and a clear flag
        pulse_corr_sat(1);
        write_reg(ADDR_STATUS, ST_CORR_SAT, 1'b1);
        expect_reg(ADDR_STATUS, ST_CORR_SAT, "event in the cycle of the clear, flag set");
        expect_irq(1'b1, "event in the cycle of the clear, flag set");
        write_reg(ADDR_STATUS, ST_CORR_SAT, 1'b0);
        expect_reg(ADDR_STATUS, 32'd0, "cleared after the event");
        expect_irq(1'b0, "cleared after the event");
        write_reg(ADDR_STATUS, ST_CORR_SAT, 1'b1);
        expect_reg(ADDR_STATUS, ST_CORR_SAT, "event in the cycle of the clear, flag clear");
        expect_irq(1'b1, "event in the cycle of the clear, flag clear");
        write_reg(ADDR_STATUS, ST_CORR_SAT, 1'b0);
        expect_reg(ADDR_STATUS, 32'd0, "cleared again");

        // a core reset clears flag and mask, and saturation in the first
        // cycle after it sets the flag
        pulse_corr_sat(1);
        expect_irq(1'b1, "set before the core reset");
        core_reset(1'b1, 1'b1);
        expect_reg(ADDR_INT_MASK, 32'd0, "INT_MASK after the core reset");
        expect_reg(ADDR_STATUS, ST_CORR_SAT, "corr_sat in the first cycle after the core reset");
        expect_irq(1'b0, "flag set, mask reset");
        write_reg(ADDR_STATUS, ST_CORR_SAT, 1'b0);
        expect_reg(ADDR_STATUS, 32'd0, "cleared after the core reset");

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

endmodule
