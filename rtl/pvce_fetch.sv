// -----------------------------------------------------------------------------
// pvce_fetch.sv    target row fetch and pointer predecode
// -----------------------------------------------------------------------------

module pvce_fetch #(
    parameter int LINES = 2,
    localparam int SW = (LINES > 1) ? $clog2(LINES) : 1
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   flush,

    // slot attributes
    input  logic [LINES-1:0][5:0]  slot_buffer,
    input  logic [LINES-1:0][7:0]  slot_code_valid,
    input  logic [LINES-1:0][79:0] slot_cells,
    input  logic [LINES-1:0]       slot_prog_ready,

    // admission row read
    input  logic                   adm_req,
    input  logic [5:0]             adm_buffer,
    output logic                   adm_grant,
    output logic                   adm_row_valid,
    output logic [31:0]            adm_row,

    // streams, one per command pushed
    input  logic                   cmp_push,
    input  logic                   prog_push,
    input  logic [SW-1:0]          push_slot,

    // compare target head
    output logic                   cmp_valid,
    input  logic                   cmp_pop,
    output logic [63:0]            cmp_target,
    output logic [SW-1:0]          cmp_slot,
    output logic [3:0]             cmp_beat,
    output logic [7:0]             cmp_hit,
    output logic [47:0]            cmp_pos,

    // program target head
    output logic                   prog_valid,
    input  logic                   prog_pop,
    output logic [63:0]            prog_target,
    output logic [SW-1:0]          prog_slot,
    output logic [3:0]             prog_beat,
    output logic [7:0]             prog_hit,
    output logic [47:0]            prog_pos,

    // target bit reads of the remap engine, first in line
    input  logic                   bit_read,
    input  logic                   bit_read_lb,
    input  logic [8:0]             bit_lb_addr,
    input  logic [7:0]             bit_ps_addr,

    // SRAM read ports
    output logic                   lb_rd_en,
    output logic [8:0]             lb_rd_addr,
    input  logic [63:0]            lb_rd_data,
    output logic                   ps_rd_en,
    output logic [7:0]             ps_rd_addr,
    input  logic [31:0]            ps_rd_data
);

    localparam int BUFFER_DEPTH = 4;
    localparam int ENTRY        = 64 + SW + 4;

    // ------------------------------------------------------------------------
    // Stream queues
    // ------------------------------------------------------------------------

    logic          cq_valid;
    logic [SW-1:0] cq_head;
    logic          cq_pop;
    logic          pq_valid;
    logic [SW-1:0] pq_head;
    logic          pq_pop;

    // stream queue levels are not needed
    /* verilator lint_off PINCONNECTEMPTY */
    pvce_loop_queue #(.WIDTH(SW), .DEPTH(LINES)) u_cmp_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .flush     (flush),
        .push      (cmp_push),
        .push_data (push_slot),
        .pop       (cq_pop),
        .valid     (cq_valid),
        .head      (cq_head),
        .level     ()
    );

    pvce_loop_queue #(.WIDTH(SW), .DEPTH(LINES)) u_prog_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .flush     (flush),
        .push      (prog_push),
        .push_data (push_slot),
        .pop       (pq_pop),
        .valid     (pq_valid),
        .head      (pq_head),
        .level     ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ------------------------------------------------------------------------
    // Issue
    // ------------------------------------------------------------------------

    logic [3:0]    cmp_next_beat;
    logic [3:0]    prog_next_beat;
    logic [2:0]    cmp_level;
    logic [2:0]    prog_level;
    logic [2:0]    cmp_credit;
    logic [2:0]    prog_credit;
    logic          cmp_ready;
    logic          prog_ready;
    logic          grant_cmp;
    logic          grant_prog;
    logic          step;
    logic [SW-1:0] step_slot;
    logic [3:0]    step_beat;
    logic [5:0]    step_buffer;
    logic [1:0]    step_word;

    logic          f1_adm;
    logic          f1_prog;
    logic          f1_cmp;
    logic [SW-1:0] f1_slot;
    logic [3:0]    f1_beat;
    logic          f2_adm;
    logic          f2_prog;
    logic          f2_cmp;
    logic [SW-1:0] f2_slot;
    logic [3:0]    f2_beat;

    // Entries in the buffer plus reads in flight, so no returning beat is lost.
    assign cmp_credit  = cmp_level + 3'(f1_cmp) + 3'(f2_cmp);
    assign prog_credit = prog_level + 3'(f1_prog) + 3'(f2_prog);

    assign cmp_ready  = cq_valid & (cmp_credit < 3'(BUFFER_DEPTH)) & ~flush;
    assign prog_ready = pq_valid & slot_prog_ready[pq_head] & (prog_credit < 3'(BUFFER_DEPTH)) & ~flush;

    // remap target bits, admission, program beats, compare targets
    assign adm_grant  = adm_req & ~bit_read;
    assign grant_prog = ~bit_read & ~adm_req & prog_ready;
    assign grant_cmp  = ~bit_read & ~adm_req & ~prog_ready & cmp_ready;
    assign step       = grant_prog | grant_cmp;

    assign step_slot   = grant_prog ? pq_head : cq_head;
    assign step_beat   = grant_prog ? prog_next_beat : cmp_next_beat;
    assign step_buffer = slot_buffer[step_slot];
    assign step_word   = 2'(step_beat - 4'd7);

    assign lb_rd_en   = (bit_read & bit_read_lb) | (step & (step_beat <= 4'd7));
    assign lb_rd_addr = bit_read ? bit_lb_addr : {step_buffer, step_beat[2:0]};
    assign ps_rd_en   = (bit_read & ~bit_read_lb) | adm_grant | (step & (step_beat >= 4'd7));
    assign ps_rd_addr = bit_read ? bit_ps_addr : adm_grant ? {adm_buffer, 2'd3} : {step_buffer, step_word};

    assign cq_pop = grant_cmp & (cmp_next_beat == 4'd9);
    assign pq_pop = grant_prog & (prog_next_beat == 4'd9);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmp_next_beat  <= '0;
            prog_next_beat <= '0;
        end else if (flush) begin
            cmp_next_beat  <= '0;
            prog_next_beat <= '0;
        end else begin
            if (grant_cmp) begin
                cmp_next_beat <= cq_pop ? 4'd0 : cmp_next_beat + 4'd1;
            end
            if (grant_prog) begin
                prog_next_beat <= pq_pop ? 4'd0 : prog_next_beat + 4'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read pipeline
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            f1_adm  <= 1'b0;
            f1_prog <= 1'b0;
            f1_cmp  <= 1'b0;
            f1_slot <= '0;
            f1_beat <= '0;
            f2_adm  <= 1'b0;
            f2_prog <= 1'b0;
            f2_cmp  <= 1'b0;
            f2_slot <= '0;
            f2_beat <= '0;
        end else begin
            f1_adm  <= adm_grant;
            f1_prog <= grant_prog;
            f1_cmp  <= grant_cmp;
            f1_slot <= step_slot;
            f1_beat <= step_beat;
            f2_adm  <= f1_adm;
            f2_prog <= f1_prog & ~flush;
            f2_cmp  <= f1_cmp & ~flush;
            f2_slot <= f1_slot;
            f2_beat <= f1_beat;
        end
    end

    assign adm_row_valid = f2_adm;
    assign adm_row       = ps_rd_data;

    // ------------------------------------------------------------------------
    // Row beat assembly
    // ------------------------------------------------------------------------

    // Each stream keeps its own carry bytes because the two streams interleave.
    logic [7:0]  prog_top;
    logic [31:0] prog_w0;
    logic [7:0]  prog_w1;
    logic [7:0]  cmp_top;
    logic [31:0] cmp_w0;
    logic [7:0]  cmp_w1;
    logic [7:0]  hold_top;
    logic [31:0] hold_w0;
    logic [7:0]  hold_w1;
    logic [63:0] row_beat;

    assign hold_top = f2_prog ? prog_top : cmp_top;
    assign hold_w0  = f2_prog ? prog_w0 : cmp_w0;
    assign hold_w1  = f2_prog ? prog_w1 : cmp_w1;

    always_comb begin
        case (f2_beat)
            4'd0:    row_beat = {lb_rd_data[55:0], 8'h00};
            4'd8:    row_beat = {ps_rd_data[23:0], hold_w0, hold_top};
            4'd9:    row_beat = {40'h0, ps_rd_data[15:0], hold_w1};
            default: row_beat = {lb_rd_data[55:0], hold_top};
        endcase
    end

    always_ff @(posedge clk) begin
        if (f2_prog & (f2_beat <= 4'd7)) begin
            prog_top <= lb_rd_data[63:56];
        end
        if (f2_prog & (f2_beat == 4'd7)) begin
            prog_w0 <= ps_rd_data;
        end
        if (f2_prog & (f2_beat == 4'd8)) begin
            prog_w1 <= ps_rd_data[31:24];
        end
        if (f2_cmp & (f2_beat <= 4'd7)) begin
            cmp_top <= lb_rd_data[63:56];
        end
        if (f2_cmp & (f2_beat == 4'd7)) begin
            cmp_w0 <= ps_rd_data;
        end
        if (f2_cmp & (f2_beat == 4'd8)) begin
            cmp_w1 <= ps_rd_data[31:24];
        end
    end

    // ------------------------------------------------------------------------
    // Target buffers
    // ------------------------------------------------------------------------

    logic [ENTRY-1:0] cmp_head;
    logic [ENTRY-1:0] prog_head;

    pvce_loop_queue #(.WIDTH(ENTRY), .DEPTH(BUFFER_DEPTH)) u_cmp_buffer (
        .clk       (clk),
        .rst_n     (rst_n),
        .flush     (flush),
        .push      (f2_cmp),
        .push_data ({row_beat, f2_slot, f2_beat}),
        .pop       (cmp_pop),
        .valid     (cmp_valid),
        .head      (cmp_head),
        .level     (cmp_level)
    );

    pvce_loop_queue #(.WIDTH(ENTRY), .DEPTH(BUFFER_DEPTH)) u_prog_buffer (
        .clk       (clk),
        .rst_n     (rst_n),
        .flush     (flush),
        .push      (f2_prog),
        .push_data ({row_beat, f2_slot, f2_beat}),
        .pop       (prog_pop),
        .valid     (prog_valid),
        .head      (prog_head),
        .level     (prog_level)
    );

    assign {cmp_target, cmp_slot, cmp_beat}    = cmp_head;
    assign {prog_target, prog_slot, prog_beat} = prog_head;

    // ------------------------------------------------------------------------
    // Pointer predecode of both heads
    // ------------------------------------------------------------------------

    function automatic logic [55:0] predecode(input logic [7:0] code_valid, input logic [79:0] cells,
                                              input logic [3:0] beat);
        logic [7:0]  hit;
        logic [47:0] pos;
        for (int k = 0; k < 8; k++) begin
            hit[k]        = code_valid[k] & (cells[10*k+6 +: 4] == beat);
            pos[6*k +: 6] = cells[10*k +: 6];
        end
        return {hit, pos};
    endfunction

    assign {cmp_hit, cmp_pos}   = predecode(slot_code_valid[cmp_slot], slot_cells[cmp_slot], cmp_beat);
    assign {prog_hit, prog_pos} = predecode(slot_code_valid[prog_slot], slot_cells[prog_slot], prog_beat);

endmodule
