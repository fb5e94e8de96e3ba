// ------------------------------------------------------------------
// rscp_bridge.v : core side of the register handshake
// ------------------------------------------------------------------
module rscp_bridge (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        req,
    input  wire        req_write,
    input  wire [15:0] req_addr,
    input  wire [31:0] req_wdata,
    input  wire        req_size_ok,
    output reg         ack,
    output reg         core_ready,
    output reg  [31:0] ack_rdata,
    output reg         ack_err,

    output reg         bus_valid,
    output reg         bus_write,
    output reg  [15:0] bus_addr,
    output reg  [31:0] bus_wdata,
    output reg         bus_size_ok,
    input  wire        bus_done,
    input  wire [31:0] bus_rdata,
    input  wire        bus_err
);

    localparam [1:0] STATE_WAIT_IDLE = 2'd0;
    localparam [1:0] STATE_IDLE      = 2'd1;
    localparam [1:0] STATE_BUSY      = 2'd2;
    localparam [1:0] STATE_ACK       = 2'd3;

    // ------------------------------------------------------------------
    // Request crossing
    // ------------------------------------------------------------------
    wire req_sync;

    rscp_sync #(.WIDTH(1)) u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req),
        .q     (req_sync)
    );

    // ------------------------------------------------------------------
    // Handshake state
    // ------------------------------------------------------------------
    // After a core reset the bridge stays in WAIT_IDLE for 16 cycles and
    // then until req is low. The fabric may raise a request on a stale
    // core_ready up to three fabric cycles after the reset, and drops it one
    // cycle later. Sixteen cycles let that request reach req_sync and fall
    // again before the bridge looks, so a request answered with ERROR is
    // never performed late.
    reg [1:0] state;
    reg [3:0] wait_count;

    wire start_access = (state == STATE_IDLE) & req_sync;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= STATE_WAIT_IDLE;
            wait_count <= 4'd0;
            core_ready <= 1'b0;
            ack        <= 1'b0;
            bus_valid  <= 1'b0;
        end else begin
            bus_valid <= start_access;

            case (state)
                STATE_WAIT_IDLE: begin
                    if (wait_count != 4'd15) begin
                        wait_count <= wait_count + 4'd1;
                    end else if (!req_sync) begin
                        state      <= STATE_IDLE;
                        core_ready <= 1'b1;
                    end
                end

                STATE_IDLE: begin
                    if (req_sync) begin
                        state <= STATE_BUSY;
                    end
                end

                STATE_BUSY: begin
                    if (bus_done) begin
                        state <= STATE_ACK;
                        ack   <= 1'b1;
                    end
                end

                default: begin
                    if (!req_sync) begin
                        state <= STATE_IDLE;
                        ack   <= 1'b0;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------
    // Payload and answer
    // ------------------------------------------------------------------
    // The payload copy loads on the synchronized request, and the answer
    // holds from bus_done until the next access. Neither is reset: an answer
    // still in flight to the fabric when the core is reset stays intact.
    always @(posedge clk) begin
        if (start_access) begin
            bus_write   <= req_write;
            bus_addr    <= req_addr;
            bus_wdata   <= req_wdata;
            bus_size_ok <= req_size_ok;
        end
    end

    always @(posedge clk) begin
        if ((state == STATE_BUSY) && bus_done) begin
            ack_rdata <= bus_rdata;
            ack_err   <= bus_err;
        end
    end

endmodule
