// ------------------------------------------------------------------
// rscp_estimator.v : channel estimator with its lanes and spectra
// ------------------------------------------------------------------
module rscp_estimator #(
    parameter LANES = 2
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,

    input  wire               est_start,
    input  wire [23:0]        rank_cell,
    input  wire [63:0]        cell_timing,
    input  wire [8:0]         align,
    input  wire [23:0]        tap_thresh,
    output wire               est_done,

    output wire               mid_rd_en,
    output wire [7:0]         mid_rd_addr,
    input  wire [95:0]        mid_rd_data,

    input  wire               host_en,
    input  wire               host_we,
    input  wire [2:0]         host_cell,
    input  wire [6:0]         host_bin,
    input  wire               host_half,
    input  wire [23:0]        host_wdata,
    output wire [23:0]        host_rdata,

    output wire               rscp_valid,
    output wire [2:0]         rscp_cell,
    output wire [LANES*28-1:0] rscp_lane_value,
    output wire [LANES-1:0]   rscp_lane_ant,
    output wire [LANES-1:0]   rscp_lane_en
);

    // ------------------------------------------------------------------
    // Controller
    // ------------------------------------------------------------------
    wire        spec_rd_en;
    wire [2:0]  spec_rd_cell;
    wire [6:0]  spec_rd_bin;
    wire        lane_enable;
    wire [23:0] thresh;
    wire [2:0]  lane_mode;
    wire [1:0]  lane_round;
    wire        rd_en_a;
    wire        rd_en_b;
    wire [7:0]  rd_addr_a;
    wire [7:0]  rd_addr_b;
    wire        point_swap;
    wire        point_mask;
    wire [5:0]  point_index;
    wire [5:0]  twiddle_index;
    wire        twiddle_conj;
    wire        tap_valid;
    wire        tap_first;
    wire        tap_keep_even;
    wire        tap_keep_odd;
    wire [3:0]  tap_pair;
    wire        write_swap;
    wire        wr_en_a;
    wire        wr_en_b;
    wire [7:0]  wr_addr_a;
    wire [7:0]  wr_addr_b;

    rscp_est_ctrl #(
        .LANES (LANES)
    ) u_ctrl (
        .clk           (clk),
        .rst_n         (rst_n),
        .est_start     (est_start),
        .rank_cell     (rank_cell),
        .cell_timing   (cell_timing),
        .align         (align),
        .tap_thresh    (tap_thresh),
        .est_done      (est_done),
        .mid_rd_en     (mid_rd_en),
        .mid_rd_addr   (mid_rd_addr),
        .spec_rd_en    (spec_rd_en),
        .spec_rd_cell  (spec_rd_cell),
        .spec_rd_bin   (spec_rd_bin),
        .rscp_valid    (rscp_valid),
        .rscp_cell     (rscp_cell),
        .rscp_lane_ant (rscp_lane_ant),
        .rscp_lane_en  (rscp_lane_en),
        .lane_enable   (lane_enable),
        .thresh        (thresh),
        .lane_mode     (lane_mode),
        .lane_round    (lane_round),
        .rd_en_a       (rd_en_a),
        .rd_en_b       (rd_en_b),
        .rd_addr_a     (rd_addr_a),
        .rd_addr_b     (rd_addr_b),
        .point_swap    (point_swap),
        .point_mask    (point_mask),
        .point_index   (point_index),
        .twiddle_index (twiddle_index),
        .twiddle_conj  (twiddle_conj),
        .tap_valid     (tap_valid),
        .tap_first     (tap_first),
        .tap_keep_even (tap_keep_even),
        .tap_keep_odd  (tap_keep_odd),
        .tap_pair      (tap_pair),
        .write_swap    (write_swap),
        .wr_en_a       (wr_en_a),
        .wr_en_b       (wr_en_b),
        .wr_addr_a     (wr_addr_a),
        .wr_addr_b     (wr_addr_b)
    );

    // ------------------------------------------------------------------
    // Spectra
    // ------------------------------------------------------------------
    wire [47:0] spec_data;

    rscp_spectra u_spectra (
        .clk        (clk),
        .rst_n      (rst_n),
        .host_en    (host_en),
        .host_we    (host_we),
        .host_cell  (host_cell),
        .host_bin   (host_bin),
        .host_half  (host_half),
        .host_wdata (host_wdata),
        .host_rdata (host_rdata),
        .est_en     (spec_rd_en),
        .est_cell   (spec_rd_cell),
        .est_bin    (spec_rd_bin),
        .est_data   (spec_data)
    );

    // ------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------
    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            rscp_lane #(
                .LANES (LANES),
                .LANE  (lane)
            ) u_lane (
                .clk           (clk),
                .rst_n         (rst_n),
                .scan_en       (scan_en),
                .lane_enable   (lane_enable),
                .thresh        (thresh),
                .lane_mode     (lane_mode),
                .lane_round    (lane_round),
                .rd_en_a       (rd_en_a),
                .rd_en_b       (rd_en_b),
                .rd_addr_a     (rd_addr_a),
                .rd_addr_b     (rd_addr_b),
                .point_swap    (point_swap),
                .point_mask    (point_mask),
                .point_index   (point_index),
                .twiddle_index (twiddle_index),
                .twiddle_conj  (twiddle_conj),
                .tap_valid     (tap_valid),
                .tap_first     (tap_first),
                .tap_keep_even (tap_keep_even),
                .tap_keep_odd  (tap_keep_odd),
                .tap_pair      (tap_pair),
                .write_swap    (write_swap),
                .wr_en_a       (wr_en_a),
                .wr_en_b       (wr_en_b),
                .wr_addr_a     (wr_addr_a),
                .wr_addr_b     (wr_addr_b),
                .mid_rd_data   (mid_rd_data),
                .spec_data     (spec_data),
                .rscp_value    (rscp_lane_value[28*lane +: 28])
            );
        end
    endgenerate

endmodule
