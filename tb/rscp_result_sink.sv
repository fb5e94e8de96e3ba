// ------------------------------------------------------------------
// rscp_result_sink.sv : result receiver with framing and handshake checks
// ------------------------------------------------------------------
`timescale 1ns/1ps

module rscp_result_sink (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        res_valid,
    input  wire [31:0] res_data,
    output reg         res_ready
);

    // ------------------------------------------------------------------
    // Ready patterns
    // ------------------------------------------------------------------

    localparam int READY_HIGH   = 0;
    localparam int READY_LOW    = 1;
    localparam int READY_RANDOM = 2;
    localparam int READY_SPANS  = 3;
    localparam int READY_COUNT  = 4;

    realtime drive_delay = 1.0;
    int      ready_mode = READY_HIGH;
    int      ready_percent = 50;
    int      span_max = 600;
    int      accept_budget = 0;
    int      hold_at_word = -1;

    int span_left = 0;
    bit span_level = 1'b1;

    // ------------------------------------------------------------------
    // Receiver state
    // ------------------------------------------------------------------

    longint      cycle = 0;
    longint      last_accept_cycle = 0;
    int          words_accepted = 0;
    int          records_done = 0;
    int          partial_drops = 0;
    bit          drop_allowed = 1'b0;
    logic [31:0] partial [4];
    int          partial_count = 0;
    logic [31:0] record_words[$];
    int          errors = 0;

    bit          last_valid = 1'b0;
    bit          last_ready = 1'b0;
    logic [31:0] last_data = 32'd0;
    bit          reset_seen = 1'b1;
    realtime     reset_fall_time = 0.0;

    initial res_ready = 1'b0;

    task automatic sink_fail(input string message);
        errors++;
        $display("BENCH FAIL %t result port: %s", $realtime, message);
        $error("result port: %s", message);
    endtask

    function automatic bit next_ready();
        case (ready_mode)
            READY_HIGH:   return 1'b1;
            READY_LOW:    return 1'b0;
            READY_RANDOM: return $urandom_range(99) < ready_percent;
            READY_SPANS: begin
                // Long low spans with short high bursts between them.
                if (span_left == 0) begin
                    span_level = !span_level;
                    span_left = span_level ? $urandom_range(12, 1) : $urandom_range(span_max, 1);
                end
                span_left--;
                return span_level;
            end
            READY_COUNT:  return accept_budget > 0;
            default:      return 1'b1;
        endcase
    endfunction

    always @(negedge rst_n) begin
        reset_seen = 1'b1;
        reset_fall_time = $realtime;
    end

    // ------------------------------------------------------------------
    // Per-cycle receive
    // ------------------------------------------------------------------

    always begin
        bit          ready_now;
        logic [31:0] word;

        @(posedge clk);
        cycle++;
        #(drive_delay);

        ready_now = next_ready();
        if (hold_at_word >= 0 && words_accepted >= hold_at_word)
            ready_now = 1'b0;
        res_ready = ready_now;

        if (!rst_n) begin
            reset_seen = 1'b1;
            // The reset acts at once, though not within its own time step.
            if (res_valid !== 1'b0 && $realtime > reset_fall_time)
                sink_fail("res_valid not low during core reset");
        end else begin
            if ($isunknown(res_valid))
                sink_fail("res_valid unknown");

            // A stalled word must stay offered unchanged.
            if (!reset_seen && last_valid && !last_ready) begin
                if (res_valid !== 1'b1)
                    sink_fail($sformatf("res_valid dropped while word %08h waited", last_data));
                else if (res_data !== last_data)
                    sink_fail($sformatf("res_data changed from %08h to %08h while stalled",
                                        last_data, res_data));
            end

            if (res_valid && ready_now) begin
                word = res_data;
                if ($isunknown(word))
                    sink_fail("accepted word has unknown bits");
                words_accepted++;
                last_accept_cycle = cycle;
                if (ready_mode == READY_COUNT)
                    accept_budget--;
                receive_word(word);
            end
            reset_seen = 1'b0;
        end

        last_valid = res_valid;
        last_ready = ready_now;
        last_data = res_data;
    end

    // ------------------------------------------------------------------
    // Record framing
    // ------------------------------------------------------------------

    // Bit 31 marks a first word only, so a first word in mid-record drops
    // the partial record and realigns the receiver.
    task automatic receive_word(input logic [31:0] word);
        if (word[31]) begin
            if (partial_count != 0) begin
                partial_drops++;
                if (!drop_allowed)
                    sink_fail($sformatf("first word %08h after %0d words of a record",
                                        word, partial_count));
                $display("%t result port: partial record of %0d words dropped",
                         $realtime, partial_count);
            end
            partial[0] = word;
            partial_count = 1;
        end else if (partial_count == 0) begin
            sink_fail($sformatf("word %08h without a first word", word));
        end else begin
            partial[partial_count] = word;
            partial_count++;
            if (partial_count == 4) begin
                for (int index = 0; index < 4; index++)
                    record_words.push_back(partial[index]);
                records_done++;
                partial_count = 0;
            end
        end
    endtask

    function automatic int records_waiting();
        return record_words.size() / 4;
    endfunction

    task automatic clear_records();
        record_words.delete();
    endtask

endmodule
