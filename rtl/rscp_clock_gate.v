// ------------------------------------------------------------------
// rscp_clock_gate.v : latch-based clock gate with scan enable
// ------------------------------------------------------------------
module rscp_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gclk
);

    sg13g2_slgcp_1 u_cell (
        .GCLK (gclk),
        .GATE (enable),
        .CLK  (clk),
        .SCE  (test_enable)
    );

endmodule
