// ------------------------------------------------------------------
// rscp_lane.v : butterfly lane with its two banks
// ------------------------------------------------------------------
module rscp_lane #(
    parameter LANES = 2,
    parameter LANE  = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        lane_enable,
    input  wire [23:0] thresh,
    input  wire [2:0]  lane_mode,
    input  wire [1:0]  lane_round,

    input  wire        rd_en_a,
    input  wire        rd_en_b,
    input  wire [7:0]  rd_addr_a,
    input  wire [7:0]  rd_addr_b,

    input  wire        point_swap,
    input  wire        point_mask,
    input  wire [5:0]  point_index,
    input  wire [5:0]  twiddle_index,
    input  wire        twiddle_conj,

    input  wire        tap_valid,
    input  wire        tap_first,
    input  wire        tap_keep_even,
    input  wire        tap_keep_odd,
    input  wire [3:0]  tap_pair,

    input  wire        write_swap,
    input  wire        wr_en_a,
    input  wire        wr_en_b,
    input  wire [7:0]  wr_addr_a,
    input  wire [7:0]  wr_addr_b,

    input  wire [95:0] mid_rd_data,
    input  wire [47:0] spec_data,
    output wire [27:0] rscp_value
);

    localparam [1:0] LANE_STEP     = LANES[1:0];
    localparam [1:0] LANE_BASE     = LANE[1:0];

    localparam [2:0] MODE_COPY     = 3'd1;
    localparam [2:0] MODE_MOVE     = 3'd2;
    localparam [2:0] MODE_FFT      = 3'd3;
    localparam [2:0] MODE_IFFT     = 3'd4;
    localparam [2:0] MODE_MULTIPLY = 3'd5;
    localparam [2:0] MODE_UPDATE   = 3'd6;

    // ------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------
    wire gclk;

    rscp_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (lane_enable),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    // ------------------------------------------------------------------
    // Command registers
    // ------------------------------------------------------------------

    // The bank enables run on the free clock with reset, so that a lane
    // whose clock has stopped never holds a read or write enable.
    reg rd_en_a_q;
    reg rd_en_b_q;
    reg wr_en_a_q;
    reg wr_en_b_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_en_a_q <= 1'b0;
            rd_en_b_q <= 1'b0;
            wr_en_a_q <= 1'b0;
            wr_en_b_q <= 1'b0;
        end else begin
            rd_en_a_q <= rd_en_a;
            rd_en_b_q <= rd_en_b;
            wr_en_a_q <= wr_en_a;
            wr_en_b_q <= wr_en_b;
        end
    end

    reg [7:0]  rd_addr_a_q;
    reg [7:0]  rd_addr_b_q;
    reg [7:0]  wr_addr_a_q;
    reg [7:0]  wr_addr_b_q;
    reg        swap_lower_q;
    reg        swap_upper_q;
    reg        swap_diff_q;
    reg        mask_q;
    reg [5:0]  twiddle_index_q;
    reg        twiddle_conj_q;
    reg        tap_valid_q;
    reg        tap_first_q;
    reg        tap_keep_even_q;
    reg        tap_keep_odd_q;
    reg [3:0]  tap_pair_q;
    reg        write_swap_q;
    reg [2:0]  mode_q;
    reg        fft_input_q;
    reg        butterfly_re_q;
    reg        butterfly_im_q;
    reg [1:0]  round_q;

    always @(posedge gclk) begin
        rd_addr_a_q     <= rd_addr_a;
        rd_addr_b_q     <= rd_addr_b;
        wr_addr_a_q     <= wr_addr_a;
        wr_addr_b_q     <= wr_addr_b;
        swap_lower_q    <= point_swap;
        swap_upper_q    <= point_swap;
        swap_diff_q     <= point_swap;
        mask_q          <= point_mask;
        twiddle_index_q <= twiddle_index;
        twiddle_conj_q  <= twiddle_conj;
        tap_valid_q     <= tap_valid;
        tap_first_q     <= tap_first;
        tap_keep_even_q <= tap_keep_even;
        tap_keep_odd_q  <= tap_keep_odd;
        tap_pair_q      <= tap_pair;
        write_swap_q    <= write_swap;
        mode_q          <= lane_mode;
        fft_input_q     <= (lane_mode == MODE_FFT);
        butterfly_re_q  <= (lane_mode == MODE_FFT) | (lane_mode == MODE_IFFT);
        butterfly_im_q  <= (lane_mode == MODE_FFT) | (lane_mode == MODE_IFFT);
        round_q         <= lane_round;
    end

    wire is_copy;
    wire is_move;
    wire is_fft;
    wire is_ifft;
    wire is_multiply;
    wire is_update;

    assign is_copy      = (mode_q == MODE_COPY);
    assign is_move      = (mode_q == MODE_MOVE);
    assign is_fft       = (mode_q == MODE_FFT);
    assign is_ifft      = (mode_q == MODE_IFFT);
    assign is_multiply  = (mode_q == MODE_MULTIPLY);
    assign is_update    = (mode_q == MODE_UPDATE);

    // ------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------
    reg  [31:0] wr_data_a;
    reg  [31:0] wr_data_b;
    wire [31:0] rd_data_a;
    wire [31:0] rd_data_b;

    rscp_sram_2p_256x32 bank_a (
        .clk     (clk),
        .rst_n   (rst_n),
        .wr_en   (wr_en_a_q),
        .wr_addr (wr_addr_a_q),
        .wr_data (wr_data_a),
        .rd_en   (rd_en_a_q),
        .rd_addr (rd_addr_a_q),
        .rd_data (rd_data_a)
    );

    rscp_sram_2p_256x32 bank_b (
        .clk     (clk),
        .rst_n   (rst_n),
        .wr_en   (wr_en_b_q),
        .wr_addr (wr_addr_b_q),
        .wr_data (wr_data_b),
        .rd_en   (rd_en_b_q),
        .rd_addr (rd_addr_b_q),
        .rd_data (rd_data_b)
    );

    // ------------------------------------------------------------------
    // Point order and tap mask
    // ------------------------------------------------------------------

    // The first stage of the kept taps' FFT reads h and zeroes every tap
    // that was not kept; the upper point of that stage is always zero.
    // The keep flag is decoded with the commands, one cycle ahead, because
    // kept stops changing with the tap pass, long before that stage.
    reg  [23:0] kept;
    wire [31:0] kept_wide;
    reg         keep_lower;
    wire        keep_a;
    wire        keep_b;
    wire [31:0] point_lower;
    wire [31:0] point_upper;
    wire [31:0] masked_a;
    wire [31:0] masked_b;
    wire [31:0] masked_lower;
    wire [31:0] masked_upper;

    assign kept_wide = {8'd0, kept};

    always @(posedge gclk) begin
        keep_lower <= ~point_mask | (~point_index[5] & kept_wide[point_index[4:0]]);
    end

    // Masks go to the bank words before the swap, so that the butterfly's
    // adders see no swap multiplexer.
    assign keep_a       = swap_lower_q ? ~mask_q : keep_lower;
    assign keep_b       = swap_lower_q ? keep_lower : ~mask_q;
    assign masked_a     = keep_a ? rd_data_a : 32'd0;
    assign masked_b     = keep_b ? rd_data_b : 32'd0;
    assign point_lower  = swap_lower_q ? rd_data_b : rd_data_a;
    assign point_upper  = swap_upper_q ? rd_data_a : rd_data_b;
    assign masked_lower = swap_lower_q ? masked_b : masked_a;
    assign masked_upper = swap_upper_q ? masked_a : masked_b;

    // ------------------------------------------------------------------
    // Butterfly input stage
    // ------------------------------------------------------------------

    // The half sum does not depend on the order of the points, and the
    // difference is taken both ways and picked afterwards.
    wire signed [15:0] a_re;
    wire signed [15:0] a_im;
    wire signed [15:0] b_re;
    wire signed [15:0] b_im;
    wire signed [15:0] upper_re;
    wire signed [15:0] upper_im;
    wire signed [15:0] half_re;
    wire signed [15:0] half_im;
    wire signed [16:0] diff_ab_re;
    wire signed [16:0] diff_ab_im;
    wire signed [16:0] diff_ba_re;
    wire signed [16:0] diff_ba_im;
    wire signed [16:0] diff_re;
    wire signed [16:0] diff_im;

    assign a_re       = masked_a[15:0];
    assign a_im       = masked_a[31:16];
    assign b_re       = masked_b[15:0];
    assign b_im       = masked_b[31:16];
    assign upper_re   = masked_upper[15:0];
    assign upper_im   = masked_upper[31:16];
    assign half_re    = {a_re[15], a_re[15:1]} + {b_re[15], b_re[15:1]} + {15'd0, a_re[0] & b_re[0]};
    assign half_im    = {a_im[15], a_im[15:1]} + {b_im[15], b_im[15:1]} + {15'd0, a_im[0] & b_im[0]};
    assign diff_ab_re = a_re - b_re;
    assign diff_ab_im = a_im - b_im;
    assign diff_ba_re = b_re - a_re;
    assign diff_ba_im = b_im - a_im;
    assign diff_re    = swap_diff_q ? diff_ba_re : diff_ab_re;
    assign diff_im    = swap_diff_q ? diff_ba_im : diff_ab_im;

    reg [31:0] stage_a;
    reg [16:0] stage_d_re;
    reg [16:0] stage_d_im;
    reg [31:0] delay1_a;
    reg [31:0] delay2_a;

    always @(posedge gclk) begin
        stage_a    <= fft_input_q ? {half_im, half_re} : masked_lower;
        stage_d_re <= fft_input_q ? diff_re : {upper_re[15], upper_re};
        stage_d_im <= fft_input_q ? diff_im : {upper_im[15], upper_im};
        delay1_a   <= stage_a;
        delay2_a   <= delay1_a;
    end

    // ------------------------------------------------------------------
    // Coefficient
    // ------------------------------------------------------------------
    wire [11:0] twiddle_re;
    wire [11:0] twiddle_im;
    reg  [11:0] coef_re;
    reg  [11:0] coef_im;

    rscp_twiddle u_twiddle (
        .index (twiddle_index_q),
        .conj  (twiddle_conj_q),
        .w_re  (twiddle_re),
        .w_im  (twiddle_im)
    );

    always @(posedge gclk) begin
        if (is_multiply) begin
            coef_re <= spec_data[11:0];
            coef_im <= spec_data[23:12];
        end else if (is_update) begin
            coef_re <= spec_data[35:24];
            coef_im <= spec_data[47:36];
        end else begin
            coef_re <= twiddle_re;
            coef_im <= twiddle_im;
        end
    end

    // ------------------------------------------------------------------
    // Complex multiplier
    // ------------------------------------------------------------------

    // Butterflies multiply the input stage's output, the multiply and update
    // passes the upper point as it leaves the read register.
    wire [16:0] multiplicand_re;
    wire [16:0] multiplicand_im;
    wire [28:0] product_re;
    wire [28:0] product_im;

    assign multiplicand_re = butterfly_re_q ? stage_d_re : {point_upper[15], point_upper[15:0]};
    assign multiplicand_im = butterfly_im_q ? stage_d_im : {point_upper[31], point_upper[31:16]};

    rscp_cmul u_cmul (
        .clk  (gclk),
        .x_re (multiplicand_re),
        .x_im (multiplicand_im),
        .y_re (coef_re),
        .y_im (coef_im),
        .p_re (product_re),
        .p_im (product_im)
    );

    // ------------------------------------------------------------------
    // Output stage
    // ------------------------------------------------------------------
    function [15:0] saturate;
        input [19:0] value;
        begin
            if (value[19:15] == 5'b00000 || value[19:15] == 5'b11111) begin
                saturate = value[15:0];
            end else if (value[19]) begin
                saturate = 16'h8000;
            end else begin
                saturate = 16'h7fff;
            end
        end
    endfunction

    // The update subtracts with R + ~(p >> 10) + cin. The carry comes from
    // its own module so that the rounding rule can change by one gate.
    wire carry_re;
    wire carry_im;

    rscp_round_carry u_carry_re (
        .b   (product_re[9]),
        .l   (|product_re[8:0]),
        .cin (carry_re)
    );

    rscp_round_carry u_carry_im (
        .b   (product_im[9]),
        .l   (|product_im[8:0]),
        .cin (carry_im)
    );

    wire [31:0] operand;
    wire [19:0] operand_re;
    wire [19:0] operand_im;
    wire [19:0] scaled_re;
    wire [19:0] scaled_im;
    wire [19:0] add_re;
    wire [19:0] add_im;
    wire [19:0] subtract_re;
    wire [19:0] subtract_im;
    wire        carry_in_re;
    wire        carry_in_im;

    assign operand     = is_update ? delay1_a : delay2_a;
    assign operand_re  = {{4{operand[15]}}, operand[15:0]};
    assign operand_im  = {{4{operand[31]}}, operand[31:16]};
    assign scaled_re   = {product_re[28], product_re[28:10]};
    assign scaled_im   = {product_im[28], product_im[28:10]};
    assign carry_in_re = is_update ? carry_re : 1'b1;
    assign carry_in_im = is_update ? carry_im : 1'b1;
    assign add_re      = operand_re + scaled_re;
    assign add_im      = operand_im + scaled_im;
    assign subtract_re = operand_re + ~scaled_re + {19'd0, carry_in_re};
    assign subtract_im = operand_im + ~scaled_im + {19'd0, carry_in_im};

    wire [31:0] fft_upper;
    wire [31:0] scaled_word;
    wire [31:0] add_word;
    wire [31:0] subtract_word;
    wire [31:0] out_lower;
    wire [31:0] out_upper;

    assign fft_upper     = {saturate({{2{product_im[28]}}, product_im[28:11]}),
                            saturate({{2{product_re[28]}}, product_re[28:11]})};
    assign scaled_word   = {saturate(scaled_im), saturate(scaled_re)};
    assign add_word      = {saturate(add_im), saturate(add_re)};
    assign subtract_word = {saturate(subtract_im), saturate(subtract_re)};

    assign out_lower = is_fft ? delay2_a : (is_ifft ? add_word : (is_multiply ? scaled_word : subtract_word));
    assign out_upper = is_fft ? fft_upper : (is_multiply ? scaled_word : subtract_word);

    // ------------------------------------------------------------------
    // Write data
    // ------------------------------------------------------------------
    // Lane l takes stream r*LANES + l, whose chip sits in word bits 24s up.
    wire [1:0]  stream;
    wire [23:0] stream_chip;
    wire [31:0] copy_word;

    assign stream      = round_q * LANE_STEP + LANE_BASE;
    assign stream_chip = mid_rd_data[24*stream +: 24];
    assign copy_word   = {stream_chip[23], stream_chip[23:12], 3'd0, stream_chip[11], stream_chip[11:0], 3'd0};

    always @(posedge gclk) begin
        if (is_copy) begin
            wr_data_a <= copy_word;
            wr_data_b <= copy_word;
        end else if (is_move) begin
            wr_data_a <= write_swap_q ? point_upper : point_lower;
            wr_data_b <= write_swap_q ? point_lower : point_upper;
        end else begin
            wr_data_a <= write_swap_q ? out_upper : out_lower;
            wr_data_b <= write_swap_q ? out_lower : out_upper;
        end
    end

    // ------------------------------------------------------------------
    // Tap selection
    // ------------------------------------------------------------------

    // The powers are taken straight from the bank words and put in tap
    // order two cycles later, so that the swap multiplexer stays off the
    // squares' path.
    wire [23:0] power_a;
    wire [23:0] power_b;
    wire [23:0] power_even;
    wire [23:0] power_odd;
    reg         power_swap_d1;
    reg         power_swap_d2;

    rscp_est_power u_power_a (
        .clk   (gclk),
        .point (rd_data_a),
        .power (power_a)
    );

    rscp_est_power u_power_b (
        .clk   (gclk),
        .point (rd_data_b),
        .power (power_b)
    );

    always @(posedge gclk) begin
        power_swap_d1 <= swap_lower_q;
        power_swap_d2 <= power_swap_d1;
    end

    assign power_even = power_swap_d2 ? power_b : power_a;
    assign power_odd  = power_swap_d2 ? power_a : power_b;

    wire        hit_even;
    wire        hit_odd;
    wire [23:0] kept_new;

    assign hit_even = tap_valid_q & tap_keep_even_q & (power_even >= thresh);
    assign hit_odd  = tap_valid_q & tap_keep_odd_q & (power_odd >= thresh);

    genvar pair;

    generate
        for (pair = 0; pair < 12; pair = pair + 1) begin : g_kept
            assign kept_new[2*pair]     = hit_even & (tap_pair_q == pair);
            assign kept_new[2*pair + 1] = hit_odd & (tap_pair_q == pair);
        end
    endgenerate

    wire [23:0] value_even;
    wire [23:0] value_odd;
    reg  [24:0] value_pair;
    reg         sum_clear;
    reg  [27:0] sum;

    assign value_even = hit_even ? power_even : 24'd0;
    assign value_odd  = hit_odd ? power_odd : 24'd0;

    always @(posedge gclk) begin
        value_pair <= {1'b0, value_even} + {1'b0, value_odd};
        sum_clear  <= tap_valid_q & tap_first_q;
        if (tap_valid_q & tap_first_q) begin
            kept <= kept_new;
        end else begin
            kept <= kept | kept_new;
        end
        if (sum_clear) begin
            sum <= {3'd0, value_pair};
        end else begin
            sum <= sum + {3'd0, value_pair};
        end
    end

    assign rscp_value = sum;

    // ------------------------------------------------------------------
    // Update latency check
    // ------------------------------------------------------------------

    // The update writes each residual word back at most 6 cycles after its
    // bank read, both cycles counted, because the next cell's transform
    // reads it.
    update_latency_a : assert property (
        @(posedge clk) disable iff (rst_n !== 1'b1)
        ($past(rst_n === 1'b1) && wr_en_a_q && is_update && (wr_addr_a_q[7:6] == 2'b10))
        |-> ($past(rd_en_a_q, 1) && ($past(rd_addr_a_q, 1) == wr_addr_a_q))
         || ($past(rd_en_a_q, 2) && ($past(rd_addr_a_q, 2) == wr_addr_a_q))
         || ($past(rd_en_a_q, 3) && ($past(rd_addr_a_q, 3) == wr_addr_a_q))
         || ($past(rd_en_a_q, 4) && ($past(rd_addr_a_q, 4) == wr_addr_a_q))
         || ($past(rd_en_a_q, 5) && ($past(rd_addr_a_q, 5) == wr_addr_a_q))
    ) else $error("bank A residual word %0d written back over 6 cycles after its read", wr_addr_a_q);

    update_latency_b : assert property (
        @(posedge clk) disable iff (rst_n !== 1'b1)
        ($past(rst_n === 1'b1) && wr_en_b_q && is_update && (wr_addr_b_q[7:6] == 2'b10))
        |-> ($past(rd_en_b_q, 1) && ($past(rd_addr_b_q, 1) == wr_addr_b_q))
         || ($past(rd_en_b_q, 2) && ($past(rd_addr_b_q, 2) == wr_addr_b_q))
         || ($past(rd_en_b_q, 3) && ($past(rd_addr_b_q, 3) == wr_addr_b_q))
         || ($past(rd_en_b_q, 4) && ($past(rd_addr_b_q, 4) == wr_addr_b_q))
         || ($past(rd_en_b_q, 5) && ($past(rd_addr_b_q, 5) == wr_addr_b_q))
    ) else $error("bank B residual word %0d written back over 6 cycles after its read", wr_addr_b_q);

endmodule
