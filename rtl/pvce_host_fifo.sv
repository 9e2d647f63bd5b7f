// -----------------------------------------------------------------------------
// pvce_host_fifo.sv    two-line host beat FIFO into core_clk
// -----------------------------------------------------------------------------

module pvce_host_fifo (
    input  logic        scan_en,

    // host side
    input  logic        host_clk,
    input  logic        host_rst_sync_n,
    input  logic        core_rst_host_n,
    input  logic        wr_valid,
    output logic        wr_ready,
    input  logic [31:0] wr_row,
    input  logic [63:0] wr_data,
    input  logic        wr_last,

    // core side
    input  logic        core_clk,
    input  logic        core_rst_n,
    output logic        beat_valid,
    input  logic        beat_ready,
    output logic [63:0] beat_data,
    output logic        beat_last,
    output logic [31:0] beat_row
);

    function automatic logic [1:0] to_bin(input logic [1:0] gray);
        return {gray[1], gray[1] ^ gray[0]};
    endfunction

    function automatic logic [1:0] gray_next(input logic [1:0] gray);
        logic [1:0] bin;
        bin = to_bin(gray) + 2'd1;
        return bin ^ (bin >> 1);
    endfunction

    // ------------------------------------------------------------------------
    // Host side
    // ------------------------------------------------------------------------

    // Line counts are in the core reset domain. A host reset restarts only
    // the beat position, so committed lines survive it.
    logic       host_side_rst_n;
    logic [1:0] wr_lines_gray;
    logic [1:0] wr_lines;
    logic [1:0] rd_lines_gray_at_wr;
    logic [1:0] rd_lines_at_wr;
    logic [1:0] lines_held_next;
    logic       host_up;
    logic [2:0] wr_beat;
    logic       dropping;
    logic       wr_slot;
    logic       accept;
    logic       beat_write;
    logic       commit;

    // core side counterparts
    logic [1:0] wr_lines_gray_at_rd;
    logic [1:0] wr_lines_at_rd;
    logic [1:0] rd_lines_gray;
    logic [1:0] rd_lines;
    logic [2:0] rd_beat;
    logic       pop;

    assign host_side_rst_n = host_rst_sync_n & core_rst_host_n;

    pvce_sync #(.WIDTH(2)) u_rd_lines_sync (
        .clk   (host_clk),
        .rst_n (core_rst_host_n),
        .d     (rd_lines_gray),
        .q     (rd_lines_gray_at_wr)
    );

    assign wr_lines        = to_bin(wr_lines_gray);
    assign rd_lines_at_wr  = to_bin(rd_lines_gray_at_wr);
    assign wr_slot         = wr_lines[0];
    assign accept          = wr_valid & wr_ready;
    assign beat_write      = accept & ~dropping;
    assign commit          = beat_write & wr_last & (wr_beat == 3'd7);
    assign lines_held_next = wr_lines + {1'b0, commit} - rd_lines_at_wr;

    // Only wr_ready, which gates every word and count write, falls at once
    // with the host reset. The beat position is cleared at clock edges until
    // the release, so a reset between edges can withhold a write but never
    // steer it to another word.
    always_ff @(posedge host_clk or negedge host_side_rst_n) begin
        if (!host_side_rst_n) begin
            host_up <= 1'b0;
        end else begin
            host_up <= 1'b1;
        end
    end

    // beat position and line acceptance
    always_ff @(posedge host_clk or negedge core_rst_host_n) begin
        if (!core_rst_host_n) begin
            wr_beat  <= '0;
            dropping <= 1'b0;
        end else if (!host_up) begin
            wr_beat  <= '0;
            dropping <= 1'b0;
        end else if (accept) begin
            if (wr_last) begin
                wr_beat  <= '0;
                dropping <= 1'b0;
            end else if (!dropping && wr_beat == 3'd7) begin
                wr_beat  <= '0;
                dropping <= 1'b1;
            end else if (!dropping) begin
                wr_beat  <= wr_beat + 3'd1;
            end
        end
    end

    always_ff @(posedge host_clk or negedge host_side_rst_n) begin
        if (!host_side_rst_n) begin
            wr_ready <= 1'b0;
        end else begin
            wr_ready <= lines_held_next != 2'd2;
        end
    end

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    logic [63:0] words [16];
    logic [31:0] rows  [2];

    for (genvar i = 0; i < 16; i++) begin : g_word
        logic word_clk;
        logic word_write;

        assign word_write = beat_write & (wr_slot == i[3]) & (wr_beat == i[2:0]);

        pvce_clock_gate u_gate (
            .clk         (host_clk),
            .enable      (word_write),
            .test_enable (scan_en),
            .gclk        (word_clk)
        );

        logic [63:0] word;

        always_ff @(posedge word_clk) begin
            word <= wr_data;
        end

        assign words[i] = word;

        // Each slot's bit of the Gray line count toggles on the clock of its
        // eighth word. A host reset at that edge therefore either writes the
        // word and commits the line or does neither, and one after it keeps
        // the line.
        if (i % 8 == 7) begin : g_commit
            logic committed;

            always_ff @(posedge word_clk or negedge core_rst_host_n) begin
                if (!core_rst_host_n) begin
                    committed <= 1'b0;
                end else if (wr_last) begin
                    committed <= ~committed;
                end
            end

            assign wr_lines_gray[i / 8] = committed;
        end
    end

    for (genvar i = 0; i < 2; i++) begin : g_row
        logic row_clk;
        logic row_write;

        assign row_write = beat_write & (wr_slot == i[0]) & (wr_beat == 3'd0);

        pvce_clock_gate u_gate (
            .clk         (host_clk),
            .enable      (row_write),
            .test_enable (scan_en),
            .gclk        (row_clk)
        );

        logic [31:0] row;

        always_ff @(posedge row_clk) begin
            row <= wr_row;
        end

        assign rows[i] = row;
    end

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------

    pvce_sync #(.WIDTH(2)) u_wr_lines_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (wr_lines_gray),
        .q     (wr_lines_gray_at_rd)
    );

    assign wr_lines_at_rd = to_bin(wr_lines_gray_at_rd);
    assign rd_lines       = to_bin(rd_lines_gray);
    assign beat_valid     = wr_lines_at_rd != rd_lines;
    assign beat_last      = rd_beat == 3'd7;
    assign beat_data      = words[{rd_lines[0], rd_beat}];
    assign beat_row       = rows[rd_lines[0]];
    assign pop            = beat_valid & beat_ready;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            rd_beat       <= '0;
            rd_lines_gray <= '0;
        end else if (pop) begin
            rd_beat <= rd_beat + 3'd1;
            if (beat_last) begin
                rd_lines_gray <= gray_next(rd_lines_gray);
            end
        end
    end

endmodule
