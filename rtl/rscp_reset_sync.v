// ------------------------------------------------------------------
// rscp_reset_sync.v : core reset synchronizer with test bypass
// ------------------------------------------------------------------
module rscp_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_n_out
);

    reg stage1;
    reg stage2;

    // asynchronous assert, synchronous release
    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // In test mode the pin drives the reset net directly, so the tester
    // controls reset during shift and capture.
    assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
