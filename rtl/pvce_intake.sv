// -----------------------------------------------------------------------------
// pvce_intake.sv    line intake, encoding and arrival queue
// -----------------------------------------------------------------------------

module pvce_intake (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // host beats
    input  logic        beat_valid,
    output logic        beat_ready,
    input  logic [63:0] beat_data,
    input  logic        beat_last,
    input  logic [31:0] beat_row,

    // line buffer port 0
    output logic        lb_wr_en,
    output logic [8:0]  lb_wr_addr,
    output logic [63:0] lb_wr_data,

    // parity store port 0
    output logic        ps_wr_en,
    output logic [7:0]  ps_wr_addr,
    output logic [31:0] ps_wr_data,

    // arrival queue head and slot release
    output logic        head_valid,
    output logic [5:0]  head_slot,
    input  logic        head_pop,
    input  logic        free_valid,
    input  logic [5:0]  free_slot,

    output logic [6:0]  lines_stored
);

    // lowest set bit, by groups of eight
    function automatic logic [5:0] lowest_set(input logic [63:0] map);
        logic [7:0] group_any;
        logic [2:0] group_low [8];
        logic [2:0] group;
        group_any = '0;
        group     = '0;
        for (int g = 0; g < 8; g++) begin
            group_any[g] = |map[8*g +: 8];
            group_low[g] = '0;
            for (int b = 7; b >= 0; b--) begin
                if (map[8*g + b]) begin
                    group_low[g] = 3'(b);
                end
            end
        end
        for (int g = 7; g >= 0; g--) begin
            if (group_any[g]) begin
                group = 3'(g);
            end
        end
        return {group, group_low[group]};
    endfunction

    // ------------------------------------------------------------------------
    // Slot allocation and beat pop
    // ------------------------------------------------------------------------

    logic [63:0] free_map;
    logic        spare_valid;
    logic [5:0]  spare_slot;
    logic        in_line;
    logic [5:0]  line_slot;
    logic [2:0]  pop_beat;
    logic        pop;
    logic        line_start;

    assign beat_ready = in_line | spare_valid;
    assign pop        = beat_valid & beat_ready;
    assign line_start = pop & ~in_line;

    // The spare slot trails the map by one cycle. Only the first beat of a
    // line takes it, and a line lasts eight beats, so it is always current.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_map    <= '1;
            spare_valid <= 1'b0;
            spare_slot  <= '0;
        end else begin
            free_map    <= (free_map & ~({63'd0, line_start} << spare_slot))
                         | ({63'd0, free_valid} << free_slot);
            spare_valid <= |free_map;
            spare_slot  <= lowest_set(free_map);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_line   <= 1'b0;
            line_slot <= '0;
            pop_beat  <= '0;
        end else if (pop) begin
            in_line  <= ~beat_last;
            pop_beat <= beat_last ? 3'd0 : pop_beat + 3'd1;
            if (line_start) begin
                line_slot <= spare_slot;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Beat stage, line buffer write and encoder
    // ------------------------------------------------------------------------

    logic        beat_held;
    logic        held_last;
    logic [2:0]  held_beat;
    logic [5:0]  held_slot;
    logic [63:0] held_data;
    logic [31:0] held_row;
    logic        parity_valid;
    logic [79:0] parity;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_held <= 1'b0;
        end else begin
            beat_held <= pop;
        end
    end

    always_ff @(posedge clk) begin
        held_last <= beat_last;
        held_beat <= pop_beat;
        held_slot <= in_line ? line_slot : spare_slot;
        held_data <= beat_data;
        held_row  <= beat_row;
    end

    assign lb_wr_en   = beat_held;
    assign lb_wr_addr = {held_slot, held_beat};
    assign lb_wr_data = held_data;

    pvce_bch_encoder u_encoder (
        .clk          (clk),
        .rst_n        (rst_n),
        .beat_valid   (beat_held),
        .beat_start   (held_beat == 3'd0),
        .beat_last    (held_last),
        .beat_data    (held_data),
        .parity_valid (parity_valid),
        .parity       (parity)
    );

    // ------------------------------------------------------------------------
    // Parity store writes
    // ------------------------------------------------------------------------

    // Words go out in the order w3, w0, w1, w2. The row goes first, while the
    // parity settles, and the upper parity words are held so that the next
    // line can start encoding at once.
    logic [47:0] parity_hold;
    logic        line_written;

    assign line_written = ps_wr_en & (ps_wr_addr[1:0] == 2'd2);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ps_wr_en <= 1'b0;
        end else if (beat_held && held_last) begin
            ps_wr_en <= 1'b1;
        end else if (line_written) begin
            ps_wr_en <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (beat_held && held_last) begin
            ps_wr_addr <= {held_slot, 2'd3};
            ps_wr_data <= held_row;
        end else if (parity_valid) begin
            ps_wr_addr[1:0] <= 2'd0;
            ps_wr_data      <= parity[31:0];
            parity_hold     <= parity[79:32];
        end else if (ps_wr_en && ps_wr_addr[1:0] == 2'd0) begin
            ps_wr_addr[1:0] <= 2'd1;
            ps_wr_data      <= parity_hold[31:0];
        end else if (ps_wr_en && ps_wr_addr[1:0] == 2'd1) begin
            ps_wr_addr[1:0] <= 2'd2;
            ps_wr_data      <= {16'h0, parity_hold[47:32]};
        end
    end

    // ------------------------------------------------------------------------
    // Arrival queue
    // ------------------------------------------------------------------------

    // At most 64 slots are in use, so the queue never overflows.
    logic [6:0] queue_wr;
    logic [6:0] queue_rd;
    logic [5:0] queue_slots [64];
    logic       head_take;

    assign head_valid = queue_wr != queue_rd;
    assign head_slot  = queue_slots[queue_rd[5:0]];
    assign head_take  = head_pop & head_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_wr <= '0;
            queue_rd <= '0;
        end else begin
            if (line_written) begin
                queue_wr <= queue_wr + 7'd1;
            end
            if (head_take) begin
                queue_rd <= queue_rd + 7'd1;
            end
        end
    end

    for (genvar i = 0; i < 64; i++) begin : g_queue
        logic       entry_clk;
        logic       entry_write;
        logic [5:0] entry;

        assign entry_write = line_written & (queue_wr[5:0] == i[5:0]);

        pvce_clock_gate u_gate (
            .clk         (clk),
            .enable      (entry_write),
            .test_enable (scan_en),
            .gclk        (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry <= ps_wr_addr[7:2];
        end

        assign queue_slots[i] = entry;
    end

    // ------------------------------------------------------------------------
    // Stored line count
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lines_stored <= '0;
        end else if (line_written && !free_valid) begin
            lines_stored <= lines_stored + 7'd1;
        end else if (free_valid && !line_written) begin
            lines_stored <= lines_stored - 7'd1;
        end
    end

endmodule
