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
    // Stage 1: products
    // ------------------------------------------------------------------
    wire signed [16:0] xr;
    wire signed [16:0] xi;
    wire signed [11:0] yr;
    wire signed [11:0] yi;

    assign xr = x_re;
    assign xi = x_im;
    assign yr = y_re;
    assign yi = y_im;

    reg signed [28:0] rr;
    reg signed [28:0] ii;
    reg signed [28:0] ri;
    reg signed [28:0] ir;

    always @(posedge clk) begin
        rr <= xr * yr;
        ii <= xi * yi;
        ri <= xr * yi;
        ir <= xi * yr;
    end

    // ------------------------------------------------------------------
    // Stage 2: sums
    // ------------------------------------------------------------------
    always @(posedge clk) begin
        p_re <= rr - ii;
        p_im <= ri + ir;
    end

endmodule
