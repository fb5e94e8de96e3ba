// ------------------------------------------------------------------
// rscp_est_power.v : two-stage tap power, (re^2 + im^2) >> 8
// ------------------------------------------------------------------
module rscp_est_power (
    input  wire        clk,
    input  wire [31:0] point,
    output reg  [23:0] power
);

    // ------------------------------------------------------------------
    // Stage 1: products with the upper and lower bytes
    // ------------------------------------------------------------------

    // v^2 = (v * v_high) * 256 + v * v_low, with v_high signed and v_low
    // unsigned, which halves the depth of each stage.
    wire signed [15:0] re;
    wire signed [15:0] im;
    wire signed [7:0]  re_high;
    wire signed [7:0]  im_high;
    wire signed [8:0]  re_low;
    wire signed [8:0]  im_low;

    assign re      = point[15:0];
    assign im      = point[31:16];
    assign re_high = point[15:8];
    assign im_high = point[31:24];
    assign re_low  = {1'b0, point[7:0]};
    assign im_low  = {1'b0, point[23:16]};

    reg signed [23:0] re_by_high;
    reg signed [23:0] re_by_low;
    reg signed [23:0] im_by_high;
    reg signed [23:0] im_by_low;

    always @(posedge clk) begin
        re_by_high <= re * re_high;
        re_by_low  <= re * re_low;
        im_by_high <= im * im_high;
        im_by_low  <= im * im_low;
    end

    // ------------------------------------------------------------------
    // Stage 2: sum and scale
    // ------------------------------------------------------------------
    // The total lies in 0 to 2^31, so it is formed modulo 2^32 and read as
    // unsigned.
    wire [23:0] high_sum;
    wire [31:0] low_sum;
    wire [31:0] total;

    assign high_sum = re_by_high + im_by_high;
    assign low_sum  = {{8{re_by_low[23]}}, re_by_low} + {{8{im_by_low[23]}}, im_by_low};
    assign total    = {high_sum[23:0], 8'd0} + low_sum;

    always @(posedge clk) begin
        power <= total[31:8];
    end

endmodule
