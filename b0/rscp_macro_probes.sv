// ------------------------------------------------------------------
// rscp_macro_probes.sv : known SRAM macro pins after core reset
// ------------------------------------------------------------------
`timescale 1ns/1ps

// Bound into the kit's SRAM models and sampled on the macro's own clock
// edge before any flop updates, so the pins are seen exactly as the macro
// latches them. The core reset comes from the testbench's port.

// ------------------------------------------------------------------
// One macro port
// ------------------------------------------------------------------

module rscp_macro_port_probe #(
    parameter int    WIDTH = 48,
    parameter string PORT  = "A"
) (
    input wire             clk,
    input wire             rst_n,
    input wire             men,
    input wire             wen,
    input wire             ren,
    input wire [7:0]       addr,
    input wire [WIDTH-1:0] din,
    input wire [WIDTH-1:0] bm,
    input wire [4:0]       tied
);

    // The reset synchronizer releases the core two edges after the port,
    // so checking starts at the fifth edge.
    localparam int SETTLE_CYCLES = 4;

    // pin groups
    localparam int MEN  = 0;
    localparam int WEN  = 1;
    localparam int REN  = 2;
    localparam int TIED = 3;
    localparam int ADDR = 4;
    localparam int DIN  = 5;
    localparam int BM   = 6;
    localparam int PINS = 7;

    string pin_name [PINS] = '{"MEN", "WEN", "REN", "DLY/BIST", "ADDR", "DIN", "BM"};

    int released = 0;
    int checked  = 0;
    int enabled  = 0;
    int unknown  = 0;
    int pin_unknown [PINS];
    logic [PINS-1:0] bad;

    initial
        foreach (pin_unknown[pin])
            pin_unknown[pin] = 0;

    always @(posedge clk) begin
        if (rst_n !== 1'b1)
            released = 0;
        else
            released++;

        if (released > SETTLE_CYCLES) begin
            checked++;

            // Address and data count wherever the port may be enabled,
            // reads included.
            bad       = '0;
            bad[MEN]  = $isunknown(men);
            bad[WEN]  = $isunknown(wen);
            bad[REN]  = $isunknown(ren);
            bad[TIED] = $isunknown(tied);
            if (men === 1'b1)
                enabled++;
            if (men !== 1'b0) begin
                bad[ADDR] = $isunknown(addr);
                bad[DIN]  = $isunknown(din);
                bad[BM]   = $isunknown(bm);
            end

            if (bad != '0) begin
                unknown++;
                for (int pin = 0; pin < PINS; pin++) begin
                    if (bad[pin]) begin
                        if (pin_unknown[pin] == 0)
                            $error("%m: %s_%s unknown at %0.3f ns, %0d cycles after reset, with %s_MEN %b, %s_WEN %b, %s_ADDR %h",
                                   PORT, pin_name[pin], $realtime, released, PORT, men, PORT, wen, PORT, addr);
                        pin_unknown[pin]++;
                    end
                end
            end
        end
    end

    // summary
    final begin
        string detail;
        detail = "";
        for (int pin = 0; pin < PINS; pin++)
            if (pin_unknown[pin] != 0)
                detail = {detail, $sformatf(", %s_%s %0d", PORT, pin_name[pin], pin_unknown[pin])};
        $display("macro pins %m: %0d cycles checked, %0d enabled, %0d unknown%s", checked, enabled, unknown, detail);
    end

endmodule

// ------------------------------------------------------------------
// Binding
// ------------------------------------------------------------------

bind RM_IHPSG13_1P_256x48_c2_bm_bist rscp_macro_port_probe #(.WIDTH(48), .PORT("A")) port_a_probe (
    .clk   (A_CLK),
    .rst_n (rscp_tb.rst_core_n),
    .men   (A_MEN),
    .wen   (A_WEN),
    .ren   (A_REN),
    .addr  (A_ADDR),
    .din   (A_DIN),
    .bm    (A_BM),
    .tied  ({A_DLY, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN})
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist rscp_macro_port_probe #(.WIDTH(32), .PORT("A")) port_a_probe (
    .clk   (A_CLK),
    .rst_n (rscp_tb.rst_core_n),
    .men   (A_MEN),
    .wen   (A_WEN),
    .ren   (A_REN),
    .addr  (A_ADDR),
    .din   (A_DIN),
    .bm    (A_BM),
    .tied  ({A_DLY, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN})
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist rscp_macro_port_probe #(.WIDTH(32), .PORT("B")) port_b_probe (
    .clk   (B_CLK),
    .rst_n (rscp_tb.rst_core_n),
    .men   (B_MEN),
    .wen   (B_WEN),
    .ren   (B_REN),
    .addr  (B_ADDR),
    .din   (B_DIN),
    .bm    (B_BM),
    .tied  ({B_DLY, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN})
);
