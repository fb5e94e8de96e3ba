// ------------------------------------------------------------------
// rscp_corr.v : sixteen-offset SYNC-DL correlator with peak search
// ------------------------------------------------------------------

module rscp_corr (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        corr_start,
    input  wire [63:0] corr_code,
    input  wire [95:0] dw_rd_data,
    output reg         dw_rd_en,
    output reg  [7:0]  dw_rd_addr,
    output reg         corr_busy,
    output reg         corr_done,
    output reg  [23:0] corr_peak,
    output reg  [7:0]  corr_timing,
    output wire        corr_sat
);

    // ------------------------------------------------------------------
    // Pass and slot counters
    // ------------------------------------------------------------------

    // A pass streams DwPTS chips 16p .. 16p+78 as slots 0 .. 78, and slot
    // 79 is left idle so that the readout of the pass (two cycles per
    // offset) ends before the next pass reaches offset 15. The last pass
    // (p = 12) stops at slot 63 because chips above 255 are not read.
    localparam [3:0] LAST_PASS = 4'd12;

    reg       issuing;
    reg [3:0] pass;
    reg [6:0] slot;

    wire last_slot;
    wire cell_end;

    assign last_slot = (pass == LAST_PASS) ? (slot == 7'd63) : (slot == 7'd79);
    assign cell_end  = issuing & last_slot & (pass == LAST_PASS);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issuing <= 1'b0;
            pass    <= 4'd0;
            slot    <= 7'd0;
        end else if (corr_start & ~corr_busy) begin
            issuing <= 1'b1;
            pass    <= 4'd0;
            slot    <= 7'd0;
        end else if (issuing) begin
            if (cell_end) begin
                issuing <= 1'b0;
            end
            if (last_slot) begin
                pass <= pass + 4'd1;
                slot <= 7'd0;
            end else begin
                slot <= slot + 7'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Slot issue and control delay
    // ------------------------------------------------------------------

    // The code bit, its window flag and the first and last flags of each
    // slot are delayed by four cycles so that they reach the offsets
    // together with the chip (SRAM 2, read register 1, broadcast 1).
    reg [3:0] slot_code;
    reg [3:0] slot_active;
    reg [3:0] slot_first;
    reg [3:0] slot_last;
    reg [3:0] slot_data;

    wire slot_read;

    assign slot_read = issuing & (slot != 7'd79);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dw_rd_en    <= 1'b0;
            slot_active <= 4'd0;
            slot_first  <= 4'd0;
            slot_last   <= 4'd0;
            slot_data   <= 4'd0;
        end else begin
            dw_rd_en    <= slot_read;
            slot_active <= {slot_active[2:0], issuing & ~slot[6]};
            slot_first  <= {slot_first[2:0], issuing & (slot == 7'd0)};
            slot_last   <= {slot_last[2:0], issuing & (slot == 7'd63)};
            slot_data   <= {slot_data[2:0], slot_read};
        end
    end

    always @(posedge clk) begin
        dw_rd_addr <= {pass, 4'd0} + {1'b0, slot};
        slot_code  <= {slot_code[2:0], corr_code[slot[5:0]]};
    end

    // ------------------------------------------------------------------
    // Read and broadcast registers
    // ------------------------------------------------------------------

    wire read_clk;
    reg  [95:0] read_data;

    rscp_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (slot_data[2]),
        .test_enable (scan_en),
        .gclk        (read_clk)
    );

    always @(posedge read_clk) begin
        read_data <= dw_rd_data;
    end

    // One copy of the chip per group of four offsets keeps the fanout of
    // each broadcast bit at four adders.
    wire [383:0] broadcast;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_group
            wire       group_clk;
            reg [95:0] group_chip;

            rscp_clock_gate u_broadcast_gate (
                .clk         (clk),
                .enable      (slot_data[3]),
                .test_enable (scan_en),
                .gclk        (group_clk)
            );

            always @(posedge group_clk) begin
                group_chip <= read_data;
            end

            assign broadcast[96*g+95 : 96*g] = group_chip;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Code shift register
    // ------------------------------------------------------------------

    // Offset j uses the code bit that entered the line j cycles earlier,
    // which is code chip (slot - j) of the current pass.
    reg [15:0] code_line;
    reg [15:0] active_line;
    reg [15:0] first_line;
    reg        offset0_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_line  <= 16'd0;
            first_line   <= 16'd0;
            offset0_last <= 1'b0;
        end else begin
            active_line  <= {active_line[14:0], slot_active[3]};
            first_line   <= {first_line[14:0], slot_first[3]};
            offset0_last <= slot_last[3];
        end
    end

    always @(posedge clk) begin
        code_line <= {code_line[14:0], slot_code[3]};
    end

    // ------------------------------------------------------------------
    // Accumulators
    // ------------------------------------------------------------------

    // Sixteen offsets, each with I and Q of the four streams (eight
    // 19-bit sums). The first chip of an offset loads instead of adding.
    wire [2431:0] offset_sums;

    genvar j;
    genvar m;
    generate
        for (j = 0; j < 16; j = j + 1) begin : g_offset
            wire offset_clk;

            rscp_clock_gate u_offset_gate (
                .clk         (clk),
                .enable      (active_line[j]),
                .test_enable (scan_en),
                .gclk        (offset_clk)
            );

            for (m = 0; m < 8; m = m + 1) begin : g_component
                reg  [18:0] accumulator;
                wire [11:0] chip_value;
                wire [18:0] term;
                wire [18:0] base;

                assign chip_value = broadcast[96*(j/4)+12*m+11 : 96*(j/4)+12*m];
                assign term       = {{7{chip_value[11]}}, chip_value} ^ {19{code_line[j]}};
                assign base       = first_line[j] ? 19'd0 : accumulator;

                always @(posedge offset_clk) begin
                    accumulator <= base + term + {18'd0, code_line[j]};
                end

                assign offset_sums[152*j+19*m+18 : 152*j+19*m] = accumulator;
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Readout to the energy unit
    // ------------------------------------------------------------------

    // Offset j is final from cycle 64+j of its pass and is read in cycles
    // 64+2j and 65+2j, streams 0 and 1 first. Offset 15 is thus read in
    // cycle 95, the last cycle before slot 0 of the next pass reaches it.
    reg        reading;
    reg        read_second;
    reg [3:0]  read_select;
    reg [31:0] read_pick;
    reg [7:0]  read_count;
    reg        energy_in_valid;
    reg        energy_in_second;
    reg [7:0]  energy_in_offset;
    reg [75:0] energy_in_values;

    wire read_stop;
    wire energy_in_clk;

    assign read_stop = read_second & ((read_select == 4'd15) | (read_count == 8'd192));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading          <= 1'b0;
            read_second      <= 1'b0;
            read_select      <= 4'd0;
            read_pick        <= 32'd0;
            read_count       <= 8'd0;
            energy_in_valid  <= 1'b0;
            energy_in_second <= 1'b0;
            energy_in_offset <= 8'd0;
        end else begin
            energy_in_valid  <= reading;
            energy_in_second <= read_second;
            energy_in_offset <= read_count;

            if (corr_start & ~corr_busy) begin
                reading     <= 1'b0;
                read_second <= 1'b0;
                read_count  <= 8'd0;
            end else if (offset0_last) begin
                reading     <= 1'b1;
                read_second <= 1'b0;
                read_select <= 4'd0;
                read_pick   <= 32'd1;
            end else if (reading) begin
                read_second <= ~read_second;
                read_pick   <= {read_pick[30:0], 1'b0};
                if (read_second) begin
                    read_select <= read_select + 4'd1;
                    read_count  <= read_count + 8'd1;
                end
                if (read_stop) begin
                    reading <= 1'b0;
                end
            end
        end
    end

    rscp_clock_gate u_energy_in_gate (
        .clk         (clk),
        .enable      (reading),
        .test_enable (scan_en),
        .gclk        (energy_in_clk)
    );

    // The half to read is picked by a one-hot word that moves on with
    // read_select and read_second, so the 32-way multiplexer over the
    // whole array is an AND-OR with no select decode or wide select nets.
    reg [75:0] read_half;

    integer half;

    always @(*) begin
        read_half = 76'd0;
        for (half = 0; half < 32; half = half + 1) begin
            read_half = read_half | (offset_sums[76*half +: 76] & {76{read_pick[half]}});
        end
    end

    always @(posedge energy_in_clk) begin
        energy_in_values <= read_half;
    end

    // ------------------------------------------------------------------
    // Energy
    // ------------------------------------------------------------------

    wire        energy_valid;
    wire [7:0]  energy_offset;
    wire [23:0] energy;

    rscp_energy u_energy (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .in_valid   (energy_in_valid),
        .in_second  (energy_in_second),
        .in_offset  (energy_in_offset),
        .in_values  (energy_in_values),
        .out_valid  (energy_valid),
        .out_offset (energy_offset),
        .out_energy (energy),
        .corr_sat   (corr_sat)
    );

    // ------------------------------------------------------------------
    // Peak and timing
    // ------------------------------------------------------------------

    // Offsets arrive in rising order and only a strictly larger energy
    // replaces the peak, so the first maximum is kept.
    wire peak_update;
    wire cell_last;

    assign peak_update = energy_valid & ((energy_offset == 8'd0) | (energy > corr_peak));
    assign cell_last   = energy_valid & (energy_offset == 8'd192);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corr_busy   <= 1'b0;
            corr_done   <= 1'b0;
            corr_peak   <= 24'd0;
            corr_timing <= 8'd0;
        end else begin
            corr_done <= cell_last;
            if (corr_start & ~corr_busy) begin
                corr_busy <= 1'b1;
            end else if (cell_last) begin
                corr_busy <= 1'b0;
            end
            if (peak_update) begin
                corr_peak   <= energy;
                corr_timing <= energy_offset;
            end
        end
    end

endmodule
