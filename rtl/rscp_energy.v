// ------------------------------------------------------------------
// rscp_energy.v : correlation energy, saturated to 24 bits
// ------------------------------------------------------------------

module rscp_energy (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        in_valid,
    input  wire        in_second,
    input  wire [7:0]  in_offset,
    input  wire [75:0] in_values,
    output reg         out_valid,
    output reg  [7:0]  out_offset,
    output reg  [23:0] out_energy,
    output wire        corr_sat
);

    // ------------------------------------------------------------------
    // Valid pipeline and clock gates
    // ------------------------------------------------------------------

    // An offset arrives as two halves in consecutive cycles (streams 0
    // and 1, then streams 2 and 3), marked by in_second on the second.
    reg magnitude_valid;
    reg magnitude_second;
    reg product_valid;
    reg product_second;
    reg sum_valid;
    reg full_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            magnitude_valid  <= 1'b0;
            magnitude_second <= 1'b0;
            product_valid    <= 1'b0;
            product_second   <= 1'b0;
            sum_valid        <= 1'b0;
            full_valid       <= 1'b0;
            out_valid        <= 1'b0;
        end else begin
            magnitude_valid  <= in_valid;
            magnitude_second <= in_valid & in_second;
            product_valid    <= magnitude_valid;
            product_second   <= magnitude_valid & magnitude_second;
            sum_valid        <= product_valid & product_second;
            full_valid       <= sum_valid;
            out_valid        <= full_valid;
        end
    end

    wire magnitude_clk;
    wire product_clk;
    wire sum_clk;
    wire full_clk;
    wire out_clk;

    rscp_clock_gate u_magnitude_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gclk        (magnitude_clk)
    );

    rscp_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (magnitude_valid),
        .test_enable (scan_en),
        .gclk        (product_clk)
    );

    rscp_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (product_valid),
        .test_enable (scan_en),
        .gclk        (sum_clk)
    );

    rscp_clock_gate u_full_gate (
        .clk         (clk),
        .enable      (sum_valid),
        .test_enable (scan_en),
        .gclk        (full_clk)
    );

    rscp_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (full_valid),
        .test_enable (scan_en),
        .gclk        (out_clk)
    );

    // ------------------------------------------------------------------
    // Magnitudes
    // ------------------------------------------------------------------

    // A correlation lies in -131072 .. 131072, so its magnitude fits
    // 18 bits unsigned.
    reg [7:0]  magnitude_offset;
    reg [71:0] magnitude;

    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : g_magnitude
            wire [18:0] value;
            wire [17:0] negated;

            assign value   = in_values[19*m+18 : 19*m];
            assign negated = 18'd0 - value[17:0];

            always @(posedge magnitude_clk) begin
                if (value[18]) begin
                    magnitude[18*m+17 : 18*m] <= negated;
                end else begin
                    magnitude[18*m+17 : 18*m] <= value[17:0];
                end
            end
        end
    endgenerate

    always @(posedge magnitude_clk) begin
        magnitude_offset <= in_offset;
    end

    // ------------------------------------------------------------------
    // Partial squares
    // ------------------------------------------------------------------

    // Each magnitude a is split as a = high * 512 + low, so that
    // a^2 = high^2 * 2^18 + high * low * 2^10 + low^2 comes from three
    // 9 x 9 multipliers.
    reg [7:0]  product_offset;
    reg [71:0] high_square;
    reg [71:0] cross_product;
    reg [71:0] low_square;

    generate
        for (m = 0; m < 4; m = m + 1) begin : g_square
            wire [8:0] high;
            wire [8:0] low;

            assign high = magnitude[18*m+17 : 18*m+9];
            assign low  = magnitude[18*m+8 : 18*m];

            always @(posedge product_clk) begin
                high_square[18*m+17 : 18*m]   <= high * high;
                cross_product[18*m+17 : 18*m] <= high * low;
                low_square[18*m+17 : 18*m]    <= low * low;
            end
        end
    endgenerate

    always @(posedge product_clk) begin
        product_offset <= magnitude_offset;
    end

    // ------------------------------------------------------------------
    // Sums over the eight components
    // ------------------------------------------------------------------

    // The first half loads the sums and the second half adds to them.
    reg [7:0]  sum_offset;
    reg [19:0] high_sum;
    reg [19:0] cross_sum;
    reg [20:0] low_sum;

    wire [19:0] high_base;
    wire [19:0] cross_base;
    wire [20:0] low_base;

    assign high_base  = product_second ? high_sum : 20'd0;
    assign cross_base = product_second ? cross_sum : 20'd0;
    assign low_base   = product_second ? low_sum : 21'd0;

    always @(posedge sum_clk) begin
        sum_offset <= product_offset;
        high_sum   <= high_base + {2'd0, high_square[17:0]} + {2'd0, high_square[35:18]}
                    + {2'd0, high_square[53:36]} + {2'd0, high_square[71:54]};
        cross_sum  <= cross_base + {2'd0, cross_product[17:0]} + {2'd0, cross_product[35:18]}
                    + {2'd0, cross_product[53:36]} + {2'd0, cross_product[71:54]};
        low_sum    <= low_base + {3'd0, low_square[17:0]} + {3'd0, low_square[35:18]}
                    + {3'd0, low_square[53:36]} + {3'd0, low_square[71:54]};
    end

    // ------------------------------------------------------------------
    // Energy, shift and saturation
    // ------------------------------------------------------------------

    // The sum of eight squares is at most 2^37. Only bits 37 .. 12 are
    // kept, and bits 37 and 36 decide the saturation.
    reg [7:0]  full_offset;
    reg [25:0] energy_shifted;

    // verilator lint_off UNUSEDSIGNAL
    wire [37:0] energy_full;
    // verilator lint_on UNUSEDSIGNAL

    assign energy_full = {high_sum, 18'd0} + {8'd0, cross_sum, 10'd0} + {17'd0, low_sum};

    always @(posedge full_clk) begin
        full_offset    <= sum_offset;
        energy_shifted <= energy_full[37:12];
    end

    assign corr_sat = full_valid & (energy_shifted[25] | energy_shifted[24]);

    always @(posedge out_clk) begin
        out_offset <= full_offset;
        if (corr_sat) begin
            out_energy <= 24'hffffff;
        end else begin
            out_energy <= energy_shifted[23:0];
        end
    end

endmodule
