// ------------------------------------------------------------------
// rscp_spectra.v : midamble spectra memories with host and lane ports
// ------------------------------------------------------------------
module rscp_spectra (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        host_en,
    input  wire        host_we,
    input  wire [2:0]  host_cell,
    input  wire [6:0]  host_bin,
    input  wire        host_half,
    input  wire [23:0] host_wdata,
    output wire [23:0] host_rdata,

    input  wire        est_en,
    input  wire [2:0]  est_cell,
    input  wire [6:0]  est_bin,
    output reg  [47:0] est_data
);

    // ------------------------------------------------------------------
    // Request
    // ------------------------------------------------------------------

    // The host owns the port only while no set runs, so it simply takes
    // precedence over the estimator.
    wire [7:0]  addr;
    wire        we;
    wire [47:0] wdata;
    wire [47:0] wmask;
    wire [3:0]  host_select;
    wire [3:0]  est_select;
    wire [3:0]  en;

    assign addr  = host_en ? {host_cell[0], host_bin} : {est_cell[0], est_bin};
    assign we    = host_en & host_we;
    assign wdata = {host_wdata, host_wdata};
    assign wmask = host_half ? {{24{1'b1}}, 24'd0} : {24'd0, {24{1'b1}}};

    assign host_select = {host_cell[2:1] == 2'd3,
                          host_cell[2:1] == 2'd2,
                          host_cell[2:1] == 2'd1,
                          host_cell[2:1] == 2'd0};
    assign est_select  = {est_cell[2:1] == 2'd3,
                          est_cell[2:1] == 2'd2,
                          est_cell[2:1] == 2'd1,
                          est_cell[2:1] == 2'd0};
    assign en          = ({4{host_en}} & host_select) | ({4{est_en}} & est_select);

    // ------------------------------------------------------------------
    // Memories
    // ------------------------------------------------------------------
    wire [47:0] rdata0;
    wire [47:0] rdata1;
    wire [47:0] rdata2;
    wire [47:0] rdata3;

    rscp_sram_1p_256x48 spec0 (
        .clk   (clk),
        .en    (en[0]),
        .we    (we),
        .addr  (addr),
        .wdata (wdata),
        .wmask (wmask),
        .rdata (rdata0)
    );

    rscp_sram_1p_256x48 spec1 (
        .clk   (clk),
        .en    (en[1]),
        .we    (we),
        .addr  (addr),
        .wdata (wdata),
        .wmask (wmask),
        .rdata (rdata1)
    );

    rscp_sram_1p_256x48 spec2 (
        .clk   (clk),
        .en    (en[2]),
        .we    (we),
        .addr  (addr),
        .wdata (wdata),
        .wmask (wmask),
        .rdata (rdata2)
    );

    rscp_sram_1p_256x48 spec3 (
        .clk   (clk),
        .en    (en[3]),
        .we    (we),
        .addr  (addr),
        .wdata (wdata),
        .wmask (wmask),
        .rdata (rdata3)
    );

    // ------------------------------------------------------------------
    // Read selects
    // ------------------------------------------------------------------

    // Each select follows its request by two cycles, to the read register.
    reg [2:0] host_pick1;
    reg [2:0] host_pick2;
    reg [1:0] est_pick1;
    reg [1:0] est_pick2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_pick1 <= 3'd0;
            host_pick2 <= 3'd0;
            est_pick1  <= 2'd0;
            est_pick2  <= 2'd0;
        end else begin
            host_pick1 <= {host_cell[2:1], host_half};
            host_pick2 <= host_pick1;
            est_pick1  <= est_cell[2:1];
            est_pick2  <= est_pick1;
        end
    end

    // ------------------------------------------------------------------
    // Host read data
    // ------------------------------------------------------------------
    reg [47:0] host_word;

    always @(*) begin
        case (host_pick2[2:1])
            2'd0:    host_word = rdata0;
            2'd1:    host_word = rdata1;
            2'd2:    host_word = rdata2;
            default: host_word = rdata3;
        endcase
    end

    assign host_rdata = host_pick2[0] ? host_word[47:24] : host_word[23:0];

    // ------------------------------------------------------------------
    // Estimator broadcast register
    // ------------------------------------------------------------------
    reg [47:0] est_word;

    always @(*) begin
        case (est_pick2)
            2'd0:    est_word = rdata0;
            2'd1:    est_word = rdata1;
            2'd2:    est_word = rdata2;
            default: est_word = rdata3;
        endcase
    end

    always @(posedge clk) begin
        est_data <= est_word;
    end

endmodule
