// -----------------------------------------------------------------------------
// pvce_media_link.sv    core to media clock crossing and PHY port
// -----------------------------------------------------------------------------

module pvce_media_link #(
    parameter int LINES = 2
) (
    input  logic        core_clk,
    input  logic        media_clk,
    input  logic        media_rst_n,
    input  logic        core_rst_n,
    input  logic        core_region_rst_n,
    input  logic        scan_mode,
    input  logic        scan_en,

    // core side
    input  logic        cmd_valid,
    output logic        cmd_ready,
    input  logic [1:0]  cmd_op,
    input  logic [31:0] cmd_row,
    input  logic        wr_valid,
    output logic        wr_ready,
    input  logic [63:0] wr_data,
    input  logic [63:0] wr_mask,
    output logic        rd_valid,
    input  logic        rd_ready,
    output logic [63:0] rd_data,
    output logic        link_up,
    output logic        rd_unexpected,

    // media port
    output logic        media_cmd_valid,
    input  logic        media_cmd_ready,
    output logic [1:0]  media_cmd_op,
    output logic [31:0] media_cmd_row,
    output logic        media_wr_valid,
    input  logic        media_wr_ready,
    output logic [63:0] media_wr_data,
    output logic [63:0] media_wr_mask,
    input  logic        media_rd_valid,
    input  logic [63:0] media_rd_data
);

    localparam int CMD_DEPTH_LOG2 = (LINES <= 2) ? 2 : 3;

    logic        media_side_rst_n;
    logic        core_rst_media_n;
    // The sequencer samples this reset once as data to learn of a core reset
    /* verilator lint_off SYNCASYNCNET */
    logic        link_rst_n;
    /* verilator lint_on SYNCASYNCNET */
    logic        core_side_rst_in_n;
    // Sampled as data by the clear synchronizer, which is its purpose
    /* verilator lint_off SYNCASYNCNET */
    logic        media_seen_n;
    /* verilator lint_on SYNCASYNCNET */
    logic        core_live;
    logic        core_clear;
    logic        core_clean;
    logic        core_ready;
    logic        link_seen;

    logic        fifo_clear;
    logic        link_ready;
    logic        media_up;
    logic        unexpected_toggle;
    logic        unexpected_seen;
    logic        unexpected_last;

    logic        cmd_push;
    logic        cmd_space;
    logic        beat_push;
    logic        beat_space;
    logic        back_drop;

    logic        cmd_out_valid;
    logic        cmd_pop;
    logic [33:0] cmd_out;
    logic [4:0]  beat_level;
    logic        beat_pop;
    logic [127:0] beat_out;
    logic        back_push;
    logic [63:0] back_data;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    pvce_reset_sync u_media_reset (
        .clk       (media_clk),
        .rst_in_n  (media_rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (media_side_rst_n)
    );

    pvce_reset_sync u_link_reset (
        .clk       (media_clk),
        .rst_in_n  (core_rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_rst_media_n)
    );

    // The two pins are combined only after their synchronizers. A gate on the
    // raw pins is not re-evaluated by the simulator when the bench drives them.
    assign link_rst_n = media_side_rst_n & core_rst_media_n;

    // A media reset reaches the core halves only as a synchronous clear, so
    // the loop sees it at a core_clk edge. The first synchronizer asserts
    // asynchronously and holds the reset until core_clk runs, so a media
    // reset while core_clk is stopped takes effect when it restarts.
    assign core_side_rst_in_n = media_rst_n & core_region_rst_n;

    pvce_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_in_n  (core_side_rst_in_n),
        .scan_mode (scan_mode),
        .rst_out_n (media_seen_n)
    );

    pvce_sync #(.WIDTH(1)) u_clear_sync (
        .clk   (core_clk),
        .rst_n (core_region_rst_n),
        .d     (media_seen_n),
        .q     (core_live)
    );

    assign core_clear = ~core_live;

    // Tells the media side that the core halves have been cleared since the
    // last reset. It falls with the reset at once, even with core_clk stopped.
    always_ff @(posedge core_clk or negedge media_seen_n) begin
        if (!media_seen_n) begin
            core_clean <= 1'b0;
        end else begin
            core_clean <= core_live;
        end
    end

    pvce_sync #(.WIDTH(1)) u_clean_sync (
        .clk   (media_clk),
        .rst_n (media_side_rst_n),
        .d     (core_clean),
        .q     (core_ready)
    );

    // ------------------------------------------------------------------------
    // Link state
    // ------------------------------------------------------------------------

    // Cleared at once by either reset, even with media_clk stopped.
    always_ff @(posedge media_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            media_up <= 1'b0;
        end else begin
            media_up <= link_ready;
        end
    end

    pvce_sync #(.WIDTH(1)) u_link_sync (
        .clk   (core_clk),
        .rst_n (core_region_rst_n),
        .d     (media_up),
        .q     (link_seen)
    );

    assign link_up = link_seen & core_live;

    pvce_sync #(.WIDTH(1)) u_unexpected_sync (
        .clk   (core_clk),
        .rst_n (core_region_rst_n),
        .d     (unexpected_toggle),
        .q     (unexpected_seen)
    );

    // A media reset returns the toggle to 0, which is not a beat.
    always_ff @(posedge core_clk or negedge core_region_rst_n) begin
        if (!core_region_rst_n) begin
            unexpected_last <= 1'b0;
        end else begin
            unexpected_last <= unexpected_seen;
        end
    end

    assign rd_unexpected = (unexpected_seen ^ unexpected_last) & link_up;

    // ------------------------------------------------------------------------
    // Command FIFO
    // ------------------------------------------------------------------------

    assign cmd_push  = cmd_valid & link_up;
    assign cmd_ready = cmd_space & link_up;

    /* verilator lint_off PINCONNECTEMPTY */
    pvce_async_fifo #(
        .WIDTH      (34),
        .DEPTH_LOG2 (CMD_DEPTH_LOG2)
    ) u_cmd_fifo (
        .scan_en  (scan_en),
        .wr_clk   (core_clk),
        .wr_rst_n (core_region_rst_n),
        .wr_clear (core_clear),
        .wr_valid (cmd_push),
        .wr_ready (cmd_space),
        .wr_data  ({cmd_op, cmd_row}),
        .wr_level (),
        .rd_clk   (media_clk),
        .rd_rst_n (media_side_rst_n),
        .rd_clear (fifo_clear),
        .rd_flush (1'b0),
        .rd_valid (cmd_out_valid),
        .rd_ready (cmd_pop),
        .rd_data  (cmd_out),
        .rd_level ()
    );

    // ------------------------------------------------------------------------
    // Program beat FIFO
    // ------------------------------------------------------------------------

    assign beat_push = wr_valid & link_up;
    assign wr_ready  = beat_space & link_up;

    pvce_async_fifo #(
        .WIDTH      (128),
        .DEPTH_LOG2 (4)
    ) u_beat_fifo (
        .scan_en  (scan_en),
        .wr_clk   (core_clk),
        .wr_rst_n (core_region_rst_n),
        .wr_clear (core_clear),
        .wr_valid (beat_push),
        .wr_ready (beat_space),
        .wr_data  ({wr_mask, wr_data}),
        .wr_level (),
        .rd_clk   (media_clk),
        .rd_rst_n (media_side_rst_n),
        .rd_clear (fifo_clear),
        .rd_flush (1'b0),
        .rd_valid (),
        .rd_ready (beat_pop),
        .rd_data  (beat_out),
        .rd_level (beat_level)
    );

    // ------------------------------------------------------------------------
    // Readback FIFO
    // ------------------------------------------------------------------------

    // While the link is down the core side drops whatever it sees, so its read
    // pointer follows the media side through the clear.
    assign back_drop = ~link_up;

    pvce_async_fifo #(
        .WIDTH      (64),
        .DEPTH_LOG2 (5)
    ) u_back_fifo (
        .scan_en  (scan_en),
        .wr_clk   (media_clk),
        .wr_rst_n (media_side_rst_n),
        .wr_clear (fifo_clear),
        .wr_valid (back_push),
        .wr_ready (),
        .wr_data  (back_data),
        .wr_level (),
        .rd_clk   (core_clk),
        .rd_rst_n (core_region_rst_n),
        .rd_clear (core_clear),
        .rd_flush (back_drop),
        .rd_valid (rd_valid),
        .rd_ready (rd_ready),
        .rd_data  (rd_data),
        .rd_level ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ------------------------------------------------------------------------
    // Media sequencer
    // ------------------------------------------------------------------------

    pvce_media_sequencer u_sequencer (
        .clk               (media_clk),
        .rst_n             (media_side_rst_n),
        .link_rst_n        (link_rst_n),
        .core_ready        (core_ready),
        .cmd_valid         (cmd_out_valid),
        .cmd_pop           (cmd_pop),
        .cmd_op            (cmd_out[33:32]),
        .cmd_row           (cmd_out[31:0]),
        .beat_level        (beat_level),
        .beat_pop          (beat_pop),
        .beat_data         (beat_out[63:0]),
        .beat_mask         (beat_out[127:64]),
        .back_push         (back_push),
        .back_data         (back_data),
        .fifo_clear        (fifo_clear),
        .link_ready        (link_ready),
        .unexpected_toggle (unexpected_toggle),
        .media_cmd_valid   (media_cmd_valid),
        .media_cmd_ready   (media_cmd_ready),
        .media_cmd_op      (media_cmd_op),
        .media_cmd_row     (media_cmd_row),
        .media_wr_valid    (media_wr_valid),
        .media_wr_ready    (media_wr_ready),
        .media_wr_data     (media_wr_data),
        .media_wr_mask     (media_wr_mask),
        .media_rd_valid    (media_rd_valid),
        .media_rd_data     (media_rd_data)
    );

endmodule
