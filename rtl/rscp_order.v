// ------------------------------------------------------------------
// rscp_order.v : cell peaks and strongest-first order
// ------------------------------------------------------------------

module rscp_order (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         clear,
    input  wire         peak_we,
    input  wire [2:0]   peak_cell,
    input  wire [23:0]  peak_value,
    input  wire [7:0]   peak_timing,
    input  wire         sort_start,
    output reg          sort_done,
    output reg  [23:0]  rank_cell,
    output reg  [23:0]  cell_rank,
    output reg  [191:0] cell_peak,
    output reg  [63:0]  cell_timing
);

    // ------------------------------------------------------------------
    // Peak and timing store
    // ------------------------------------------------------------------

    genvar c;
    generate
        for (c = 0; c < 8; c = c + 1) begin : g_store
            always @(posedge clk) begin
                if (peak_we && (peak_cell == c)) begin
                    cell_peak[24*c+23 : 24*c] <= peak_value;
                    cell_timing[8*c+7 : 8*c]  <= peak_timing;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Pairwise comparison
    // ------------------------------------------------------------------

    // The 28 pairs (first < second) are compared one per cycle. The loser
    // of a pair moves one rank down, and a tie is lost by the higher cell.
    reg       sorting;
    reg       ranking;
    reg [2:0] first;
    reg [2:0] second;

    wire [23:0] first_peak;
    wire [23:0] second_peak;
    wire        second_wins;
    wire        last_pair;
    wire [7:0]  loser;
    wire [23:0] rank_next;

    assign first_peak  = cell_peak[24*first +: 24];
    assign second_peak = cell_peak[24*second +: 24];
    assign second_wins = second_peak > first_peak;
    assign last_pair   = (first == 3'd6) & (second == 3'd7);

    generate
        for (c = 0; c < 8; c = c + 1) begin : g_rank
            assign loser[c] = second_wins ? (first == c) : (second == c);
            assign rank_next[3*c+2 : 3*c] = cell_rank[3*c+2 : 3*c] + {2'd0, loser[c]};
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sorting   <= 1'b0;
            ranking   <= 1'b0;
            sort_done <= 1'b0;
            first     <= 3'd0;
            second    <= 3'd1;
            cell_rank <= 24'd0;
        end else begin
            sort_done <= ranking;
            ranking   <= sorting & last_pair & ~clear;

            if (clear) begin
                sorting   <= 1'b0;
                cell_rank <= 24'd0;
            end else if (sort_start & ~sorting) begin
                sorting   <= 1'b1;
                first     <= 3'd0;
                second    <= 3'd1;
                cell_rank <= 24'd0;
            end else if (sorting) begin
                cell_rank <= rank_next;
                if (last_pair) begin
                    sorting <= 1'b0;
                end else if (second == 3'd7) begin
                    first  <= first + 3'd1;
                    second <= first + 3'd2;
                end else begin
                    second <= second + 3'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Rank to cell table
    // ------------------------------------------------------------------

    // Ranks are a permutation of 0..7, so OR-ing the matching cell
    // numbers gives the single cell at each rank.
    wire [23:0] rank_cell_next;

    genvar r;
    generate
        for (r = 0; r < 8; r = r + 1) begin : g_invert
            wire [23:0] match;

            for (c = 0; c < 8; c = c + 1) begin : g_match
                assign match[3*c+2 : 3*c] = (cell_rank[3*c+2 : 3*c] == r) ? c : 3'd0;
            end

            assign rank_cell_next[3*r+2 : 3*r] = match[2:0] | match[5:3] | match[8:6] | match[11:9]
                                                     | match[14:12] | match[17:15] | match[20:18] | match[23:21];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rank_cell <= 24'd0;
        end else if (clear) begin
            rank_cell <= 24'd0;
        end else if (ranking) begin
            rank_cell <= rank_cell_next;
        end
    end

endmodule
