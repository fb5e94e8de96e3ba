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

    assign re = point[15:0];
    assign im = point[31:16];

    reg [30:0] re_square;
    reg [30:0] im_square;

    always @(posedge clk) begin
        re_square <= re * re;
        im_square <= im * im;
    end

    // ------------------------------------------------------------------
    // Stage 2: sum and scale
    // ------------------------------------------------------------------
    wire [31:0] total;

    assign total = {1'b0, re_square} + {1'b0, im_square};

    always @(posedge clk) begin
        power <= total[31:8];
    end

endmodule
