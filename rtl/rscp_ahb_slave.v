// ------------------------------------------------------------------
// rscp_ahb_slave.v : AHB-Lite slave and fabric side of the handshake
// ------------------------------------------------------------------
module rscp_ahb_slave (
    input  wire        clk,
    input  wire        ahb_hresetn,
    input  wire        ahb_hsel,
    input  wire [15:0] ahb_haddr,
    // htrans[0] only tells SEQ from NONSEQ, and both are taken alike
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [1:0]  ahb_htrans,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output reg  [31:0] ahb_hrdata,
    output reg         ahb_hreadyout,
    output reg         ahb_hresp,

    output reg         req,
    output reg         req_write,
    output reg  [15:0] req_addr,
    output reg  [31:0] req_wdata,
    output reg         req_size_ok,
    input  wire        ack,
    input  wire        core_ready,
    input  wire [31:0] ack_rdata,
    input  wire        ack_err
);

    // ------------------------------------------------------------------
    // Response phase, coded as {hreadyout, hresp}
    // ------------------------------------------------------------------
    localparam [1:0] PHASE_IDLE   = 2'b10;
    localparam [1:0] PHASE_WAIT   = 2'b00;
    localparam [1:0] PHASE_ERROR1 = 2'b01;
    localparam [1:0] PHASE_ERROR2 = 2'b11;

    wire [1:0] phase = {ahb_hreadyout, ahb_hresp};

    // ------------------------------------------------------------------
    // Crossings from the core
    // ------------------------------------------------------------------
    wire ack_sync;
    wire core_ready_sync;

    rscp_sync #(.WIDTH(1)) u_ack_sync (
        .clk   (clk),
        .rst_n (ahb_hresetn),
        .d     (ack),
        .q     (ack_sync)
    );

    rscp_sync #(.WIDTH(1)) u_ready_sync (
        .clk   (clk),
        .rst_n (ahb_hresetn),
        .d     (core_ready),
        .q     (core_ready_sync)
    );

    // ------------------------------------------------------------------
    // Guard after reset
    // ------------------------------------------------------------------
    // No request is raised for 16 cycles after ahb_hresetn rises. A request
    // cut short by the reset may still be taken by the core, and its
    // acknowledge needs this long to show up in ack_sync.
    reg [3:0] guard_count;
    reg       guard_done;

    always @(posedge clk or negedge ahb_hresetn) begin
        if (!ahb_hresetn) begin
            guard_count <= 4'd0;
            guard_done  <= 1'b0;
        end else if (!guard_done) begin
            guard_count <= guard_count + 4'd1;
            guard_done  <= (guard_count == 4'd15);
        end
    end

    // ------------------------------------------------------------------
    // Address phase
    // ------------------------------------------------------------------
    wire take = ahb_hsel & ahb_hready & ahb_htrans[1] & ahb_hreadyout;

    reg        write_q;
    reg [15:0] addr_q;
    reg        size_ok_q;

    always @(posedge clk) begin
        if (take) begin
            write_q   <= ahb_hwrite;
            addr_q    <= ahb_haddr;
            size_ok_q <= (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00);
        end
    end

    // ------------------------------------------------------------------
    // Held payload
    // ------------------------------------------------------------------
    // These flops have no reset and load only when a request is raised, so
    // a request that the core took before an AHB reset still completes with
    // its own address and data.
    wire raise = (phase == PHASE_WAIT) & ~req & guard_done & core_ready_sync & ~ack_sync;

    always @(posedge clk) begin
        if (raise) begin
            req_write   <= write_q;
            req_addr    <= addr_q;
            req_wdata   <= ahb_hwdata;
            req_size_ok <= size_ok_q;
        end
    end

    // ------------------------------------------------------------------
    // Request and response
    // ------------------------------------------------------------------
    always @(posedge clk or negedge ahb_hresetn) begin
        if (!ahb_hresetn) begin
            req           <= 1'b0;
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
            ahb_hrdata    <= 32'd0;
        end else begin
            case (phase)
                PHASE_WAIT: begin
                    if (!req) begin
                        if (guard_done && !core_ready_sync) begin
                            {ahb_hreadyout, ahb_hresp} <= PHASE_ERROR1;
                        end else if (raise) begin
                            req <= 1'b1;
                        end
                    end else if (!core_ready_sync) begin
                        req                        <= 1'b0;
                        {ahb_hreadyout, ahb_hresp} <= PHASE_ERROR1;
                    end else if (ack_sync) begin
                        req <= 1'b0;
                        if (ack_err) begin
                            {ahb_hreadyout, ahb_hresp} <= PHASE_ERROR1;
                        end else begin
                            {ahb_hreadyout, ahb_hresp} <= PHASE_IDLE;
                            if (!req_write) begin
                                ahb_hrdata <= ack_rdata;
                            end
                        end
                    end
                end

                PHASE_ERROR1: begin
                    {ahb_hreadyout, ahb_hresp} <= PHASE_ERROR2;
                end

                default: begin
                    if (take) begin
                        {ahb_hreadyout, ahb_hresp} <= PHASE_WAIT;
                    end else begin
                        {ahb_hreadyout, ahb_hresp} <= PHASE_IDLE;
                    end
                end
            endcase
        end
    end

endmodule
