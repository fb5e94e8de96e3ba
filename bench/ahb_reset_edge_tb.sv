// ------------------------------------------------------------------
// ahb_reset_edge_tb.sv : AHB reset on the edge that raises req
// ------------------------------------------------------------------
`timescale 1ns/1ps

module ahb_reset_edge_tb;

    // ------------------------------------------------------------------
    // Register map and values
    // ------------------------------------------------------------------

    localparam logic [15:0] ADDR_CTRL       = 16'h0000;
    localparam logic [15:0] ADDR_STATUS     = 16'h0004;
    localparam logic [15:0] ADDR_TAP_THRESH = 16'h0018;
    localparam logic [15:0] ADDR_ID         = 16'h001C;

    localparam logic [31:0] ID_VALUE         = 32'h5253_4350;
    localparam logic [31:0] CTRL_START       = 32'h2;
    localparam logic [31:0] ST_RUNNING       = 32'h008;
    localparam logic [31:0] ST_ARM_REFUSED   = 32'h020;
    localparam logic [31:0] ST_START_REFUSED = 32'h040;

    localparam logic [31:0] THRESH_BEFORE = 32'h0012_3456;
    localparam logic [31:0] THRESH_CAUGHT = 32'h00AB_CDEF;
    localparam logic [31:0] THRESH_AFTER  = 32'h0000_0777;
    localparam logic [3:0]  SET_ID        = 4'd9;

    localparam int STATUS_OKAY  = 0;
    localparam int STATUS_RESET = 2;

    localparam realtime WATCHDOG_NS = 2.0e5;

    // ------------------------------------------------------------------
    // Clocks, resets and ports
    // ------------------------------------------------------------------

    localparam realtime CORE_PERIOD   = 7.2338;
    localparam realtime FABRIC_PERIOD = 10.0;
    localparam realtime FABRIC_PHASE  = 3.1;

    reg clk_core    = 1'b0;
    reg clk_fabric  = 1'b0;
    reg rst_core_n  = 1'b0;
    reg ahb_hresetn = 1'b0;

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

    rscp dut (
        .clk_core      (clk_core),
        .clk_fabric    (clk_fabric),
        .rst_core_n    (rst_core_n),
        .smp_valid     (1'b0),
        .smp_sof       (1'b0),
        .smp_data      (96'd0),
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
    // Reporting
    // ------------------------------------------------------------------

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        $display("BENCH FAIL %t ahb_reset_edge: %s", $realtime, message);
        $error("%s", message);
    endtask

    task automatic note(input string message);
        $display("%t ahb_reset_edge: %s", $realtime, message);
    endtask

    // ------------------------------------------------------------------
    // Writes performed in the core
    // ------------------------------------------------------------------

    // The bridge pulses bus_valid once for every access it performs, so
    // these counts show a write done twice, which a read back cannot.
    int caught_writes = 0;
    int start_writes  = 0;

    always @(posedge clk_core) begin
        if (dut.bus_valid === 1'b1 && dut.bus_write === 1'b1) begin
            if (dut.bus_addr === ADDR_TAP_THRESH && dut.bus_wdata === THRESH_CAUGHT)
                caught_writes++;
            if (dut.bus_addr === ADDR_CTRL && dut.bus_wdata[1] === 1'b1)
                start_writes++;
        end
    end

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

    task automatic wait_fabric(input int cycles);
        repeat (cycles) @(posedge clk_fabric);
        #(1.0);
    endtask

    // Polls ID until the bridge answers OKAY. ERROR is legal while the core
    // comes out of reset.
    task automatic wait_ready();
        int          status;
        int          attempts;
        logic [31:0] data;
        attempts = 0;
        do begin
            ahb.read(ADDR_ID, data, status);
            attempts++;
            if (attempts > 40) begin
                fail($sformatf("no OKAY after %0d reads of ID", attempts));
                return;
            end
        end while (status != STATUS_OKAY);
        if (data !== ID_VALUE)
            fail($sformatf("ID reads %08h", data));
    endtask

    // ------------------------------------------------------------------
    // Case
    // ------------------------------------------------------------------

    int          caught_id;
    int          start_id;
    int          thresh_id;
    int          ctrl_id;
    int          status_id;
    int          cycles;
    realtime     raise_edge;
    logic [31:0] identity;
    logic [31:0] thresh;
    logic [31:0] ctrl;
    logic [31:0] status_bits;

    initial begin
        note($sformatf("rscp with LANES = %0d", dut.LANES));

        fork
            forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
            begin
                #(FABRIC_PHASE);
                forever #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;
            end
            begin
                #(WATCHDOG_NS);
                fail("watchdog expired");
                $finish;
            end
        join_none

        // power-up reset
        wait_fabric(6);
        rst_core_n = 1'b1;
        @(posedge clk_fabric);
        #(0.5);
        ahb_hresetn = 1'b1;
        wait_ready();

        // known value, then a read that leaves another payload held
        reg_write(ADDR_TAP_THRESH, THRESH_BEFORE);
        reg_read(ADDR_ID, identity);
        wait_fabric(8);
        if (dut.u_ahb.req !== 1'b0 || dut.u_ahb.guard_done !== 1'b1 || ahb_hreadyout !== 1'b1)
            fail($sformatf("slave not idle before the case: req %b, guard_done %b, hreadyout %b",
                           dut.u_ahb.req, dut.u_ahb.guard_done, ahb_hreadyout));

        // The master drives 1 ns after the edge, so the write is posted and
        // its address phase looked for at other times, to avoid a race.
        @(posedge clk_fabric);
        #(5.0);
        caught_id = ahb.post_write(ADDR_TAP_THRESH, THRESH_CAUGHT, 1'b0);
        cycles = 0;
        while (ahb.current_addr_id != caught_id && cycles < 20) begin
            @(posedge clk_fabric);
            #(2.0);
            cycles++;
        end
        if (ahb.current_addr_id != caught_id)
            fail("TAP_THRESH write never reached its address phase");

        // f0: the slave takes the write and will raise req at the next edge
        @(posedge clk_fabric);
        #(0.001);
        if (ahb_hreadyout !== 1'b0 || dut.u_ahb.req !== 1'b0 || dut.u_ahb.raise !== 1'b1)
            fail($sformatf("TAP_THRESH write not taken alone: hreadyout %b, req %b, raise %b",
                           ahb_hreadyout, dut.u_ahb.req, dut.u_ahb.raise));
        if (dut.u_ahb.req_addr !== ADDR_ID || dut.u_ahb.req_write !== 1'b0)
            fail($sformatf("held payload %04h write %b after the address phase, expected the ID read",
                           dut.u_ahb.req_addr, dut.u_ahb.req_write));

        // The reset falls in the same time step as the edge at which the
        // slave raises req, so the payload loads while req is cleared again.
        @(posedge clk_fabric);
        ahb_hresetn = 1'b0;
        raise_edge = $realtime;

        #(0.001);
        if (dut.u_ahb.req_addr !== ADDR_TAP_THRESH || dut.u_ahb.req_write !== 1'b1
            || dut.u_ahb.req_wdata !== THRESH_CAUGHT)
            fail($sformatf("payload not loaded at the reset edge: %04h write %b data %08h",
                           dut.u_ahb.req_addr, dut.u_ahb.req_write, dut.u_ahb.req_wdata));
        if (dut.u_ahb.req !== 1'b0)
            fail($sformatf("req is %b 1 ps after the reset edge", dut.u_ahb.req));
        if (ahb.reset_fall_time != raise_edge)
            fail($sformatf("reset fell at %t, the edge was at %t", ahb.reset_fall_time, raise_edge));
        note($sformatf("ahb_hresetn fell with the clk_fabric edge at %t, payload %04h %08h held, req %b",
                       raise_edge, dut.u_ahb.req_addr, dut.u_ahb.req_wdata, dut.u_ahb.req));

        // Released two cycles later, 0.5 ns after the edge as an AHB system
        // releases it. START is then on the bus in the first cycle.
        @(posedge clk_fabric);
        @(posedge clk_fabric);
        #(0.5);
        ahb_hresetn = 1'b1;

        // The set works on the window SRAMs as they came up, which are
        // unknown in simulation. From A1 on CORR_SAT then turns unknown a few
        // hundred ns into the set, so STATUS is read right after START.
        start_id  = ahb.post_write(ADDR_CTRL, {24'd0, SET_ID, 4'd0} | CTRL_START, 1'b0);
        status_id = ahb.post_read(ADDR_STATUS);
        thresh_id = ahb.post_read(ADDR_TAP_THRESH);
        ctrl_id   = ahb.post_read(ADDR_CTRL);

        #(0.6);
        if (ahb.current_addr_id != start_id)
            fail("START not in its address phase in the first cycle after the reset");
        @(posedge clk_fabric);
        #(0.001);
        if (ahb_hreadyout !== 1'b0)
            fail("START not taken at the first edge after the reset");

        ahb.wait_done(ctrl_id);

        // outcome of the caught write
        if (ahb.result_status[caught_id] != STATUS_RESET)
            fail($sformatf("caught write ended %s", ahb.status_name(ahb.result_status[caught_id])));
        thresh = ahb.result_rdata[thresh_id];
        if (ahb.result_status[thresh_id] != STATUS_OKAY)
            fail($sformatf("TAP_THRESH read ended %s", ahb.status_name(ahb.result_status[thresh_id])));
        else if (thresh === THRESH_BEFORE && caught_writes == 0)
            note($sformatf("caught write dropped, TAP_THRESH reads %08h", thresh));
        else if (thresh === THRESH_CAUGHT && caught_writes == 1)
            note($sformatf("caught write performed once, TAP_THRESH reads %08h", thresh));
        else
            fail($sformatf("TAP_THRESH reads %08h after %0d performed writes of %08h, was %08h",
                           thresh, caught_writes, THRESH_CAUGHT, THRESH_BEFORE));

        // START in the first cycle after the reset
        if (ahb.result_status[start_id] != STATUS_OKAY)
            fail($sformatf("START ended %s", ahb.status_name(ahb.result_status[start_id])));
        if (ahb.result_waits[start_id] < 16)
            fail($sformatf("START held only %0d cycles after the reset", ahb.result_waits[start_id]));
        ctrl = ahb.result_rdata[ctrl_id];
        if (ahb.result_status[ctrl_id] != STATUS_OKAY || ctrl !== {24'd0, SET_ID, 4'd0})
            fail($sformatf("CTRL read ended %s with %08h, expected %08h",
                           ahb.status_name(ahb.result_status[ctrl_id]), ctrl, {24'd0, SET_ID, 4'd0}));
        status_bits = ahb.result_rdata[status_id];
        if (ahb.result_status[status_id] != STATUS_OKAY
            || (status_bits & (ST_RUNNING | ST_ARM_REFUSED | ST_START_REFUSED)) !== ST_RUNNING)
            fail($sformatf("STATUS read ended %s with %08h, expected RUNNING and no refusal",
                           ahb.status_name(ahb.result_status[status_id]), status_bits));
        note($sformatf("START held %0d cycles, CTRL %08h, STATUS %08h",
                       ahb.result_waits[start_id], ctrl, status_bits));

        // traffic goes on
        reg_write(ADDR_TAP_THRESH, THRESH_AFTER);
        reg_read(ADDR_TAP_THRESH, thresh);
        if (thresh !== THRESH_AFTER)
            fail($sformatf("TAP_THRESH reads %08h after a normal write of %08h", thresh, THRESH_AFTER));
        wait_fabric(100);
        if (start_writes != 1)
            fail($sformatf("START performed %0d times in the core", start_writes));
        if (caught_writes > 1)
            fail($sformatf("caught write performed %0d times in the core", caught_writes));
        note($sformatf("core performed the caught write %0d times and START %0d times",
                       caught_writes, start_writes));

        // verdict
        if (errors + ahb.protocol_errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL ahb_reset_edge: %0d errors", errors + ahb.protocol_errors);
        $finish;
    end

endmodule
