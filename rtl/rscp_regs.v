// ------------------------------------------------------------------
// rscp_regs.v : control and status registers
// ------------------------------------------------------------------
module rscp_regs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         rst_port_n,
    input  wire         scan_en,

    input  wire         bus_valid,
    input  wire         bus_write,
    // the byte offset is already judged in bus_size_ok
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  bus_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0]  bus_wdata,
    input  wire         bus_size_ok,
    output wire         bus_done,
    output wire [31:0]  bus_rdata,
    output wire         bus_err,

    output reg          arm_set,
    output reg          start,
    output reg  [3:0]   set_id,
    output reg  [12:0]  mid_offset,
    output reg  [12:0]  dw_offset,
    output reg  [8:0]   align,
    output reg  [23:0]  tap_thresh,
    output wire [511:0] codes,

    output reg          host_en,
    output reg          host_we,
    output wire [2:0]   host_cell,
    output wire [6:0]   host_bin,
    output wire         host_half,
    output wire [23:0]  host_wdata,
    input  wire [23:0]  host_rdata,

    input  wire         armed,
    input  wire         capturing,
    input  wire         cap_done,
    input  wire         cap_abort,
    input  wire         running,
    input  wire         est_start,
    input  wire         set_done,
    output reg          irq
);

    // ------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------
    localparam [3:0] INDEX_CTRL         = 4'd0;
    localparam [3:0] INDEX_STATUS       = 4'd1;
    localparam [3:0] INDEX_INT_MASK     = 4'd2;
    localparam [3:0] INDEX_MID_OFFSET   = 4'd3;
    localparam [3:0] INDEX_DW_OFFSET    = 4'd4;
    localparam [3:0] INDEX_ALIGN        = 4'd5;
    localparam [3:0] INDEX_TAP_THRESH   = 4'd6;
    localparam [3:0] INDEX_ID           = 4'd7;
    localparam [3:0] INDEX_SET_CYCLES   = 4'd8;
    localparam [3:0] INDEX_TOTAL_CYCLES = 4'd9;

    localparam [31:0] ID_VALUE = 32'h52534350;

    wire [3:0] index       = bus_addr[5:2];
    wire       control_hit = (bus_addr[15:6] == 10'd0);
    wire       code_hit    = (bus_addr[15:6] == 10'd1);
    wire       spectra_hit = (bus_addr[15:13] == 3'b010);

    wire illegal = ~bus_size_ok | (running & (code_hit | spectra_hit));
    wire access  = bus_valid & ~illegal;
    wire write   = access & bus_write;

    wire write_ctrl     = write & control_hit & (index == INDEX_CTRL);
    wire write_status   = write & control_hit & (index == INDEX_STATUS);
    wire write_int_mask = write & control_hit & (index == INDEX_INT_MASK);
    wire write_mid      = write & control_hit & (index == INDEX_MID_OFFSET);
    wire write_dw       = write & control_hit & (index == INDEX_DW_OFFSET);
    wire write_align    = write & control_hit & (index == INDEX_ALIGN);
    wire write_thresh   = write & control_hit & (index == INDEX_TAP_THRESH);

    // ------------------------------------------------------------------
    // Arm and start
    // ------------------------------------------------------------------
    // ARM is judged first, so an ARM and a START in one write refuse the
    // START because the capture is then armed.
    wire arm_request   = write_ctrl & bus_wdata[0];
    wire start_request = write_ctrl & bus_wdata[1];
    wire arm_accept    = arm_request & ~running;
    wire arm_refuse    = arm_request & running;
    wire start_blocked = running | armed | capturing | arm_accept;
    wire start_accept  = start_request & ~start_blocked;
    wire start_refuse  = start_request & start_blocked;

    reg [3:0] ctrl_set_id;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arm_set     <= 1'b0;
            start       <= 1'b0;
            ctrl_set_id <= 4'd0;
            set_id      <= 4'd0;
        end else begin
            arm_set <= arm_accept;
            start   <= start_accept;
            if (write_ctrl) begin
                ctrl_set_id <= bus_wdata[7:4];
            end
            if (start_accept) begin
                set_id <= bus_wdata[7:4];
            end
        end
    end

    // ------------------------------------------------------------------
    // Sticky status and interrupt
    // ------------------------------------------------------------------
    // A new event wins over a W1C write in the same cycle, so no event is
    // lost. Bit 7 of STATUS and INT_MASK is held for the A1 saturation flag
    // and reads 0.
    reg status_cap_done;
    reg status_set_done;
    reg status_arm_refused;
    reg status_start_refused;
    reg status_cap_abort;

    reg mask_cap_done;
    reg mask_set_done;
    reg mask_arm_refused;
    reg mask_start_refused;
    reg mask_cap_abort;

    wire clear_cap_done      = write_status & bus_wdata[2];
    wire clear_set_done      = write_status & bus_wdata[4];
    wire clear_arm_refused   = write_status & bus_wdata[5];
    wire clear_start_refused = write_status & bus_wdata[6];
    wire clear_cap_abort     = write_status & bus_wdata[8];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_cap_done      <= 1'b0;
            status_set_done      <= 1'b0;
            status_arm_refused   <= 1'b0;
            status_start_refused <= 1'b0;
            status_cap_abort     <= 1'b0;
        end else begin
            status_cap_done      <= cap_done     | (status_cap_done      & ~clear_cap_done);
            status_set_done      <= set_done     | (status_set_done      & ~clear_set_done);
            status_arm_refused   <= arm_refuse   | (status_arm_refused   & ~clear_arm_refused);
            status_start_refused <= start_refuse | (status_start_refused & ~clear_start_refused);
            status_cap_abort     <= cap_abort    | (status_cap_abort     & ~clear_cap_abort);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mask_cap_done      <= 1'b0;
            mask_set_done      <= 1'b0;
            mask_arm_refused   <= 1'b0;
            mask_start_refused <= 1'b0;
            mask_cap_abort     <= 1'b0;
        end else if (write_int_mask) begin
            mask_cap_done      <= bus_wdata[2];
            mask_set_done      <= bus_wdata[4];
            mask_arm_refused   <= bus_wdata[5];
            mask_start_refused <= bus_wdata[6];
            mask_cap_abort     <= bus_wdata[8];
        end
    end

    // irq is low at once during a core reset
    always @(posedge clk or negedge rst_port_n) begin
        if (!rst_port_n) begin
            irq <= 1'b0;
        end else begin
            irq <= (status_cap_done      & mask_cap_done)
                 | (status_set_done      & mask_set_done)
                 | (status_arm_refused   & mask_arm_refused)
                 | (status_start_refused & mask_start_refused)
                 | (status_cap_abort     & mask_cap_abort);
        end
    end

    // ------------------------------------------------------------------
    // Set parameters
    // ------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mid_offset <= 13'd352;
            dw_offset  <= 13'd864;
            align      <= 9'h1F0;
            tap_thresh <= 24'd64;
        end else begin
            if (write_mid) begin
                mid_offset <= bus_wdata[12:0];
            end
            if (write_dw) begin
                dw_offset <= bus_wdata[12:0];
            end
            if (write_align) begin
                align <= bus_wdata[8:0];
            end
            if (write_thresh) begin
                tap_thresh <= bus_wdata[23:0];
            end
        end
    end

    // ------------------------------------------------------------------
    // Code registers
    // ------------------------------------------------------------------
    // Every code word has its own clock gate, opened by its write strobe.
    genvar word;
    generate
        for (word = 0; word < 16; word = word + 1) begin : g_code
            wire       code_clock;
            reg [31:0] code_word;

            rscp_clock_gate u_code_gate (
                .clk         (clk),
                .enable      (write & code_hit & (index == word)),
                .test_enable (scan_en),
                .gclk        (code_clock)
            );

            always @(posedge code_clock or negedge rst_n) begin
                if (!rst_n) begin
                    code_word <= 32'd0;
                end else begin
                    code_word <= bus_wdata;
                end
            end

            assign codes[32*word+31:32*word] = code_word;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Performance counters
    // ------------------------------------------------------------------
    // Both timers restart in the cycle of their start pulse and are latched
    // by set_done, which comes one cycle after the last word is accepted,
    // so each count runs up to exactly that accept cycle.
    // Each timer is split into 16-bit halves. A flag registered one count
    // ahead tells that the low half is all ones, so the high half steps in
    // the same cycle as the low half wraps and the count stays exact.
    reg [15:0] set_low;
    reg [15:0] set_high;
    reg        set_low_full;
    reg [15:0] total_low;
    reg [15:0] total_high;
    reg        total_low_full;
    reg [31:0] set_cycles;
    reg [31:0] total_cycles;

    wire set_count   = running & ~(set_low_full & (&set_high));
    wire total_count = running & ~(total_low_full & (&total_high));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            set_low      <= 16'd0;
            set_high     <= 16'd0;
            set_low_full <= 1'b0;
        end else if (est_start) begin
            set_low      <= 16'd0;
            set_high     <= 16'd0;
            set_low_full <= 1'b0;
        end else if (set_count) begin
            set_low      <= set_low + 16'd1;
            set_low_full <= (set_low == 16'hFFFE);
            if (set_low_full) begin
                set_high <= set_high + 16'd1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            total_low      <= 16'd0;
            total_high     <= 16'd0;
            total_low_full <= 1'b0;
        end else if (start) begin
            total_low      <= 16'd0;
            total_high     <= 16'd0;
            total_low_full <= 1'b0;
        end else if (total_count) begin
            total_low      <= total_low + 16'd1;
            total_low_full <= (total_low == 16'hFFFE);
            if (total_low_full) begin
                total_high <= total_high + 16'd1;
            end
        end
    end

    wire cycles_clock;

    rscp_clock_gate u_cycles_gate (
        .clk         (clk),
        .enable      (set_done),
        .test_enable (scan_en),
        .gclk        (cycles_clock)
    );

    always @(posedge cycles_clock or negedge rst_n) begin
        if (!rst_n) begin
            set_cycles   <= 32'd0;
            total_cycles <= 32'd0;
        end else begin
            set_cycles   <= {set_high, set_low};
            total_cycles <= {total_high, total_low};
        end
    end

    // ------------------------------------------------------------------
    // Spectra host port
    // ------------------------------------------------------------------
    // Address and write data come straight from the held bus flops, which
    // stay unchanged until the access is answered.
    assign host_cell  = bus_addr[12:10];
    assign host_bin   = bus_addr[9:3];
    assign host_half  = bus_addr[2];
    assign host_wdata = bus_wdata[23:0];

    reg host_wait;
    reg host_reply;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_en    <= 1'b0;
            host_we    <= 1'b0;
            host_wait  <= 1'b0;
            host_reply <= 1'b0;
        end else begin
            host_en    <= access & spectra_hit;
            host_we    <= write & spectra_hit;
            host_wait  <= host_en;
            host_reply <= host_wait;
        end
    end

    // ------------------------------------------------------------------
    // Reply
    // ------------------------------------------------------------------
    reg reply;
    reg reply_err;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reply     <= 1'b0;
            reply_err <= 1'b0;
        end else begin
            reply <= bus_valid & (illegal | ~spectra_hit);
            if (bus_valid) begin
                reply_err <= illegal;
            end
        end
    end

    reg [31:0] read_data;

    always @(*) begin
        read_data = 32'd0;
        if (control_hit) begin
            case (index)
                INDEX_CTRL:         read_data = {24'd0, ctrl_set_id, 3'd0, armed};
                INDEX_STATUS:       read_data = {23'd0, status_cap_abort, 1'b0,
                                                 status_start_refused, status_arm_refused,
                                                 status_set_done, running,
                                                 status_cap_done, capturing, armed};
                INDEX_INT_MASK:     read_data = {23'd0, mask_cap_abort, 1'b0,
                                                 mask_start_refused, mask_arm_refused,
                                                 mask_set_done, 1'b0, mask_cap_done, 2'd0};
                INDEX_MID_OFFSET:   read_data = {19'd0, mid_offset};
                INDEX_DW_OFFSET:    read_data = {19'd0, dw_offset};
                INDEX_ALIGN:        read_data = {23'd0, align};
                INDEX_TAP_THRESH:   read_data = {8'd0, tap_thresh};
                INDEX_ID:           read_data = ID_VALUE;
                INDEX_SET_CYCLES:   read_data = set_cycles;
                INDEX_TOTAL_CYCLES: read_data = total_cycles;
                default:            read_data = 32'd0;
            endcase
        end else if (code_hit) begin
            read_data = codes[32*index +: 32];
        end
    end

    assign bus_done  = reply | host_reply;
    assign bus_err   = reply_err;
    assign bus_rdata = host_reply ? {8'd0, host_rdata} : read_data;

endmodule
