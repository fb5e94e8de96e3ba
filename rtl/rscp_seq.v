// ------------------------------------------------------------------
// rscp_seq.v : set sequencer
// ------------------------------------------------------------------
module rscp_seq (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         start,
    input  wire [511:0] codes,
    output reg          running,
    output wire         set_done,
    output reg          set_begin,

    output reg          corr_start,
    output wire [63:0]  corr_code,
    input  wire         corr_done,
    input  wire [23:0]  corr_peak,
    input  wire [7:0]   corr_timing,

    output reg          clear,
    output reg          peak_we,
    output wire [2:0]   peak_cell,
    output wire [23:0]  peak_value,
    output wire [7:0]   peak_timing,
    output reg          sort_start,
    input  wire         sort_done,

    output reg          est_start,
    input  wire         est_done,

    output reg          rec_start,
    input  wire         rec_done
);

    localparam [2:0] STATE_IDLE   = 3'd0;
    localparam [2:0] STATE_LOAD   = 3'd1;
    localparam [2:0] STATE_CORR   = 3'd2;
    localparam [2:0] STATE_PEAK   = 3'd3;
    localparam [2:0] STATE_SORT   = 3'd4;
    localparam [2:0] STATE_EST    = 3'd5;
    localparam [2:0] STATE_RECORD = 3'd6;

    reg [2:0] state;
    reg [2:0] cell_index;

    // ------------------------------------------------------------------
    // Peak hand-over
    // ------------------------------------------------------------------
    // peak_we comes one cycle after corr_done, and the next corr_start one
    // cycle after that, so the correlator's outputs are still held.
    assign peak_cell   = cell_index;
    assign peak_value  = corr_peak;
    assign peak_timing = corr_timing;

    assign set_done = (state == STATE_RECORD) & rec_done;

    // The code registers cannot change during a set and cell_index moves
    // only after corr_done, so the selected code needs no register.
    assign corr_code = codes[64*cell_index +: 64];

    // ------------------------------------------------------------------
    // Schedule
    // ------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= STATE_IDLE;
            cell_index <= 3'd0;
            running    <= 1'b0;
            set_begin  <= 1'b0;
            clear      <= 1'b0;
            corr_start <= 1'b0;
            peak_we    <= 1'b0;
            sort_start <= 1'b0;
            est_start  <= 1'b0;
            rec_start  <= 1'b0;
        end else begin
            set_begin  <= 1'b0;
            clear      <= 1'b0;
            corr_start <= 1'b0;
            peak_we    <= 1'b0;
            sort_start <= 1'b0;
            est_start  <= 1'b0;
            rec_start  <= 1'b0;

            case (state)
                STATE_IDLE: begin
                    if (start) begin
                        state      <= STATE_LOAD;
                        cell_index <= 3'd0;
                        running    <= 1'b1;
                        set_begin  <= 1'b1;
                        clear      <= 1'b1;
                    end
                end

                STATE_LOAD: begin
                    state      <= STATE_CORR;
                    corr_start <= 1'b1;
                end

                STATE_CORR: begin
                    if (corr_done) begin
                        state   <= STATE_PEAK;
                        peak_we <= 1'b1;
                    end
                end

                STATE_PEAK: begin
                    if (cell_index == 3'd7) begin
                        state      <= STATE_SORT;
                        sort_start <= 1'b1;
                    end else begin
                        state      <= STATE_LOAD;
                        cell_index <= cell_index + 3'd1;
                    end
                end

                STATE_SORT: begin
                    if (sort_done) begin
                        state     <= STATE_EST;
                        est_start <= 1'b1;
                    end
                end

                STATE_EST: begin
                    if (est_done) begin
                        state     <= STATE_RECORD;
                        rec_start <= 1'b1;
                    end
                end

                STATE_RECORD: begin
                    if (rec_done) begin
                        state   <= STATE_IDLE;
                        running <= 1'b0;
                    end
                end

                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

endmodule
