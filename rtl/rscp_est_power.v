// ------------------------------------------------------------------
// rscp_est_power.v : two-stage tap power, (re^2 + im^2) >> 8
// ------------------------------------------------------------------
module rscp_est_power (
    input  wire        clk,
    input  wire [31:0] point,
    output reg  [23:0] power
);

    // ------------------------------------------------------------------
    // Stage 1: squares
    // ------------------------------------------------------------------
    wire signed [15:0] re;
    wire signed [15:0] im;
    wire        [30:0] re_product;
    wire        [30:0] im_product;

    assign re         = point[15:0];
    assign im         = point[31:16];
    assign re_product = re * re;
    assign im_product = im * im;

    // Bit 1 of a square is always zero and bit 0 is the root's bit 0, so
    // only the other bits are registered.
    reg [30:2] re_square;
    reg [30:2] im_square;
    reg        re_odd;
    reg        im_odd;

    always @(posedge clk) begin
        re_square <= re_product[30:2];
        im_square <= im_product[30:2];
        re_odd    <= re_product[0];
        im_odd    <= im_product[0];
    end

    // ------------------------------------------------------------------
    // Stage 2: sum and scale
    // ------------------------------------------------------------------
    wire [31:0] total;

    assign total = {1'b0, re_square, 2'b00} + {1'b0, im_square, 2'b00} + {30'd0, re_odd, im_odd};

    always @(posedge clk) begin
        power <= total[31:8];
    end

endmodule
