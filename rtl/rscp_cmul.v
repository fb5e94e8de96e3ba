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

    // y is split into a signed upper and an unsigned lower six bits, so
    // that each stage holds one 17x6 product or one four-input sum.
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
    wire signed [28:0] rr_low_wide;
    wire signed [28:0] ii_low_wide;
    wire signed [28:0] ri_low_wide;
    wire signed [28:0] ir_low_wide;
    wire signed [28:0] sum_re;
    wire signed [28:0] sum_im;

    assign rr_high_wide = {{6{rr_high[22]}}, rr_high};
    assign ii_high_wide = {{6{ii_high[22]}}, ii_high};
    assign ri_high_wide = {{6{ri_high[22]}}, ri_high};
    assign ir_high_wide = {{6{ir_high[22]}}, ir_high};
    assign rr_low_wide  = {{6{rr_low[22]}}, rr_low};
    assign ii_low_wide  = {{6{ii_low[22]}}, ii_low};
    assign ri_low_wide  = {{6{ri_low[22]}}, ri_low};
    assign ir_low_wide  = {{6{ir_low[22]}}, ir_low};

    assign sum_re = ((rr_high_wide - ii_high_wide) <<< 6) + rr_low_wide - ii_low_wide;
    assign sum_im = ((ri_high_wide + ir_high_wide) <<< 6) + ri_low_wide + ir_low_wide;

    always @(posedge clk) begin
        p_re <= sum_re;
        p_im <= sum_im;
    end

endmodule
