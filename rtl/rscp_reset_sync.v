// ------------------------------------------------------------------
// rscp_reset_sync.v : core reset synchronizer with test bypass
// ------------------------------------------------------------------
module rscp_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_n_out,
    output wire rst_port_n
);

    reg stage1;
    reg stage2;
    reg stage3;
    reg stage4;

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

    // The core reset also asserts in step with clk, two flops behind
    // stage2, so that no SRAM input moves between clock edges when the
    // reset arrives. stage2 catches a pulse of any width first.
    always @(posedge clk) begin
        stage3 <= stage2;
        stage4 <= stage3;
    end

    // In test mode the pin drives both reset nets directly, so the tester
    // controls reset during shift and capture.
    assign rst_n_out  = test_mode ? rst_n_in : stage4;
    assign rst_port_n = test_mode ? rst_n_in : stage2;

endmodule
