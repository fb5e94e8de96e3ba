// ------------------------------------------------------------------
// rscp_cmul.v : two-stage 17x12 complex multiplier
// ------------------------------------------------------------------
module rscp_cmul (
    input  wire        clk,
    input  wire [16:0] x_re,
    input  wire [16:0] x_im,
    input  wire [11:0] y_re,
    input  wire [11:0] y_im,
    output reg  [28:0] p_re,
    output reg  [28:0] p_im
);

    // ------------------------------------------------------------------
    // Stage 1: partial products
    // ------------------------------------------------------------------

    // Each coefficient is split as y = high * 64 + low, with a signed high
    // half and an unsigned low half. The first stage then holds 17 x 6
    // products only, and the second stage adds all of them at once.
    wire signed [16:0] xr;
    wire signed [16:0] xi;
    wire signed [5:0]  yr_high;
    wire signed [5:0]  yi_high;
    wire signed [6:0]  yr_low;
    wire signed [6:0]  yi_low;

    assign xr      = x_re;
    assign xi      = x_im;
    assign yr_high = y_re[11:6];
    assign yi_high = y_im[11:6];
    assign yr_low  = {1'b0, y_re[5:0]};
    assign yi_low  = {1'b0, y_im[5:0]};

    reg signed [22:0] rr_high;
    reg signed [22:0] rr_low;
    reg signed [22:0] ii_high;
    reg signed [22:0] ii_low;
    reg signed [22:0] ri_high;
    reg signed [22:0] ri_low;
    reg signed [22:0] ir_high;
    reg signed [22:0] ir_low;

    always @(posedge clk) begin
        rr_high <= xr * yr_high;
        rr_low  <= xr * yr_low;
        ii_high <= xi * yi_high;
        ii_low  <= xi * yi_low;
        ri_high <= xr * yi_high;
        ri_low  <= xr * yi_low;
        ir_high <= xi * yr_high;
        ir_low  <= xi * yr_low;
    end

    // ------------------------------------------------------------------
    // Stage 2: sums
    // ------------------------------------------------------------------
    wire signed [28:0] rr_high_wide;
    wire signed [28:0] ii_high_wide;
    wire signed [28:0] ri_high_wide;
    wire signed [28:0] ir_high_wide;

    assign rr_high_wide = {rr_high, 6'd0};
    assign ii_high_wide = {ii_high, 6'd0};
    assign ri_high_wide = {ri_high, 6'd0};
    assign ir_high_wide = {ir_high, 6'd0};

    always @(posedge clk) begin
        p_re <= rr_high_wide + rr_low - ii_high_wide - ii_low;
        p_im <= ri_high_wide + ri_low + ir_high_wide + ir_low;
    end

endmodule
