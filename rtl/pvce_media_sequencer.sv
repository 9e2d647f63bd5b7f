// -----------------------------------------------------------------------------
// pvce_media_sequencer.sv    media command, program and readback sequencing
// -----------------------------------------------------------------------------

module pvce_media_sequencer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        link_rst_n,
    input  logic        core_ready,

    // command FIFO read side
    input  logic        cmd_valid,
    output logic        cmd_pop,
    input  logic [1:0]  cmd_op,
    input  logic [31:0] cmd_row,

    // program beat FIFO read side
    input  logic [4:0]  beat_level,
    output logic        beat_pop,
    input  logic [63:0] beat_data,
    input  logic [63:0] beat_mask,

    // readback FIFO write side
    output logic        back_push,
    output logic [63:0] back_data,

    // link state
    output logic        fifo_clear,
    output logic        link_ready,
    output logic        unexpected_toggle,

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

    localparam logic [1:0] OP_PROGRAM = 2'd1;
    localparam logic [1:0] OP_READ    = 2'd2;
    localparam logic [3:0] BEATS      = 4'd10;

    logic        core_hold;
    logic        hold;
    logic [1:0]  settle;
    logic        halted;
    logic        idle;

    logic        read_valid_in;
    logic [63:0] read_data_in;

    logic [3:0]  beats_left;
    logic        burst_busy;
    logic        program_next;
    logic        cmd_accept;
    logic        program_accept;
    logic        read_accept;
    logic        beat_accept;
    logic        beat_load;

    logic [5:0]  owed;
    logic [5:0]  owed_next;
    logic [5:0]  stale;
    logic [5:0]  stale_next;
    logic        owed_any;
    logic        stale_any;
    logic        beat_owed;
    logic        beat_unexpected;

    // ------------------------------------------------------------------------
    // Core reset and link hold
    // ------------------------------------------------------------------------

    // The link reset asserts asynchronously, so it is sampled once here before
    // any decision uses it. This one stage still lands a cycle ahead of the
    // pointer synchronizers, which see the core pointers jump to zero.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_hold <= 1'b1;
        end else begin
            core_hold <= ~link_rst_n;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle <= 2'd0;
        end else if (core_hold) begin
            settle <= 2'd0;
        end else if (settle != 2'd3) begin
            settle <= settle + 2'd1;
        end
    end

    assign idle = ~media_cmd_valid & ~burst_busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold <= 1'b1;
        end else if (core_hold) begin
            hold <= 1'b1;
        end else if ((settle == 2'd3) && idle && core_ready) begin
            hold <= 1'b0;
        end
    end

    assign halted     = hold | core_hold;
    assign fifo_clear = hold;
    assign link_ready = ~hold;

    // ------------------------------------------------------------------------
    // Read beat input registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid_in <= 1'b0;
        end else begin
            read_valid_in <= media_rd_valid;
        end
    end

    always_ff @(posedge clk) begin
        read_data_in <= media_rd_data;
    end

    // ------------------------------------------------------------------------
    // Command stage
    // ------------------------------------------------------------------------

    // A PROGRAM leaves the FIFO only when all ten of its beats are queued, so
    // its burst never stalls. Commands wait for the previous burst to finish.
    assign program_next = cmd_op == OP_PROGRAM;
    assign burst_busy   = media_wr_valid | (beats_left != 4'd0);
    assign cmd_pop      = cmd_valid
                        & ~media_cmd_valid
                        & ~burst_busy
                        & ~halted
                        & (~program_next | (beat_level >= {1'b0, BEATS}));

    // The ready inputs enable the output registers directly. A registered ready
    // would repeat a word whenever ready is high on two edges in a row.
    assign cmd_accept     = media_cmd_valid & media_cmd_ready;
    assign program_accept = cmd_accept & (media_cmd_op == OP_PROGRAM);
    assign read_accept    = cmd_accept & (media_cmd_op == OP_READ);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            media_cmd_valid <= 1'b0;
        end else if (cmd_pop) begin
            media_cmd_valid <= 1'b1;
        end else if (media_cmd_ready) begin
            media_cmd_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (cmd_pop) begin
            media_cmd_op  <= cmd_op;
            media_cmd_row <= cmd_row;
        end
    end

    // ------------------------------------------------------------------------
    // Program burst
    // ------------------------------------------------------------------------

    assign beat_accept = media_wr_valid & media_wr_ready;
    assign beat_load   = program_accept | (beat_accept & (beats_left != 4'd0));
    assign beat_pop    = beat_load & ~halted;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beats_left <= 4'd0;
        end else if (program_accept) begin
            beats_left <= BEATS - 4'd1;
        end else if (beat_accept && (beats_left != 4'd0)) begin
            beats_left <= beats_left - 4'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            media_wr_valid <= 1'b0;
        end else if (beat_load) begin
            media_wr_valid <= 1'b1;
        end else if (media_wr_ready) begin
            media_wr_valid <= 1'b0;
        end
    end

    // While halted the burst goes on with empty beats, so the PHY keeps its
    // framing and no cell is pulsed.
    always_ff @(posedge clk) begin
        if (beat_load) begin
            media_wr_data <= halted ? 64'd0 : beat_data;
            media_wr_mask <= halted ? 64'd0 : beat_mask;
        end
    end

    // ------------------------------------------------------------------------
    // Readback accounting
    // ------------------------------------------------------------------------

    // Beats owed to READs posted before a halt stay stale and are dropped as
    // they arrive, ahead of the beats of any later READ.
    assign owed_any        = owed != 6'd0;
    assign stale_any       = stale != 6'd0;
    assign beat_owed       = read_valid_in & owed_any;
    assign beat_unexpected = read_valid_in & ~owed_any;

    always_comb begin
        owed_next = owed;
        if (read_accept) begin
            owed_next = owed_next + {2'b00, BEATS};
        end
        if (beat_owed) begin
            owed_next = owed_next - 6'd1;
        end
    end

    always_comb begin
        if (halted) begin
            stale_next = owed_next;
        end else if (read_valid_in && stale_any) begin
            stale_next = stale - 6'd1;
        end else begin
            stale_next = stale;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            owed  <= 6'd0;
            stale <= 6'd0;
        end else begin
            owed  <= owed_next;
            stale <= stale_next;
        end
    end

    assign back_push = beat_owed & ~stale_any & ~halted;
    assign back_data = read_data_in;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            unexpected_toggle <= 1'b0;
        end else if (hold) begin
            unexpected_toggle <= 1'b0;
        end else if (beat_unexpected) begin
            unexpected_toggle <= ~unexpected_toggle;
        end
    end

endmodule
