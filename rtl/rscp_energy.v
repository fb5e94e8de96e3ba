// ------------------------------------------------------------------
// rscp_energy.v : correlation energy, saturated to 24 bits
// ------------------------------------------------------------------

module rscp_energy (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         in_valid,
    input  wire [7:0]   in_offset,
    input  wire [151:0] in_values,
    output reg          out_valid,
    output reg  [7:0]   out_offset,
    output reg  [23:0]  out_energy,
    output wire         corr_sat
);

    // ------------------------------------------------------------------
    // Valid pipeline and clock gates
    // ------------------------------------------------------------------

    reg product_valid;
    reg sum_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            sum_valid     <= 1'b0;
            out_valid     <= 1'b0;
        end else begin
            product_valid <= in_valid;
            sum_valid     <= product_valid;
            out_valid     <= sum_valid;
        end
    end

    wire product_clk;
    wire sum_clk;
    wire out_clk;

    rscp_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gclk        (product_clk)
    );

    rscp_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (product_valid),
        .test_enable (scan_en),
        .gclk        (sum_clk)
    );

    rscp_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (sum_valid),
        .test_enable (scan_en),
        .gclk        (out_clk)
    );

    // ------------------------------------------------------------------
    // Partial squares
    // ------------------------------------------------------------------

    // Each 19-bit value v is split as v = high * 512 + low, with high
    // signed and low unsigned, so that v^2 = high^2 * 2^18
    // + high * low * 2^10 + low^2 comes from three short multipliers.
    reg [7:0]   product_offset;
    reg [135:0] high_square;
    reg [151:0] cross_product;
    reg [143:0] low_square;

    genvar m;
    generate
        for (m = 0; m < 8; m = m + 1) begin : g_square
            wire signed [9:0]  high;
            wire signed [9:0]  low;
            wire [16:0]        high_square_full;
            wire signed [18:0] cross_full;
            wire [17:0]        low_square_full;

            assign high             = in_values[19*m+18 : 19*m+9];
            assign low              = {1'b0, in_values[19*m+8 : 19*m]};
            assign high_square_full = high * high;
            assign cross_full       = high * low;
            assign low_square_full  = low[8:0] * low[8:0];

            always @(posedge product_clk) begin
                high_square[17*m+16 : 17*m]   <= high_square_full;
                cross_product[19*m+18 : 19*m] <= cross_full;
                low_square[18*m+17 : 18*m]    <= low_square_full;
            end
        end
    endgenerate

    always @(posedge product_clk) begin
        product_offset <= in_offset;
    end

    // ------------------------------------------------------------------
    // Sums over the eight components
    // ------------------------------------------------------------------

    reg [7:0]         sum_offset;
    reg [19:0]        high_sum;
    reg signed [21:0] cross_sum;
    reg [20:0]        low_sum;

    wire [19:0]        high_sum_next;
    wire signed [21:0] cross_sum_next;
    wire [20:0]        low_sum_next;

    assign high_sum_next = {3'd0, high_square[16:0]} + {3'd0, high_square[33:17]}
                         + {3'd0, high_square[50:34]} + {3'd0, high_square[67:51]}
                         + {3'd0, high_square[84:68]} + {3'd0, high_square[101:85]}
                         + {3'd0, high_square[118:102]} + {3'd0, high_square[135:119]};

    assign cross_sum_next = {{3{cross_product[18]}}, cross_product[18:0]}
                          + {{3{cross_product[37]}}, cross_product[37:19]}
                          + {{3{cross_product[56]}}, cross_product[56:38]}
                          + {{3{cross_product[75]}}, cross_product[75:57]}
                          + {{3{cross_product[94]}}, cross_product[94:76]}
                          + {{3{cross_product[113]}}, cross_product[113:95]}
                          + {{3{cross_product[132]}}, cross_product[132:114]}
                          + {{3{cross_product[151]}}, cross_product[151:133]};

    assign low_sum_next = {3'd0, low_square[17:0]} + {3'd0, low_square[35:18]}
                        + {3'd0, low_square[53:36]} + {3'd0, low_square[71:54]}
                        + {3'd0, low_square[89:72]} + {3'd0, low_square[107:90]}
                        + {3'd0, low_square[125:108]} + {3'd0, low_square[143:126]};

    always @(posedge sum_clk) begin
        sum_offset <= product_offset;
        high_sum   <= high_sum_next;
        cross_sum  <= cross_sum_next;
        low_sum    <= low_sum_next;
    end

    // ------------------------------------------------------------------
    // Energy, shift and saturation
    // ------------------------------------------------------------------

    // The sum of eight squares lies in 0 .. 2^37, so a 38-bit sum taken
    // modulo 2^38 is exact, and bits 37 and 36 decide the saturation of
    // the value shifted right by 12. The low 12 bits are dropped.
    // verilator lint_off UNUSEDSIGNAL
    wire [37:0] energy_full;
    // verilator lint_on UNUSEDSIGNAL
    wire [23:0] energy_next;

    assign energy_full = {high_sum, 18'd0}
                       + {{6{cross_sum[21]}}, cross_sum, 10'd0}
                       + {17'd0, low_sum};

    assign corr_sat    = sum_valid & (energy_full[37] | energy_full[36]);
    assign energy_next = corr_sat ? 24'hffffff : energy_full[35:12];

    always @(posedge out_clk) begin
        out_offset <= sum_offset;
        out_energy <= energy_next;
    end

endmodule
