// ------------------------------------------------------------------
// rscp_ahb_master.sv : AHB-Lite master model with protocol checks
// ------------------------------------------------------------------
`timescale 1ns/1ps

module rscp_ahb_master (
    input  wire        hclk,
    input  wire        hresetn,
    output reg         hsel,
    output reg  [15:0] haddr,
    output reg  [1:0]  htrans,
    output reg         hwrite,
    output reg  [2:0]  hsize,
    output reg  [31:0] hwdata,
    output wire        hready,
    input  wire [31:0] hrdata,
    input  wire        hreadyout,
    input  wire        hresp
);

    // ------------------------------------------------------------------
    // Codes
    // ------------------------------------------------------------------

    localparam [1:0] TRANS_IDLE   = 2'd0;
    localparam [1:0] TRANS_BUSY   = 2'd1;
    localparam [1:0] TRANS_NONSEQ = 2'd2;

    localparam int STATUS_OKAY  = 0;
    localparam int STATUS_ERROR = 1;
    localparam int STATUS_RESET = 2;

    localparam int RING      = 4096;
    localparam int MAX_WAITS = 400;

    typedef struct packed {
        logic [31:0] id;
        logic        real_item;
        logic        sel;
        logic [1:0]  trans;
        logic        write;
        logic [2:0]  size;
        logic [15:0] addr;
        logic [31:0] wdata;
        logic        check_okay;
    } item_t;

    // ------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------

    realtime drive_delay = 1.0;
    bit      cancel_on_error = 1'b0;
    bit      noisy_idle = 1'b1;

    item_t queue[$];
    int    issued_count = 0;
    int    finished_count = 0;
    int    protocol_errors = 0;

    int          result_status [RING];
    logic [31:0] result_rdata  [RING];
    int          result_waits  [RING];
    realtime     result_time   [RING];

    item_t addr_item;
    item_t data_item;
    bit    data_valid = 1'b0;
    bit    first_data_cycle = 1'b0;
    int    wait_count = 0;
    bit    data_to_slave = 1'b0;
    bit    cancelled = 1'b0;

    // bus seen in the cycle that just ended
    bit          last_ready = 1'b1;
    bit          last_resp = 1'b0;
    logic [31:0] last_rdata = 32'd0;
    bit          last_error_first = 1'b0;
    bit          reset_seen = 1'b1;
    realtime     reset_fall_time = 0.0;

    // phase observers for reset placement
    int current_addr_id = -1;
    int current_data_id = -1;

    assign hready = data_to_slave ? hreadyout : 1'b1;

    initial begin
        hsel   = 1'b0;
        haddr  = 16'd0;
        htrans = TRANS_IDLE;
        hwrite = 1'b0;
        hsize  = 3'd2;
        hwdata = 32'd0;
        addr_item = idle_item();
        data_item = idle_item();
    end

    // ------------------------------------------------------------------
    // Items
    // ------------------------------------------------------------------

    function automatic item_t idle_item();
        item_t item;
        item = '0;
        item.id = 32'hFFFF_FFFF;
        item.trans = TRANS_IDLE;
        item.size = 3'd2;
        if (noisy_idle) begin
            item.sel   = 1'($urandom_range(1));
            item.addr  = 16'($urandom);
            item.write = 1'($urandom_range(1));
        end
        return item;
    endfunction

    function automatic int post(input bit sel, input logic [1:0] trans,
                                input bit write, input logic [2:0] size,
                                input logic [15:0] addr, input logic [31:0] wdata,
                                input bit check_okay);
        item_t item;
        item.id = issued_count;
        item.real_item = 1'b1;
        item.sel = sel;
        item.trans = trans;
        item.write = write;
        item.size = size;
        item.addr = addr;
        item.wdata = wdata;
        item.check_okay = check_okay;
        result_status[issued_count % RING] = -1;
        queue.push_back(item);
        issued_count++;
        return item.id;
    endfunction

    function automatic int post_write(input logic [15:0] addr, input logic [31:0] wdata,
                                      input bit check_okay);
        return post(1'b1, TRANS_NONSEQ, 1'b1, 3'd2, addr, wdata, check_okay);
    endfunction

    function automatic int post_read(input logic [15:0] addr);
        return post(1'b1, TRANS_NONSEQ, 1'b0, 3'd2, addr, 32'd0, 1'b0);
    endfunction

    task automatic wait_done(input int id);
        while (finished_count <= id)
            @(posedge hclk);
    endtask

    task automatic drain();
        while (finished_count < issued_count)
            @(posedge hclk);
    endtask

    task automatic transfer(input bit sel, input logic [1:0] trans, input bit write,
                            input logic [2:0] size, input logic [15:0] addr,
                            input logic [31:0] wdata, output int status,
                            output logic [31:0] rdata, output int waits);
        int id;
        id = post(sel, trans, write, size, addr, wdata, 1'b0);
        wait_done(id);
        status = result_status[id % RING];
        rdata  = result_rdata[id % RING];
        waits  = result_waits[id % RING];
    endtask

    task automatic write(input logic [15:0] addr, input logic [31:0] wdata, output int status);
        logic [31:0] unused_rdata;
        int          waits;
        transfer(1'b1, TRANS_NONSEQ, 1'b1, 3'd2, addr, wdata, status, unused_rdata, waits);
    endtask

    task automatic read(input logic [15:0] addr, output logic [31:0] rdata, output int status);
        int waits;
        transfer(1'b1, TRANS_NONSEQ, 1'b0, 3'd2, addr, 32'd0, status, rdata, waits);
    endtask

    function automatic string status_name(input int status);
        case (status)
            STATUS_OKAY:  return "OKAY";
            STATUS_ERROR: return "ERROR";
            STATUS_RESET: return "RESET";
            default:      return "PENDING";
        endcase
    endfunction

    task automatic protocol_fail(input string message);
        protocol_errors++;
        $display("BENCH FAIL %t ahb: %s", $realtime, message);
        $error("ahb: %s", message);
    endtask

    // ------------------------------------------------------------------
    // Completion
    // ------------------------------------------------------------------

    task automatic finish_item(input item_t item, input int status,
                               input logic [31:0] rdata, input int waits);
        int slot;
        if (item.real_item) begin
            slot = item.id % RING;
            result_status[slot] = status;
            result_rdata[slot]  = rdata;
            result_waits[slot]  = waits;
            result_time[slot]   = $realtime;
            finished_count = item.id + 1;
            if (item.check_okay && status != STATUS_OKAY)
                protocol_fail($sformatf("write of %08h to %04h ended %s",
                                        item.wdata, item.addr, status_name(status)));
        end
    endtask

    // A real master is reset with the bus, so every transfer in flight
    // and every queued one ends without a response.
    task automatic abort_all();
        if (data_valid)
            finish_item(data_item, STATUS_RESET, 32'd0, wait_count);
        finish_item(addr_item, STATUS_RESET, 32'd0, 0);
        while (queue.size() > 0)
            finish_item(queue.pop_front(), STATUS_RESET, 32'd0, 0);
        finished_count = issued_count;
        addr_item = idle_item();
        addr_item.sel = 1'b0;
        data_item = idle_item();
        data_valid = 1'b0;
        data_to_slave = 1'b0;
        wait_count = 0;
        last_ready = 1'b1;
        last_resp = 1'b0;
        last_error_first = 1'b0;
        current_addr_id = -1;
        current_data_id = -1;
        hsel   = 1'b0;
        htrans = TRANS_IDLE;
    endtask

    always @(negedge hresetn) begin
        reset_seen = 1'b1;
        reset_fall_time = $realtime;
        abort_all();
    end

    // ------------------------------------------------------------------
    // Bus engine
    // ------------------------------------------------------------------

    always begin
        @(posedge hclk);
        #(drive_delay);

        if (!hresetn) begin
            reset_seen = 1'b1;
            hsel   = 1'b0;
            htrans = TRANS_IDLE;
            hwdata = 32'($urandom);
            if (hreadyout !== 1'b1 && $realtime > reset_fall_time)
                protocol_fail("hreadyout low during bus reset");
        end else begin

            // advance with the bus state of the cycle that ended
            if (last_ready) begin
                if (data_valid)
                    finish_item(data_item,
                                last_resp ? STATUS_ERROR : STATUS_OKAY,
                                last_rdata, wait_count);
                data_item = addr_item;
                data_valid = 1'b1;
                wait_count = 0;
                first_data_cycle = 1'b1;
                addr_item = idle_item();
            end else begin
                wait_count++;
                first_data_cycle = 1'b0;
            end

            // A master may withdraw its next transfer in the second ERROR cycle.
            cancelled = 1'b0;
            if (last_error_first && cancel_on_error && addr_item.real_item) begin
                queue.push_front(addr_item);
                addr_item = idle_item();
                cancelled = 1'b1;
            end

            // An IDLE address phase may turn into a transfer during wait states.
            if (!cancelled && !addr_item.real_item && queue.size() > 0)
                addr_item = queue.pop_front();

            hsel   = addr_item.sel;
            htrans = addr_item.trans;
            haddr  = addr_item.addr;
            hwrite = addr_item.write;
            hsize  = addr_item.size;
            if (data_valid && data_item.write && data_item.real_item)
                hwdata = data_item.wdata;
            else if (first_data_cycle || !data_valid)
                hwdata = 32'($urandom);

            current_addr_id = addr_item.real_item ? int'(addr_item.id) : -1;
            current_data_id = (data_valid && data_item.real_item) ? int'(data_item.id) : -1;
            data_to_slave = data_valid && data_item.sel;

            // sample the bus of this cycle
            check_cycle();
            last_ready = data_to_slave ? hreadyout : 1'b1;
            last_resp  = data_to_slave ? hresp : 1'b0;
            last_rdata = hrdata;
            last_error_first = data_to_slave && !hreadyout && hresp;
            reset_seen = 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Protocol checks
    // ------------------------------------------------------------------

    task automatic check_cycle();
        if ($isunknown({hreadyout, hresp}))
            protocol_fail("hreadyout or hresp unknown");
        if (reset_seen)
            return;

        if (data_to_slave && first_data_cycle && !data_item.trans[1]) begin
            if (!hreadyout || hresp)
                protocol_fail($sformatf("IDLE or BUSY transfer (htrans %0d) to %04h not answered with a zero-wait OKAY",
                                        data_item.trans, data_item.addr));
        end

        if (data_to_slave && first_data_cycle && data_item.trans[1] && hreadyout)
            protocol_fail($sformatf("transfer to %04h completed without a wait state",
                                    data_item.addr));

        if (last_error_first) begin
            if (!(data_to_slave && hreadyout && hresp))
                protocol_fail("ERROR response not two cycles long");
        end else if (data_to_slave && hreadyout && hresp) begin
            protocol_fail("hresp high with hreadyout high without a first ERROR cycle");
        end

        if (data_to_slave && !hreadyout && wait_count > MAX_WAITS)
            protocol_fail($sformatf("transfer to %04h held over %0d wait states",
                                    data_item.addr, MAX_WAITS));

        if (data_to_slave && hreadyout && !data_item.write && data_item.trans[1]
            && !hresp && $isunknown(hrdata))
            protocol_fail($sformatf("read of %04h returned unknown bits", data_item.addr));
    endtask

endmodule
