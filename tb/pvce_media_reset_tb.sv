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

    always @(posedge core_rst_n or negedge core_rst_n) pin_core_rst_n = core_rst_n;
    always @(posedge media_rst_n or negedge media_rst_n) pin_media_rst_n = media_rst_n;
    always @(posedge scan_mode or negedge scan_mode) pin_scan_mode = scan_mode;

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

    // Every assertion of either pin starts a new epoch. A media reset also
    // starts a new media epoch, after which no older command may reach the PHY.
    int epoch       = 0;
    int media_epoch = 0;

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

    always @(negedge pin_core_rst_n or negedge pin_media_rst_n) begin
        epoch++;
        if (!pin_media_rst_n)
            media_epoch++;
        read_expect.delete();
        read_beat      = 0;
        accepted_old   = 0;
        accepted_since = 0;
    end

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

    // Pointers and pointer synchronizers of each half
    function automatic bit core_half_clear();
        return dut.u_cmd_fifo.wr_bin == 0 && dut.u_cmd_fifo.wr_gray == 0
            && dut.u_cmd_fifo.u_rd_gray_sync.meta == 0 && dut.u_cmd_fifo.u_rd_gray_sync.q == 0
            && dut.u_beat_fifo.wr_bin == 0 && dut.u_beat_fifo.wr_gray == 0
            && dut.u_beat_fifo.u_rd_gray_sync.meta == 0 && dut.u_beat_fifo.u_rd_gray_sync.q == 0
            && dut.u_back_fifo.rd_bin == 0 && dut.u_back_fifo.rd_gray == 0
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

    task automatic check_halves(input string where);
        checks++;
        if (!dut.core_side_rst_n && !core_half_clear())
            fail($sformatf("%s: core half not clear with its reset asserted", where));
        if (!dut.media_side_rst_n && !media_half_clear())
            fail($sformatf("%s: media half not clear with its reset asserted", where));
        if (link_up && (cmd_held() > 4 || beat_held() > 16 || back_held() > 32))
            fail($sformatf("%s: link up with pointers apart (command %0d, beat %0d, readback %0d held)", where,
                           cmd_held(), beat_held(), back_held()));
    endtask

    always @(negedge core_clk) check_halves("core_clk");
    always @(negedge media_clk) check_halves("media_clk");

    // Every FIFO is empty, with equal pointers, when the link comes up.
    always @(posedge link_up) begin
        #0.001;
        checks++;
        if (dut.u_cmd_fifo.wr_bin != dut.u_cmd_fifo.rd_bin || dut.u_beat_fifo.wr_bin != dut.u_beat_fifo.rd_bin
                || dut.u_back_fifo.wr_bin != dut.u_back_fifo.rd_bin)
            fail($sformatf("link up with write and read pointers %0d/%0d, %0d/%0d, %0d/%0d",
                           dut.u_cmd_fifo.wr_bin, dut.u_cmd_fifo.rd_bin, dut.u_beat_fifo.wr_bin,
                           dut.u_beat_fifo.rd_bin, dut.u_back_fifo.wr_bin, dut.u_back_fifo.rd_bin));
    end

    // Both halves take a media reset at once, with no clock edge.
    always @(negedge pin_media_rst_n) begin
        #0.001;
        checks++;
        if (dut.core_side_rst_n !== 1'b0 || dut.media_side_rst_n !== 1'b0)
            fail($sformatf("media reset reached the halves as core %b, media %b", dut.core_side_rst_n,
                           dut.media_side_rst_n));
        check_halves("media reset");
    end

    always @(negedge pin_core_rst_n) begin
        #0.001;
        check_halves("core reset");
    end

    // The core half leaves reset on the second core_clk edge after its
    // synchronizer input rises, and only on an edge.
    int      core_edges;
    bit      core_input_high;
    realtime core_edge_time;

    always @(posedge dut.core_side_rst_in_n) begin
        core_input_high = 1'b1;
        core_edges      = 0;
    end

    always @(negedge dut.core_side_rst_in_n) core_input_high = 1'b0;

    always @(posedge core_clk) begin
        core_edge_time = $realtime;
        if (core_input_high)
            core_edges++;
    end

    always @(posedge dut.core_side_rst_n) begin
        checks++;
        if (!pin_scan_mode && (core_edges != 2 || $realtime != core_edge_time))
            fail($sformatf("core half released %0d core edges after its input, %0.3f ns after the edge",
                           core_edges, $realtime - core_edge_time));
        if (pin_scan_mode && !(pin_media_rst_n && pin_core_rst_n))
            fail("core half released in scan mode with a reset pin low");
    end

    // =========================================================================
    // Injected faults and release spread
    // =========================================================================

    // no_and     the core halves ignore media_rst_n
    // core_only  a media pulse reaches the core halves and not the media halves
    // split      the command FIFO write pointer misses a media reset that the
    //            rest of its half takes
    // late       the core half leaves reset one core_clk edge late
    // late_part  the command FIFO write side leaves reset one core_clk edge
    //            after the rest of the core half

    // Forced again at each change, because a simulator may evaluate the
    // right-hand side of a force only once.
    bit inject_no_and = 1'b0;

    always @(region_rst_n[2] or inject_no_and)
        if (inject_no_and)
            force dut.core_side_rst_in_n = region_rst_n[2];

    logic [2:0] cmd_wr_bin_seen;

    always @(dut.u_cmd_fifo.wr_bin)
        if (dut.core_side_rst_n)
            cmd_wr_bin_seen = dut.u_cmd_fifo.wr_bin;

    always @(posedge dut.core_side_rst_n) begin
        if (inject == "late" && pin_scan_mode == 1'b0) begin
            #0.001;
            force dut.core_side_rst_n = 1'b0;
            @(posedge core_clk);
            #0.001;
            release dut.core_side_rst_n;
        end else if (inject == "late_part" && pin_scan_mode == 1'b0) begin
            #0.001;
            force dut.u_cmd_fifo.wr_bin = '0;
            force dut.u_cmd_fifo.wr_gray = '0;
            force dut.u_cmd_fifo.u_rd_gray_sync.meta = '0;
            force dut.u_cmd_fifo.u_rd_gray_sync.q = '0;
            @(posedge core_clk);
            #0.001;
            release dut.u_cmd_fifo.wr_bin;
            release dut.u_cmd_fifo.wr_gray;
            release dut.u_cmd_fifo.u_rd_gray_sync.meta;
            release dut.u_cmd_fifo.u_rd_gray_sync.q;
        end
    end

    always @(negedge pin_media_rst_n) begin
        if (inject == "core_only" && pin_scan_mode == 1'b0) begin
            force dut.media_side_rst_n = 1'b1;
            @(posedge pin_media_rst_n);
            repeat (4) @(posedge media_clk);
            #1.0;
            release dut.media_side_rst_n;
        end else if (inject == "split" && pin_scan_mode == 1'b0) begin
            force dut.u_cmd_fifo.wr_bin = cmd_wr_bin_seen;
            @(posedge dut.core_side_rst_n);
            #0.001;
            release dut.u_cmd_fifo.wr_bin;
        end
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

    real short_lengths [8] = '{0.3, 1.0, 2.5, 6.0, 11.9, 19.9, 50.0, 120.0};
    real edge_offsets  [4] = '{0.01, -0.01, 0.5, -0.5};
    int  steps;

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
        inject_no_and = inject == "no_and";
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
            media_pulse(k == 0 ? MEDIA_MIN : short_lengths[2]);
            #(100.0 + random_phase());
            core_run = 1'b1;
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
