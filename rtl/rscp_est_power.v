// ------------------------------------------------------------------
// rscp_est_power.v : two-stage tap power, (re^2 + im^2) >> 8
// ------------------------------------------------------------------
module rscp_est_power (
    input  wire        clk,
    input  wire [31:0] point,
    output reg  [23:0] power
);

    // ------------------------------------------------------------------
    // Stage 1: partial squares
    // ------------------------------------------------------------------

    // Each component is split as v = high * 256 + low, with a signed high
    // byte and an unsigned low byte, so that
    // v^2 = high^2 * 2^16 + high * low * 2^9 + low^2 comes from three
    // 8 x 8 products, which the second stage adds.
    wire signed [7:0] re_high;
    wire signed [7:0] im_high;
    wire        [7:0] re_low;
    wire        [7:0] im_low;

    assign re_high = point[15:8];
    assign im_high = point[31:24];
    assign re_low  = point[7:0];
    assign im_low  = point[23:16];

    reg [14:0]        re_high_square;
    reg [14:0]        im_high_square;
    reg signed [15:0] re_cross;
    reg signed [15:0] im_cross;
    reg [15:0]        re_low_square;
    reg [15:0]        im_low_square;

    always @(posedge clk) begin
        re_high_square <= re_high * re_high;
        im_high_square <= im_high * im_high;
        re_cross       <= re_high * $signed({1'b0, re_low});
        im_cross       <= im_high * $signed({1'b0, im_low});
        re_low_square  <= re_low * re_low;
        im_low_square  <= im_low * im_low;
    end

    // ------------------------------------------------------------------
    // Stage 2: sum and scale
    // ------------------------------------------------------------------
    wire signed [31:0] high_part;
    wire signed [31:0] cross_part;
    wire signed [31:0] low_part;
    wire signed [31:0] total;

    assign high_part  = {1'b0, re_high_square, 16'd0} + {1'b0, im_high_square, 16'd0};
    assign cross_part = {{7{re_cross[15]}}, re_cross, 9'd0} + {{7{im_cross[15]}}, im_cross, 9'd0};
    assign low_part   = {16'd0, re_low_square} + {16'd0, im_low_square};
    assign total      = high_part + cross_part + low_part;

    always @(posedge clk) begin
        power <= total[31:8];
    end

endmodule
