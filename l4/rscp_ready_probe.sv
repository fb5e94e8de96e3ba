// ------------------------------------------------------------------
// rscp_ready_probe.sv : receiver ready and valid per core cycle
// ------------------------------------------------------------------
`timescale 1ns/1ps

// Sampled after the receiver has driven res_ready for the cycle, so each
// line holds what the receiver decided and saw in that cycle.
module rscp_ready_probe (
    input wire    clk,
    input longint cycle,
    input wire    ready,
    input wire    valid,
    input int     accepted,
    input int     mode
);

    always @(posedge clk) begin
        #(1.5);
        $display("READY %0d %0d %0d %0d %0d", cycle, ready, valid, accepted, mode);
    end

endmodule

bind rscp_result_sink rscp_ready_probe ready_probe (
    .clk      (clk),
    .cycle    (cycle),
    .ready    (res_ready),
    .valid    (res_valid),
    .accepted (words_accepted),
    .mode     (ready_mode)
);
