// ------------------------------------------------------------------
// rscp_sample_source.sv : valid-only sample stream driver
// ------------------------------------------------------------------
`timescale 1ns/1ps

module rscp_sample_source (
    input  wire        clk,
    output reg         smp_valid,
    output reg         smp_sof,
    output reg  [95:0] smp_data
);

    localparam int CHIPS = 1120;
    localparam [95:0] UNLOADED = {24{4'hD}};

    realtime     drive_delay = 1.0;
    int          gap_percent = 0;
    logic [95:0] chips [CHIPS];
    int          chips_sent = 0;

    initial begin
        smp_valid = 1'b0;
        smp_sof   = 1'b0;
        smp_data  = 96'd0;
    end

    function automatic logic [95:0] random_chip();
        return {$urandom, $urandom, $urandom};
    endfunction

    // Returns 0 when the file did not fill the whole subframe.
    function automatic bit load(input string path);
        for (int index = 0; index < CHIPS; index++)
            chips[index] = UNLOADED;
        $readmemh(path, chips);
        for (int index = 0; index < CHIPS; index++)
            if (chips[index] === UNLOADED)
                return 1'b0;
        return 1'b1;
    endfunction

    // Gap cycles carry junk data and now and then a start-of-frame flag,
    // which the design must ignore without smp_valid.
    task automatic gap_cycle();
        @(posedge clk);
        #(drive_delay);
        smp_valid = 1'b0;
        smp_sof   = $urandom_range(7) == 0;
        smp_data  = random_chip();
    endtask

    task automatic send(input int first, input int last, input bit random_data);
        for (int chip = first; chip <= last; chip++) begin
            while (gap_percent > 0 && $urandom_range(99) < gap_percent)
                gap_cycle();
            @(posedge clk);
            #(drive_delay);
            smp_valid = 1'b1;
            smp_sof   = chip == 0;
            smp_data  = random_data ? random_chip() : chips[chip];
            chips_sent++;
        end
        @(posedge clk);
        #(drive_delay);
        smp_valid = 1'b0;
        smp_sof   = 1'b0;
        smp_data  = 96'd0;
    endtask

endmodule
