// -----------------------------------------------------------------------------
// pvce_apb_bridge.sv    APB3 slave and handshake into the core
// -----------------------------------------------------------------------------

module pvce_apb_bridge (
    input  logic        apb_clk,
    input  logic        apb_rst_n,
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        core_rst_pin_n,
    input  logic        scan_mode,

    // APB3 slave
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    output logic        apb_irq,

    // core-domain command, fields held until rsp_valid
    output logic        cmd_valid,
    output logic        cmd_write,
    output logic [5:0]  cmd_addr,
    output logic [31:0] cmd_wdata,
    input  logic        rsp_valid,
    input  logic [31:0] rsp_rdata,
    input  logic        irq_level
);

    typedef enum logic [2:0] {
        LINK_FLUSH,
        LINK_NOP,
        LINK_NOP_DROP,
        LINK_IDLE,
        LINK_ACCESS,
        LINK_DROP
    } link_state_t;

    link_state_t state;

    logic        apb_rst_sync_n;
    logic        core_rst_apb_n;
    logic        core_up;
    logic        pending;
    logic        mapped;
    logic [5:0]  word;
    logic        req;
    logic        nop;
    logic        ack_sync;
    logic        link_rst_n;
    logic        req_sync;
    logic        ack;
    logic        armed;
    logic        waiting;
    logic        busy;
    logic        start;
    logic [31:0] core_rdata;

    // ------------------------------------------------------------------------
    // APB domain resets
    // ------------------------------------------------------------------------

    pvce_reset_sync u_apb_rst_sync (
        .clk       (apb_clk),
        .rst_in_n  (apb_rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (apb_rst_sync_n)
    );

    pvce_reset_sync u_core_rst_apb_sync (
        .clk       (apb_clk),
        .rst_in_n  (core_rst_pin_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_rst_apb_n)
    );

    // The reset synchronizer output falls asynchronously, so it is sampled
    // again before the state machine uses it as a level. It resets to up so
    // that accesses after an APB reset wait in the flush instead of failing.
    pvce_sync #(.WIDTH(1), .RESET_VAL(64'd1)) u_core_up_sync (
        .clk   (apb_clk),
        .rst_n (apb_rst_sync_n),
        .d     (core_rst_apb_n),
        .q     (core_up)
    );

    // The acknowledge synchronizer resets to busy, so an acknowledge left
    // from an abandoned access is waited out rather than taken as an answer.
    pvce_sync #(.WIDTH(1), .RESET_VAL(64'd1)) u_ack_sync (
        .clk   (apb_clk),
        .rst_n (apb_rst_sync_n),
        .d     (ack),
        .q     (ack_sync)
    );

    pvce_sync u_irq_sync (
        .clk   (apb_clk),
        .rst_n (apb_rst_sync_n),
        .d     (irq_level),
        .q     (apb_irq)
    );

    // ------------------------------------------------------------------------
    // APB side
    // ------------------------------------------------------------------------

    assign word    = apb_paddr[7:2];
    assign pending = apb_psel & ~(apb_penable & apb_pready);

    // offsets 0x000-0x028, 0x030-0x040, 0x080-0x08c
    assign mapped = (apb_paddr[11:8] == 4'd0) & (apb_paddr[1:0] == 2'd0)
                  & ((word <= 6'd10) | ((word >= 6'd12) & (word <= 6'd16)) | ((word >= 6'd32) & (word <= 6'd35)));

    // After its own reset, and after every core reset, the APB side runs one
    // no-operation exchange before it takes an access.
    always_ff @(posedge apb_clk or negedge apb_rst_sync_n) begin
        if (!apb_rst_sync_n) begin
            state       <= LINK_FLUSH;
            req         <= 1'b0;
            nop         <= 1'b1;
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata  <= '0;
        end else begin
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata  <= '0;
            if (!core_up) begin
                state <= LINK_FLUSH;
                req   <= 1'b0;
                nop   <= 1'b1;
                if (pending) begin
                    apb_pready  <= 1'b1;
                    apb_pslverr <= 1'b1;
                end
            end else begin
                case (state)
                    LINK_FLUSH: begin
                        if (!ack_sync) begin
                            state <= LINK_NOP;
                            req   <= 1'b1;
                        end
                    end
                    LINK_NOP: begin
                        if (ack_sync) begin
                            state <= LINK_NOP_DROP;
                            req   <= 1'b0;
                        end
                    end
                    LINK_NOP_DROP: begin
                        if (!ack_sync) begin
                            state <= LINK_IDLE;
                        end
                    end
                    LINK_IDLE: begin
                        if (pending & ~mapped) begin
                            apb_pready  <= 1'b1;
                            apb_pslverr <= 1'b1;
                        end else if (pending) begin
                            state <= LINK_ACCESS;
                            req   <= 1'b1;
                            nop   <= 1'b0;
                        end
                    end
                    LINK_ACCESS: begin
                        if (ack_sync) begin
                            state      <= LINK_DROP;
                            req        <= 1'b0;
                            apb_pready <= 1'b1;
                            if (!cmd_write) begin
                                apb_prdata <= core_rdata;
                            end
                        end
                    end
                    LINK_DROP: begin
                        if (!ack_sync) begin
                            state <= LINK_IDLE;
                        end
                    end
                    default: begin
                        state <= LINK_FLUSH;
                        req   <= 1'b0;
                    end
                endcase
            end
        end
    end

    // held access fields, loaded only while the core side is idle
    always_ff @(posedge apb_clk) begin
        if (core_up & (state == LINK_IDLE) & pending & mapped) begin
            cmd_write <= apb_pwrite;
            cmd_addr  <= word;
            cmd_wdata <= apb_pwdata;
        end
    end

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------

    // The request synchronizer and the acknowledge belong to the APB reset,
    // brought into the core domain, so an APB reset also clears any request
    // still travelling through them. Both reset to busy: the core answers
    // nothing until it has seen the request low.
    pvce_reset_sync u_apb_rst_core_sync (
        .clk       (core_clk),
        .rst_in_n  (apb_rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (link_rst_n)
    );

    pvce_sync #(.WIDTH(1), .RESET_VAL(64'd1)) u_req_sync (
        .clk   (core_clk),
        .rst_n (link_rst_n),
        .d     (req),
        .q     (req_sync)
    );

    assign busy  = cmd_valid | waiting;
    assign start = req_sync & ~ack & armed & ~busy;

    always_ff @(posedge core_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            ack <= 1'b1;
        end else if (ack) begin
            if (!req_sync) begin
                ack <= 1'b0;
            end
        end else if ((start & nop) | rsp_valid) begin
            ack <= 1'b1;
        end
    end

    // After a core reset a request still high from before it is not served,
    // so the core waits for the request to fall first. Only cmd_valid samples
    // start, which can fall at any time when an APB reset asserts, so an
    // abandoned access is carried out whole or not at all.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            armed     <= 1'b0;
            cmd_valid <= 1'b0;
            waiting   <= 1'b0;
        end else begin
            armed     <= armed | ~req_sync;
            cmd_valid <= start & ~nop;
            waiting   <= (waiting | cmd_valid) & ~rsp_valid;
        end
    end

    always_ff @(posedge core_clk) begin
        if (rsp_valid) begin
            core_rdata <= rsp_rdata;
        end
    end

endmodule
