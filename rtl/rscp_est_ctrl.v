// ------------------------------------------------------------------
// rscp_est_ctrl.v : estimator pass sequencer and lane commands
// ------------------------------------------------------------------
module rscp_est_ctrl #(
    parameter LANES = 2
) (
    input  wire             clk,
    input  wire             rst_n,

    input  wire             est_start,
    input  wire [23:0]      rank_cell,
    input  wire [63:0]      cell_timing,
    input  wire [8:0]       align,
    input  wire [23:0]      tap_thresh,
    output reg              est_done,

    output reg              mid_rd_en,
    output reg  [7:0]       mid_rd_addr,

    output reg              spec_rd_en,
    output reg  [2:0]       spec_rd_cell,
    output reg  [6:0]       spec_rd_bin,

    output reg              rscp_valid,
    output wire [2:0]       rscp_cell,
    output reg  [LANES-1:0] rscp_lane_ant,
    output reg  [LANES-1:0] rscp_lane_en,

    output reg              lane_enable,
    output reg  [23:0]      thresh,
    output reg  [2:0]       lane_mode,
    output wire [1:0]       lane_round,

    output reg              rd_en_a,
    output reg              rd_en_b,
    output reg  [7:0]       rd_addr_a,
    output reg  [7:0]       rd_addr_b,

    output wire             point_swap,
    output wire             point_mask,
    output wire [5:0]       point_index,
    output wire [5:0]       twiddle_index,
    output wire             twiddle_conj,

    output wire             tap_valid,
    output wire             tap_first,
    output wire             tap_keep_even,
    output wire             tap_keep_odd,
    output wire [3:0]       tap_pair,

    output wire             write_swap,
    output wire             wr_en_a,
    output wire             wr_en_b,
    output wire [7:0]       wr_addr_a,
    output wire [7:0]       wr_addr_b
);

    // ------------------------------------------------------------------
    // Codes
    // ------------------------------------------------------------------
    localparam [3:0] LANE_COUNT      = LANES[3:0];

    localparam [3:0] PHASE_IDLE      = 4'd0;
    localparam [3:0] PHASE_COPY      = 4'd1;
    localparam [3:0] PHASE_CELL      = 4'd2;
    localparam [3:0] PHASE_PLAN      = 4'd3;
    localparam [3:0] PHASE_SAVE_IFFT = 4'd4;
    localparam [3:0] PHASE_SAVE      = 4'd5;
    localparam [3:0] PHASE_LOAD      = 4'd6;
    localparam [3:0] PHASE_LOAD_FFT  = 4'd7;
    localparam [3:0] PHASE_MULTIPLY  = 4'd8;
    localparam [3:0] PHASE_IFFT      = 4'd9;
    localparam [3:0] PHASE_TAPS      = 4'd10;
    localparam [3:0] PHASE_REPORT    = 4'd11;
    localparam [3:0] PHASE_TAP_FFT   = 4'd12;
    localparam [3:0] PHASE_UPDATE    = 4'd13;
    localparam [3:0] PHASE_DONE      = 4'd14;

    localparam [2:0] MODE_IDLE       = 3'd0;
    localparam [2:0] MODE_COPY       = 3'd1;
    localparam [2:0] MODE_MOVE       = 3'd2;
    localparam [2:0] MODE_FFT        = 3'd3;
    localparam [2:0] MODE_IFFT       = 3'd4;
    localparam [2:0] MODE_MULTIPLY   = 3'd5;
    localparam [2:0] MODE_UPDATE     = 3'd6;
    localparam [2:0] MODE_TAPS       = 3'd7;

    localparam [2:0] KIND_NONE       = 3'd0;
    localparam [2:0] KIND_COPY       = 3'd1;
    localparam [2:0] KIND_LOAD       = 3'd2;
    localparam [2:0] KIND_SAVE       = 3'd3;
    localparam [2:0] KIND_BUTTERFLY  = 3'd4;
    localparam [2:0] KIND_MULTIPLY   = 3'd5;
    localparam [2:0] KIND_UPDATE     = 3'd6;
    localparam [2:0] KIND_TAPS       = 3'd7;

    // ------------------------------------------------------------------
    // Sequencer state
    // ------------------------------------------------------------------
    reg [3:0] phase;
    reg [2:0] stage;
    reg [7:0] count;
    reg       draining;
    reg [2:0] drain_left;
    reg [1:0] round;
    reg [2:0] rank;
    reg [2:0] current_cell;
    reg [8:0] align_q;
    reg [7:0] slice;
    reg       slice_valid;
    reg [7:0] target;
    reg [3:0] offset;

    // ------------------------------------------------------------------
    // Phase table
    // ------------------------------------------------------------------

    // The drain is the pass's write latency less one, so that the next pass
    // reads only after the last write has reached its bank.
    reg       phase_issues;
    reg       phase_transform;
    reg       phase_forward;
    reg       phase_work;
    reg [7:0] phase_last;
    reg [2:0] phase_drain;
    reg [2:0] phase_kind;
    reg [2:0] phase_mode;
    reg [3:0] phase_next;

    always @(*) begin
        phase_issues    = 1'b1;
        phase_transform = 1'b0;
        phase_forward   = 1'b0;
        phase_work      = 1'b0;
        phase_last      = 8'd63;
        phase_drain     = 3'd5;
        phase_kind      = KIND_BUTTERFLY;
        phase_mode      = MODE_IDLE;
        phase_next      = PHASE_IDLE;
        case (phase)
            PHASE_COPY: begin
                phase_last  = 8'd255;
                phase_drain = 3'd1;
                phase_kind  = KIND_COPY;
                phase_mode  = MODE_COPY;
                phase_next  = PHASE_CELL;
            end
            PHASE_SAVE_IFFT: begin
                phase_transform = 1'b1;
                phase_mode      = MODE_IFFT;
                phase_next      = PHASE_SAVE;
            end
            PHASE_SAVE: begin
                phase_drain = 3'd2;
                phase_kind  = KIND_SAVE;
                phase_mode  = MODE_MOVE;
                phase_next  = PHASE_LOAD;
            end
            PHASE_LOAD: begin
                phase_drain = 3'd2;
                phase_kind  = KIND_LOAD;
                phase_mode  = MODE_MOVE;
                phase_next  = PHASE_LOAD_FFT;
            end
            PHASE_LOAD_FFT: begin
                phase_transform = 1'b1;
                phase_forward   = 1'b1;
                phase_mode      = MODE_FFT;
                phase_next      = PHASE_MULTIPLY;
            end
            PHASE_MULTIPLY: begin
                phase_last  = 8'd127;
                phase_drain = 3'd4;
                phase_kind  = KIND_MULTIPLY;
                phase_mode  = MODE_MULTIPLY;
                phase_next  = PHASE_IFFT;
            end
            PHASE_IFFT: begin
                phase_transform = 1'b1;
                phase_work      = 1'b1;
                phase_mode      = MODE_IFFT;
                phase_next      = PHASE_TAPS;
            end
            PHASE_TAPS: begin
                phase_last  = 8'd8;
                phase_drain = 3'd6;
                phase_kind  = KIND_TAPS;
                phase_mode  = MODE_TAPS;
                phase_next  = PHASE_REPORT;
            end
            PHASE_TAP_FFT: begin
                phase_transform = 1'b1;
                phase_forward   = 1'b1;
                phase_work      = 1'b1;
                phase_mode      = MODE_FFT;
                phase_next      = PHASE_UPDATE;
            end
            PHASE_UPDATE: begin
                phase_last  = 8'd127;
                phase_drain = 3'd4;
                phase_kind  = KIND_UPDATE;
                phase_mode  = MODE_UPDATE;
                phase_next  = PHASE_CELL;
            end
            default: begin
                phase_issues = 1'b0;
            end
        endcase
    end

    wire issue;

    assign issue = phase_issues & ~draining;

    // ------------------------------------------------------------------
    // Cell and slice
    // ------------------------------------------------------------------

    // A cell reuses the current slice when its start lies 0 to 8 chips after
    // it. Otherwise the residual is written back and a new slice is loaded.
    wire [7:0] cell_time;
    wire [9:0] start_sum;
    wire       start_low;
    wire       start_high;
    wire [7:0] slice_target;
    wire [8:0] slice_shift;
    wire       slice_reuse;

    assign cell_time    = cell_timing[8*current_cell +: 8];
    assign start_sum    = {2'b00, cell_time} + {align_q[8], align_q};
    assign start_low    = start_sum[9];
    assign start_high   = ~start_sum[9] & (start_sum[8:0] > 9'd128);
    assign slice_target = start_low ? 8'd0 : (start_high ? 8'd128 : start_sum[7:0]);
    assign slice_shift  = {1'b0, slice_target} - {1'b0, slice};
    assign slice_reuse  = slice_valid & ~slice_shift[8] & (slice_shift[7:0] <= 8'd8);

    // ------------------------------------------------------------------
    // Rounds
    // ------------------------------------------------------------------

    // Round r gives stream r*LANES + l to lane l.
    wire [3:0] next_round_stream;
    wire       last_round;

    assign next_round_stream = ({2'b00, round} + 4'd1) * LANE_COUNT;
    assign last_round        = next_round_stream >= 4'd4;
    assign lane_round        = round;
    assign rscp_cell         = current_cell;

    reg [LANES-1:0] round_ant;
    reg [LANES-1:0] round_en;

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_round
            localparam [3:0] LANE_INDEX = lane;

            wire [3:0] lane_stream;

            assign lane_stream = {2'b00, round} * LANE_COUNT + LANE_INDEX;

            always @(*) begin
                round_ant[lane] = lane_stream[1];
                round_en[lane]  = lane_stream < 4'd4;
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase         <= PHASE_IDLE;
            stage         <= 3'd0;
            count         <= 8'd0;
            draining      <= 1'b0;
            drain_left    <= 3'd0;
            round         <= 2'd0;
            rank          <= 3'd0;
            current_cell  <= 3'd0;
            align_q       <= 9'd0;
            slice         <= 8'd0;
            slice_valid   <= 1'b0;
            target        <= 8'd0;
            offset        <= 4'd0;
            lane_enable   <= 1'b0;
            thresh        <= 24'd0;
            est_done      <= 1'b0;
            rscp_valid    <= 1'b0;
            rscp_lane_ant <= {LANES{1'b0}};
            rscp_lane_en  <= {LANES{1'b0}};
        end else begin
            est_done    <= 1'b0;
            rscp_valid  <= 1'b0;
            case (phase)
                PHASE_IDLE: begin
                    if (est_start) begin
                        phase       <= PHASE_COPY;
                        round       <= 2'd0;
                        align_q     <= align;
                        thresh      <= tap_thresh;
                        lane_enable <= 1'b1;
                    end
                end
                PHASE_CELL: begin
                    current_cell  <= rank_cell[3*rank +: 3];
                    phase <= PHASE_PLAN;
                end
                PHASE_PLAN: begin
                    target <= slice_target;
                    offset <= slice_reuse ? slice_shift[3:0] : 4'd0;
                    if (slice_reuse) begin
                        phase <= PHASE_MULTIPLY;
                    end else if (slice_valid) begin
                        phase <= PHASE_SAVE_IFFT;
                    end else begin
                        phase <= PHASE_LOAD;
                    end
                end
                PHASE_REPORT: begin
                    rscp_valid    <= 1'b1;
                    rscp_lane_ant <= round_ant;
                    rscp_lane_en  <= round_en;
                    if (rank != 3'd7) begin
                        phase <= PHASE_TAP_FFT;
                    end else if (last_round) begin
                        phase <= PHASE_DONE;
                    end else begin
                        round <= round + 2'd1;
                        phase <= PHASE_COPY;
                    end
                end
                PHASE_DONE: begin
                    est_done    <= 1'b1;
                    lane_enable <= 1'b0;
                    phase       <= PHASE_IDLE;
                end
                default: begin
                    if (!draining) begin
                        if (count == phase_last) begin
                            count      <= 8'd0;
                            draining   <= 1'b1;
                            drain_left <= phase_drain;
                        end else begin
                            count <= count + 8'd1;
                        end
                    end else if (drain_left != 3'd0) begin
                        drain_left <= drain_left - 3'd1;
                    end else begin
                        draining <= 1'b0;
                        if (phase_transform && stage != 3'd6) begin
                            stage <= stage + 3'd1;
                        end else begin
                            stage <= 3'd0;
                            phase <= phase_next;
                        end
                        if (phase == PHASE_COPY) begin
                            rank        <= 3'd0;
                            slice_valid <= 1'b0;
                        end
                        if (phase == PHASE_LOAD) begin
                            slice       <= target;
                            slice_valid <= 1'b1;
                        end
                        if (phase == PHASE_UPDATE) begin
                            rank <= rank + 3'd1;
                        end
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------
    // Point indices
    // ------------------------------------------------------------------

    // A butterfly's lower index is the count with a zero inserted at the
    // span bit. Stages run in natural order of that index.
    wire [2:0] span_log;
    reg  [6:0] butterfly_lower;
    reg  [6:1] butterfly_upper;
    reg  [5:0] butterfly_twiddle;

    assign span_log = phase_forward ? (3'd6 - stage) : stage;

    always @(*) begin
        case (span_log)
            3'd0: begin
                butterfly_lower   = {count[5:0], 1'b0};
                butterfly_upper   = count[5:0];
                butterfly_twiddle = 6'd0;
            end
            3'd1: begin
                butterfly_lower   = {count[5:1], 1'b0, count[0]};
                butterfly_upper   = {count[5:1], 1'b1};
                butterfly_twiddle = {count[0], 5'd0};
            end
            3'd2: begin
                butterfly_lower   = {count[5:2], 1'b0, count[1:0]};
                butterfly_upper   = {count[5:2], 1'b1, count[1]};
                butterfly_twiddle = {count[1:0], 4'd0};
            end
            3'd3: begin
                butterfly_lower   = {count[5:3], 1'b0, count[2:0]};
                butterfly_upper   = {count[5:3], 1'b1, count[2:1]};
                butterfly_twiddle = {count[2:0], 3'd0};
            end
            3'd4: begin
                butterfly_lower   = {count[5:4], 1'b0, count[3:0]};
                butterfly_upper   = {count[5:4], 1'b1, count[3:1]};
                butterfly_twiddle = {count[3:0], 2'd0};
            end
            3'd5: begin
                butterfly_lower   = {count[5], 1'b0, count[4:0]};
                butterfly_upper   = {count[5], 1'b1, count[4:1]};
                butterfly_twiddle = {count[4:0], 1'b0};
            end
            default: begin
                butterfly_lower   = {1'b0, count[5:0]};
                butterfly_upper   = {1'b1, count[5:1]};
                butterfly_twiddle = count[5:0];
            end
        endcase
    end

    // tap pairs start at the pair that holds tap D
    wire [3:0] pair_next;
    wire [4:0] tap_even;
    wire [4:0] tap_odd;
    wire [4:0] window_first;
    wire [4:0] window_last;

    assign pair_next    = {1'b0, offset[3:1]} + count[3:0];
    assign tap_even     = {pair_next, 1'b0};
    assign tap_odd      = {pair_next, 1'b1};
    assign window_first = {1'b0, offset};
    assign window_last  = {1'b0, offset} + 5'd15;

    // two window chips per move, from the new slice or to the old one
    wire [7:0] move_base;
    wire [7:0] move_chip;
    wire [6:0] move_word_next;

    assign move_base      = (phase == PHASE_LOAD) ? target : slice;
    assign move_chip      = move_base + {count[6:0], 1'b0};
    assign move_word_next = move_base[7:1] + {6'd0, move_base[0]} + count[6:0];

    reg [6:0] lower_next;

    always @(*) begin
        case (phase_kind)
            KIND_BUTTERFLY: lower_next = butterfly_lower;
            KIND_LOAD:      lower_next = {count[5:0], 1'b0};
            KIND_SAVE:      lower_next = {count[5:0], 1'b0};
            KIND_TAPS:      lower_next = {2'b00, tap_even};
            default:        lower_next = count[6:0];
        endcase
    end

    // ------------------------------------------------------------------
    // Issue stage
    // ------------------------------------------------------------------
    reg [2:0] issue_kind;
    reg       issue_work;
    reg [6:0] issue_lower;
    reg [6:1] issue_upper;
    reg [7:0] issue_chip;
    reg [7:1] issue_chip_next;
    reg [5:0] issue_twiddle;
    reg       issue_conj;
    reg       issue_mask;
    reg       issue_first;
    reg       issue_keep_even;
    reg       issue_keep_odd;
    reg [3:0] issue_pair;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_kind      <= KIND_NONE;
            issue_work      <= 1'b0;
            issue_lower     <= 7'd0;
            issue_upper     <= 6'd0;
            issue_chip      <= 8'd0;
            issue_chip_next <= 7'd0;
            issue_twiddle   <= 6'd0;
            issue_conj      <= 1'b0;
            issue_mask      <= 1'b0;
            issue_first     <= 1'b0;
            issue_keep_even <= 1'b0;
            issue_keep_odd  <= 1'b0;
            issue_pair      <= 4'd0;
            lane_mode       <= MODE_IDLE;
            spec_rd_en      <= 1'b0;
            spec_rd_cell    <= 3'd0;
            spec_rd_bin     <= 7'd0;
        end else begin
            issue_kind      <= issue ? phase_kind : KIND_NONE;
            issue_work      <= phase_work;
            issue_lower     <= lower_next;
            issue_upper     <= butterfly_upper;
            issue_chip      <= (phase_kind == KIND_COPY) ? count : move_chip;
            issue_chip_next <= move_word_next;
            issue_twiddle   <= butterfly_twiddle;
            issue_conj      <= ~phase_forward;
            issue_mask      <= (phase == PHASE_TAP_FFT) && (stage == 3'd0);
            issue_first     <= (count == 8'd0);
            issue_keep_even <= (tap_even >= window_first) && (tap_even <= window_last);
            issue_keep_odd  <= (tap_odd >= window_first) && (tap_odd <= window_last);
            issue_pair      <= pair_next;
            if (issue) begin
                lane_mode <= phase_mode;
            end
            spec_rd_en      <= issue && ((phase_kind == KIND_MULTIPLY) || (phase_kind == KIND_UPDATE));
            spec_rd_cell    <= current_cell;
            spec_rd_bin     <= {count[0], count[1], count[2], count[3], count[4], count[5], count[6]};
        end
    end

    // ------------------------------------------------------------------
    // Bank commands
    // ------------------------------------------------------------------

    // Residual point i sits in bank A when its parity is even, work point i
    // in bank B, both at word i >> 1 of their area. The two points of a
    // butterfly, move or tap pair always differ in parity, so each bank
    // serves one of them.
    wire       lower_parity;
    wire [7:0] residual_word;
    wire [7:0] work_word;
    wire [7:0] area_lower;
    wire [7:0] area_upper;
    wire [7:0] chip_word;
    wire [7:0] chip_next_word;
    wire       butterfly_swap;

    assign lower_parity   = ^issue_lower;
    assign residual_word  = {2'b10, issue_lower[6:1]};
    assign work_word      = {2'b11, issue_lower[6:1]};
    assign area_lower     = {1'b1, issue_work, issue_lower[6:1]};
    assign area_upper     = {1'b1, issue_work, issue_upper};
    assign chip_word      = {1'b0, issue_chip[7:1]};
    assign chip_next_word = {1'b0, issue_chip_next};
    assign butterfly_swap = lower_parity ^ issue_work;

    reg        next_rd_en_a;
    reg        next_rd_en_b;
    reg  [7:0] next_rd_addr_a;
    reg  [7:0] next_rd_addr_b;
    reg        next_swap;
    reg        next_wr_en_a;
    reg        next_wr_en_b;
    reg  [7:0] next_wr_addr_a;
    reg  [7:0] next_wr_addr_b;
    reg        next_write_swap;
    reg  [2:0] next_write_slot;

    always @(*) begin
        next_rd_en_a    = 1'b0;
        next_rd_en_b    = 1'b0;
        next_rd_addr_a  = residual_word;
        next_rd_addr_b  = residual_word;
        next_swap       = 1'b0;
        next_wr_en_a    = 1'b0;
        next_wr_en_b    = 1'b0;
        next_wr_addr_a  = residual_word;
        next_wr_addr_b  = residual_word;
        next_write_swap = 1'b0;
        next_write_slot = 3'd0;
        case (issue_kind)
            KIND_COPY: begin
                next_wr_en_a    = ~issue_chip[0];
                next_wr_en_b    = issue_chip[0];
                next_wr_addr_a  = chip_word;
                next_wr_addr_b  = chip_word;
                next_write_slot = 3'd4;
            end
            KIND_LOAD: begin
                next_rd_en_a    = 1'b1;
                next_rd_en_b    = 1'b1;
                next_swap       = issue_chip[0];
                next_rd_addr_a  = issue_chip[0] ? chip_next_word : chip_word;
                next_rd_addr_b  = issue_chip[0] ? chip_word : chip_next_word;
                next_wr_en_a    = 1'b1;
                next_wr_en_b    = 1'b1;
                next_write_swap = lower_parity;
                next_write_slot = 3'd3;
            end
            KIND_SAVE: begin
                next_rd_en_a    = 1'b1;
                next_rd_en_b    = 1'b1;
                next_swap       = lower_parity;
                next_wr_en_a    = 1'b1;
                next_wr_en_b    = 1'b1;
                next_wr_addr_a  = issue_chip[0] ? chip_next_word : chip_word;
                next_wr_addr_b  = issue_chip[0] ? chip_word : chip_next_word;
                next_write_swap = issue_chip[0];
                next_write_slot = 3'd3;
            end
            KIND_BUTTERFLY: begin
                next_rd_en_a    = 1'b1;
                next_rd_en_b    = 1'b1;
                next_swap       = butterfly_swap;
                next_rd_addr_a  = butterfly_swap ? area_upper : area_lower;
                next_rd_addr_b  = butterfly_swap ? area_lower : area_upper;
                next_wr_en_a    = 1'b1;
                next_wr_en_b    = 1'b1;
                next_wr_addr_a  = butterfly_swap ? area_upper : area_lower;
                next_wr_addr_b  = butterfly_swap ? area_lower : area_upper;
                next_write_swap = butterfly_swap;
            end
            KIND_MULTIPLY: begin
                next_rd_en_a    = ~lower_parity;
                next_rd_en_b    = lower_parity;
                next_swap       = ~lower_parity;
                next_wr_en_a    = lower_parity;
                next_wr_en_b    = ~lower_parity;
                next_wr_addr_a  = work_word;
                next_wr_addr_b  = work_word;
                next_write_slot = 3'd1;
            end
            KIND_UPDATE: begin
                next_rd_en_a    = 1'b1;
                next_rd_en_b    = 1'b1;
                next_swap       = lower_parity;
                next_rd_addr_a  = lower_parity ? work_word : residual_word;
                next_rd_addr_b  = lower_parity ? residual_word : work_word;
                next_wr_en_a    = ~lower_parity;
                next_wr_en_b    = lower_parity;
                next_write_slot = 3'd1;
            end
            KIND_TAPS: begin
                next_rd_en_a    = 1'b1;
                next_rd_en_b    = 1'b1;
                next_swap       = ~lower_parity;
                next_rd_addr_a  = work_word;
                next_rd_addr_b  = work_word;
            end
            default: begin
            end
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_en_a     <= 1'b0;
            rd_en_b     <= 1'b0;
            rd_addr_a   <= 8'd0;
            rd_addr_b   <= 8'd0;
            mid_rd_en   <= 1'b0;
            mid_rd_addr <= 8'd0;
        end else begin
            rd_en_a     <= next_rd_en_a;
            rd_en_b     <= next_rd_en_b;
            rd_addr_a   <= next_rd_addr_a;
            rd_addr_b   <= next_rd_addr_b;
            mid_rd_en   <= (issue_kind == KIND_COPY);
            mid_rd_addr <= issue_chip;
        end
    end

    // ------------------------------------------------------------------
    // Datapath control pipelines
    // ------------------------------------------------------------------

    // Point controls leave two cycles after the read command and tap
    // controls four, to meet the data behind the lane's read register and
    // power stages.
    reg [2:0]  swap_pipe;
    reg [2:0]  mask_pipe;
    reg [2:0]  conj_pipe;
    reg [17:0] index_pipe;
    reg [17:0] twiddle_pipe;
    reg [4:0]  tap_valid_pipe;
    reg [4:0]  tap_first_pipe;
    reg [4:0]  tap_even_pipe;
    reg [4:0]  tap_odd_pipe;
    reg [19:0] tap_pair_pipe;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            swap_pipe      <= 3'd0;
            mask_pipe      <= 3'd0;
            conj_pipe      <= 3'd0;
            index_pipe     <= 18'd0;
            twiddle_pipe   <= 18'd0;
            tap_valid_pipe <= 5'd0;
            tap_first_pipe <= 5'd0;
            tap_even_pipe  <= 5'd0;
            tap_odd_pipe   <= 5'd0;
            tap_pair_pipe  <= 20'd0;
        end else begin
            swap_pipe      <= {swap_pipe[1:0], next_swap};
            mask_pipe      <= {mask_pipe[1:0], issue_mask};
            conj_pipe      <= {conj_pipe[1:0], issue_conj};
            index_pipe     <= {index_pipe[11:0], issue_lower[5:0]};
            twiddle_pipe   <= {twiddle_pipe[11:0], issue_twiddle};
            tap_valid_pipe <= {tap_valid_pipe[3:0], issue_kind == KIND_TAPS};
            tap_first_pipe <= {tap_first_pipe[3:0], issue_first};
            tap_even_pipe  <= {tap_even_pipe[3:0], issue_keep_even};
            tap_odd_pipe   <= {tap_odd_pipe[3:0], issue_keep_odd};
            tap_pair_pipe  <= {tap_pair_pipe[15:0], issue_pair};
        end
    end

    assign point_swap    = swap_pipe[2];
    assign point_mask    = mask_pipe[2];
    assign twiddle_conj  = conj_pipe[2];
    assign point_index   = index_pipe[17:12];
    assign twiddle_index = twiddle_pipe[17:12];
    assign tap_valid     = tap_valid_pipe[4];
    assign tap_first     = tap_first_pipe[4];
    assign tap_keep_even = tap_even_pipe[4];
    assign tap_keep_odd  = tap_odd_pipe[4];
    assign tap_pair      = tap_pair_pipe[19:16];

    // ------------------------------------------------------------------
    // Write pipeline
    // ------------------------------------------------------------------

    // A write enters at slot 6 - W, where W is its pass's latency from bank
    // read command to write command (copy 2, move 3, multiply and update 5,
    // butterfly 6), and leaves from slot 6. Passes are drained between each
    // other, so an entry never overtakes another.
    localparam WRITE_BITS = 19;

    wire [WRITE_BITS-1:0] write_entry;
    reg  [7*WRITE_BITS-1:0] write_pipe;

    assign write_entry = {next_write_swap, next_wr_en_a, next_wr_en_b, next_wr_addr_a, next_wr_addr_b};

    integer slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pipe <= {7*WRITE_BITS{1'b0}};
        end else begin
            for (slot = 0; slot < 7; slot = slot + 1) begin
                if (issue_kind != KIND_NONE && {29'd0, next_write_slot} == slot) begin
                    write_pipe[slot*WRITE_BITS +: WRITE_BITS] <= write_entry;
                end else if (slot == 0) begin
                    write_pipe[slot*WRITE_BITS +: WRITE_BITS] <= {WRITE_BITS{1'b0}};
                end else begin
                    write_pipe[slot*WRITE_BITS +: WRITE_BITS] <= write_pipe[(slot-1)*WRITE_BITS +: WRITE_BITS];
                end
            end
        end
    end

    assign write_swap = write_pipe[5*WRITE_BITS + 18];
    assign wr_en_a    = write_pipe[6*WRITE_BITS + 17];
    assign wr_en_b    = write_pipe[6*WRITE_BITS + 16];
    assign wr_addr_a  = write_pipe[6*WRITE_BITS + 8 +: 8];
    assign wr_addr_b  = write_pipe[6*WRITE_BITS +: 8];

    // ------------------------------------------------------------------
    // Pending write check
    // ------------------------------------------------------------------

    // A bank read must find no write to its word still in the pipeline,
    // except the entry that carries its own result. An entry in slot 6
    // reaches the bank in the same cycle as the read.
    genvar check_slot;

    generate
        for (check_slot = 0; check_slot < 7; check_slot = check_slot + 1) begin : g_pending_check
            localparam integer BASE = check_slot * WRITE_BITS;

            pending_write_a : assert property (
                @(posedge clk) disable iff (rst_n !== 1'b1)
                ($past(rst_n === 1'b1) && rd_en_a && write_pipe[BASE + 17] && (write_pipe[BASE + 8 +: 8] == rd_addr_a))
                |-> $past((issue_kind != KIND_NONE) && (next_write_slot == check_slot))
            ) else $error("bank A reads word %0d with a write pending in slot %0d", rd_addr_a, check_slot);

            pending_write_b : assert property (
                @(posedge clk) disable iff (rst_n !== 1'b1)
                ($past(rst_n === 1'b1) && rd_en_b && write_pipe[BASE + 16] && (write_pipe[BASE +: 8] == rd_addr_b))
                |-> $past((issue_kind != KIND_NONE) && (next_write_slot == check_slot))
            ) else $error("bank B reads word %0d with a write pending in slot %0d", rd_addr_b, check_slot);
        end
    endgenerate

endmodule
