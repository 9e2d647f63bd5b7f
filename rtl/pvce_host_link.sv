// -----------------------------------------------------------------------------
// pvce_host_link.sv    host request and response link
// -----------------------------------------------------------------------------

module pvce_host_link (
    input  logic        scan_en,

    // host domain
    input  logic        host_clk,
    input  logic        host_rst_sync_n,
    input  logic        core_rst_host_n,
    input  logic        host_req_valid,
    output logic        host_req_ready,
    input  logic [31:0] host_req_addr,
    input  logic [63:0] host_req_data,
    input  logic        host_req_last,
    output logic        host_rsp_valid,
    input  logic        host_rsp_ready,
    output logic [31:0] host_rsp_addr,
    output logic [1:0]  host_rsp_status,

    // core domain
    input  logic        core_clk,
    input  logic        core_rst_n,
    output logic        beat_valid,
    input  logic        beat_ready,
    output logic [63:0] beat_data,
    output logic        beat_last,
    output logic [31:0] beat_row,
    input  logic        rsp_push_valid,
    output logic        rsp_push_ready,
    input  logic [31:0] rsp_push_row,
    input  logic [1:0]  rsp_push_status
);

    // ------------------------------------------------------------------------
    // Request beats
    // ------------------------------------------------------------------------

    pvce_host_fifo u_request (
        .scan_en         (scan_en),
        .host_clk        (host_clk),
        .host_rst_sync_n (host_rst_sync_n),
        .core_rst_host_n (core_rst_host_n),
        .wr_valid        (host_req_valid),
        .wr_ready        (host_req_ready),
        .wr_row          (host_req_addr),
        .wr_data         (host_req_data),
        .wr_last         (host_req_last),
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .beat_valid      (beat_valid),
        .beat_ready      (beat_ready),
        .beat_data       (beat_data),
        .beat_last       (beat_last),
        .beat_row        (beat_row)
    );

    // ------------------------------------------------------------------------
    // Responses
    // ------------------------------------------------------------------------

    logic        host_side_rst_n;
    logic        rsp_flush;
    logic        rsp_open;
    logic        rsp_valid;
    logic        rsp_ready;
    logic        rsp_take;
    logic [33:0] rsp_data;

    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0]  rsp_wr_level;
    logic [3:0]  rsp_rd_level;
    /* verilator lint_on UNUSEDSIGNAL */

    assign host_side_rst_n = host_rst_sync_n & core_rst_host_n;

    // The synchronized reset asserts asynchronously, so it is sampled again
    // before it moves the read pointer. The flush also repairs a pop torn by
    // the reset edge, because it rewrites both read pointer copies.
    pvce_sync #(.WIDTH(1)) u_flush_sync (
        .clk   (host_clk),
        .rst_n (core_rst_host_n),
        .d     (~host_rst_sync_n),
        .q     (rsp_flush)
    );

    pvce_async_fifo #(
        .WIDTH      (34),
        .DEPTH_LOG2 (3)
    ) u_response (
        .scan_en  (scan_en),
        .wr_clk   (core_clk),
        .wr_rst_n (core_rst_n),
        .wr_clear (1'b0),
        .wr_valid (rsp_push_valid),
        .wr_ready (rsp_push_ready),
        .wr_data  ({rsp_push_status, rsp_push_row}),
        .wr_level (rsp_wr_level),
        .rd_clk   (host_clk),
        .rd_rst_n (core_rst_host_n),
        .rd_clear (1'b0),
        .rd_flush (rsp_flush),
        .rd_valid (rsp_valid),
        .rd_ready (rsp_ready),
        .rd_data  (rsp_data),
        .rd_level (rsp_rd_level)
    );

    // output stage
    assign rsp_ready = rsp_open & (~host_rsp_valid | host_rsp_ready);
    assign rsp_take  = rsp_valid & rsp_ready;

    // The queue is not popped during a reset, because the flush clears it.
    always_ff @(posedge host_clk or negedge host_side_rst_n) begin
        if (!host_side_rst_n) begin
            rsp_open <= 1'b0;
        end else begin
            rsp_open <= 1'b1;
        end
    end

    always_ff @(posedge host_clk or negedge host_side_rst_n) begin
        if (!host_side_rst_n) begin
            host_rsp_valid <= 1'b0;
        end else if (rsp_take) begin
            host_rsp_valid <= 1'b1;
        end else if (host_rsp_ready) begin
            host_rsp_valid <= 1'b0;
        end
    end

    always_ff @(posedge host_clk) begin
        if (rsp_take) begin
            host_rsp_addr   <= rsp_data[31:0];
            host_rsp_status <= rsp_data[33:32];
        end
    end

endmodule
