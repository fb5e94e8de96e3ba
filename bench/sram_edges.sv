// ------------------------------------------------------------------
// sram_edges.sv : SRAM wrapper inputs change only at clock edges
// ------------------------------------------------------------------
`timescale 1ns/1ps

// ------------------------------------------------------------------
// Totals
// ------------------------------------------------------------------

package sram_edges_pkg;
    int wrappers = 0;
    int quiet_wrappers = 0;
    int changes = 0;
    int between_edges = 0;
    int reported = 0;
    event report;
endpackage

// ------------------------------------------------------------------
// One input
// ------------------------------------------------------------------

module sram_edges_input #(
    parameter int    WIDTH = 1,
    parameter string NAME  = "en"
) (
    input wire             clk,
    input wire [WIDTH-1:0] value
);

    realtime          last_edge = 0.0;
    bit               edge_seen = 1'b0;
    int               edges = 0;
    int               changes = 0;
    logic [WIDTH-1:0] previous;
    string            wrapper;

    // wrapper path without the checker levels
    initial begin
        int dots;
        wrapper = $sformatf("%m");
        dots = 0;
        for (int index = wrapper.len() - 1; index > 0; index--)
            if (wrapper[index] == ".") begin
                dots++;
                if (dots == 2) begin
                    wrapper = wrapper.substr(0, index - 1);
                    break;
                end
            end
    end

    always @(posedge clk) begin
        last_edge = $realtime;
        edge_seen = 1'b1;
        edges++;
    end

    // Bits that were unknown are left out, so the settling after power-up
    // and the first loads of unreset flops are not reported.
    always @(value) begin
        logic [WIDTH-1:0] old_value;
        logic [WIDTH-1:0] new_value;
        bit               moved;
        realtime          change_time;

        old_value = previous;
        new_value = value;
        previous  = value;
        moved     = 1'b0;
        for (int bit_index = 0; bit_index < WIDTH; bit_index++)
            if (!$isunknown(old_value[bit_index]) && new_value[bit_index] !== old_value[bit_index])
                moved = 1'b1;

        if (edge_seen && moved) begin
            changes++;
            sram_edges_pkg::changes++;
            change_time = $realtime;

            // The verdict waits 1 ps so that a clock edge of the same
            // instant is counted whichever process runs first.
            if (last_edge != change_time)
                fork
                    begin
                        #0.001;
                        if (last_edge != change_time) begin
                            sram_edges_pkg::between_edges++;
                            $error("%s %s changed between clock edges at %0.3f ns, last edge %0.3f ns, %0.3f ns after it (%h to %h)",
                                   wrapper, NAME, change_time, last_edge, change_time - last_edge,
                                   old_value, new_value);
                        end
                    end
                join_none
        end
    end

endmodule

// ------------------------------------------------------------------
// Single-port wrapper
// ------------------------------------------------------------------

module sram_edges_1p_rules (
    input wire        clk,
    input wire        en,
    input wire        we,
    input wire [7:0]  addr,
    input wire [47:0] wdata,
    input wire [47:0] wmask
);

    sram_edges_input #(.WIDTH(1),  .NAME("en"))    en_rule    (.clk(clk), .value(en));
    sram_edges_input #(.WIDTH(1),  .NAME("we"))    we_rule    (.clk(clk), .value(we));
    sram_edges_input #(.WIDTH(8),  .NAME("addr"))  addr_rule  (.clk(clk), .value(addr));
    sram_edges_input #(.WIDTH(48), .NAME("wdata")) wdata_rule (.clk(clk), .value(wdata));
    sram_edges_input #(.WIDTH(48), .NAME("wmask")) wmask_rule (.clk(clk), .value(wmask));

    initial sram_edges_pkg::wrappers++;

    always @(sram_edges_pkg::report) begin
        int changes;
        changes = en_rule.changes + we_rule.changes + addr_rule.changes
                + wdata_rule.changes + wmask_rule.changes;
        if (en_rule.edges == 0 || changes == 0)
            sram_edges_pkg::quiet_wrappers++;
        sram_edges_pkg::reported++;
        $display("sram edges %s: %0d edges, %0d input changes", en_rule.wrapper,
                 en_rule.edges, changes);
    end

endmodule

// ------------------------------------------------------------------
// Two-port lane bank
// ------------------------------------------------------------------

module sram_edges_2p_rules (
    input wire        clk,
    input wire        wr_en,
    input wire [7:0]  wr_addr,
    input wire [31:0] wr_data,
    input wire        rd_en,
    input wire [7:0]  rd_addr
);

    sram_edges_input #(.WIDTH(1),  .NAME("wr_en"))   wr_en_rule   (.clk(clk), .value(wr_en));
    sram_edges_input #(.WIDTH(8),  .NAME("wr_addr")) wr_addr_rule (.clk(clk), .value(wr_addr));
    sram_edges_input #(.WIDTH(32), .NAME("wr_data")) wr_data_rule (.clk(clk), .value(wr_data));
    sram_edges_input #(.WIDTH(1),  .NAME("rd_en"))   rd_en_rule   (.clk(clk), .value(rd_en));
    sram_edges_input #(.WIDTH(8),  .NAME("rd_addr")) rd_addr_rule (.clk(clk), .value(rd_addr));

    initial sram_edges_pkg::wrappers++;

    always @(sram_edges_pkg::report) begin
        int changes;
        changes = wr_en_rule.changes + wr_addr_rule.changes + wr_data_rule.changes
                + rd_en_rule.changes + rd_addr_rule.changes;
        if (wr_en_rule.edges == 0 || changes == 0)
            sram_edges_pkg::quiet_wrappers++;
        sram_edges_pkg::reported++;
        $display("sram edges %s: %0d edges, %0d input changes", wr_en_rule.wrapper,
                 wr_en_rule.edges, changes);
    end

endmodule

// ------------------------------------------------------------------
// Binds
// ------------------------------------------------------------------

bind rscp_sram_1p_256x48 sram_edges_1p_rules sram_edges (
    .clk   (clk),
    .en    (en),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .wmask (wmask)
);

bind rscp_sram_2p_256x32 sram_edges_2p_rules sram_edges (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr)
);
