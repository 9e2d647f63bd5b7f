// -----------------------------------------------------------------------------
// pvce_reset_x_tb.sv    four-state check of the outputs after reset
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module pvce_reset_x_tb;

    // =========================================================================
    // Settings
    // =========================================================================

    localparam real CORE_PERIOD  = 12.0;
    localparam real HOST_PERIOD  = 16.0;
    localparam real MEDIA_PERIOD = 20.0;
    localparam real APB_PERIOD   = 40.0;

    // Resets are asserted after a stretch of unknown state, held past the
    // longest minimum length (core_rst_n, 400 ns) and released in turn.
    localparam real ASSERT_AT    = 100.75;
    localparam real RELEASE_AT   = 700.75;
    localparam real SETTLE       = 200.0;
    localparam real WINDOW       = 12000.0;

    localparam logic [31:0] ROW       = 32'h0000_0123;
    localparam logic [31:0] ID_VALUE  = 32'h5056_4345;

    localparam logic [11:0] REG_ID        = 12'h000;
    localparam logic [11:0] REG_STATUS    = 12'h014;
    localparam logic [11:0] REG_PTR_ROW   = 12'h080;
    localparam logic [11:0] REG_PTR_WORD0 = 12'h084;
    localparam logic [11:0] REG_PTR_WORD1 = 12'h088;
    localparam logic [11:0] REG_PTR_WORD2 = 12'h08C;
    localparam logic [11:0] REG_UNMAPPED  = 12'h0F0;

    // =========================================================================
    // Clocks
    // =========================================================================

    logic core_clk  = 1'b0;
    logic host_clk  = 1'b0;
    logic media_clk = 1'b0;
    logic apb_clk   = 1'b0;

    initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
    initial begin
        #0.2;
        forever #(HOST_PERIOD / 2.0) host_clk = ~host_clk;
    end
    initial begin
        #0.4;
        forever #(MEDIA_PERIOD / 2.0) media_clk = ~media_clk;
    end
    initial begin
        #0.6;
        forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
    end

    // =========================================================================
    // Design
    // =========================================================================

    logic        core_rst_n  = 1'b1;
    logic        host_rst_n  = 1'b1;
    logic        media_rst_n = 1'b1;
    logic        apb_rst_n   = 1'b1;

    logic        host_req_valid = 1'b0;
    logic [31:0] host_req_addr  = '0;
    logic [63:0] host_req_data  = '0;
    logic        host_req_last  = 1'b0;
    logic        host_rsp_ready = 1'b1;
    logic        media_cmd_ready = 1'b1;
    logic        media_rd_valid  = 1'b0;
    logic [63:0] media_rd_data   = '0;
    logic        media_wr_ready  = 1'b1;
    logic        apb_psel    = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite  = 1'b0;
    logic [11:0] apb_paddr   = '0;
    logic [31:0] apb_pwdata  = '0;
    logic        scan_en   = 1'b0;
    logic        scan_mode = 1'b0;
    logic [7:0]  scan_in   = '0;

    wire         host_req_ready;
    wire         host_rsp_valid;
    wire  [31:0] host_rsp_addr;
    wire  [1:0]  host_rsp_status;
    wire         media_cmd_valid;
    wire  [1:0]  media_cmd_op;
    wire  [31:0] media_cmd_row;
    wire         media_wr_valid;
    wire  [63:0] media_wr_data;
    wire  [63:0] media_wr_mask;
    wire  [31:0] apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire         apb_irq;
    wire  [7:0]  scan_out;

    pvce dut (
        .core_clk        (core_clk),
        .host_clk        (host_clk),
        .media_clk       (media_clk),
        .apb_clk         (apb_clk),
        .core_rst_n      (core_rst_n),
        .host_rst_n      (host_rst_n),
        .media_rst_n     (media_rst_n),
        .apb_rst_n       (apb_rst_n),
        .host_req_valid  (host_req_valid),
        .host_req_ready  (host_req_ready),
        .host_req_addr   (host_req_addr),
        .host_req_data   (host_req_data),
        .host_req_last   (host_req_last),
        .host_rsp_valid  (host_rsp_valid),
        .host_rsp_ready  (host_rsp_ready),
        .host_rsp_addr   (host_rsp_addr),
        .host_rsp_status (host_rsp_status),
        .media_cmd_valid (media_cmd_valid),
        .media_cmd_ready (media_cmd_ready),
        .media_cmd_op    (media_cmd_op),
        .media_cmd_row   (media_cmd_row),
        .media_rd_valid  (media_rd_valid),
        .media_rd_data   (media_rd_data),
        .media_wr_valid  (media_wr_valid),
        .media_wr_ready  (media_wr_ready),
        .media_wr_data   (media_wr_data),
        .media_wr_mask   (media_wr_mask),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_paddr       (apb_paddr),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .apb_irq         (apb_irq),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // =========================================================================
    // Resets
    // =========================================================================

    // SKIP_RESET names one reset (0 core, 1 host, 2 media, 3 APB) that is
    // never asserted, which must make the check fail.
`ifdef SKIP_RESET
    localparam int SKIPPED = `SKIP_RESET;
`else
    localparam int SKIPPED = -1;
`endif

    realtime check_from;
    bit      checking;

    initial begin
        checking   = 1'b0;
        check_from = RELEASE_AT + 60.0 + SETTLE;
        #(ASSERT_AT);
        core_rst_n  = (SKIPPED == 0);
        host_rst_n  = (SKIPPED == 1);
        media_rst_n = (SKIPPED == 2);
        apb_rst_n   = (SKIPPED == 3);
        #(RELEASE_AT - ASSERT_AT);
        apb_rst_n = 1'b1;
        #20.0;
        media_rst_n = 1'b1;
        #20.0;
        host_rst_n = 1'b1;
        #20.0;
        core_rst_n = 1'b1;

        // two-stage synchronizers and the core region registers, with margin
        #(SETTLE);
        checking = 1'b1;
    end

`ifdef FORCE_X
    // A bad output for the check to find.
    initial begin
        #(RELEASE_AT + 3000.0);
        force dut.`FORCE_X = 1'bx;
        #(100.0);
        release dut.`FORCE_X;
    end
`endif

    // =========================================================================
    // Output checks
    // =========================================================================

    // Counts per output: samples taken and samples unknown.
    localparam int OUTPUTS = 14;

    string names [OUTPUTS];
    int    errors;
    logic  unknown_before;
    int    samples [OUTPUTS];
    int    unknown [OUTPUTS];
    int    reported;

    initial begin
        names[0]  = "host_req_ready";
        names[1]  = "host_rsp_valid";
        names[2]  = "host_rsp_addr (valid)";
        names[3]  = "host_rsp_status (valid)";
        names[4]  = "media_cmd_valid";
        names[5]  = "media_cmd_op (valid)";
        names[6]  = "media_cmd_row (valid)";
        names[7]  = "media_wr_valid";
        names[8]  = "media_wr_data/mask (valid)";
        names[9]  = "apb_pready";
        names[10] = "apb_pslverr";
        names[11] = "apb_irq";
        names[12] = "apb_prdata (read done)";
        names[13] = "scan_out";
        for (int i = 0; i < OUTPUTS; i++) begin
            samples[i] = 0;
            unknown[i] = 0;
        end
        reported = 0;
        errors   = 0;
    end

    // The outputs must start unknown, or the run is not a four-state one.
    initial begin
        #(ASSERT_AT - 1.0);
        unknown_before = (^{host_req_ready, host_rsp_valid, media_cmd_valid, media_wr_valid,
                            apb_pready, apb_pslverr, apb_irq} === 1'bx);
        if (!unknown_before) begin
            $display("error: every control output is known before the first reset");
            errors++;
        end
    end

    function automatic void sample(input int index, input logic known);
        samples[index]++;
        if (!known) begin
            unknown[index]++;
            if (reported < 20) begin
                reported++;
                $display("unknown %s at %0.3f ns", names[index], $realtime);
            end
        end
    endfunction

    function automatic logic is_known(input logic [127:0] value);
        return ^value !== 1'bx;
    endfunction

    // Each domain's outputs are sampled mid-cycle, on its falling edge.
    always @(negedge host_clk) begin
        if (checking) begin
            sample(0, is_known(host_req_ready));
            sample(1, is_known(host_rsp_valid));
            if (host_rsp_valid === 1'b1) begin
                sample(2, is_known(host_rsp_addr));
                sample(3, is_known(host_rsp_status));
            end
        end
    end

    always @(negedge media_clk) begin
        if (checking) begin
            sample(4, is_known(media_cmd_valid));
            if (media_cmd_valid === 1'b1) begin
                sample(5, is_known(media_cmd_op));
                sample(6, is_known(media_cmd_row));
            end
            sample(7, is_known(media_wr_valid));
            if (media_wr_valid === 1'b1) begin
                sample(8, is_known({media_wr_data, media_wr_mask}));
            end
        end
    end

    always @(negedge apb_clk) begin
        if (checking) begin
            sample(9, is_known(apb_pready));
            sample(10, is_known(apb_pslverr));
            sample(11, is_known(apb_irq));
            if (apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1) begin
                sample(12, is_known(apb_prdata));
            end
        end
    end

    always @(negedge core_clk) begin
        if (checking) begin
            sample(13, is_known(scan_out));
        end
    end

    // =========================================================================
    // PHY
    // =========================================================================

    // One row of ten beats. A PROGRAM sets every masked cell to its data bit,
    // so one pulse converges the line.
    logic [63:0] cells [10];
    int          read_beats;
    int          write_beats;
    int          programs;
    int          reads;

    initial begin
        for (int b = 0; b < 10; b++) begin
            cells[b] = '0;
        end
        read_beats  = 0;
        write_beats = 0;
        programs    = 0;
        reads       = 0;
    end

    always @(posedge media_clk) begin
        if (media_cmd_valid === 1'b1 && media_cmd_ready) begin
            if (media_cmd_op == 2'd2) begin
                reads++;
                read_beats = read_beats + 10;
            end else if (media_cmd_op == 2'd1) begin
                programs++;
                write_beats = write_beats + 10;
            end
        end
        if (media_wr_valid === 1'b1 && media_wr_ready) begin
            if (write_beats > 0) begin
                cells[10 - write_beats] = (cells[10 - write_beats] & ~media_wr_mask)
                                        | (media_wr_data & media_wr_mask);
                write_beats--;
            end
        end
        #1.0;
        if (read_beats > 0) begin
            media_rd_valid = 1'b1;
            media_rd_data  = cells[(1000 - read_beats) % 10];
            read_beats--;
        end else begin
            media_rd_valid = 1'b0;
        end
    end

    // =========================================================================
    // APB master
    // =========================================================================

    task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
        int wait_count;
        @(posedge apb_clk);
        #1.0;
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = write;
        apb_paddr   = addr;
        apb_pwdata  = wdata;
        @(posedge apb_clk);
        #1.0;
        apb_penable = 1'b1;
        wait_count = 0;
        do begin
            @(posedge apb_clk);
            wait_count++;
        end while (apb_pready !== 1'b1 && wait_count < 100);
        if (apb_pready !== 1'b1) begin
            $display("error: APB access to 0x%03x not done in 100 cycles", addr);
            errors++;
        end
        rdata = apb_prdata;
        error = apb_pslverr;
        #1.0;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
    endtask

    // =========================================================================
    // Host
    // =========================================================================

    task automatic send_line(input logic [31:0] row);
        int wait_count;
        for (int b = 0; b < 8; b++) begin
            @(posedge host_clk);
            #1.0;
            host_req_valid = 1'b1;
            host_req_addr  = row;
            host_req_data  = {32'h0F1E_2D3C ^ 32'(b), 32'h4B5A_6978 + 32'(b)};
            host_req_last  = (b == 7);
            wait_count = 0;
            do begin
                @(posedge host_clk);
                wait_count++;
            end while (host_req_ready !== 1'b1 && wait_count < 100);
            if (host_req_ready !== 1'b1) begin
                $display("error: host beat %0d not taken in 100 cycles", b);
                errors++;
            end
            #1.0;
            host_req_valid = 1'b0;
            host_req_last  = 1'b0;
        end
    endtask

    logic [31:0] rsp_addr;
    logic [1:0]  rsp_status;
    int          responses;

    initial responses = 0;

    always @(posedge host_clk) begin
        if (host_rsp_valid === 1'b1 && host_rsp_ready) begin
            responses++;
            rsp_addr   = host_rsp_addr;
            rsp_status = host_rsp_status;
        end
    end

    // =========================================================================
    // Sequence
    // =========================================================================

    initial begin
        logic [31:0] rdata;
        logic        error;

        wait (checking);

        // the line's pointer row, which has no reset value
        apb_access(1'b1, REG_PTR_ROW, 32'(ROW[8:0]), rdata, error);
        apb_access(1'b1, REG_PTR_WORD0, 32'h0, rdata, error);
        apb_access(1'b1, REG_PTR_WORD1, 32'h0, rdata, error);
        apb_access(1'b1, REG_PTR_WORD2, 32'h0, rdata, error);

        apb_access(1'b0, REG_ID, 32'h0, rdata, error);
        if (rdata !== ID_VALUE || error !== 1'b0) begin
            $display("error: ID reads 0x%08x, error %b", rdata, error);
            errors++;
        end
        apb_access(1'b0, REG_UNMAPPED, 32'h0, rdata, error);
        if (error !== 1'b1) begin
            $display("error: unmapped read completes with pslverr %b", error);
            errors++;
        end

        send_line(ROW);

        // the line is answered, then the window runs out idle
        while (responses == 0 && $realtime < check_from + WINDOW) begin
            @(posedge host_clk);
        end
        apb_access(1'b0, REG_STATUS, 32'h0, rdata, error);
        while ($realtime < check_from + WINDOW) begin
            @(posedge core_clk);
        end

        if (responses != 1 || rsp_addr !== ROW || rsp_status !== 2'd0) begin
            $display("error: %0d responses, last row 0x%08x status %b", responses, rsp_addr, rsp_status);
            errors++;
        end
        if (reads < 2 || programs < 1) begin
            $display("error: %0d READs and %0d PROGRAMs seen", reads, programs);
            errors++;
        end
        report();
        $finish;
    end

    // =========================================================================
    // Report
    // =========================================================================

    task automatic report();
        int total;
        int bad;
        total = 0;
        bad   = 0;
        $display("%-28s %8s %8s", "output", "samples", "unknown");
        for (int i = 0; i < OUTPUTS; i++) begin
            $display("%-28s %8d %8d", names[i], samples[i], unknown[i]);
            total = total + samples[i];
            bad   = bad + unknown[i];
            if (samples[i] == 0) begin
                $display("error: %s never sampled", names[i]);
                errors++;
            end
        end
        $display("window %0.1f ns to %0.1f ns, %0d READs, %0d PROGRAMs, %0d responses",
                 check_from, $realtime, reads, programs, responses);
        $display("FIGURE reset_x_samples %0d", total);
        $display("FIGURE reset_x_unknown %0d", bad);
        if (bad == 0 && errors == 0) begin
            $display("RESET-X PASS");
        end else begin
            $display("RESET-X FAIL: %0d unknown samples, %0d errors", bad, errors);
        end
    endtask

    initial begin
        #(RELEASE_AT + SETTLE + WINDOW + 20000.0);
        $display("error: watchdog");
        errors++;
        report();
        $finish;
    end

endmodule
