// ------------------------------------------------------------------
// rscp_probes.sv : design-rule assertions bound into the RTL
// ------------------------------------------------------------------
`timescale 1ns/1ps

// These checks name signals inside the design, so they stay out of the
// bench that the sign-off command runs and ride along in the four-state
// check instead. Each compares with === so that unknown start-up values
// never trip it.

// ------------------------------------------------------------------
// Single-port SRAMs
// ------------------------------------------------------------------

// No macro read enable in a write cycle, so DOUT keeps the last read word
module rscp_spectra_rules (input wire clk);

    always @(posedge clk) begin
        assert ((spec0.en & spec0.we & spec0.read_en) !== 1'b1) else $error("spec0 read enabled during a write");
        assert ((spec1.en & spec1.we & spec1.read_en) !== 1'b1) else $error("spec1 read enabled during a write");
        assert ((spec2.en & spec2.we & spec2.read_en) !== 1'b1) else $error("spec2 read enabled during a write");
        assert ((spec3.en & spec3.we & spec3.read_en) !== 1'b1) else $error("spec3 read enabled during a write");
    end

endmodule

module rscp_capture_rules (input wire clk);

    always @(posedge clk) begin
        assert ((cap_mid0.en & cap_mid0.we & cap_mid0.read_en) !== 1'b1) else $error("cap_mid0 read enabled during a write");
        assert ((cap_mid1.en & cap_mid1.we & cap_mid1.read_en) !== 1'b1) else $error("cap_mid1 read enabled during a write");
        assert ((cap_dw0.en & cap_dw0.we & cap_dw0.read_en) !== 1'b1) else $error("cap_dw0 read enabled during a write");
        assert ((cap_dw1.en & cap_dw1.we & cap_dw1.read_en) !== 1'b1) else $error("cap_dw1 read enabled during a write");
    end

endmodule

// ------------------------------------------------------------------
// Ranking
// ------------------------------------------------------------------

// Both rank tables read zero in the cycle after a set's clear
module rscp_order_rules (
    input wire        clk,
    input wire        rst_n,
    input wire        clear,
    input wire [23:0] rank_cell,
    input wire [23:0] cell_rank
);

    reg cleared = 1'b0;

    always @(posedge clk) begin
        if (cleared)
            assert (rank_cell === 24'd0 && cell_rank === 24'd0)
                else $error("rank tables %06h and %06h after the clear", rank_cell, cell_rank);
        cleared <= (clear === 1'b1) && (rst_n === 1'b1);
    end

endmodule

// ------------------------------------------------------------------
// AHB held payload
// ------------------------------------------------------------------

// The payload changes only at the edge on which req rises, or at an edge
// that meets the assertion of the AHB reset, which clears req in the same
// instant. Both are sampled 1 ps after the edge, because an AHB reset may
// clear req again within the cycle and would hide the rise from the next
// edge.
module rscp_payload_rules (
    input wire        clk,
    input wire        rst_n,
    input wire        req,
    input wire        req_write,
    input wire [15:0] req_addr,
    input wire [31:0] req_wdata,
    input wire        req_size_ok
);

    logic [49:0] payload_before;
    logic        req_before = 1'b0;

    always @(posedge clk) begin
        #0.001;
        if ({req_write, req_addr, req_wdata, req_size_ok} !== payload_before)
            assert ((req === 1'b1 && req_before === 1'b0) || rst_n === 1'b0)
                else $error("held payload changed with req %b before and %b after", req_before, req);
        payload_before = {req_write, req_addr, req_wdata, req_size_ok};
        req_before     = req;
    end

endmodule

// ------------------------------------------------------------------
// Cycle timers
// ------------------------------------------------------------------

// Outside a set the timers hold, or return to zero under reset
module rscp_timer_rules (
    input wire        clk,
    input wire        running,
    input wire        start,
    input wire        est_start,
    input wire [15:0] set_low,
    input wire [15:0] set_high,
    input wire [15:0] total_low,
    input wire [15:0] total_high
);

    logic [31:0] set_before;
    logic [31:0] total_before;
    logic        idle_before = 1'b0;

    always @(posedge clk) begin
        if (idle_before) begin
            assert ({set_high, set_low} === set_before || {set_high, set_low} === 32'd0)
                else $error("set timer moved from %0d to %0d outside a set", set_before, {set_high, set_low});
            assert ({total_high, total_low} === total_before || {total_high, total_low} === 32'd0)
                else $error("total timer moved from %0d to %0d outside a set", total_before, {total_high, total_low});
        end
        set_before   <= {set_high, set_low};
        total_before <= {total_high, total_low};
        idle_before  <= (running === 1'b0) && (start === 1'b0) && (est_start === 1'b0);
    end

endmodule

// ------------------------------------------------------------------
// Binding
// ------------------------------------------------------------------

bind rscp_spectra rscp_spectra_rules spectra_rules (.clk(clk));

bind rscp_capture rscp_capture_rules capture_rules (.clk(clk));

bind rscp_order rscp_order_rules order_rules (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .rank_cell (rank_cell),
    .cell_rank (cell_rank)
);

bind rscp_ahb_slave rscp_payload_rules payload_rules (
    .clk         (clk),
    .rst_n       (ahb_hresetn),
    .req         (req),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_size_ok (req_size_ok)
);

bind rscp_regs rscp_timer_rules timer_rules (
    .clk        (clk),
    .running    (running),
    .start      (start),
    .est_start  (est_start),
    .set_low    (set_low),
    .set_high   (set_high),
    .total_low  (total_low),
    .total_high (total_high)
);
