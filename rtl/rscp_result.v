// ------------------------------------------------------------------
// rscp_result.v : RSCP sums and result records
// ------------------------------------------------------------------
module rscp_result #(
    parameter LANES = 2
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               rst_port_n,
    input  wire               scan_en,

    input  wire               set_begin,
    input  wire [3:0]         set_id,

    input  wire               rscp_valid,
    input  wire [2:0]         rscp_cell,
    input  wire [LANES*28-1:0] rscp_lane_value,
    input  wire [LANES-1:0]   rscp_lane_ant,
    input  wire [LANES-1:0]   rscp_lane_en,

    input  wire               rec_start,
    input  wire [191:0]       cell_peak,
    input  wire [63:0]        cell_timing,
    input  wire [23:0]        cell_rank,

    output reg                res_valid,
    output reg  [31:0]        res_data,
    input  wire               res_ready,
    output reg                rec_done
);

    // ------------------------------------------------------------------
    // Lane values per antenna
    // ------------------------------------------------------------------
    reg [27:0] lane_sum0;
    reg [27:0] lane_sum1;

    integer lane;

    always @(*) begin
        lane_sum0 = 28'd0;
        lane_sum1 = 28'd0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (rscp_lane_en[lane] && !rscp_lane_ant[lane]) begin
                lane_sum0 = lane_sum0 + rscp_lane_value[28*lane +: 28];
            end
            if (rscp_lane_en[lane] && rscp_lane_ant[lane]) begin
                lane_sum1 = lane_sum1 + rscp_lane_value[28*lane +: 28];
            end
        end
    end

    reg        add_valid;
    reg [2:0]  add_cell;
    reg [27:0] add_value0;
    reg [27:0] add_value1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            add_valid <= 1'b0;
        end else begin
            add_valid <= rscp_valid;
        end
    end

    always @(posedge clk) begin
        if (rscp_valid) begin
            add_cell   <= rscp_cell;
            add_value0 <= lane_sum0;
            add_value1 <= lane_sum1;
        end
    end

    // ------------------------------------------------------------------
    // Sums per cell and antenna
    // ------------------------------------------------------------------
    // The sums need no saturation: each cell gets two phases per antenna,
    // each below 2^27.
    // One read port serves the adds and the records, which never overlap
    // because the records start only after the estimator is done.
    wire [223:0] sums0;
    wire [223:0] sums1;
    wire [2:0]   word_cell;

    wire [2:0]  read_cell = add_valid ? add_cell : word_cell;
    wire [27:0] read_sum0 = sums0[28*read_cell +: 28];
    wire [27:0] read_sum1 = sums1[28*read_cell +: 28];
    wire [27:0] next_sum0 = read_sum0 + add_value0;
    wire [27:0] next_sum1 = read_sum1 + add_value1;

    // Each cell's pair of sums sits behind its own clock gate, which opens
    // for a clear or for an add to that cell.
    genvar cell_slot;
    generate
        for (cell_slot = 0; cell_slot < 8; cell_slot = cell_slot + 1) begin : g_sum
            wire       sum_clock;
            reg [27:0] rscp_sum0;
            reg [27:0] rscp_sum1;

            rscp_clock_gate u_sum_gate (
                .clk         (clk),
                .enable      (set_begin | (add_valid & (add_cell == cell_slot))),
                .test_enable (scan_en),
                .gclk        (sum_clock)
            );

            always @(posedge sum_clock or negedge rst_n) begin
                if (!rst_n) begin
                    rscp_sum0 <= 28'd0;
                    rscp_sum1 <= 28'd0;
                end else if (set_begin) begin
                    rscp_sum0 <= 28'd0;
                    rscp_sum1 <= 28'd0;
                end else begin
                    rscp_sum0 <= next_sum0;
                    rscp_sum1 <= next_sum1;
                end
            end

            assign sums0[28*cell_slot +: 28] = rscp_sum0;
            assign sums1[28*cell_slot +: 28] = rscp_sum1;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Record words
    // ------------------------------------------------------------------
    reg        word_active;
    reg [4:0]  word_index;
    reg [31:0] word_data;
    reg        skid_valid;

    wire word_last = (word_index == 5'd31);
    wire push      = word_active & ~skid_valid;

    assign word_cell = word_index[4:2];

    always @(*) begin
        case (word_index[1:0])
            2'd0:    word_data = {1'b1, set_id, word_cell,
                                  cell_timing[8*word_cell +: 8],
                                  cell_rank[3*word_cell +: 3], 13'd0};
            2'd1:    word_data = {8'd0, cell_peak[24*word_cell +: 24]};
            2'd2:    word_data = {4'd0, read_sum0};
            default: word_data = {4'd0, read_sum1};
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_active <= 1'b0;
            word_index  <= 5'd0;
        end else if (rec_start) begin
            word_active <= 1'b1;
            word_index  <= 5'd0;
        end else if (push) begin
            word_active <= (word_index != 5'd31);
            word_index  <= word_index + 5'd1;
        end
    end

    // ------------------------------------------------------------------
    // Skid buffer
    // ------------------------------------------------------------------
    // Words are pushed only while the skid entry is empty, so res_ready
    // reaches flops alone and never the push path.
    reg [31:0] skid_data;
    reg        skid_last;
    reg        res_last;

    wire advance = res_ready | ~res_valid;

    // The port registers leave the port at once during a core reset.
    always @(posedge clk or negedge rst_port_n) begin
        if (!rst_port_n) begin
            res_valid  <= 1'b0;
            res_data   <= 32'd0;
            res_last   <= 1'b0;
            skid_valid <= 1'b0;
            rec_done   <= 1'b0;
        end else begin
            rec_done <= res_valid & res_ready & res_last;
            if (advance) begin
                res_valid  <= skid_valid | push;
                skid_valid <= 1'b0;
                if (skid_valid) begin
                    res_data <= skid_data;
                    res_last <= skid_last;
                end else begin
                    res_data <= word_data;
                    res_last <= word_last;
                end
            end else if (push) begin
                skid_valid <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (!advance && push) begin
            skid_data <= word_data;
            skid_last <= word_last;
        end
    end

endmodule
