// ------------------------------------------------------------------
// rscp_sram_2p_256x32.v : two-port 256x32 lane bank with read register
// ------------------------------------------------------------------
module rscp_sram_2p_256x32 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        wr_en,
    input  wire [7:0]  wr_addr,
    input  wire [31:0] wr_data,
    input  wire        rd_en,
    input  wire [7:0]  rd_addr,
    output reg  [31:0] rd_data
);

    wire [31:0] macro_dout;

    // ------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------

    // Port A only writes and port B only reads. The macro has no conflict
    // handling, so the users never write the word that is read in the same
    // cycle.
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (wr_en),
        .A_WEN       (wr_en),
        .A_REN       (1'b0),
        .A_ADDR      (wr_addr),
        .A_DIN       (wr_data),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (rd_en),
        .B_WEN       (1'b0),
        .B_REN       (rd_en),
        .B_ADDR      (rd_addr),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (macro_dout),
        .B_BM        (32'd0),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // ------------------------------------------------------------------
    // Read data register
    // ------------------------------------------------------------------

    // DOUT goes straight into this flop, because the macro's clock-to-output
    // leaves under 2 ns of the period.
    always @(posedge clk) begin
        rd_data <= macro_dout;
    end

    // ------------------------------------------------------------------
    // Port conflict check
    // ------------------------------------------------------------------

    // The reset input serves only this check, which starts one cycle after
    // reset because the flops hold any value until the reset has acted. The
    // kit model returns the old word on a conflict, so no result shows one.
    read_write_conflict : assert property (
        @(posedge clk) disable iff (rst_n !== 1'b1)
        $past(rst_n === 1'b1) |-> !(wr_en && rd_en && (wr_addr == rd_addr))
    ) else $error("write and read of word %0d in one cycle", wr_addr);

endmodule
