// ------------------------------------------------------------------
// rscp_sram_1p_256x48.v : single-port 256x48 SRAM with read register
// ------------------------------------------------------------------

module rscp_sram_1p_256x48 (
    input  wire        clk,
    input  wire        en,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [47:0] wdata,
    input  wire [47:0] wmask,
    output reg  [47:0] rdata
);

    wire        read_en;
    wire [47:0] macro_dout;

    assign read_en = en & ~we;

    // ------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------

    // Read is disabled during a write so that the macro never writes through
    // to DOUT, which then holds the last read word.
    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (en),
        .A_WEN       (we),
        .A_REN       (read_en),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (wmask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (48'd0),
        .A_BIST_BM   (48'd0)
    );

    // ------------------------------------------------------------------
    // Read data register
    // ------------------------------------------------------------------

    // Nothing may sit between DOUT and this flop, because the macro's
    // clock-to-output leaves under 2 ns of the period.
    always @(posedge clk) begin
        rdata <= macro_dout;
    end

endmodule
