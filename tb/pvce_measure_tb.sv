// -----------------------------------------------------------------------------
// pvce_measure_tb.sv    loop bound and resume time in the testbench runs
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module pvce_measure_tb;

    pvce_tb bench ();

    // =========================================================================
    // Settings
    // =========================================================================

    localparam int LINES       = 2;
    localparam int CORE        = 0;
    localparam int HOST        = 1;
    localparam int MEDIA       = 2;
    localparam int APB         = 3;
    localparam int RESTART     = 0;
    localparam int RELEASE     = 1;
    localparam int WATCH_LIMIT = 64;

    // LOOP_DELAY and RESUME_DELAY count the watched event that many cycles
    // later, so that the checks can be seen to fail.
`ifdef LOOP_DELAY
    localparam int LOOP_EXTRA = `LOOP_DELAY;
`else
    localparam int LOOP_EXTRA = 0;
`endif
`ifdef RESUME_DELAY
    localparam int RESUME_EXTRA = `RESUME_DELAY;
`else
    localparam int RESUME_EXTRA = 0;
`endif

    // =========================================================================
    // Loop bound
    // =========================================================================

    // Cycle 0 is the core edge that pops the tenth readback beat of a slot's
    // verify READ. The figure counts the core cycles from cycle 0 up to and
    // including the cycle whose edge pushes that slot's next PROGRAM into
    // the command FIFO, so a push at cycle 5 gives 6.
    longint core_cycle;
    int     read_queue [$];
    int     beat_index;
    longint last_pop   [LINES];
    bit     pop_open   [LINES];
    bit     decided    [LINES];
    int     loop_worst;
    int     pulses;
    int     remap_pulses;
    int     unmatched;
    int     beat_mismatch;
    int     retired_verifies;
    int     histogram  [16];

    initial begin
        core_cycle       = 0;
        beat_index       = 0;
        loop_worst       = 0;
        pulses           = 0;
        remap_pulses     = 0;
        unmatched        = 0;
        beat_mismatch    = 0;
        retired_verifies = 0;
        for (int s = 0; s < LINES; s++) begin
            pop_open[s] = 1'b0;
            decided[s]  = 1'b0;
            last_pop[s] = 0;
        end
        for (int i = 0; i < 16; i++) begin
            histogram[i] = 0;
        end
    end

    wire       link_up      = bench.dut.u_loop.link_up;
    wire       cmd_push     = bench.dut.u_loop.cmd_push;
    wire       any_prog     = bench.dut.u_loop.any_prog;
    wire [0:0] prog_grant   = bench.dut.u_loop.prog_grant;
    wire [0:0] read_grant   = bench.dut.u_loop.read_grant;
    wire       cmp_pop      = bench.dut.u_loop.u_ccs.cmp_pop;
    wire [3:0] cmp_beat     = bench.dut.u_loop.u_ccs.cmp_beat;
    wire [0:0] cmp_slot     = bench.dut.u_loop.u_ccs.cmp_slot;
    wire       verify_done  = bench.dut.u_loop.u_ccs.verify_done;
    wire [0:0] verify_slot  = bench.dut.u_loop.u_ccs.verify_slot;
    wire [1:0] remap_flags  = {bench.dut.u_loop.g_slot[1].u_slot.remapped,
                               bench.dut.u_loop.g_slot[0].u_slot.remapped};
    wire [1:0] retire_flags = bench.dut.u_loop.slot_retire_req;

    always @(posedge bench.core_smp) begin
        int slot;
        int cycles;
        core_cycle++;

        // A dropped link discards every step in flight, and stale beats are
        // flushed, so nothing open survives it.
        if (!link_up) begin
            read_queue.delete();
            beat_index = 0;
            for (int s = 0; s < LINES; s++) begin
                pop_open[s] = 1'b0;
                decided[s]  = 1'b0;
            end
        end else begin

            // readback beats, checked against the READs in posting order
            if (cmp_pop) begin
                if (read_queue.size() == 0) begin
                    beat_mismatch++;
                    $display("measure %0.1f ns: readback beat popped with no READ posted", $realtime);
                end else begin
                    slot = read_queue[0];
                    if (int'(cmp_beat) != beat_index || int'(cmp_slot) != slot) begin
                        beat_mismatch++;
                        $display("measure %0.1f ns: popped beat %0d of slot %0d, expected beat %0d of slot %0d",
                                 $realtime, cmp_beat, cmp_slot, beat_index, slot);
                    end
                    if (beat_index == 9) begin
                        last_pop[slot] = core_cycle;
                        pop_open[slot] = 1'b1;
                        decided[slot]  = 1'b0;
                        void'(read_queue.pop_front());
                        beat_index = 0;
                    end else begin
                        beat_index++;
                    end
                end
            end

            if (verify_done) begin
                decided[verify_slot] = pop_open[verify_slot];
            end

            // a verify that retires its line closes without a pulse
            for (int s = 0; s < LINES; s++) begin
                if (retire_flags[s] && pop_open[s] && decided[s]) begin
                    pop_open[s] = 1'b0;
                    decided[s]  = 1'b0;
                    retired_verifies++;
                end
            end

            if (cmd_push && !any_prog) begin
                read_queue.push_back(int'(read_grant));
            end

            if (cmd_push && any_prog) begin
                slot = int'(prog_grant);
                if (pop_open[slot] && decided[slot]) begin
                    cycles = int'(core_cycle - last_pop[slot]) + 1 + LOOP_EXTRA;
                    pulses++;
                    if (remap_flags[slot]) begin
                        remap_pulses++;
                    end
                    histogram[cycles < 15 ? cycles : 15]++;
                    if (cycles > loop_worst) begin
                        loop_worst = cycles;
                    end
                    if (cycles > 6) begin
                        $display("measure %0.1f ns: PROGRAM of slot %0d pushed in cycle %0d after its last readback beat",
                                 $realtime, slot, cycles - 1);
                    end
                end else begin
                    unmatched++;
                    $display("measure %0.1f ns: PROGRAM of slot %0d with no decided verify", $realtime, slot);
                end
                pop_open[slot] = 1'b0;
                decided[slot]  = 1'b0;
            end
        end
    end

    // =========================================================================
    // Resume
    // =========================================================================

    // Each domain counts its own rising edges from the first edge after its
    // clock restarts or its reset pin rises (cycle 1) up to the edge at which
    // traffic first moves across its port or one of its crossings.
    string   domain_name [4];
    real     period      [4];
    realtime last_strobe [4];
    logic    reset_seen  [4];
    bit      watching    [4];
    int      watch_kind  [4];
    int      watch_cycles[4];
    realtime watch_from  [4];
    bit      confirmed   [4];
    bit      host_moved;
    int      resume_worst;
    int      resume_events;
    int      resume_worst_of [4][2];
    int      resume_count    [4][2];
    int      not_pending     [4][2];
    int      not_alone       [4][2];
    int      interrupted     [4][2];

    initial begin
        domain_name[CORE]  = "core";
        domain_name[HOST]  = "host";
        domain_name[MEDIA] = "media";
        domain_name[APB]   = "apb";
        for (int d = 0; d < 4; d++) begin
            last_strobe[d] = 0;
            reset_seen[d]  = 1'b1;
            watching[d]    = 1'b0;
            for (int k = 0; k < 2; k++) begin
                resume_worst_of[d][k] = 0;
                resume_count[d][k]    = 0;
                not_pending[d][k]     = 0;
                not_alone[d][k]       = 0;
                interrupted[d][k]     = 0;
            end
        end
        host_moved    = 1'b0;
        resume_worst  = 0;
        resume_events = 0;
    end

    function automatic logic reset_pin(input int d);
        case (d)
            CORE:    return bench.core_rst_n;
            HOST:    return bench.host_rst_n;
            MEDIA:   return bench.media_rst_n;
            default: return bench.apb_rst_n;
        endcase
    endfunction

    function automatic bit clock_stopped(input int d);
        return last_strobe[d] > 0 && $realtime - last_strobe[d] > 1.5 * period[d];
    endfunction

    // every other reset released and every other clock running
    function automatic bit others_quiet(input int d);
        for (int o = 0; o < 4; o++) begin
            if (o != d && (reset_pin(o) !== 1'b1 || clock_stopped(o))) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // transfers at the ports and the crossing ends of each domain
    function automatic bit moved(input int d);
        case (d)
            CORE: return (bench.dut.beat_valid & bench.dut.beat_ready)
                       | bench.dut.u_loop.cmd_push
                       | (bench.dut.wr_valid & bench.dut.wr_ready)
                       | bench.dut.u_loop.u_ccs.cmp_pop
                       | (bench.dut.rsp_push_valid & bench.dut.rsp_push_ready);
            HOST: return (bench.host_req_valid & bench.host_req_ready)
                       | (bench.host_rsp_valid & bench.host_rsp_ready);
            MEDIA: return (bench.media_cmd_valid & bench.media_cmd_ready)
                        | (bench.media_wr_valid & bench.media_wr_ready)
                        | bench.dut.u_media_link.u_sequencer.cmd_pop
                        | bench.dut.u_media_link.u_sequencer.back_push;
            default: return bench.apb_psel & bench.apb_penable & bench.apb_pready;
        endcase
    endfunction

    // work that is waiting for the domain
    function automatic bit pending(input int d, input int kind);
        case (d)
            CORE: begin
                if (kind == RELEASE) begin
                    return bench.host_req_valid;
                end
                return bench.dut.beat_valid | bench.dut.u_loop.u_ccs.rd_valid | bench.dut.u_loop.cmd_valid
                     | bench.dut.wr_valid | bench.dut.rsp_push_valid;
            end
            HOST: begin
                if (kind == RELEASE) begin
                    return bench.host_req_valid;
                end
                return bench.host_req_valid
                     | (bench.host_rsp_ready & (bench.host_rsp_valid | bench.dut.u_host_link.rsp_valid));
            end
            MEDIA: begin
                if (kind == RELEASE) begin
                    return !bench.dut.u_loop.loop_empty;
                end
                return (bench.media_cmd_valid & bench.media_cmd_ready)
                     | (bench.media_wr_valid & bench.media_wr_ready)
                     | bench.dut.u_media_link.cmd_out_valid;
            end
            default: return bench.apb_psel;
        endcase
    endfunction

    function automatic void resume_record(input int d, input int cycles, input string how);
        int kind;
        kind = watch_kind[d];
        watching[d] = 1'b0;
        resume_events++;
        resume_count[d][kind]++;
        if (cycles > resume_worst_of[d][kind]) begin
            resume_worst_of[d][kind] = cycles;
        end
        if (cycles > resume_worst) begin
            resume_worst = cycles;
        end
        $display("resume %s %s at %0.1f ns: %0d cycles%s", domain_name[d],
                 kind == RESTART ? "clock restart" : "reset release", watch_from[d], cycles, how);
    endfunction

    function automatic void strobe(input int d);
        bit   restarted;
        bit   released;
        bit   move;
        logic pin;
        int   kind;

        restarted = clock_stopped(d);
        pin = reset_pin(d);
        released = reset_seen[d] === 1'b0 && pin === 1'b1;
        reset_seen[d] = pin;
        last_strobe[d] = $realtime;
        move = moved(d);
        if (d == CORE) begin
            move = move | (watching[d] && watch_kind[d] == RELEASE && host_moved);
            host_moved = 1'b0;
        end

        // the watch in progress
        if (watching[d]) begin
            if (restarted || released || pin !== 1'b1 || !others_quiet(d)) begin
                watching[d] = 1'b0;
                interrupted[d][watch_kind[d]]++;
            end else begin
                watch_cycles[d]++;
                if (!confirmed[d] && pending(d, watch_kind[d])) begin
                    confirmed[d] = 1'b1;
                end
                if (!confirmed[d] && watch_cycles[d] > 2) begin
                    watching[d] = 1'b0;
                    not_pending[d][watch_kind[d]]++;
                end else if (move) begin
                    resume_record(d, watch_cycles[d] + RESUME_EXTRA, "");
                end else if (watch_cycles[d] >= WATCH_LIMIT) begin
                    resume_record(d, watch_cycles[d], ", no transfer yet");
                end
            end
        end

        // A new event. A clock that restarts inside its own reset waits for
        // the release instead.
        if ((restarted || released) && pin === 1'b1) begin
            kind = released ? RELEASE : RESTART;
            if (!others_quiet(d)) begin
                not_alone[d][kind]++;
            end else begin
                watching[d]     = 1'b1;
                watch_kind[d]   = kind;
                watch_cycles[d] = 1;
                watch_from[d]   = $realtime;
                confirmed[d]    = pending(d, kind);

                // An access may start in the cycle after the APB reset ends.
                if (!confirmed[d] && !(d == APB && kind == RELEASE)) begin
                    watching[d] = 1'b0;
                    not_pending[d][kind]++;
                end else if (confirmed[d] && move) begin
                    resume_record(d, 1 + RESUME_EXTRA, "");
                end
            end
        end
    endfunction

    initial begin
        #0.01;
        period[CORE]  = bench.core_period;
        period[HOST]  = bench.host_period;
        period[MEDIA] = bench.media_period;
        period[APB]   = bench.apb_period;
    end

    always @(posedge bench.core_smp)  strobe(CORE);
    always @(posedge bench.host_smp)  strobe(HOST);
    always @(posedge bench.media_smp) strobe(MEDIA);
    always @(posedge bench.apb_smp)   strobe(APB);

    // A host beat taken after a core reset counts as traffic of the core.
    always @(posedge bench.host_smp) begin
        if (bench.host_req_valid & bench.host_req_ready) begin
            host_moved = 1'b1;
        end
    end

    // =========================================================================
    // Report
    // =========================================================================

    final begin
        $display("measure loop: %0d pulses (%0d remap or spare-only), %0d verifies retired, %0d unmatched PROGRAMs, %0d beat mismatches",
                 pulses, remap_pulses, retired_verifies, unmatched, beat_mismatch);
        for (int i = 0; i < 16; i++) begin
            if (histogram[i] > 0) begin
                $display("measure loop: %0d pulses at %0d cycles", histogram[i], i);
            end
        end
        for (int d = 0; d < 4; d++) begin
            for (int k = 0; k < 2; k++) begin
                $display("measure resume %s %s: %0d measured, worst %0d, %0d without pending work, %0d with another domain stopped or in reset, %0d interrupted",
                         domain_name[d], k == RESTART ? "clock restart" : "reset release", resume_count[d][k],
                         resume_worst_of[d][k], not_pending[d][k], not_alone[d][k], interrupted[d][k]);
            end
        end
        $display("FIGURE loop_bound_cycles %0d", loop_worst);
        $display("FIGURE loop_bound_pulses %0d", pulses);
        $display("FIGURE loop_bound_errors %0d", unmatched + beat_mismatch);
        $display("FIGURE resume_cycles_max %0d", resume_worst);
        $display("FIGURE resume_events %0d", resume_events);
    end

endmodule
