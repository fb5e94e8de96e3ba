// ------------------------------------------------------------------
// rscp_capture.v : midamble and DwPTS window capture
// ------------------------------------------------------------------

module rscp_capture (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        smp_valid,
    input  wire        smp_sof,
    input  wire [95:0] smp_data,
    input  wire        arm_set,
    input  wire [12:0] mid_offset,
    input  wire [12:0] dw_offset,
    input  wire        dw_rd_en,
    input  wire [7:0]  dw_rd_addr,
    input  wire        mid_rd_en,
    input  wire [7:0]  mid_rd_addr,
    output reg         armed,
    output reg         capturing,
    output reg         cap_done,
    output reg         cap_abort,
    output wire [95:0] dw_rd_data,
    output wire [95:0] mid_rd_data
);

    // ------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------

    reg        in_valid;
    reg        in_sof;
    reg [95:0] in_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_sof   <= 1'b0;
        end else begin
            in_valid <= smp_valid;
            in_sof   <= smp_sof;
        end
    end

    always @(posedge clk) begin
        in_data <= smp_data;
    end

    // ------------------------------------------------------------------
    // Chip counter
    // ------------------------------------------------------------------

    // next_index is the index that the next valid chip without smp_sof
    // takes. It saturates at 8191, which no legal offset reaches.
    reg        count_known;
    reg [12:0] next_index;
    wire       chip;
    wire       sof_chip;
    wire       index_known;
    wire [12:0] chip_index;

    assign chip        = in_valid;
    assign sof_chip    = in_valid & in_sof;
    assign index_known = sof_chip | count_known;
    assign chip_index  = in_sof ? 13'd0 : next_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_known <= 1'b0;
            next_index  <= 13'd0;
        end else if (chip & index_known) begin
            count_known <= 1'b1;
            if (chip_index != 13'h1fff) begin
                next_index <= chip_index + 13'd1;
            end else begin
                next_index <= chip_index;
            end
        end
    end

    // ------------------------------------------------------------------
    // Window control
    // ------------------------------------------------------------------

    reg       mid_active;
    reg       mid_done;
    reg [7:0] mid_addr;
    reg       dw_active;
    reg       dw_done;
    reg [7:0] dw_addr;

    wire mid_match;
    wire dw_match;
    wire start;
    wire abort;
    wire mid_write;
    wire dw_write;
    wire mid_last;
    wire dw_last;
    wire mid_finished;
    wire dw_finished;
    wire finish;
    wire [7:0] mid_write_addr;
    wire [7:0] dw_write_addr;

    assign mid_match = chip & index_known & (chip_index == mid_offset);
    assign dw_match  = chip & index_known & (chip_index == dw_offset);

    assign start = mid_match & armed;
    assign abort = sof_chip & capturing;

    // A capture that begins on the smp_sof chip itself (MID_OFFSET = 0)
    // restarts every window, so stale state from an aborted capture is
    // ignored in that cycle.
    assign mid_write = start | (chip & mid_active & ~abort);
    assign dw_write  = (dw_match & (start | (capturing & ~abort & ~dw_done))) |
                       (chip & dw_active & ~abort & ~start);

    assign mid_write_addr = start ? 8'd0 : mid_addr;
    assign dw_write_addr  = (dw_active & ~abort & ~start) ? dw_addr : 8'd0;

    assign mid_last = mid_write & (mid_write_addr == 8'd255);
    assign dw_last  = dw_write & (dw_write_addr == 8'd255);

    assign mid_finished = mid_last | (mid_done & ~start);
    assign dw_finished  = dw_last | (dw_done & ~start);
    assign finish       = (capturing | start) & mid_finished & dw_finished;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed      <= 1'b0;
            capturing  <= 1'b0;
            cap_done   <= 1'b0;
            cap_abort  <= 1'b0;
            mid_active <= 1'b0;
            mid_done   <= 1'b0;
            mid_addr   <= 8'd0;
            dw_active  <= 1'b0;
            dw_done    <= 1'b0;
            dw_addr    <= 8'd0;
        end else begin
            armed     <= (armed & ~start) | arm_set;
            capturing <= ((capturing & ~abort) | start) & ~finish;
            cap_done  <= finish;
            cap_abort <= abort;

            if (start | abort) begin
                mid_done <= 1'b0;
                dw_done  <= 1'b0;
            end
            if (mid_last) begin
                mid_done <= 1'b1;
            end
            if (dw_last) begin
                dw_done <= 1'b1;
            end

            if (mid_write) begin
                mid_active <= ~mid_last;
                mid_addr   <= mid_write_addr + 8'd1;
            end else if (abort) begin
                mid_active <= 1'b0;
            end

            if (dw_write) begin
                dw_active <= ~dw_last;
                dw_addr   <= dw_write_addr + 8'd1;
            end else if (abort) begin
                dw_active <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Write registers beside each window SRAM
    // ------------------------------------------------------------------

    // Each macro gets its own copy of enable, address and data, so that
    // the copies can be placed at the macro pins on both sides of the band.
    reg        mid0_we;
    reg        mid1_we;
    reg        dw0_we;
    reg        dw1_we;
    reg [7:0]  mid0_addr;
    reg [7:0]  mid1_addr;
    reg [7:0]  dw0_addr;
    reg [7:0]  dw1_addr;
    reg [47:0] mid0_data;
    reg [47:0] mid1_data;
    reg [47:0] dw0_data;
    reg [47:0] dw1_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mid0_we <= 1'b0;
            mid1_we <= 1'b0;
            dw0_we  <= 1'b0;
            dw1_we  <= 1'b0;
        end else begin
            mid0_we <= mid_write;
            mid1_we <= mid_write;
            dw0_we  <= dw_write;
            dw1_we  <= dw_write;
        end
    end

    always @(posedge clk) begin
        mid0_addr <= mid_write_addr;
        mid1_addr <= mid_write_addr;
        dw0_addr  <= dw_write_addr;
        dw1_addr  <= dw_write_addr;
        mid0_data <= in_data[47:0];
        mid1_data <= in_data[95:48];
        dw0_data  <= in_data[47:0];
        dw1_data  <= in_data[95:48];
    end

    // ------------------------------------------------------------------
    // Window SRAMs
    // ------------------------------------------------------------------

    // The read address bypasses the write register to keep a read latency
    // of two cycles. Reads and writes never meet because no set runs
    // while a capture is armed or in progress.
    wire [7:0] mid0_port_addr;
    wire [7:0] mid1_port_addr;
    wire [7:0] dw0_port_addr;
    wire [7:0] dw1_port_addr;

    assign mid0_port_addr = mid0_we ? mid0_addr : mid_rd_addr;
    assign mid1_port_addr = mid1_we ? mid1_addr : mid_rd_addr;
    assign dw0_port_addr  = dw0_we ? dw0_addr : dw_rd_addr;
    assign dw1_port_addr  = dw1_we ? dw1_addr : dw_rd_addr;

    rscp_sram_1p_256x48 cap_mid0 (
        .clk   (clk),
        .en    (mid0_we | mid_rd_en),
        .we    (mid0_we),
        .addr  (mid0_port_addr),
        .wdata (mid0_data),
        .wmask ({48{1'b1}}),
        .rdata (mid_rd_data[47:0])
    );

    rscp_sram_1p_256x48 cap_mid1 (
        .clk   (clk),
        .en    (mid1_we | mid_rd_en),
        .we    (mid1_we),
        .addr  (mid1_port_addr),
        .wdata (mid1_data),
        .wmask ({48{1'b1}}),
        .rdata (mid_rd_data[95:48])
    );

    rscp_sram_1p_256x48 cap_dw0 (
        .clk   (clk),
        .en    (dw0_we | dw_rd_en),
        .we    (dw0_we),
        .addr  (dw0_port_addr),
        .wdata (dw0_data),
        .wmask ({48{1'b1}}),
        .rdata (dw_rd_data[47:0])
    );

    rscp_sram_1p_256x48 cap_dw1 (
        .clk   (clk),
        .en    (dw1_we | dw_rd_en),
        .we    (dw1_we),
        .addr  (dw1_port_addr),
        .wdata (dw1_data),
        .wmask ({48{1'b1}}),
        .rdata (dw_rd_data[95:48])
    );

endmodule
