// ------------------------------------------------------------------
// rscp.v : RSCP measurement engine top level
// ------------------------------------------------------------------
module rscp #(
    parameter LANES = 2
) (
    input  wire        smp_valid,
    input  wire        smp_sof,
    input  wire [95:0] smp_data,

    output wire        res_valid,
    output wire [31:0] res_data,
    input  wire        res_ready,
    output wire        irq,

    input  wire        ahb_hresetn,
    input  wire        ahb_hsel,
    input  wire [15:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire [31:0] ahb_hrdata,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,

    input  wire        clk_core,
    input  wire        clk_fabric,
    input  wire        rst_core_n,

    input  wire        scan_en,
    input  wire        test_mode,
    // scan chains are stitched by the flow
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [8:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [8:0]  scan_out
);

    assign scan_out = 9'd0;

    // ------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------
    wire rst_n;
    wire rst_port_n;

    rscp_reset_sync u_reset_sync (
        .clk        (clk_core),
        .rst_n_in   (rst_core_n),
        .test_mode  (test_mode),
        .rst_n_out  (rst_n),
        .rst_port_n (rst_port_n)
    );

    // ------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------
    wire        req;
    wire        req_write;
    wire [15:0] req_addr;
    wire [31:0] req_wdata;
    wire        req_size_ok;
    wire        ack;
    wire        core_ready;
    wire [31:0] ack_rdata;
    wire        ack_err;

    rscp_ahb_slave u_ahb (
        .clk           (clk_fabric),
        .ahb_hresetn   (ahb_hresetn),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .req           (req),
        .req_write     (req_write),
        .req_addr      (req_addr),
        .req_wdata     (req_wdata),
        .req_size_ok   (req_size_ok),
        .ack           (ack),
        .core_ready    (core_ready),
        .ack_rdata     (ack_rdata),
        .ack_err       (ack_err)
    );

    wire        bus_valid;
    wire        bus_write;
    wire [15:0] bus_addr;
    wire [31:0] bus_wdata;
    wire        bus_size_ok;
    wire        bus_done;
    wire [31:0] bus_rdata;
    wire        bus_err;

    rscp_bridge u_bridge (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .req         (req),
        .req_write   (req_write),
        .req_addr    (req_addr),
        .req_wdata   (req_wdata),
        .req_size_ok (req_size_ok),
        .ack         (ack),
        .core_ready  (core_ready),
        .ack_rdata   (ack_rdata),
        .ack_err     (ack_err),
        .bus_valid   (bus_valid),
        .bus_write   (bus_write),
        .bus_addr    (bus_addr),
        .bus_wdata   (bus_wdata),
        .bus_size_ok (bus_size_ok),
        .bus_done    (bus_done),
        .bus_rdata   (bus_rdata),
        .bus_err     (bus_err)
    );

    // ------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------
    wire         arm_set;
    wire         start;
    wire [3:0]   set_id;
    wire [12:0]  mid_offset;
    wire [12:0]  dw_offset;
    wire [8:0]   align;
    wire [23:0]  tap_thresh;
    wire [511:0] codes;
    wire         host_en;
    wire         host_we;
    wire [2:0]   host_cell;
    wire [6:0]   host_bin;
    wire         host_half;
    wire [23:0]  host_wdata;
    wire [23:0]  host_rdata;
    wire         armed;
    wire         capturing;
    wire         cap_done;
    wire         cap_abort;
    wire         running;
    wire         est_start;
    wire         set_done;

    rscp_regs u_regs (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .rst_port_n  (rst_port_n),
        .scan_en     (scan_en),
        .bus_valid   (bus_valid),
        .bus_write   (bus_write),
        .bus_addr    (bus_addr),
        .bus_wdata   (bus_wdata),
        .bus_size_ok (bus_size_ok),
        .bus_done    (bus_done),
        .bus_rdata   (bus_rdata),
        .bus_err     (bus_err),
        .arm_set     (arm_set),
        .start       (start),
        .set_id      (set_id),
        .mid_offset  (mid_offset),
        .dw_offset   (dw_offset),
        .align       (align),
        .tap_thresh  (tap_thresh),
        .codes       (codes),
        .host_en     (host_en),
        .host_we     (host_we),
        .host_cell   (host_cell),
        .host_bin    (host_bin),
        .host_half   (host_half),
        .host_wdata  (host_wdata),
        .host_rdata  (host_rdata),
        .armed       (armed),
        .capturing   (capturing),
        .cap_done    (cap_done),
        .cap_abort   (cap_abort),
        .running     (running),
        .est_start   (est_start),
        .set_done    (set_done),
        .irq         (irq)
    );

    // ------------------------------------------------------------------
    // Capture
    // ------------------------------------------------------------------
    wire        dw_rd_en;
    wire [7:0]  dw_rd_addr;
    wire [95:0] dw_rd_data;
    wire        mid_rd_en;
    wire [7:0]  mid_rd_addr;
    wire [95:0] mid_rd_data;

    rscp_capture u_capture (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .smp_valid   (smp_valid),
        .smp_sof     (smp_sof),
        .smp_data    (smp_data),
        .arm_set     (arm_set),
        .mid_offset  (mid_offset),
        .dw_offset   (dw_offset),
        .dw_rd_en    (dw_rd_en),
        .dw_rd_addr  (dw_rd_addr),
        .mid_rd_en   (mid_rd_en),
        .mid_rd_addr (mid_rd_addr),
        .armed       (armed),
        .capturing   (capturing),
        .cap_done    (cap_done),
        .cap_abort   (cap_abort),
        .dw_rd_data  (dw_rd_data),
        .mid_rd_data (mid_rd_data)
    );

    // ------------------------------------------------------------------
    // Set sequence
    // ------------------------------------------------------------------
    wire        set_begin;
    wire        corr_start;
    wire [63:0] corr_code;
    wire        corr_done;
    wire [23:0] corr_peak;
    wire [7:0]  corr_timing;
    wire        order_clear;
    wire        peak_we;
    wire [2:0]  peak_cell;
    wire [23:0] peak_value;
    wire [7:0]  peak_timing;
    wire        sort_start;
    wire        sort_done;
    wire        est_done;
    wire        rec_start;
    wire        rec_done;

    rscp_seq u_seq (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .start       (start),
        .codes       (codes),
        .running     (running),
        .set_done    (set_done),
        .set_begin   (set_begin),
        .corr_start  (corr_start),
        .corr_code   (corr_code),
        .corr_done   (corr_done),
        .corr_peak   (corr_peak),
        .corr_timing (corr_timing),
        .clear       (order_clear),
        .peak_we     (peak_we),
        .peak_cell   (peak_cell),
        .peak_value  (peak_value),
        .peak_timing (peak_timing),
        .sort_start  (sort_start),
        .sort_done   (sort_done),
        .est_start   (est_start),
        .est_done    (est_done),
        .rec_start   (rec_start),
        .rec_done    (rec_done)
    );

    // ------------------------------------------------------------------
    // Correlation and order
    // ------------------------------------------------------------------
    // corr_sat has no reader in A0. The net stays in the energy unit for
    // the A1 status flag.
    /* verilator lint_off UNUSEDSIGNAL */
    wire corr_busy;
    wire corr_sat;
    /* verilator lint_on UNUSEDSIGNAL */

    rscp_corr u_corr (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .corr_start  (corr_start),
        .corr_code   (corr_code),
        .dw_rd_data  (dw_rd_data),
        .dw_rd_en    (dw_rd_en),
        .dw_rd_addr  (dw_rd_addr),
        .corr_busy   (corr_busy),
        .corr_done   (corr_done),
        .corr_peak   (corr_peak),
        .corr_timing (corr_timing),
        .corr_sat    (corr_sat)
    );

    wire [23:0]  rank_cell;
    wire [23:0]  cell_rank;
    wire [191:0] cell_peak;
    wire [63:0]  cell_timing;

    rscp_order u_order (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .clear       (order_clear),
        .peak_we     (peak_we),
        .peak_cell   (peak_cell),
        .peak_value  (peak_value),
        .peak_timing (peak_timing),
        .sort_start  (sort_start),
        .sort_done   (sort_done),
        .rank_cell   (rank_cell),
        .cell_rank   (cell_rank),
        .cell_peak   (cell_peak),
        .cell_timing (cell_timing)
    );

    // ------------------------------------------------------------------
    // Estimation
    // ------------------------------------------------------------------
    wire                  rscp_valid;
    wire [2:0]            rscp_cell;
    wire [LANES*28-1:0]   rscp_lane_value;
    wire [LANES-1:0]      rscp_lane_ant;
    wire [LANES-1:0]      rscp_lane_en;

    rscp_estimator #(
        .LANES (LANES)
    ) u_estimator (
        .clk             (clk_core),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .est_start       (est_start),
        .rank_cell       (rank_cell),
        .cell_timing     (cell_timing),
        .align           (align),
        .tap_thresh      (tap_thresh),
        .mid_rd_data     (mid_rd_data),
        .host_en         (host_en),
        .host_we         (host_we),
        .host_cell       (host_cell),
        .host_bin        (host_bin),
        .host_half       (host_half),
        .host_wdata      (host_wdata),
        .est_done        (est_done),
        .mid_rd_en       (mid_rd_en),
        .mid_rd_addr     (mid_rd_addr),
        .host_rdata      (host_rdata),
        .rscp_valid      (rscp_valid),
        .rscp_cell       (rscp_cell),
        .rscp_lane_value (rscp_lane_value),
        .rscp_lane_ant   (rscp_lane_ant),
        .rscp_lane_en    (rscp_lane_en)
    );

    // ------------------------------------------------------------------
    // Result records
    // ------------------------------------------------------------------
    rscp_result #(
        .LANES (LANES)
    ) u_result (
        .clk             (clk_core),
        .rst_n           (rst_n),
        .rst_port_n      (rst_port_n),
        .scan_en         (scan_en),
        .set_begin       (set_begin),
        .set_id          (set_id),
        .rscp_valid      (rscp_valid),
        .rscp_cell       (rscp_cell),
        .rscp_lane_value (rscp_lane_value),
        .rscp_lane_ant   (rscp_lane_ant),
        .rscp_lane_en    (rscp_lane_en),
        .rec_start       (rec_start),
        .cell_peak       (cell_peak),
        .cell_timing     (cell_timing),
        .cell_rank       (cell_rank),
        .res_valid       (res_valid),
        .res_data        (res_data),
        .res_ready       (res_ready),
        .rec_done        (rec_done)
    );

endmodule
