// -----------------------------------------------------------------------------
// pvce_media_reset_tb.sv    media FIFO halves under media and core resets
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module pvce_media_reset_tb;

    // =========================================================================
    // Settings
    // =========================================================================

    localparam real CORE_PERIOD  = 12.0;
    localparam real MEDIA_PERIOD = 20.0;
    localparam real MEDIA_MIN    = 200.0;
    localparam real CORE_MIN     = 400.0;
    localparam real RESUME_LIMIT = 20000.0;

    localparam int         BEATS      = 10;
    localparam int         BACK_DEPTH = 32;
    localparam logic [1:0] OP_PROGRAM = 2'd1;
    localparam logic [1:0] OP_READ    = 2'd2;

    string       inject;
    int unsigned seed;
    int unsigned random_seed;
    int          errors;
    int          max_errors;
    int          program_beats;
    int          zero_beats;
    int          read_beats;
    int          old_commands;
    int          pin_beats;
    int          pin_commands;
    int          loop_changes;
    int          checks;

    function automatic int unsigned random_below(input int unsigned limit);
        return $urandom % limit;
    endfunction

    function automatic real random_phase();
        return real'($urandom % 60000) / 1000.0;
    endfunction

    task automatic fail(input string message);
        errors++;
        $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
        if (errors >= max_errors) begin
            $display("BENCH FAIL: stopped after %0d errors", errors);
            $finish;
        end
    endtask

    // =========================================================================
    // Clocks
    // =========================================================================

    // A stopped clock finishes its high phase and stays low.
    logic core_clk  = 1'b0;
    logic media_clk = 1'b0;
    bit   core_run  = 1'b1;
    bit   media_run = 1'b1;

    initial forever begin
        #(CORE_PERIOD / 2.0);
        if (core_run || core_clk)
            core_clk = ~core_clk;
    end

    initial begin
        #0.4;
        forever begin
            #(MEDIA_PERIOD / 2.0);
            if (media_run || media_clk)
                media_clk = ~media_clk;
        end
    end

    // =========================================================================
    // Design
    // =========================================================================

    // Levels set by the sequence, copied to the pins by module-level processes
    logic core_rst_n  = 1'b0;
    logic media_rst_n = 1'b0;
    logic scan_mode   = 1'b0;
    logic pin_core_rst_n  = 1'b0;
    logic pin_media_rst_n = 1'b0;
    logic pin_scan_mode   = 1'b0;

    // The copies are nonblocking, so a pin that moves in the time step of a
    // clock edge acts after that edge, for the design and the checks alike.
    always @(posedge core_rst_n or negedge core_rst_n) pin_core_rst_n <= core_rst_n;
    always @(posedge media_rst_n or negedge media_rst_n) pin_media_rst_n <= media_rst_n;
    always @(posedge scan_mode or negedge scan_mode) pin_scan_mode <= scan_mode;

    logic [3:0]  region_rst_n;

    logic        cmd_valid = 1'b0;
    logic [1:0]  cmd_op    = '0;
    logic [31:0] cmd_row   = '0;
    logic        wr_valid  = 1'b0;
    logic [63:0] wr_data   = '0;
    logic [63:0] wr_mask   = '0;
    logic        rd_ready  = 1'b1;
    wire         cmd_ready;
    wire         wr_ready;
    wire         rd_valid;
    wire  [63:0] rd_data;
    wire         link_up;
    wire         rd_unexpected;

    logic        media_cmd_ready = 1'b0;
    logic        media_wr_ready  = 1'b0;
    logic        media_rd_valid  = 1'b0;
    logic [63:0] media_rd_data   = '0;
    wire         media_cmd_valid;
    wire  [1:0]  media_cmd_op;
    wire  [31:0] media_cmd_row;
    wire         media_wr_valid;
    wire  [63:0] media_wr_data;
    wire  [63:0] media_wr_mask;

    pvce_core_reset u_core_reset (
        .core_clk     (core_clk),
        .core_rst_n   (pin_core_rst_n),
        .scan_mode    (pin_scan_mode),
        .region_rst_n (region_rst_n)
    );

    pvce_media_link #(.LINES(2)) dut (
        .core_clk          (core_clk),
        .media_clk         (media_clk),
        .media_rst_n       (pin_media_rst_n),
        .core_rst_n        (pin_core_rst_n),
        .core_region_rst_n (region_rst_n[2]),
        .scan_mode         (pin_scan_mode),
        .scan_en           (1'b0),
        .cmd_valid         (cmd_valid),
        .cmd_ready         (cmd_ready),
        .cmd_op            (cmd_op),
        .cmd_row           (cmd_row),
        .wr_valid          (wr_valid),
        .wr_ready          (wr_ready),
        .wr_data           (wr_data),
        .wr_mask           (wr_mask),
        .rd_valid          (rd_valid),
        .rd_ready          (rd_ready),
        .rd_data           (rd_data),
        .link_up           (link_up),
        .rd_unexpected     (rd_unexpected),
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

    // media reset as seen by the core half
    wire core_live  = dut.core_live;
    wire core_clear = dut.core_clear;

    // =========================================================================
    // Beat contents
    // =========================================================================

    function automatic logic [63:0] program_data(input int unsigned id, input int beat);
        return {id, 32'(beat)};
    endfunction

    function automatic logic [63:0] program_mask(input int unsigned id, input int beat);
        return {id ^ 32'h5A5A_5A5A, 32'hFFFF_0000 | 32'(beat)};
    endfunction

    function automatic logic [63:0] read_data(input int unsigned id, input int beat);
        return {id, 32'h8000_0000 | 32'(beat)};
    endfunction

    // =========================================================================
    // Reset epochs
    // =========================================================================

    // Epochs follow the loop's view of a reset, so one starts at every fall of
    // link_up. A media epoch starts at the fall of link_up that follows a
    // media reset, or at the pin if link_up is already 0. No command pushed in
    // an older media epoch may reach the PHY.
    int epoch       = 0;
    int media_epoch = 0;
    bit media_due   = 1'b0;

    // Op 0 marks an id never pushed.
    localparam int IDS = 65536;

    logic [1:0]  pushed_op    [IDS];
    int          pushed_epoch [IDS];
    int          pushed_media [IDS];
    int unsigned read_expect  [$];
    int          read_beat;
    int          read_credit;
    int          accepted_old;
    int          accepted_since;

    always @(negedge link_up) begin
        epoch++;
        if (media_due)
            media_epoch++;
        media_due = 1'b0;
        read_expect.delete();
        read_beat    = 0;
        accepted_old = 0;
    end

    always @(negedge pin_media_rst_n) begin
        if (link_up)
            media_due = 1'b1;
        else
            media_epoch++;
    end

    // commands counted by the sequence from its own reset
    always @(negedge pin_core_rst_n or negedge pin_media_rst_n) accepted_since = 0;

    // =========================================================================
    // Core side driver
    // =========================================================================

    // Each operation is a PROGRAM (ten beats, then the command) or a READ.
    // An operation cut by a reset or a link drop is abandoned.
    typedef enum int {DRIVE_IDLE, DRIVE_BEATS, DRIVE_COMMAND} drive_t;

    drive_t      drive_state = DRIVE_IDLE;
    int unsigned next_id     = 1;
    int unsigned op_id;
    logic [1:0]  op_code;
    int          op_epoch;
    int          op_beat;

    always @(posedge core_clk) begin
        bit command_done;
        bit beat_done;
        command_done = cmd_valid && cmd_ready;
        beat_done    = wr_valid && wr_ready;

        if (command_done) begin
            pushed_op[op_id]    = op_code;
            pushed_epoch[op_id] = op_epoch;
            pushed_media[op_id] = media_epoch;
            if (media_due)
                pin_commands++;
            if (op_code == OP_READ)
                read_credit += BEATS;
        end

        if (!link_up)
            read_credit = 0;

        if (!link_up || op_epoch != epoch) begin
            drive_state = DRIVE_IDLE;
            cmd_valid  <= 1'b0;
            wr_valid   <= 1'b0;
            op_epoch    = epoch;
        end else begin
            case (drive_state)
                DRIVE_IDLE: begin
                    if (next_id == IDS) begin
                        fail("out of command ids");
                        $finish;
                    end
                    if (random_below(4) != 0) begin
                        op_id    = next_id;
                        next_id += 1;
                        op_epoch = epoch;
                        if (random_below(2) == 0 && read_credit + BEATS <= BACK_DEPTH)
                            op_code = OP_READ;
                        else
                            op_code = OP_PROGRAM;
                        if (op_code == OP_PROGRAM) begin
                            op_beat     = 0;
                            drive_state = DRIVE_BEATS;
                            wr_valid   <= 1'b1;
                            wr_data    <= program_data(op_id, 0);
                            wr_mask    <= program_mask(op_id, 0);
                        end else begin
                            drive_state = DRIVE_COMMAND;
                            cmd_valid  <= 1'b1;
                            cmd_op     <= op_code;
                            cmd_row    <= op_id;
                        end
                    end
                end
                DRIVE_BEATS: begin
                    if (beat_done) begin
                        op_beat += 1;
                        if (op_beat == BEATS) begin
                            wr_valid   <= 1'b0;
                            drive_state = DRIVE_COMMAND;
                            cmd_valid  <= 1'b1;
                            cmd_op     <= op_code;
                            cmd_row    <= op_id;
                        end else begin
                            wr_data <= program_data(op_id, op_beat);
                            wr_mask <= program_mask(op_id, op_beat);
                        end
                    end
                end
                default: begin
                    if (command_done) begin
                        cmd_valid  <= 1'b0;
                        drive_state = DRIVE_IDLE;
                    end
                end
            endcase
        end
    end

    // =========================================================================
    // Readback check
    // =========================================================================

    always @(posedge core_clk) begin
        if (rd_valid && rd_ready) begin
            checks++;
            read_beats++;
            if (media_due)
                pin_beats++;
            read_credit -= 1;
            if (read_expect.size() == 0)
                fail($sformatf("readback beat 0x%016x with no READ of this epoch", rd_data));
            else if (rd_data !== read_data(read_expect[0], read_beat))
                fail($sformatf("readback beat 0x%016x, expected beat %0d of READ %0d", rd_data, read_beat,
                               read_expect[0]));
            if (read_expect.size() != 0) begin
                read_beat += 1;
                if (read_beat == BEATS) begin
                    read_beat = 0;
                    void'(read_expect.pop_front());
                end
            end
        end

        // The PHY returns only beats owed to READs.
        if (rd_unexpected !== 1'b0 && region_rst_n[2] === 1'b1)
            fail("rd_unexpected with no unexpected beat from the PHY");
    end

    // =========================================================================
    // PHY model
    // =========================================================================

    // While media_rst_n is low the PHY abandons every command and burst.
    int unsigned last_accepted;
    int unsigned burst_id;
    int          burst_beat;
    int          burst_epoch;
    bit          burst_active;
    bit          burst_zero;
    int unsigned phy_reads [$];
    int          phy_wait;
    int          phy_beat;
    int          accepted_total;

    task automatic phy_abandon();
        burst_active = 1'b0;
        phy_reads.delete();
        phy_beat = 0;
        media_cmd_ready <= 1'b0;
        media_wr_ready  <= 1'b0;
        media_rd_valid  <= 1'b0;
    endtask

    always @(negedge pin_media_rst_n) phy_abandon();

    task automatic phy_command(input logic [1:0] op, input int unsigned id);
        checks++;
        accepted_total++;
        accepted_since++;
        if (id >= IDS || pushed_op[id] == 2'd0) begin
            fail($sformatf("PHY took command %0d (op %0d), which the core never pushed", id, op));
        end else begin
            if (pushed_op[id] != op)
                fail($sformatf("PHY took command %0d as op %0d, pushed as op %0d", id, op, pushed_op[id]));
            if (id <= last_accepted)
                fail($sformatf("PHY took command %0d again or out of order (last %0d)", id, last_accepted));
            if (pushed_media[id] != media_epoch)
                fail($sformatf("PHY took command %0d, pushed before the last media reset", id));
            for (int unsigned skipped = last_accepted + 1; skipped < id; skipped++)
                if (pushed_op[skipped] != 2'd0 && pushed_epoch[skipped] == epoch)
                    fail($sformatf("PHY took command %0d, but command %0d of the same epoch never", id, skipped));
            if (pushed_epoch[id] != epoch) begin
                accepted_old++;
                old_commands++;
                if (accepted_old > 1)
                    fail($sformatf("PHY took %0d commands pushed before the last core reset", accepted_old));
            end
        end
        if (id > last_accepted)
            last_accepted = id;
        if (burst_active)
            fail($sformatf("command %0d taken inside the burst of PROGRAM %0d", id, burst_id));
        if (op == OP_PROGRAM) begin
            burst_active = 1'b1;
            burst_id     = id;
            burst_beat   = 0;
            burst_epoch  = (id < IDS) ? pushed_epoch[id] : -1;
            burst_zero   = 1'b0;
        end else if (op == OP_READ) begin
            phy_reads.push_back(id);
            if (id < IDS && pushed_op[id] != 2'd0 && pushed_epoch[id] == epoch)
                read_expect.push_back(id);
        end
    endtask

    task automatic phy_beat_in(input logic [63:0] data, input logic [63:0] mask);
        checks++;
        if (!burst_active) begin
            fail($sformatf("write beat 0x%016x outside a PROGRAM burst", data));
        end else begin
            if (data === program_data(burst_id, burst_beat) && mask === program_mask(burst_id, burst_beat)) begin
                if (burst_zero)
                    fail($sformatf("PROGRAM %0d beat %0d carries a mask after a zero-mask beat", burst_id,
                                   burst_beat));
            end else if (data === '0 && mask === '0) begin
                burst_zero = 1'b1;
                zero_beats++;
                if (burst_epoch == epoch)
                    fail($sformatf("PROGRAM %0d beat %0d has mask 0 with no reset", burst_id, burst_beat));
            end else begin
                fail($sformatf("PROGRAM %0d beat %0d is 0x%016x mask 0x%016x", burst_id, burst_beat, data,
                               mask));
            end
            program_beats++;
            burst_beat += 1;
            if (burst_beat == BEATS)
                burst_active = 1'b0;
        end
    endtask

    always @(posedge media_clk) begin
        if (!pin_media_rst_n) begin
            phy_abandon();
        end else begin
            if (media_cmd_valid && media_cmd_ready)
                phy_command(media_cmd_op, media_cmd_row);
            if (media_wr_valid && media_wr_ready)
                phy_beat_in(media_wr_data, media_wr_mask);

            // read beats after a short latency, with gaps
            media_rd_valid <= 1'b0;
            if (phy_reads.size() != 0) begin
                if (phy_wait > 0) begin
                    phy_wait -= 1;
                end else if (random_below(5) != 0) begin
                    media_rd_valid <= 1'b1;
                    media_rd_data  <= read_data(phy_reads[0], phy_beat);
                    phy_beat += 1;
                    if (phy_beat == BEATS) begin
                        phy_beat = 0;
                        phy_wait = random_below(6);
                        void'(phy_reads.pop_front());
                    end
                end
            end

            media_cmd_ready <= random_below(3) != 0;
            media_wr_ready  <= random_below(4) != 0;
        end
    end

    // =========================================================================
    // Half state checks
    // =========================================================================

    // pointers of the core half, which core_clear zeroes
    function automatic bit core_pointers_clear();
        return dut.u_cmd_fifo.wr_bin == 0 && dut.u_cmd_fifo.wr_gray == 0
            && dut.u_beat_fifo.wr_bin == 0 && dut.u_beat_fifo.wr_gray == 0
            && dut.u_back_fifo.rd_bin == 0 && dut.u_back_fifo.rd_gray == 0;
    endfunction

    // everything that the region 2 reset clears in the core half
    function automatic bit core_half_clear();
        return core_pointers_clear()
            && dut.u_cmd_fifo.u_rd_gray_sync.meta == 0 && dut.u_cmd_fifo.u_rd_gray_sync.q == 0
            && dut.u_beat_fifo.u_rd_gray_sync.meta == 0 && dut.u_beat_fifo.u_rd_gray_sync.q == 0
            && dut.u_back_fifo.u_wr_gray_sync.meta == 0 && dut.u_back_fifo.u_wr_gray_sync.q == 0
            && dut.u_link_sync.meta == 0 && dut.u_link_sync.q == 0
            && dut.u_unexpected_sync.meta == 0 && dut.u_unexpected_sync.q == 0
            && dut.unexpected_last == 0;
    endfunction

    function automatic bit media_half_clear();
        return dut.u_cmd_fifo.rd_bin == 0 && dut.u_cmd_fifo.rd_gray == 0
            && dut.u_cmd_fifo.u_wr_gray_sync.meta == 0 && dut.u_cmd_fifo.u_wr_gray_sync.q == 0
            && dut.u_beat_fifo.rd_bin == 0 && dut.u_beat_fifo.rd_gray == 0
            && dut.u_beat_fifo.u_wr_gray_sync.meta == 0 && dut.u_beat_fifo.u_wr_gray_sync.q == 0
            && dut.u_back_fifo.wr_bin == 0 && dut.u_back_fifo.wr_gray == 0
            && dut.u_back_fifo.u_rd_gray_sync.meta == 0 && dut.u_back_fifo.u_rd_gray_sync.q == 0
            && dut.media_up == 0;
    endfunction

    // Entries held by each FIFO, from its two binary pointers
    function automatic int cmd_held();
        return int'(3'(dut.u_cmd_fifo.wr_bin - dut.u_cmd_fifo.rd_bin));
    endfunction

    function automatic int beat_held();
        return int'(5'(dut.u_beat_fifo.wr_bin - dut.u_beat_fifo.rd_bin));
    endfunction

    function automatic int back_held();
        return int'(6'(dut.u_back_fifo.wr_bin - dut.u_back_fifo.rd_bin));
    endfunction

    function automatic string pointer_pairs();
        return $sformatf("write/read %0d/%0d, %0d/%0d, %0d/%0d", dut.u_cmd_fifo.wr_bin, dut.u_cmd_fifo.rd_bin,
                         dut.u_beat_fifo.wr_bin, dut.u_beat_fifo.rd_bin, dut.u_back_fifo.wr_bin,
                         dut.u_back_fifo.rd_bin);
    endfunction

    // core_clk edge bookkeeping, from values before the edge
    realtime core_edge_time;
    bit      clear_taken;
    bit      clear_due = 1'b1;

    always @(posedge core_clk) begin
        core_edge_time = $realtime;
        clear_taken    = core_clear === 1'b1;
        if (clear_taken)
            clear_due = 1'b0;
    end

    always @(negedge pin_media_rst_n) clear_due = 1'b1;

    // The pin resets the media half at once, while the core half keeps its
    // pointers until link_up has fallen. Their distance is not checked in
    // that window.
    bit media_reset_since_up = 1'b0;

    always @(negedge pin_media_rst_n) media_reset_since_up = 1'b1;
    always @(posedge link_up) media_reset_since_up = 1'b0;

    task automatic check_halves(input string where);
        checks++;
        if (region_rst_n[2] === 1'b0 && !core_half_clear())
            fail($sformatf("%s: core half not clear with region 2 in reset", where));
        if (region_rst_n[2] === 1'b1 && clear_taken && !core_pointers_clear())
            fail($sformatf("%s: core pointers not zero after a core_clk edge with core_clear at 1", where));
        if (!dut.media_side_rst_n && !media_half_clear())
            fail($sformatf("%s: media half not clear with its reset asserted", where));
        if (link_up && !media_reset_since_up && (cmd_held() > 4 || beat_held() > 16 || back_held() > 32))
            fail($sformatf("%s: link up with pointers apart (command %0d, beat %0d, readback %0d held)", where,
                           cmd_held(), beat_held(), back_held()));
    endtask

    always @(negedge core_clk) check_halves("core_clk");
    always @(negedge media_clk) check_halves("media_clk");

    // Every FIFO is empty from both sides, with equal pointers, when the link
    // comes up.
    always @(posedge link_up) begin
        #0.001;
        checks++;
        if (dut.u_cmd_fifo.wr_bin != dut.u_cmd_fifo.rd_bin || dut.u_beat_fifo.wr_bin != dut.u_beat_fifo.rd_bin
                || dut.u_back_fifo.wr_bin != dut.u_back_fifo.rd_bin)
            fail($sformatf("link up with pointers %s", pointer_pairs()));
        if (dut.u_cmd_fifo.wr_level != 0 || dut.u_cmd_fifo.rd_level != 0 || dut.u_beat_fifo.wr_level != 0
                || dut.u_beat_fifo.rd_level != 0 || dut.u_back_fifo.wr_level != 0
                || dut.u_back_fifo.rd_level != 0)
            fail($sformatf("link up with levels %0d/%0d, %0d/%0d, %0d/%0d seen by the write/read sides",
                           dut.u_cmd_fifo.wr_level, dut.u_cmd_fifo.rd_level, dut.u_beat_fifo.wr_level,
                           dut.u_beat_fifo.rd_level, dut.u_back_fifo.wr_level, dut.u_back_fifo.rd_level));
    end

    always @(negedge pin_media_rst_n) begin
        #0.001;
        checks++;
        if (dut.media_side_rst_n !== 1'b0)
            fail($sformatf("media reset reached the media half as %b", dut.media_side_rst_n));
        check_halves("media reset");
    end

    always @(negedge pin_core_rst_n) begin
        #0.001;
        check_halves("core reset");
    end

    // =========================================================================
    // Media reset on the core side
    // =========================================================================

    // Counted from the pin, in core_clk edges, so a reset taken while core_clk
    // is stopped counts from the restart. link_up must fall by the second edge
    // and the core half clear on the third, not before.
    int media_edges;
    bit media_counting = 1'b0;
    bit clear_at_fall;

    always @(negedge pin_media_rst_n) begin
        media_counting = 1'b1;
        media_edges    = 0;
        clear_at_fall  = core_clear === 1'b1;
    end

    always @(posedge core_clk) begin
        if (media_counting && region_rst_n[2] !== 1'b1) begin
            media_counting = 1'b0;
        end else if (media_counting) begin
            media_edges++;
            if (media_edges < 3 && core_clear && !clear_at_fall)
                fail($sformatf("core half cleared on core_clk edge %0d after media_rst_n fell", media_edges));
            if (media_edges == 3) begin
                checks++;
                if (link_up)
                    fail("link_up still 1 two core_clk edges after media_rst_n fell");
                if (!core_clear)
                    fail("core half not cleared on the third core_clk edge after media_rst_n fell");
                media_counting = 1'b0;
            end
        end
    end

    // core_clear ends on the fourth core_clk edge after the input of the core
    // reset synchronizer rises (two synchronizer stages, then two clear
    // stages), and on the second in scan mode, where the first pair is bypassed.
    int release_edges;
    bit release_input_high = 1'b0;

    always @(posedge dut.core_side_rst_in_n) begin
        release_input_high = 1'b1;
        release_edges      = 0;
    end

    always @(negedge dut.core_side_rst_in_n) release_input_high = 1'b0;

    always @(posedge core_clk)
        if (release_input_high)
            release_edges++;

    always @(posedge core_live) begin
        checks++;
        if (release_edges != (pin_scan_mode ? 2 : 4) || $realtime != core_edge_time)
            fail($sformatf("core_clear ended %0d core_clk edges after its input rose, %0.3f ns after the edge",
                           release_edges, $realtime - core_edge_time));
    end

    // The media side must not raise the link until the core half has been
    // cleared after the last media reset, with every pointer at zero.
    always @(posedge dut.link_ready) begin
        #0.001;
        checks++;
        if (clear_due)
            fail("link_ready rose before the core half was cleared after the media reset");
        if (!core_pointers_clear() || !(dut.u_cmd_fifo.rd_bin == 0 && dut.u_beat_fifo.rd_bin == 0
                                        && dut.u_back_fifo.wr_bin == 0))
            fail($sformatf("link_ready rose with pointers %s", pointer_pairs()));
        if (dut.u_cmd_fifo.rd_level != 0 || dut.u_beat_fifo.rd_level != 0 || dut.u_back_fifo.wr_level != 0)
            fail($sformatf("link_ready rose with the media side seeing levels %0d, %0d, %0d",
                           dut.u_cmd_fifo.rd_level, dut.u_beat_fifo.rd_level, dut.u_back_fifo.wr_level));
    end

    // =========================================================================
    // Loop-facing outputs
    // =========================================================================

    // Every output that the loop reads moves only in the time step of a
    // core_clk rising edge, except when region 2 enters reset with the loop.
    // rd_data counts only while rd_valid is 1.
    wire  [68:0] loop_view = {link_up, cmd_ready, wr_ready, rd_valid, rd_unexpected, rd_valid ? rd_data : 64'd0};
    logic [68:0] loop_view_last;

    function automatic string view_changes(input logic [68:0] was, input logic [68:0] now);
        string names;
        names = "";
        if (was[68] !== now[68])
            names = {names, " link_up"};
        if (was[67] !== now[67])
            names = {names, " cmd_ready"};
        if (was[66] !== now[66])
            names = {names, " wr_ready"};
        if (was[65] !== now[65])
            names = {names, " rd_valid"};
        if (was[64] !== now[64])
            names = {names, " rd_unexpected"};
        if (was[63:0] !== now[63:0])
            names = {names, " rd_data"};
        return names.substr(1, names.len() - 1);
    endfunction

    always @(loop_view) begin
        checks++;
        loop_changes++;
        if (region_rst_n[2] === 1'b1 && $realtime != core_edge_time)
            fail($sformatf("%s changed %0.3f ns after the last core_clk rising edge",
                           view_changes(loop_view_last, loop_view), $realtime - core_edge_time));
        loop_view_last = loop_view;
    end

    // =========================================================================
    // Injected faults
    // =========================================================================

    // no_and     the core side ignores media_rst_n
    // core_only  a media pulse reaches the core side and not the media halves
    // split      the command FIFO write pointer misses the clear that the rest
    //            of the core half takes
    // async      u_clear_sync is reset by media_seen_n, so the loop sees the
    //            media reset at the pin, as before the clear was synchronous
    // late       core_clear ends one core_clk edge late
    // no_wait    the sequencer does not wait for core_ready

    // Forced again at each change, because Icarus evaluates the right-hand
    // side of a force only once.
    always @(region_rst_n[2])
        if (inject == "no_and")
            force dut.core_side_rst_in_n = region_rst_n[2];

    always @(negedge pin_media_rst_n) begin
        if (inject == "core_only" && pin_scan_mode == 1'b0) begin
            force dut.media_side_rst_n = 1'b1;
            @(posedge pin_media_rst_n);
            repeat (4) @(posedge media_clk);
            #1.0;
            release dut.media_side_rst_n;
        end
    end

    logic [2:0] split_bin;
    logic [2:0] split_gray;

    always @(posedge core_clear) begin
        if (inject == "split" && region_rst_n[2] === 1'b1) begin
            #0.001;
            split_bin  = dut.u_cmd_fifo.wr_bin;
            split_gray = dut.u_cmd_fifo.wr_gray;
            force dut.u_cmd_fifo.wr_bin  = split_bin;
            force dut.u_cmd_fifo.wr_gray = split_gray;
            @(negedge core_clear);
            release dut.u_cmd_fifo.wr_bin;
            release dut.u_cmd_fifo.wr_gray;
        end
    end

    always @(negedge dut.media_seen_n) begin
        if (inject == "async") begin
            force dut.u_clear_sync.meta = 1'b0;
            force dut.u_clear_sync.q    = 1'b0;
            @(posedge dut.media_seen_n);
            release dut.u_clear_sync.meta;
            release dut.u_clear_sync.q;
        end
    end

    // Held through one more edge, then released before the next, so q takes
    // meta on that edge.
    always @(posedge dut.u_clear_sync.meta) begin
        if (inject == "late") begin
            force dut.u_clear_sync.q = 1'b0;
            @(posedge core_clk);
            @(negedge core_clk);
            release dut.u_clear_sync.q;
        end
    end

    // set after the plusargs are read
    initial begin
        #1.0;
        if (inject == "no_wait")
            force dut.core_ready = 1'b1;
    end

    // =========================================================================
    // Sequence
    // =========================================================================

    task automatic wait_traffic(input string step);
        realtime start;
        int      target;
        start  = $realtime;
        target = 6;
        while (!(link_up && accepted_since >= target)) begin
            #(1.0);
            if ($realtime - start > RESUME_LIMIT) begin
                fail($sformatf("%s: traffic did not resume within %0.0f ns (%0d commands)", step,
                               RESUME_LIMIT, accepted_since));
                return;
            end
        end
        #(real'(random_below(3000)));
    endtask

    task automatic media_pulse(input real length);
        media_rst_n = 1'b0;
        #(length);
        media_rst_n = 1'b1;
    endtask

    task automatic core_pulse(input real length);
        core_rst_n = 1'b0;
        #(length);
        core_rst_n = 1'b1;
    endtask

    // Wait for a clock edge, then move by an offset (negative: before the next one).
    task automatic near_core_edge(input real offset);
        @(posedge core_clk);
        #(offset < 0.0 ? CORE_PERIOD + offset : offset);
    endtask

    task automatic near_media_edge(input real offset);
        @(posedge media_clk);
        #(offset < 0.0 ? MEDIA_PERIOD + offset : offset);
    endtask

    // A media reset taken while core_clk is stopped leaves the loop's view
    // alone and keeps the media side waiting. Three core_clk edges after the
    // restart link_up has fallen and the core half is clear.
    task automatic restart_core_clock(input logic link_at_stop);
        checks++;
        if (link_up !== link_at_stop)
            fail("link_up moved while core_clk was stopped");
        if (dut.link_ready || dut.media_up)
            fail("media side raised the link while core_clk was stopped");
        core_run = 1'b1;
        repeat (3) @(posedge core_clk);
        #0.001;
        if (link_up || !core_pointers_clear())
            fail($sformatf("three core_clk edges after the restart, link_up %b and pointers %s", link_up,
                           pointer_pairs()));
    endtask

    real short_lengths [8] = '{0.3, 1.0, 2.5, 6.0, 11.9, 19.9, 50.0, 120.0};
    real edge_offsets  [4] = '{0.01, -0.01, 0.5, -0.5};
    int  steps;
    bit  stop_link_up;

    task automatic step_done(input string name);
        steps++;
        wait_traffic(name);
        $display("step %0d %-44s %0.1f ns, %0d commands so far", steps, name, $realtime, accepted_total);
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("inject=%s", inject))
            inject = "none";
        if (!$value$plusargs("max_errors=%d", max_errors))
            max_errors = 10;
        errors = 0;
        checks = 0;
        steps  = 0;
        $display("media FIFO reset bench, seed %0d, inject %s", seed, inject);
        random_seed = seed;
        void'($urandom(random_seed));

        // power-up: both resets at their minimum, media released first
        #(CORE_MIN + 0.75);
        media_rst_n = 1'b1;
        #(37.3);
        core_rst_n = 1'b1;
        step_done("power-up");

        // media reset at its minimum length, random phase
        for (int i = 0; i < 8; i++) begin
            #(random_phase());
            media_pulse(MEDIA_MIN + random_phase());
            step_done("media reset, minimum length");
        end

        // shorter than the minimum
        foreach (short_lengths[i]) begin
            for (int k = 0; k < 3; k++) begin
                #(random_phase());
                media_pulse(short_lengths[i]);
                step_done($sformatf("media reset of %0.1f ns", short_lengths[i]));
            end
        end

        // assertion and release next to a clock edge
        foreach (edge_offsets[i]) begin
            near_core_edge(edge_offsets[i]);
            media_rst_n = 1'b0;
            #(MEDIA_MIN);
            near_core_edge(edge_offsets[i]);
            media_rst_n = 1'b1;
            step_done($sformatf("media reset at core edge %0.2f ns", edge_offsets[i]));
            near_media_edge(edge_offsets[i]);
            media_rst_n = 1'b0;
            #(MEDIA_MIN);
            near_media_edge(edge_offsets[i]);
            media_rst_n = 1'b1;
            step_done($sformatf("media reset at media edge %0.2f ns", edge_offsets[i]));
        end

        // both resets at the same instant
        for (int k = 0; k < 3; k++) begin
            #(random_phase());
            core_rst_n  = 1'b0;
            media_rst_n = 1'b0;
            #(CORE_MIN + random_phase());
            core_rst_n  = 1'b1;
            media_rst_n = 1'b1;
            step_done("both resets together");
        end

        // media release at the instant the core reset asserts
        for (int k = 0; k < 3; k++) begin
            #(random_phase());
            media_rst_n = 1'b0;
            #(MEDIA_MIN + random_phase());
            media_rst_n = 1'b1;
            core_rst_n  = 1'b0;
            #(CORE_MIN);
            core_rst_n = 1'b1;
            step_done("media release as the core reset asserts");
        end

        // media assertion on the edge that releases core region 2
        for (int k = 0; k < 3; k++) begin
            #(random_phase());
            core_pulse(CORE_MIN + random_phase());
            @(posedge region_rst_n[2]);
            media_rst_n = 1'b0;
            #(MEDIA_MIN + random_phase());
            media_rst_n = 1'b1;
            step_done("media reset as region 2 leaves reset");
        end

        // one reset inside the other, and a short media pulse in a core reset
        for (int k = 0; k < 3; k++) begin
            #(random_phase());
            core_rst_n = 1'b0;
            #(random_phase());
            media_pulse(MEDIA_MIN);
            #(CORE_MIN);
            core_rst_n = 1'b1;
            step_done("media reset inside a core reset");
            #(random_phase());
            media_rst_n = 1'b0;
            #(random_phase());
            core_pulse(CORE_MIN);
            #(random_phase());
            media_rst_n = 1'b1;
            step_done("core reset inside a media reset");
            #(random_phase());
            core_rst_n = 1'b0;
            #(random_phase());
            media_pulse(short_lengths[k]);
            #(CORE_MIN);
            core_rst_n = 1'b1;
            step_done("short media pulse inside a core reset");
        end

        // media_clk stopped, then core_clk stopped, across a media reset
        for (int k = 0; k < 2; k++) begin
            #(random_phase());
            media_run = 1'b0;
            #(100.0 + random_phase());
            media_pulse(k == 0 ? MEDIA_MIN : short_lengths[2]);
            #(100.0 + random_phase());
            media_run = 1'b1;
            step_done("media reset with media_clk stopped");
            #(random_phase());
            core_run = 1'b0;
            #(100.0 + random_phase());
            stop_link_up = link_up;
            media_pulse(k == 0 ? MEDIA_MIN : short_lengths[2]);
            #(100.0 + random_phase());
            restart_core_clock(stop_link_up);
            step_done("media reset with core_clk stopped");
        end

        // scan_mode bypass with scan_en at 0: pins drive the trees, and every
        // edge is placed clear of the clocks as a tester would
        core_rst_n  = 1'b0;
        media_rst_n = 1'b0;
        #(CORE_MIN + 0.75);
        scan_mode = 1'b1;
        near_core_edge(3.0);
        media_rst_n = 1'b1;
        near_core_edge(3.0);
        core_rst_n = 1'b1;
        step_done("scan mode, released");
        for (int k = 0; k < 4; k++) begin
            near_core_edge(3.0);
            media_rst_n = 1'b0;
            #(MEDIA_MIN);
            near_core_edge(3.0);
            media_rst_n = 1'b1;
            step_done("scan mode, media reset");
        end
        core_rst_n  = 1'b0;
        media_rst_n = 1'b0;
        #(CORE_MIN + 0.75);
        scan_mode = 1'b0;
        #(CORE_MIN);
        media_rst_n = 1'b1;
        core_rst_n  = 1'b1;
        step_done("functional mode again");

        $display("FIGURE steps %0d", steps);
        $display("FIGURE commands %0d", accepted_total);
        $display("FIGURE program_beats %0d", program_beats);
        $display("FIGURE zero_mask_beats %0d", zero_beats);
        $display("FIGURE read_beats %0d", read_beats);
        $display("FIGURE commands_after_core_reset %0d", old_commands);
        $display("FIGURE commands_after_media_pin %0d", pin_commands);
        $display("FIGURE read_beats_after_media_pin %0d", pin_beats);
        $display("FIGURE loop_output_changes %0d", loop_changes);
        $display("FIGURE checks %0d", checks);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

    // watchdog
    initial begin
        #(5_000_000.0);
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
