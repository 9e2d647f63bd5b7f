// -----------------------------------------------------------------------------
// pvce_directed_tb.sv    directed pointer, remap and response tests
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module pvce_directed_tb;

    // -------------------------------------------------------------------------
    // Constants
    // -------------------------------------------------------------------------

    localparam logic [79:0] GENERATOR  = 80'hF0F2_2579_AB84_0012_8CE5;
    localparam logic [31:0] ID_VALUE   = 32'h5056_4345;
    localparam int          RETIRED    = 1023;
    localparam time         WATCHDOG   = 3ms;

    localparam logic [11:0] REG_ID          = 12'h000;
    localparam logic [11:0] REG_BUDGET      = 12'h008;
    localparam logic [11:0] REG_LIMIT       = 12'h00C;
    localparam logic [11:0] REG_STATUS      = 12'h014;
    localparam logic [11:0] REG_DONE_COUNT  = 12'h020;
    localparam logic [11:0] REG_REMAP_COUNT = 12'h024;
    localparam logic [11:0] REG_FAIL_COUNT  = 12'h028;
    localparam logic [11:0] REG_PTR_ROW     = 12'h080;
    localparam logic [11:0] REG_PTR_WORD0   = 12'h084;

    localparam int OP_PROGRAM = 1;
    localparam int OP_READ    = 2;

    // line steps expected next
    localparam int EXPECT_READ    = 0;
    localparam int EXPECT_PROGRAM = 1;
    localparam int EXPECT_REMAP   = 2;
    localparam int EXPECT_RETIRE  = 3;

    // -------------------------------------------------------------------------
    // Ports
    // -------------------------------------------------------------------------

    logic        core_clk = 1'b0;
    logic        host_clk = 1'b0;
    logic        media_clk = 1'b0;
    logic        apb_clk = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        host_rst_n = 1'b0;
    logic        media_rst_n = 1'b0;
    logic        apb_rst_n = 1'b0;

    logic        host_req_valid = 1'b0;
    logic        host_req_ready;
    logic [31:0] host_req_addr = '0;
    logic [63:0] host_req_data = '0;
    logic        host_req_last = 1'b0;
    logic        host_rsp_valid;
    logic        host_rsp_ready = 1'b0;
    logic [31:0] host_rsp_addr;
    logic [1:0]  host_rsp_status;

    logic        media_cmd_valid;
    logic        media_cmd_ready = 1'b0;
    logic [1:0]  media_cmd_op;
    logic [31:0] media_cmd_row;
    logic        media_rd_valid = 1'b0;
    logic [63:0] media_rd_data = '0;
    logic        media_wr_valid;
    logic        media_wr_ready = 1'b0;
    logic [63:0] media_wr_data;
    logic [63:0] media_wr_mask;

    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [11:0] apb_paddr = '0;
    logic [31:0] apb_pwdata = '0;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic        apb_irq;

    logic        scan_en = 1'b0;
    logic        scan_mode = 1'b0;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;

    pvce dut (.*);

    always #6.0  core_clk  = ~core_clk;
    always #8.0  host_clk  = ~host_clk;
    always #10.0 media_clk = ~media_clk;
    always #20.0 apb_clk   = ~apb_clk;

    // -------------------------------------------------------------------------
    // Bench state
    // -------------------------------------------------------------------------

    string test_name;
    int    errors = 0;
    bit    trace;

    int budget = 4;
    int limit  = 8;

    // back-pressure settings
    int wr_stall_long = 0;
    int rsp_stall_long = 0;

    // PHY rows
    logic [639:0] cells [int];
    logic [639:0] stuck [int];

    // line model per row
    logic [591:0] target    [int];
    logic [95:0]  pointers  [int];
    logic [639:0] seen      [int];
    bit           active    [int];
    int           step      [int];
    int           pulses    [int];
    bit           remapped  [int];
    int           outcome   [int];

    int lines_sent = 0;
    int lines_answered = 0;
    int count_done = 0;
    int count_remapped = 0;
    int count_failed = 0;
    int programs_checked = 0;
    int remaps_seen = 0;

    // PHY queues
    logic [33:0]  command_queue [$];
    logic [127:0] beat_queue [$];

    task automatic fail(input string message);
        errors++;
        $display("BENCH FAIL %0t %s", $time, message);
    endtask

    // -------------------------------------------------------------------------
    // Code
    // -------------------------------------------------------------------------

    function automatic logic [591:0] encode(input logic [511:0] data);
        logic [79:0]  remainder;
        logic         feedback;
        logic [591:0] code;
        remainder = '0;
        for (int k = 0; k < 512; k++) begin
            feedback  = data[k] ^ remainder[79];
            remainder = {remainder[78:0], 1'b0};
            if (feedback) begin
                remainder = remainder ^ GENERATOR;
            end
        end
        code[511:0] = data;
        for (int m = 0; m < 80; m++) begin
            code[512 + m] = remainder[79 - m];
        end
        return code;
    endfunction

    function automatic logic [95:0] pointer_set(input logic [95:0] row, input int k, input int index);
        logic [95:0] result;
        result = row;
        result[11*k +: 11] = {1'b1, 10'(index)};
        return result;
    endfunction

    // owner of each code bit, lowest pointer first, -1 when none
    function automatic void owners(input logic [95:0] row, output int owner [592]);
        for (int i = 0; i < 592; i++) begin
            owner[i] = -1;
        end
        for (int k = 7; k >= 0; k--) begin
            if (row[11*k + 10] && (row[11*k +: 10] < 592)) begin
                owner[row[11*k +: 10]] = k;
            end
        end
    endfunction

    function automatic logic [591:0] residual(input logic [591:0] code, input logic [95:0] row,
                                              input logic [639:0] read);
        int           owner [592];
        logic [591:0] result;
        logic         value;
        owners(row, owner);
        for (int i = 0; i < 592; i++) begin
            value     = (owner[i] >= 0) ? read[owner[i]] : read[8 + i];
            result[i] = value ^ code[i];
        end
        return result;
    endfunction

    function automatic int free_pointers(input logic [95:0] row);
        int free;
        free = 0;
        for (int k = 0; k < 8; k++) begin
            if (!row[11*k + 10]) begin
                free++;
            end
        end
        return free;
    endfunction

    function automatic logic [95:0] remap_row(input logic [95:0] row, input logic [591:0] failing);
        int          owner [592];
        logic [95:0] result;
        owners(row, owner);
        result = row;
        for (int i = 0; i < 592; i++) begin
            if (failing[i]) begin
                if (owner[i] >= 0) begin
                    result[11*owner[i] +: 10] = 10'(RETIRED);
                end
                for (int k = 0; k < 8; k++) begin
                    if (!result[11*k + 10]) begin
                        result[11*k +: 11] = {1'b1, 10'(i)};
                        break;
                    end
                end
            end
        end
        return result;
    endfunction

    // PROGRAM beats expected from the last verify, data in cells 0..599
    function automatic void program_beats(input logic [591:0] code, input logic [95:0] row,
                                          input logic [639:0] read, input bit spare_only,
                                          output logic [639:0] data, output logic [639:0] mask);
        int           owner [592];
        logic [591:0] failing;
        int           index;
        owners(row, owner);
        failing = residual(code, row, read);
        data = '0;
        mask = '0;
        for (int i = 0; i < 592; i++) begin
            data[8 + i] = code[i];
            mask[8 + i] = !spare_only && failing[i] && (owner[i] < 0);
        end
        for (int k = 0; k < 8; k++) begin
            index = int'(row[11*k +: 10]);
            if (row[11*k + 10] && (index < 592)) begin
                data[k] = code[index];
                mask[k] = (owner[index] == k) && (read[k] != code[index]);
            end
        end
    endfunction

    // -------------------------------------------------------------------------
    // APB master
    // -------------------------------------------------------------------------

    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
        @(negedge apb_clk);
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = write;
        apb_paddr   = address;
        apb_pwdata  = wdata;
        @(negedge apb_clk);
        apb_penable = 1'b1;
        while (!apb_pready) begin
            @(negedge apb_clk);
        end
        rdata = apb_prdata;
        error = apb_pslverr;
        @(negedge apb_clk);
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
        logic [31:0] rdata;
        logic        error;
        apb_access(1'b1, address, wdata, rdata, error);
        if (error) begin
            fail($sformatf("APB write 0x%03h ended with PSLVERR", address));
        end
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
        logic error;
        apb_access(1'b0, address, '0, rdata, error);
        if (error) begin
            fail($sformatf("APB read 0x%03h ended with PSLVERR", address));
        end
    endtask

    task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
        logic [31:0] value;
        apb_read(address, value);
        if (value !== expected) begin
            fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, value, expected));
        end
    endtask

    task automatic pointer_write(input int row, input logic [95:0] value);
        apb_write(REG_PTR_ROW, 32'(row & 511));
        for (int w = 0; w < 3; w++) begin
            apb_write(REG_PTR_WORD0 + 12'(4 * w), value[32*w +: 32]);
        end
    endtask

    task automatic pointer_check(input int row, input logic [95:0] expected);
        logic [31:0] value;
        apb_write(REG_PTR_ROW, 32'(row & 511));
        for (int w = 0; w < 3; w++) begin
            apb_read(REG_PTR_WORD0 + 12'(4 * w), value);
            if (value !== expected[32*w +: 32]) begin
                fail($sformatf("pointer row 0x%03h word %0d reads 0x%08h, expected 0x%08h",
                               row, w, value, expected[32*w +: 32]));
            end
        end
    endtask

    // -------------------------------------------------------------------------
    // Host link
    // -------------------------------------------------------------------------

    task automatic host_line(input int row, input logic [511:0] data);
        @(negedge host_clk);
        for (int b = 0; b < 8; b++) begin
            while (($urandom % 4) == 0) begin
                host_req_valid = 1'b0;
                @(negedge host_clk);
            end
            host_req_valid = 1'b1;
            host_req_addr  = 32'(row);
            host_req_data  = data[64*b +: 64];
            host_req_last  = (b == 7);
            while (!host_req_ready) begin
                @(negedge host_clk);
            end
            @(negedge host_clk);
        end
        host_req_valid = 1'b0;
        host_req_last  = 1'b0;
        lines_sent++;
    endtask

    // Inputs change and outputs are sampled at the falling edge, so a
    // transfer seen here takes place at the next rising edge.
    initial begin
        bit          held = 1'b0;
        logic [31:0] held_addr;
        logic [1:0]  held_status;
        int          row;
        int          length = 0;
        forever begin
            @(negedge host_clk);

            // long stalls leave several responses waiting behind a held one
            if (length == 0) begin
                if (rsp_stall_long != 0) begin
                    host_rsp_ready = ~host_rsp_ready;
                    length         = host_rsp_ready ? 1 + ($urandom % 3) : 40 + ($urandom % 160);
                end else begin
                    host_rsp_ready = ($urandom % 3) != 0;
                    length         = 1;
                end
            end
            length--;

            if (host_rst_n && core_rst_n) begin
                if (held && (!host_rsp_valid || host_rsp_addr !== held_addr || host_rsp_status !== held_status)) begin
                    fail($sformatf("held response row 0x%08h status %0d changed to valid %0b row 0x%08h status %0d",
                                   held_addr, held_status, host_rsp_valid, host_rsp_addr, host_rsp_status));
                end
                held        = host_rsp_valid && !host_rsp_ready;
                held_addr   = host_rsp_addr;
                held_status = host_rsp_status;
                if (host_rsp_valid && host_rsp_ready) begin
                    row = int'(host_rsp_addr);
                    if (!active.exists(row) || !active[row]) begin
                        fail($sformatf("response for row 0x%08h with no line in flight", host_rsp_addr));
                    end else if (step[row] != EXPECT_RETIRE) begin
                        fail($sformatf("response for row 0x%08h before its last verify", host_rsp_addr));
                    end else if (int'(host_rsp_status) != outcome[row]) begin
                        fail($sformatf("row 0x%08h answered status %0d, expected %0d",
                                       host_rsp_addr, host_rsp_status, outcome[row]));
                    end else begin
                        active[row] = 1'b0;
                        lines_answered++;
                    end
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // PHY model
    // -------------------------------------------------------------------------

    initial begin
        int length = 0;
        forever begin
            @(negedge media_clk);
            media_cmd_ready = ($urandom % 4) != 0;

            // long write stalls fill the block's beat FIFO and target buffer
            if (length == 0) begin
                if (wr_stall_long != 0) begin
                    media_wr_ready = ~media_wr_ready;
                    length         = media_wr_ready ? 4 + ($urandom % 16) : 30 + ($urandom % 60);
                end else begin
                    media_wr_ready = ($urandom % 4) != 0;
                    length         = 1;
                end
            end
            length--;

            if (media_cmd_valid && media_cmd_ready) begin
                command_queue.push_back({media_cmd_op, media_cmd_row});
            end
            if (media_wr_valid && media_wr_ready) begin
                beat_queue.push_back({media_wr_mask, media_wr_data});
            end
        end
    end

    // decision of the line model after each verify
    function automatic void decide(input int row);
        logic [591:0] failing;
        int           count;
        failing = residual(target[row], pointers[row], seen[row]);
        count   = $countones(failing);
        if (count <= budget) begin
            step[row]    = EXPECT_RETIRE;
            outcome[row] = remapped[row] ? 1 : 0;
        end else if (remapped[row]) begin
            step[row]    = EXPECT_RETIRE;
            outcome[row] = 2;
        end else if (pulses[row] < limit) begin
            step[row] = EXPECT_PROGRAM;
            pulses[row]++;
        end else if (count <= free_pointers(pointers[row])) begin
            pointers[row] = remap_row(pointers[row], failing);
            remapped[row] = 1'b1;
            step[row]     = EXPECT_REMAP;
            remaps_seen++;
        end else begin
            step[row]    = EXPECT_RETIRE;
            outcome[row] = 2;
        end
    endfunction

    task automatic phy_program(input int row);
        logic [639:0] data;
        logic [639:0] mask;
        logic [127:0] beat;
        logic [63:0]  cell_data;
        logic [63:0]  cell_mask;
        logic [63:0]  checked;
        logic [63:0]  applied;
        logic [639:0] row_cells;
        logic [639:0] row_stuck;
        bit           known;
        bit           spare_only;
        known      = active.exists(row) && active[row];
        row_cells  = cells.exists(row) ? cells[row] : '0;
        row_stuck  = stuck.exists(row) ? stuck[row] : '1;
        spare_only = known && (step[row] == EXPECT_REMAP);
        if (!known) begin
            fail($sformatf("PROGRAM of row 0x%08h with no line in flight", row));
        end else if (step[row] != EXPECT_PROGRAM && step[row] != EXPECT_REMAP) begin
            fail($sformatf("PROGRAM of row 0x%08h where the line expects step %0d", row, step[row]));
        end
        if (known) begin
            program_beats(target[row], pointers[row], seen[row], spare_only, data, mask);
        end
        for (int b = 0; b < 10; b++) begin
            while (beat_queue.size() == 0) begin
                @(negedge media_clk);
            end
            beat      = beat_queue.pop_front();
            cell_mask = beat[127:64];
            cell_data = beat[63:0];
            checked   = (b == 9) ? 64'h0000_0000_00FF_FFFF : '1;
            if (known) begin
                if (cell_mask !== mask[64*b +: 64]) begin
                    fail($sformatf("row 0x%08h %s beat %0d mask %016h, expected %016h", row,
                                   spare_only ? "remap PROGRAM" : "PROGRAM", b, cell_mask, mask[64*b +: 64]));
                end
                if ((cell_data & checked) !== (data[64*b +: 64] & checked)) begin
                    fail($sformatf("row 0x%08h %s beat %0d data %016h, expected %016h", row,
                                   spare_only ? "remap PROGRAM" : "PROGRAM", b, cell_data & checked,
                                   data[64*b +: 64] & checked));
                end
            end
            applied = cell_mask & ~row_stuck[64*b +: 64] & checked;
            row_cells[64*b +: 64] = (row_cells[64*b +: 64] & ~applied) | (cell_data & applied);
        end
        if (cells.exists(row)) begin
            cells[row] = row_cells;
        end
        if (known) begin
            step[row] = EXPECT_READ;
            programs_checked++;
        end
    endtask

    task automatic phy_read(input int row);
        logic [639:0] read;
        bit           known;
        known = active.exists(row) && active[row];
        if (!known) begin
            fail($sformatf("READ of row 0x%08h with no line in flight", row));
        end else if (step[row] != EXPECT_READ) begin
            fail($sformatf("READ of row 0x%08h where the line expects step %0d", row, step[row]));
        end
        read = cells.exists(row) ? cells[row] : '0;
        read[639:600] = '0;
        for (int b = 0; b < 10; b++) begin
            @(negedge media_clk);
            while (($urandom % 5) == 0) begin
                media_rd_valid = 1'b0;
                @(negedge media_clk);
            end
            media_rd_valid = 1'b1;
            media_rd_data  = read[64*b +: 64];
        end
        @(negedge media_clk);
        media_rd_valid = 1'b0;
        if (known && step[row] == EXPECT_READ) begin
            seen[row] = read;
            decide(row);
        end
    endtask

    initial begin
        logic [33:0] command;
        forever begin
            @(negedge media_clk);
            if (command_queue.size() != 0) begin
                command = command_queue.pop_front();
                if (trace) begin
                    $display("%0t media op %0d row 0x%03h step %0d pulses %0d", $time, command[33:32],
                             command[31:0], step[int'(command[31:0])], pulses[int'(command[31:0])]);
                end
                case (int'(command[33:32]))
                    OP_PROGRAM: phy_program(int'(command[31:0]));
                    OP_READ:    phy_read(int'(command[31:0]));
                    default:    fail($sformatf("media command op %0d", command[33:32]));
                endcase
            end
        end
    end

    // -------------------------------------------------------------------------
    // Line setup
    // -------------------------------------------------------------------------

    // pointer row, PHY row and model of one line, sent afterwards by line_send
    task automatic line_prepare(input int row, input logic [511:0] data, input logic [95:0] row_pointers,
                                output logic [591:0] code);
        logic [639:0] row_cells;
        code           = encode(data);
        target[row]    = code;
        pointers[row]  = row_pointers;
        active[row]    = 1'b1;
        step[row]      = EXPECT_READ;
        pulses[row]    = 0;
        remapped[row]  = 1'b0;
        outcome[row]   = -1;
        stuck[row]       = '0;
        row_cells        = '0;
        row_cells[599:8] = code;
        cells[row]       = row_cells;
    endtask

    function automatic logic [511:0] random_line();
        logic [511:0] data;
        for (int w = 0; w < 16; w++) begin
            data[32*w +: 32] = $urandom;
        end
        return data;
    endfunction

    task automatic stick(input int row, input int site, input logic value);
        logic [639:0] row_stuck;
        logic [639:0] row_cells;
        row_stuck       = stuck[row];
        row_cells       = cells[row];
        row_stuck[site] = 1'b1;
        row_cells[site] = value;
        stuck[row]      = row_stuck;
        cells[row]      = row_cells;
    endtask

    task automatic wait_answered(input string phase);
        while (lines_answered < lines_sent) begin
            @(negedge host_clk);
        end
        $display("%s: %0d lines answered, %0d PROGRAMs checked, %0d remaps", phase, lines_answered,
                 programs_checked, remaps_seen);
    endtask

    task automatic counters_check();
        logic [31:0] value;
        // retire counts follow the responses by a few core cycles
        repeat (20) @(negedge apb_clk);
        apb_expect(REG_DONE_COUNT, 32'(count_done), "DONE_COUNT");
        apb_expect(REG_REMAP_COUNT, 32'(count_remapped), "REMAP_COUNT");
        apb_expect(REG_FAIL_COUNT, 32'(count_failed), "FAIL_COUNT");
        apb_read(REG_STATUS, value);
        if (value[0] !== 1'b1 || value[14:8] !== 7'd0) begin
            fail($sformatf("STATUS 0x%08h after the last response, expected LOOP_EMPTY and no line stored", value));
        end
    endtask

    // -------------------------------------------------------------------------
    // Tests
    // -------------------------------------------------------------------------

    // Pointer k sits in beat k + 1 at an even position that moves with the
    // line, so over 32 lines every pointer covers every position class. The
    // spare and the odd neighbour cell both fail, so one PROGRAM fixes both.
    task automatic test_pointers();
        logic [591:0] code;
        logic [95:0]  row_pointers;
        int           row;
        int           site;
        logic [639:0] row_cells;
        budget        = 0;
        wr_stall_long = 1;
        apb_write(REG_BUDGET, 32'(budget));
        for (int line = 0; line < 32; line++) begin
            row          = 32'h0000_0040 + line;
            row_pointers = '0;
            for (int k = 0; k < 8; k++) begin
                site         = 64 * (k + 1) + 2 * ((line + 5 * k) % 32);
                row_pointers = pointer_set(row_pointers, k, site - 8);
            end
            pointer_write(row, row_pointers);
            line_prepare(row, random_line(), row_pointers, code);
            row_cells = cells[row];
            for (int k = 0; k < 8; k++) begin
                site                = 64 * (k + 1) + 2 * ((line + 5 * k) % 32);
                row_cells[k]        = ~code[site - 8];
                row_cells[site]     = ~row_cells[site];
                row_cells[site + 1] = ~row_cells[site + 1];
            end
            cells[row] = row_cells;
        end
        for (int line = 0; line < 32; line++) begin
            host_line(32'h0000_0040 + line, target[32'h0000_0040 + line][511:0]);
        end
        wait_answered("pointers");
        count_done = 32;
        counters_check();
        if (programs_checked != 32) begin
            fail($sformatf("%0d PROGRAMs seen, expected one per line", programs_checked));
        end
    endtask

    // Seven pointers are taken (some retired), and a stuck code cell fails
    // past the limit, so the remap must use pointer 7. Lines go in pairs so
    // both slots remap, with spare cell 7 alternately right and wrong.
    task automatic test_remap();
        logic [591:0] code;
        logic [95:0]  row_pointers;
        logic [95:0]  untouched;
        int           row;
        int           failing;
        int           index;
        logic [639:0] row_cells;
        budget = 0;
        limit  = 1;
        apb_write(REG_BUDGET, 32'(budget));
        apb_write(REG_LIMIT, 32'(limit));
        for (int line = 0; line < 8; line++) begin
            row          = 32'h0000_0180 + 3 * line;
            row_pointers = '0;
            for (int k = 0; k < 7; k++) begin
                index        = ((k + line) % 5 == 0) ? RETIRED : 70 * k + 9 * line + 3;
                row_pointers = pointer_set(row_pointers, k, index);
            end
            pointer_write(row, row_pointers);
            line_prepare(row, random_line(), row_pointers, code);
            row_cells = cells[row];
            for (int k = 0; k < 7; k++) begin
                index        = int'(row_pointers[11*k +: 10]);
                row_cells[k] = (index < 592) ? code[index] : 1'($urandom);
            end
            for (int n = 0; n < 5; n++) begin
                index                 = 100 * n + 13 * line + 1;
                row_cells[8 + index] = ~row_cells[8 + index];
            end
            if (line % 4 == 3) begin
                // a replaced bit whose spare cell is stuck wrong: pointer retired, bit moves to 7
                failing = -1;
                for (int k = 6; k >= 0; k--) begin
                    if (row_pointers[11*k +: 10] < 592) begin
                        failing = k;
                    end
                end
                index        = int'(row_pointers[11*failing +: 10]);
                row_cells[7] = (line % 8 == 3) ? ~code[index] : code[index];
                cells[row]   = row_cells;
                stick(row, failing, ~code[index]);
            end else begin
                failing      = 20 + 61 * line;
                row_cells[7] = line[0] ? ~code[failing] : code[failing];
                cells[row]   = row_cells;
                stick(row, 8 + failing, ~code[failing]);
            end
        end
        untouched = pointer_set('0, 2, 5);
        pointer_write(32'h0000_01F0, untouched);
        for (int pair = 0; pair < 4; pair++) begin
            host_line(32'h0000_0180 + 6 * pair, target[32'h0000_0180 + 6 * pair][511:0]);
            host_line(32'h0000_0183 + 6 * pair, target[32'h0000_0183 + 6 * pair][511:0]);
            wait_answered("remap pair");
        end
        for (int line = 0; line < 8; line++) begin
            row = 32'h0000_0180 + 3 * line;
            if (!pointers[row][7*11 + 10]) begin
                fail($sformatf("row 0x%03h model did not remap to pointer 7", row));
            end
            pointer_check(row, pointers[row]);
        end
        pointer_check(32'h0000_01F0, untouched);
        count_remapped = 8;
        counters_check();
    endtask

    // Responses of clean lines pile up behind long host_rsp_ready stalls.
    task automatic test_responses();
        logic [591:0] code;
        logic [639:0] row_cells;
        int           row;
        rsp_stall_long = 1;
        for (int line = 0; line < 24; line++) begin
            row = 32'h0000_0100 + 7 * line;
            pointer_write(row, '0);
            line_prepare(row, random_line(), '0, code);
            row_cells = cells[row];
            if (line % 3 == 0) begin
                row_cells[8 + 37 * line] = ~row_cells[8 + 37 * line];
            end
            cells[row] = row_cells;
        end
        for (int line = 0; line < 24; line++) begin
            row = 32'h0000_0100 + 7 * line;
            host_line(row, target[row][511:0]);
        end
        wait_answered("responses");
        count_done = 24;
        counters_check();
    endtask

    // -------------------------------------------------------------------------
    // Main
    // -------------------------------------------------------------------------

    initial begin
        #(WATCHDOG);
        $display("BENCH FAIL watchdog at %0t: %0d of %0d lines answered", $time, lines_answered, lines_sent);
        $finish;
    end

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "pointers";
        end

        trace = $test$plusargs("trace");

        #500;
        core_rst_n  = 1'b1;
        host_rst_n  = 1'b1;
        media_rst_n = 1'b1;
        apb_rst_n   = 1'b1;

        apb_expect(REG_ID, ID_VALUE, "ID");
        case (test_name)
            "pointers":  test_pointers();
            "remap":     test_remap();
            "responses": test_responses();
            default:     fail($sformatf("unknown test %s", test_name));
        endcase

        if (errors == 0) begin
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
