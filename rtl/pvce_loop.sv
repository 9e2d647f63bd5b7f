// -----------------------------------------------------------------------------
// pvce_loop.sv    program-and-verify loop of the core domain
// -----------------------------------------------------------------------------

module pvce_loop #(
    parameter int LINES = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // configuration
    input  logic        cfg_enable,
    input  logic [9:0]  cfg_budget,
    input  logic [3:0]  cfg_limit,
    input  logic [22:0] cfg_bank,

    // intake queue head and slot release
    input  logic        head_valid,
    input  logic [5:0]  head_slot,
    output logic        head_pop,
    output logic        free_valid,
    output logic [5:0]  free_slot,

    // line buffer, parity store and pointer table read ports
    output logic        lb_rd_en,
    output logic [8:0]  lb_rd_addr,
    input  logic [63:0] lb_rd_data,
    output logic        ps_rd_en,
    output logic [7:0]  ps_rd_addr,
    input  logic [31:0] ps_rd_data,
    output logic        ptr_rd_en,
    output logic [8:0]  ptr_rd_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [95:0] ptr_rd_data,
    /* verilator lint_on UNUSEDSIGNAL */

    // pointer table write
    output logic        remap_valid,
    output logic [8:0]  remap_row,
    output logic [95:0] remap_data,

    // media link
    input  logic        link_up,
    output logic        cmd_valid,
    input  logic        cmd_ready,
    output logic [1:0]  cmd_op,
    output logic [31:0] cmd_row,
    output logic        wr_valid,
    input  logic        wr_ready,
    output logic [63:0] wr_data,
    output logic [63:0] wr_mask,
    input  logic        rd_valid,
    output logic        rd_ready,
    input  logic [63:0] rd_data,

    // responses and fail log
    output logic        rsp_push_valid,
    input  logic        rsp_push_ready,
    output logic [31:0] rsp_push_row,
    output logic [1:0]  rsp_push_status,
    output logic        fail_valid,
    output logic [31:0] fail_row,
    output logic [79:0] fail_syndromes,

    // status
    output logic        loop_empty,
    output logic        bank_miss,
    output logic        retire_done,
    output logic        retire_remapped,
    output logic        retire_failed
);

    localparam int SW = (LINES > 1) ? $clog2(LINES) : 1;

    localparam logic [1:0] OP_PROGRAM = 2'd1;
    localparam logic [1:0] OP_READ    = 2'd2;

    // The readback FIFO holds 32 beats and every READ owes 10 of them.
    localparam logic [5:0] READ_BEATS  = 6'd10;
    localparam logic [5:0] CREDIT_MAX  = 6'd22;

    // ------------------------------------------------------------------------
    // Slot signals
    // ------------------------------------------------------------------------

    logic [LINES-1:0]        slot_admit;
    logic [LINES-1:0]        slot_pointer_load;
    logic [LINES-1:0]        slot_prog_pushed;
    logic [LINES-1:0]        slot_read_pushed;
    logic [LINES-1:0]        slot_verify_done;
    logic [LINES-1:0]        slot_remap_done;
    logic [LINES-1:0]        slot_residual_write;
    logic [LINES-1:0]        slot_retire_ack;

    logic [LINES-1:0]        slot_active;
    logic [LINES-1:0]        slot_busy;
    logic [LINES-1:0]        slot_prog_req;
    logic [LINES-1:0]        slot_read_req;
    logic [LINES-1:0]        slot_retire_req;
    logic [LINES-1:0][1:0]   slot_retire_status;
    logic [LINES-1:0]        slot_remap_req;
    logic [LINES-1:0]        slot_remap_accept;
    logic [LINES-1:0][7:0]   slot_spare_value;
    logic [LINES-1:0]        slot_fail;
    logic [LINES-1:0][31:0]  slot_row;
    logic [LINES-1:0][5:0]   slot_buffer;
    logic [LINES-1:0][87:0]  slot_pointers;
    logic [LINES-1:0][7:0]   slot_code_valid;
    logic [LINES-1:0][79:0]  slot_cells;
    logic [LINES-1:0]        slot_prog_ready;
    logic [LINES-1:0]        slot_spare_only;
    logic [LINES-1:0][7:0]   slot_spare_data;
    logic [LINES-1:0][7:0]   slot_spare_mask;
    logic [LINES-1:0][591:0] slot_residual;

    // compare and count
    logic          cmp_valid;
    logic          cmp_pop;
    logic [63:0]   cmp_target;
    logic [SW-1:0] cmp_slot;
    logic [3:0]    cmp_beat;
    logic [7:0]    cmp_hit;
    logic [47:0]   cmp_pos;
    logic          residual_write;
    logic [SW-1:0] residual_slot;
    logic [3:0]    residual_beat;
    logic [63:0]   residual_data;
    logic          verify_done;
    logic [SW-1:0] verify_slot;
    logic [9:0]    verify_count;
    logic          verify_in_budget;
    logic [7:0]    spare_value;
    logic [7:0]    spare_diff;
    logic [7:0]    spare_target;
    logic [79:0]   syndromes;

    // program beats
    logic          prog_valid;
    logic          prog_pop;
    logic [63:0]   prog_target;
    logic [SW-1:0] prog_slot;
    logic [3:0]    prog_beat;
    logic [7:0]    prog_hit;
    logic [47:0]   prog_pos;

    // remap
    logic          remap_start;
    logic          remap_busy;
    logic [SW-1:0] remap_slot;
    logic          target_read;
    logic          target_read_lb;
    logic [8:0]    target_lb_addr;
    logic [7:0]    target_ps_addr;
    logic [SW-1:0] done_slot;
    logic [87:0]   done_pointers;
    logic [7:0]    done_spare_data;
    logic [7:0]    done_spare_mask;

    // ------------------------------------------------------------------------
    // Admission
    // ------------------------------------------------------------------------

    logic          adm_req;
    logic          adm_grant;
    logic          adm_pending;
    logic          adm_row_valid;
    logic [31:0]   adm_row;
    logic          head_known;
    logic [31:0]   head_row;
    logic          bank_match;
    logic          row_held;
    logic          slot_free;
    logic [SW-1:0] alloc_slot;
    logic          admit;
    logic          admit_q;
    logic [SW-1:0] admit_slot_q;
    logic          pointer_read_1;
    logic          pointer_read_2;
    logic [SW-1:0] pointer_slot_1;
    logic [SW-1:0] pointer_slot_2;

    // The queue head's row comes from parity word 3 of its buffer slot.
    assign adm_req = head_valid & ~head_known & ~adm_pending & ~admit_q;

    assign bank_match = (head_row[31:9] == cfg_bank);

    always_comb begin
        row_held   = 1'b0;
        slot_free  = 1'b0;
        alloc_slot = '0;
        for (int i = LINES - 1; i >= 0; i--) begin
            if (slot_active[i] & (slot_row[i] == head_row)) begin
                row_held = 1'b1;
            end
            if (~slot_active[i]) begin
                slot_free  = 1'b1;
                alloc_slot = SW'(i);
            end
        end
    end

    assign admit = head_known & cfg_enable & bank_match & ~row_held & slot_free;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            adm_pending    <= 1'b0;
            head_known     <= 1'b0;
            admit_q        <= 1'b0;
            admit_slot_q   <= '0;
            pointer_read_1 <= 1'b0;
            pointer_read_2 <= 1'b0;
            pointer_slot_1 <= '0;
            pointer_slot_2 <= '0;
            bank_miss      <= 1'b0;
        end else begin
            if (adm_grant) begin
                adm_pending <= 1'b1;
            end else if (adm_row_valid) begin
                adm_pending <= 1'b0;
            end
            if (adm_row_valid) begin
                head_known <= 1'b1;
            end else if (admit) begin
                head_known <= 1'b0;
            end
            admit_q        <= admit;
            admit_slot_q   <= alloc_slot;
            pointer_read_1 <= admit_q;
            pointer_slot_1 <= admit_slot_q;
            pointer_read_2 <= pointer_read_1;
            pointer_slot_2 <= pointer_slot_1;
            bank_miss      <= head_known & ~bank_match;
        end
    end

    always_ff @(posedge clk) begin
        if (adm_row_valid) begin
            head_row <= adm_row;
        end
    end

    assign head_pop    = admit_q;
    assign ptr_rd_en   = admit_q;
    assign ptr_rd_addr = head_row[8:0];

    always_comb begin
        for (int i = 0; i < LINES; i++) begin
            slot_admit[i]        = admit & (alloc_slot == SW'(i));
            slot_pointer_load[i] = pointer_read_2 & (pointer_slot_2 == SW'(i));
        end
    end

    // ------------------------------------------------------------------------
    // Command arbitration: PROGRAM before READ, lowest slot first
    // ------------------------------------------------------------------------

    logic          any_prog;
    logic          read_allowed;
    logic          any_read;
    logic [SW-1:0] prog_grant;
    logic [SW-1:0] read_grant;
    logic [SW-1:0] cmd_slot;
    logic          cmd_push;
    logic [5:0]    credit;
    logic          read_open;

    always_comb begin
        prog_grant = '0;
        read_grant = '0;
        for (int i = LINES - 1; i >= 0; i--) begin
            if (slot_prog_req[i]) begin
                prog_grant = SW'(i);
            end
            if (slot_read_req[i]) begin
                read_grant = SW'(i);
            end
        end
    end

    // A READ waits for every PROGRAM, so the READs of an iteration stay together.
    assign any_prog     = |slot_prog_req;
    assign any_read     = |slot_read_req;
    assign read_allowed = ~any_prog & any_read & (credit <= CREDIT_MAX);

    assign cmd_valid = link_up & (any_prog | read_allowed);
    assign cmd_slot  = any_prog ? prog_grant : read_grant;
    assign cmd_op    = any_prog ? OP_PROGRAM : OP_READ;
    assign cmd_row   = slot_row[cmd_slot];
    assign cmd_push  = cmd_valid & cmd_ready;

    always_comb begin
        for (int i = 0; i < LINES; i++) begin
            slot_prog_pushed[i] = cmd_push & any_prog & (prog_grant == SW'(i));
            slot_read_pushed[i] = cmd_push & ~any_prog & (read_grant == SW'(i));
        end
    end

    // readback credit
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit <= '0;
        end else if (~link_up) begin
            credit <= '0;
        end else begin
            credit <= credit + ((cmd_push & ~any_prog) ? READ_BEATS : 6'd0) - 6'(cmp_pop);
        end
    end

    // last command pushed was a READ
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_open <= 1'b0;
        end else if (cmd_push) begin
            read_open <= ~any_prog;
        end
    end

    // ------------------------------------------------------------------------
    // Slots
    // ------------------------------------------------------------------------

    always_comb begin
        for (int i = 0; i < LINES; i++) begin
            slot_verify_done[i]    = verify_done & (verify_slot == SW'(i));
            slot_remap_done[i]     = remap_valid & (done_slot == SW'(i));
            slot_residual_write[i] = residual_write & (residual_slot == SW'(i));
        end
    end

    for (genvar i = 0; i < LINES; i++) begin : g_slot
        pvce_loop_slot #(
            .LINES (LINES),
            .INDEX (i)
        ) u_slot (
            .clk                 (clk),
            .rst_n               (rst_n),
            .scan_en             (scan_en),
            .link_up             (link_up),
            .cfg_limit           (cfg_limit),
            .admit               (slot_admit[i]),
            .admit_buffer        (head_slot),
            .admit_row           (head_row),
            .pointer_load        (slot_pointer_load[i]),
            .pointer_data        (ptr_rd_data[87:0]),
            .prog_pushed         (slot_prog_pushed[i]),
            .read_pushed         (slot_read_pushed[i]),
            .busy_all            (slot_busy),
            .read_open           (read_open),
            .verify_done         (slot_verify_done[i]),
            .verify_count        (verify_count),
            .verify_in_budget    (verify_in_budget),
            .verify_spare_diff   (spare_diff),
            .verify_spare_target (spare_target),
            .verify_spare_value  (spare_value),
            .remap_done          (slot_remap_done[i]),
            .remap_pointers      (done_pointers),
            .remap_spare_data    (done_spare_data),
            .remap_spare_mask    (done_spare_mask),
            .residual_write      (slot_residual_write[i]),
            .residual_beat       (residual_beat),
            .residual_data       (residual_data),
            .retire_ack          (slot_retire_ack[i]),
            .active              (slot_active[i]),
            .busy                (slot_busy[i]),
            .prog_req            (slot_prog_req[i]),
            .read_req            (slot_read_req[i]),
            .retire_req          (slot_retire_req[i]),
            .retire_status       (slot_retire_status[i]),
            .remap_req           (slot_remap_req[i]),
            .remap_accept        (slot_remap_accept[i]),
            .fail_pulse          (slot_fail[i]),
            .row                 (slot_row[i]),
            .buffer              (slot_buffer[i]),
            .pointers            (slot_pointers[i]),
            .code_valid          (slot_code_valid[i]),
            .cells               (slot_cells[i]),
            .prog_ready          (slot_prog_ready[i]),
            .prog_spare_only     (slot_spare_only[i]),
            .prog_spare_data     (slot_spare_data[i]),
            .prog_spare_mask     (slot_spare_mask[i]),
            .spare_value         (slot_spare_value[i]),
            .residual            (slot_residual[i])
        );
    end

    assign loop_empty = ~|slot_active;

    // ------------------------------------------------------------------------
    // Target fetch
    // ------------------------------------------------------------------------

    pvce_fetch #(.LINES(LINES)) u_fetch (
        .clk             (clk),
        .rst_n           (rst_n),
        .flush           (~link_up),
        .slot_buffer     (slot_buffer),
        .slot_code_valid (slot_code_valid),
        .slot_cells      (slot_cells),
        .slot_prog_ready (slot_prog_ready),
        .adm_req         (adm_req),
        .adm_buffer      (head_slot),
        .adm_grant       (adm_grant),
        .adm_row_valid   (adm_row_valid),
        .adm_row         (adm_row),
        .cmp_push        (cmd_push & ~any_prog),
        .prog_push       (cmd_push & any_prog),
        .push_slot       (cmd_slot),
        .cmp_valid       (cmp_valid),
        .cmp_pop         (cmp_pop),
        .cmp_target      (cmp_target),
        .cmp_slot        (cmp_slot),
        .cmp_beat        (cmp_beat),
        .cmp_hit         (cmp_hit),
        .cmp_pos         (cmp_pos),
        .prog_valid      (prog_valid),
        .prog_pop        (prog_pop),
        .prog_target     (prog_target),
        .prog_slot       (prog_slot),
        .prog_beat       (prog_beat),
        .prog_hit        (prog_hit),
        .prog_pos        (prog_pos),
        .bit_read        (target_read),
        .bit_read_lb     (target_read_lb),
        .bit_lb_addr     (target_lb_addr),
        .bit_ps_addr     (target_ps_addr),
        .lb_rd_en        (lb_rd_en),
        .lb_rd_addr      (lb_rd_addr),
        .lb_rd_data      (lb_rd_data),
        .ps_rd_en        (ps_rd_en),
        .ps_rd_addr      (ps_rd_addr),
        .ps_rd_data      (ps_rd_data)
    );

    // ------------------------------------------------------------------------
    // Compare and count
    // ------------------------------------------------------------------------

    pvce_ccs #(.LINES(LINES)) u_ccs (
        .clk              (clk),
        .rst_n            (rst_n),
        .link_up          (link_up),
        .cfg_budget       (cfg_budget),
        .rd_valid         (rd_valid),
        .rd_ready         (rd_ready),
        .rd_data          (rd_data),
        .cmp_valid        (cmp_valid),
        .cmp_pop          (cmp_pop),
        .cmp_target       (cmp_target),
        .cmp_slot         (cmp_slot),
        .cmp_beat         (cmp_beat),
        .cmp_hit          (cmp_hit),
        .cmp_pos          (cmp_pos),
        .residual_write   (residual_write),
        .residual_slot    (residual_slot),
        .residual_beat    (residual_beat),
        .residual_data    (residual_data),
        .verify_done      (verify_done),
        .verify_slot      (verify_slot),
        .verify_count     (verify_count),
        .verify_in_budget (verify_in_budget),
        .spare_value      (spare_value),
        .spare_diff       (spare_diff),
        .spare_target     (spare_target),
        .syndromes        (syndromes)
    );

    // ------------------------------------------------------------------------
    // PROGRAM beats
    // ------------------------------------------------------------------------

    pvce_pulse_builder #(.LINES(LINES)) u_pulse_builder (
        .clk             (clk),
        .rst_n           (rst_n),
        .link_up         (link_up),
        .prog_valid      (prog_valid),
        .prog_pop        (prog_pop),
        .prog_target     (prog_target),
        .prog_slot       (prog_slot),
        .prog_beat       (prog_beat),
        .prog_hit        (prog_hit),
        .prog_pos        (prog_pos),
        .slot_residual   (slot_residual),
        .slot_spare_only (slot_spare_only),
        .slot_spare_data (slot_spare_data),
        .slot_spare_mask (slot_spare_mask),
        .wr_valid        (wr_valid),
        .wr_ready        (wr_ready),
        .wr_data         (wr_data),
        .wr_mask         (wr_mask)
    );

    // ------------------------------------------------------------------------
    // Remap
    // ------------------------------------------------------------------------

    // One slot at a time, lowest first, and a waiting slot keeps its request.
    always_comb begin
        remap_slot = '0;
        for (int i = LINES - 1; i >= 0; i--) begin
            if (slot_remap_req[i]) begin
                remap_slot = SW'(i);
            end
        end
    end

    assign remap_start = |slot_remap_req & ~remap_busy;

    always_comb begin
        for (int i = 0; i < LINES; i++) begin
            slot_remap_accept[i] = remap_start & (remap_slot == SW'(i));
        end
    end

    pvce_remap #(.LINES(LINES)) u_remap (
        .clk                (clk),
        .rst_n              (rst_n),
        .start              (remap_start),
        .start_slot         (remap_slot),
        .start_row          (slot_row[remap_slot][8:0]),
        .start_pointers     (slot_pointers[remap_slot]),
        .start_spare_value  (slot_spare_value[remap_slot]),
        .start_spare_diff   (slot_spare_mask[remap_slot]),
        .start_spare_target (slot_spare_data[remap_slot]),
        .busy               (remap_busy),
        .residual           (slot_residual[done_slot]),
        .buffer             (slot_buffer[done_slot]),
        .target_read        (target_read),
        .target_read_lb     (target_read_lb),
        .target_lb_addr     (target_lb_addr),
        .target_ps_addr     (target_ps_addr),
        .lb_rd_data         (lb_rd_data),
        .ps_rd_data         (ps_rd_data),
        .remap_valid        (remap_valid),
        .remap_row          (remap_row),
        .remap_data         (remap_data),
        .done_slot          (done_slot),
        .done_pointers      (done_pointers),
        .done_spare_data    (done_spare_data),
        .done_spare_mask    (done_spare_mask)
    );

    // ------------------------------------------------------------------------
    // Retire and fail log
    // ------------------------------------------------------------------------

    logic [SW-1:0] retire_slot;
    logic [SW-1:0] fail_slot;

    always_comb begin
        retire_slot = '0;
        fail_slot   = '0;
        for (int i = LINES - 1; i >= 0; i--) begin
            if (slot_retire_req[i]) begin
                retire_slot = SW'(i);
            end
            if (slot_fail[i]) begin
                fail_slot = SW'(i);
            end
        end
    end

    assign rsp_push_valid  = |slot_retire_req;
    assign rsp_push_row    = slot_row[retire_slot];
    assign rsp_push_status = slot_retire_status[retire_slot];

    always_comb begin
        for (int i = 0; i < LINES; i++) begin
            slot_retire_ack[i] = rsp_push_valid & rsp_push_ready & (retire_slot == SW'(i));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_valid      <= 1'b0;
            retire_done     <= 1'b0;
            retire_remapped <= 1'b0;
            retire_failed   <= 1'b0;
        end else begin
            free_valid      <= rsp_push_valid & rsp_push_ready;
            retire_done     <= rsp_push_valid & rsp_push_ready & (rsp_push_status == 2'd0);
            retire_remapped <= rsp_push_valid & rsp_push_ready & (rsp_push_status == 2'd1);
            retire_failed   <= rsp_push_valid & rsp_push_ready & (rsp_push_status == 2'd2);
        end
    end

    always_ff @(posedge clk) begin
        if (rsp_push_valid & rsp_push_ready) begin
            free_slot <= slot_buffer[retire_slot];
        end
    end

    assign fail_valid     = |slot_fail;
    assign fail_row       = slot_row[fail_slot];
    assign fail_syndromes = syndromes;

endmodule
