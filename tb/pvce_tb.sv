// -----------------------------------------------------------------------------
// pvce_tb.sv    self-checking testbench of the pvce engine
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module pvce_tb;

  import pvce_tb_pkg::*;

  // ===========================================================================
  // Settings
  // ===========================================================================

  localparam real LEAD      = 0.1;
  localparam real DRIVE     = 1.0;
  localparam int  MAX_LINES = 4096;

  // Loop slots of the engine. A build with BENCH_LINES runs the engine at
  // that size, and LINES_FLOOR_PCT can raise the workload floor so that the
  // check is seen to fail.
`ifdef BENCH_LINES
  localparam int  LINES     = `BENCH_LINES;
  defparam dut.LINES = LINES;
`else
  localparam int  LINES     = 2;
`endif
`ifdef LINES_FLOOR_PCT
  localparam int  FLOOR_PCT = `LINES_FLOOR_PCT;
`else
  localparam int  FLOOR_PCT = 95;
`endif

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_BUDGET      = 12'h008;
  localparam logic [11:0] REG_LIMIT       = 12'h00C;
  localparam logic [11:0] REG_BANK        = 12'h010;
  localparam logic [11:0] REG_STATUS      = 12'h014;
  localparam logic [11:0] REG_IRQ_STATUS  = 12'h018;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h01C;
  localparam logic [11:0] REG_DONE_COUNT  = 12'h020;
  localparam logic [11:0] REG_REMAP_COUNT = 12'h024;
  localparam logic [11:0] REG_FAIL_COUNT  = 12'h028;
  localparam logic [11:0] REG_FAIL_ROW    = 12'h030;
  localparam logic [11:0] REG_FAIL_SYN0   = 12'h034;
  localparam logic [11:0] REG_FAIL_SYN1   = 12'h038;
  localparam logic [11:0] REG_FAIL_SYN2   = 12'h03C;
  localparam logic [11:0] REG_FAIL_POP    = 12'h040;
  localparam logic [11:0] REG_PTR_ROW     = 12'h080;
  localparam logic [11:0] REG_PTR_WORD0   = 12'h084;
  localparam logic [11:0] REG_PTR_WORD1   = 12'h088;
  localparam logic [11:0] REG_PTR_WORD2   = 12'h08C;

  localparam int ID_VALUE = 32'h5056_4345;

  localparam int ST_NEW      = 0;
  localparam int ST_LIVE     = 1;
  localparam int ST_ANSWERED = 2;
  localparam int ST_CLEARED  = 3;

  localparam int DONE     = 0;
  localparam int REMAPPED = 1;
  localparam int FAILED   = 2;
  localparam int ANY      = -1;
  localparam int PASSING  = -2;

  localparam int OP_PROGRAM = 1;
  localparam int OP_READ    = 2;

  string       test_name;
  int unsigned seed;
  real         core_period;
  int          errors;
  bit          judging;
  bit          trace;

  logic [63:0] rng_test;
  logic [63:0] rng_host;
  logic [63:0] rng_phy;
  logic [63:0] rng_rows;
  logic [63:0] rng_chaos;


  // ===========================================================================
  // Clocks
  // ===========================================================================

  // Each rising edge is preceded by a strobe LEAD earlier, at which the bench
  // samples; inputs change DRIVE after the edge. A stopped clock stays low and
  // keeps its phase, so reset edges placed at x.75 ns never meet a strobe.

  logic core_clk;
  logic host_clk;
  logic media_clk;
  logic apb_clk;
  logic core_smp;
  logic host_smp;
  logic media_smp;
  logic apb_smp;
  bit   core_run;
  bit   host_run;
  bit   media_run;
  bit   apb_run;
  real  host_period;
  real  media_period;
  real  apb_period;
  longint core_edges;
  longint host_edges;
  longint media_edges;
  longint apb_edges;

  initial begin
    core_clk = 0;
    core_smp = 0;
    core_run = 1;
    core_edges = 0;
    core_period = 12.0;
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0 - LEAD);
      if (core_run) begin
        core_smp = 1;
        #(LEAD);
        core_clk = 1;
        core_smp = 0;
        core_edges++;
        #(core_period / 2.0);
        core_clk = 0;
      end else begin
        #(LEAD + core_period / 2.0);
      end
    end
  end

  initial begin
    host_clk = 0;
    host_smp = 0;
    host_run = 1;
    host_edges = 0;
    host_period = 16.0;
    #0.2;
    forever begin
      #(host_period / 2.0 - LEAD);
      if (host_run) begin
        host_smp = 1;
        #(LEAD);
        host_clk = 1;
        host_smp = 0;
        host_edges++;
        #(host_period / 2.0);
        host_clk = 0;
      end else begin
        #(LEAD + host_period / 2.0);
      end
    end
  end

  initial begin
    media_clk = 0;
    media_smp = 0;
    media_run = 1;
    media_edges = 0;
    media_period = 20.0;
    #0.4;
    forever begin
      #(media_period / 2.0 - LEAD);
      if (media_run) begin
        media_smp = 1;
        #(LEAD);
        media_clk = 1;
        media_smp = 0;
        media_edges++;
        #(media_period / 2.0);
        media_clk = 0;
      end else begin
        #(LEAD + media_period / 2.0);
      end
    end
  end

  initial begin
    apb_clk = 0;
    apb_smp = 0;
    apb_run = 1;
    apb_edges = 0;
    apb_period = 40.0;
    #0.6;
    forever begin
      #(apb_period / 2.0 - LEAD);
      if (apb_run) begin
        apb_smp = 1;
        #(LEAD);
        apb_clk = 1;
        apb_smp = 0;
        apb_edges++;
        #(apb_period / 2.0);
        apb_clk = 0;
      end else begin
        #(LEAD + apb_period / 2.0);
      end
    end
  end

  // ===========================================================================
  // Design
  // ===========================================================================

  logic        core_rst_n;
  logic        host_rst_n;
  logic        media_rst_n;
  logic        apb_rst_n;

  logic        host_req_valid;
  wire         host_req_ready;
  logic [31:0] host_req_addr;
  logic [63:0] host_req_data;
  logic        host_req_last;
  wire         host_rsp_valid;
  logic        host_rsp_ready;
  wire  [31:0] host_rsp_addr;
  wire  [1:0]  host_rsp_status;

  wire         media_cmd_valid;
  logic        media_cmd_ready;
  wire  [1:0]  media_cmd_op;
  wire  [31:0] media_cmd_row;
  logic        media_rd_valid;
  logic [63:0] media_rd_data;
  wire         media_wr_valid;
  logic        media_wr_ready;
  wire  [63:0] media_wr_data;
  wire  [63:0] media_wr_mask;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         apb_irq;

  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  // Reset and scan pins
  // The steps class sets the levels above and these processes copy them to
  // the pins. Verilator orders no logic behind a write made inside a class
  // method, so a netlist gate fed by these pins alone would keep its start-up
  // value.
  logic        pin_core_rst_n;
  logic        pin_host_rst_n;
  logic        pin_media_rst_n;
  logic        pin_apb_rst_n;
  logic        pin_scan_en;
  logic        pin_scan_mode;

  always @(posedge core_rst_n or negedge core_rst_n) pin_core_rst_n = core_rst_n;
  always @(posedge host_rst_n or negedge host_rst_n) pin_host_rst_n = host_rst_n;
  always @(posedge media_rst_n or negedge media_rst_n) pin_media_rst_n = media_rst_n;
  always @(posedge apb_rst_n or negedge apb_rst_n) pin_apb_rst_n = apb_rst_n;
  always @(posedge scan_en or negedge scan_en) pin_scan_en = scan_en;
  always @(posedge scan_mode or negedge scan_mode) pin_scan_mode = scan_mode;

  pvce dut (
    .core_clk        (core_clk),
    .host_clk        (host_clk),
    .media_clk       (media_clk),
    .apb_clk         (apb_clk),
    .core_rst_n      (pin_core_rst_n),
    .host_rst_n      (pin_host_rst_n),
    .media_rst_n     (pin_media_rst_n),
    .apb_rst_n       (pin_apb_rst_n),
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
    .scan_en         (pin_scan_en),
    .scan_mode       (pin_scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ===========================================================================
  // Reporting
  // ===========================================================================

  function automatic string now_text();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %s [%s]: %s", now_text(), test_name, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("note %s: %s", now_text(), message);
  endfunction

  // ===========================================================================
  // Resets
  // ===========================================================================

  realtime core_assert_t;
  realtime core_release_t;
  realtime host_reset_from[$];
  realtime host_reset_to[$];
  int      core_resets;
  int      host_resets;
  int      media_resets;
  int      apb_resets;

  function automatic real reset_minimum(input int which);
    case (which)
      0: return 400.0;
      1: return 100.0;
      2: return 200.0;
      default: return 200.0;
    endcase
  endfunction

  function automatic string reset_name(input int which);
    case (which)
      0: return "core_rst_n";
      1: return "host_rst_n";
      2: return "media_rst_n";
      default: return "apb_rst_n";
    endcase
  endfunction

  // ===========================================================================
  // Lines
  // ===========================================================================

  logic [31:0] ln_row           [MAX_LINES];
  line_t       ln_data          [MAX_LINES];
  code_t       ln_code          [MAX_LINES];
  int          ln_state         [MAX_LINES];
  int          ln_status        [MAX_LINES];
  int          ln_expect        [MAX_LINES];
  realtime     ln_commit_t      [MAX_LINES];
  int          ln_budget        [MAX_LINES];
  int          ln_limit         [MAX_LINES];
  int          ln_programs      [MAX_LINES];
  int          ln_link_drops    [MAX_LINES];
  int          ln_drops_at_remap[MAX_LINES];
  bit          ln_remapped      [MAX_LINES];
  bit          ln_retired       [MAX_LINES];
  row_t        ln_final_cells   [MAX_LINES];
  pointers_t   ln_final_pointers[MAX_LINES];
  int          ln_reads_at_commit[MAX_LINES];
  bit          ln_lost_ok       [MAX_LINES];

  int          line_count;
  int          live_count;
  int          outstanding[$];
  int          answered_done;
  int          answered_remapped;
  int          answered_failed;
  int          answers_total;
  int          status_totals[3];
  int          lost_lines;
  int          committed_total;

  // Configuration as the bench last wrote it, back to reset values on a core reset
  int          cfg_budget;
  int          cfg_limit;
  logic [22:0] cfg_bank;

  function automatic int new_line(input logic [31:0] row, input int expect_status);
    int id;
    line_t data;
    id = line_count;
    if (id >= MAX_LINES) begin
      $display("BENCH FAIL: line table full");
      $finish;
    end
    line_count++;
    for (int w = 0; w < 16; w++)
      data[32 * w +: 32] = random_next(rng_test);
    ln_row[id] = row;
    ln_data[id] = data;
    ln_code[id] = bch_encode(data);
    ln_state[id] = ST_NEW;
    ln_status[id] = -1;
    ln_expect[id] = expect_status;
    ln_programs[id] = 0;
    ln_link_drops[id] = 0;
    ln_drops_at_remap[id] = 0;
    ln_remapped[id] = 0;
    ln_retired[id] = 0;
    ln_lost_ok[id] = 0;
    ln_commit_t[id] = 0;
    return id;
  endfunction

  function automatic int new_line_with(input logic [31:0] row, input int expect_status, input line_t data);
    int id;
    id = new_line(row, expect_status);
    ln_data[id] = data;
    ln_code[id] = bch_encode(data);
    return id;
  endfunction

  // ===========================================================================
  // PHY rows
  // ===========================================================================

  row_t          phy_cells    [logic [31:0]];
  row_t          phy_stuck    [logic [31:0]];
  logic [2559:0] phy_threshold[logic [31:0]];
  logic [2559:0] phy_pulses   [logic [31:0]];
  bit            row_verified [logic [31:0]];
  int            row_reads    [logic [31:0]];
  realtime       row_last_cmd_t[logic [31:0]];
  pointers_t     ptr_shadow   [logic [31:0]];
  bit            ptr_unknown  [logic [31:0]];

  int thr_two_pct;
  int thr_three_pct;

  function automatic void row_create(input logic [31:0] row);
    row_t cells;
    logic [2559:0] thresholds;
    cells = random_cells(rng_rows);
    thresholds = random_thresholds(rng_rows, thr_two_pct, thr_three_pct);
    phy_cells[row] = cells;
    phy_stuck[row] = '0;
    phy_threshold[row] = thresholds;
    phy_pulses[row] = '0;
    row_verified[row] = 0;
    row_reads[row] = 0;
    row_last_cmd_t[row] = 0;
  endfunction

  function automatic void row_touch(input logic [31:0] row);
    if (!phy_cells.exists(row))
      row_create(row);
  endfunction

  function automatic void cell_set(input logic [31:0] row, input int cell_index, input logic value, input bit stuck, input int threshold);
    row_t cells;
    row_t stuck_cells;
    logic [2559:0] thresholds;
    row_touch(row);
    cells = phy_cells[row];
    stuck_cells = phy_stuck[row];
    thresholds = phy_threshold[row];
    cells[cell_index] = value;
    stuck_cells[cell_index] = stuck;
    thresholds[4 * cell_index +: 4] = threshold[3:0];
    phy_cells[row] = cells;
    phy_stuck[row] = stuck_cells;
    phy_threshold[row] = thresholds;
  endfunction

  // ===========================================================================
  // Host request driver and commit monitor
  // ===========================================================================

  typedef struct {
    int          line;
    int          index;
    logic [31:0] addr;
    logic [63:0] data;
    bit          last;
  } beat_t;

  beat_t   host_queue[$];
  beat_t   host_current;
  bit      host_presenting;
  int      host_gap_pct;
  int      host_rsp_ready_pct;
  bit      host_abandon_on_reset;
  bit      host_reset_seen;
  bit      host_rsp_hold;
  bit      rsp_stall_long;
  bit      rsp_run_high;
  int      rsp_run_left;
  int      host_transfers;
  int      host_beat_event_index;
  int      host_beat_event_line;
  event    host_beat_event;

  int      mon_count;
  bit      mon_dropping;
  beat_t   mon_beats[8];
  int      host_reset_strobes;
  bit      rsp_prev_valid;
  bit      rsp_prev_ready;
  logic [31:0] rsp_prev_addr;
  logic [1:0]  rsp_prev_status;
  bit      rsp_reset_between;

  function automatic void host_reset_effect();
    mon_count = 0;
    mon_dropping = 0;
    host_reset_seen = 1;
  endfunction

  function automatic void commit_line(input int id);
    if (trace)
      note($sformatf("trace: line %0d row 0x%08x committed", id, ln_row[id]));
    ln_state[id] = ST_LIVE;
    ln_commit_t[id] = $realtime;
    ln_budget[id] = cfg_budget;
    ln_limit[id] = cfg_limit;
    ln_reads_at_commit[id] = row_reads.exists(ln_row[id]) ? row_reads[ln_row[id]] : 0;
    outstanding.push_back(id);
    live_count++;
    committed_total++;
  endfunction

  // Takes back a line that the monitor counted as committed but that never
  // reached the engine, so that no later check reports it again.
  function automatic void withdraw_line(input int id);
    if (ln_state[id] != ST_LIVE)
      return;
    for (int i = 0; i < outstanding.size(); i++) begin
      if (outstanding[i] == id) begin
        outstanding.delete(i);
        break;
      end
    end
    ln_state[id] = ST_NEW;
    live_count--;
    committed_total--;
  endfunction

  function automatic void host_accept_beat(input beat_t b);
    bit same;
    host_transfers++;
    if (mon_dropping) begin
      if (b.last) begin
        mon_dropping = 0;
        mon_count = 0;
      end
      return;
    end
    mon_beats[mon_count] = b;
    if (b.last) begin
      if (mon_count == 7) begin
        same = 1;
        for (int i = 0; i < 8; i++)
          if (mon_beats[i].line != b.line || mon_beats[i].index != i)
            same = 0;
        if (!same)
          fail("bench: committed beats come from different lines");
        else
          commit_line(b.line);
      end
      mon_count = 0;
    end else if (mon_count == 7) begin
      mon_dropping = 1;
      mon_count = 0;
    end else begin
      mon_count++;
    end
  endfunction

  always @(posedge host_smp) begin : host_side
    bit in_reset;
    bit transfer;
    bit rsp_transfer;
    beat_t b;
    in_reset = !host_rst_n || !core_rst_n;
    if (in_reset)
      host_reset_strobes++;
    else
      host_reset_strobes = 0;

    // request channel
    transfer = host_presenting && host_req_valid && host_req_ready === 1'b1;
    if (in_reset) begin
      if (judging && host_reset_strobes >= 2 && host_req_ready !== 1'b0)
        fail("host_req_ready is not 0 while the host or core domain is in reset");
      transfer = 0;
    end
    if (transfer) begin
      b = host_current;
      host_accept_beat(b);
      host_beat_event_index = b.index;
      host_beat_event_line = b.line;
      -> host_beat_event;
    end

    // response channel
    rsp_transfer = 0;
    if (!host_rst_n) begin
      if (judging && host_reset_strobes >= 2 && host_rsp_valid !== 1'b0)
        fail("host_rsp_valid is not 0 while host_rst_n is asserted");
    end else if (judging) begin
      if (rsp_prev_valid && !rsp_prev_ready && !rsp_reset_between && core_rst_n) begin
        if (host_rsp_valid !== 1'b1)
          fail("host_rsp_valid fell before the response was taken");
        else if (host_rsp_addr !== rsp_prev_addr || host_rsp_status !== rsp_prev_status)
          fail("host_rsp_addr or host_rsp_status changed while valid and not ready");
      end
      rsp_transfer = host_rsp_valid === 1'b1 && host_rsp_ready;
      if (host_rsp_valid === 1'b1 && ^{host_rsp_addr, host_rsp_status} === 1'bx)
        fail("host response carries unknown bits");
    end
    rsp_prev_valid = host_rst_n && host_rsp_valid === 1'b1;
    rsp_prev_ready = host_rsp_ready;
    rsp_prev_addr = host_rsp_addr;
    rsp_prev_status = host_rsp_status;
    rsp_reset_between = 0;
    if (rsp_transfer)
      take_response(host_rsp_addr, int'(host_rsp_status));

    // next values
    @(posedge host_clk);
    #(DRIVE);
    if (transfer)
      host_presenting = 0;
    if (host_reset_seen) begin
      host_reset_seen = 0;
      if (host_abandon_on_reset) begin
        if (host_presenting && host_current.index % 8 != 0)
          host_presenting = 0;
        if (!host_presenting || host_current.index % 8 != 0) begin
          while (host_queue.size() > 0 && host_queue[0].index % 8 != 0)
            void'(host_queue.pop_front());
        end
      end
    end
    if (!host_presenting && host_queue.size() > 0 && !random_chance(rng_host, host_gap_pct)) begin
      host_current = host_queue.pop_front();
      host_presenting = 1;
    end
    host_req_valid = host_presenting;
    if (host_presenting) begin
      host_req_addr = host_current.addr;
      host_req_data = host_current.data;
      host_req_last = host_current.last;
    end else begin
      host_req_data = {random_next(rng_host), random_next(rng_host)};
      host_req_last = random_next(rng_host) % 2 == 0;
    end
    // long stalls: low for 40 to 199 cycles, then high for 1 to 3
    if (rsp_stall_long) begin
      if (rsp_run_left <= 0) begin
        rsp_run_high = !rsp_run_high;
        rsp_run_left = rsp_run_high ? 1 + random_below(rng_host, 3) : 40 + random_below(rng_host, 160);
      end
      rsp_run_left--;
      host_rsp_ready = !host_rsp_hold && rsp_run_high;
    end else begin
      host_rsp_ready = !host_rsp_hold && random_chance(rng_host, host_rsp_ready_pct);
    end
  end

  always @(negedge host_rst_n) begin
    host_reset_effect();
    rsp_reset_between = 1;
    host_resets++;
    host_reset_from.push_back($realtime);
    host_reset_to.push_back(1.0e12);
  end

  always @(posedge host_rst_n) begin
    if (host_reset_to.size() > 0)
      host_reset_to[host_reset_to.size() - 1] = $realtime;
  end

  // ===========================================================================
  // Responses
  // ===========================================================================

  logic [31:0] fail_expect_row[$];
  syndromes_t  fail_expect_syn[$];
  logic [31:0] fail_got_row[$];
  syndromes_t  fail_got_syn[$];
  int          failed_answers;
  bit          last_answer_is_row[logic [31:0]];

  function automatic void check_status(input int id, input int status);
    row_t      cells;
    pointers_t pointers;
    int        count;
    int        free;
    logic [31:0] row;
    bit        ok;
    string     why;
    row = ln_row[id];
    if (ln_retired[id]) begin
      cells = ln_final_cells[id];
      pointers = ln_final_pointers[id];
    end else begin
      row_touch(row);
      cells = phy_cells[row];
      pointers = ptr_shadow.exists(row) ? ptr_shadow[row] : '0;
    end
    count = residual_count(cells, pointers, ln_code[id]);
    free = pointers_free(pointers);
    ok = 1;
    why = "";
    if (row_reads.exists(row) ? row_reads[row] <= ln_reads_at_commit[id] : 1) begin
      ok = 0;
      why = "no verify READ of the row after the line was committed";
    end else begin
      case (status)
        DONE: begin
          if (count > ln_budget[id] || ln_remapped[id]) begin
            ok = 0;
            why = $sformatf("residual %0d, budget %0d, remapped %0d", count, ln_budget[id], ln_remapped[id]);
          end
        end
        REMAPPED: begin
          if (count > ln_budget[id] || !ln_remapped[id]) begin
            ok = 0;
            why = $sformatf("residual %0d, budget %0d, remap PROGRAM seen %0d", count, ln_budget[id], ln_remapped[id]);
          end
        end
        FAILED: begin
          if (count <= ln_budget[id]) begin
            ok = 0;
            why = $sformatf("residual %0d is within budget %0d", count, ln_budget[id]);
          end else if (!ln_remapped[id]) begin
            if (ln_programs[id] < ln_limit[id] || ln_programs[id] > ln_limit[id] + ln_link_drops[id]) begin
              ok = 0;
              why = $sformatf("%0d PROGRAMs against limit %0d", ln_programs[id], ln_limit[id]);
            end else if (count <= free) begin
              ok = 0;
              why = $sformatf("residual %0d fits the %0d free pointers, a remap was due", count, free);
            end
          end
          if (ok) begin
            fail_expect_row.push_back(row);
            fail_expect_syn.push_back(syndromes_of(row_view(cells, pointers)));
          end
        end
        default: begin
          ok = 0;
          why = "status code 3";
        end
      endcase
    end
    if (ok && ln_expect[id] != ANY) begin
      if (ln_expect[id] == PASSING && status == FAILED) begin
        ok = 0;
        why = "a line that can converge was reported FAILED";
      end else if (ln_expect[id] >= 0 && ln_expect[id] != status) begin
        ok = 0;
        why = $sformatf("expected status %0d", ln_expect[id]);
      end
    end
    if (!ok)
      fail($sformatf("line %0d row 0x%08x answered status %0d: %s", id, row, status, why));
  endfunction

  function automatic bit live_line_of(input logic [31:0] row);
    foreach (outstanding[i])
      if (ln_row[outstanding[i]] == row && ln_state[outstanding[i]] == ST_LIVE)
        return 1;
    return 0;
  endfunction

  function automatic void take_response(input logic [31:0] row, input int status);
    int id;
    int at;
    id = -1;
    at = -1;
    answers_total++;
    last_progress_t = $realtime;
    if (trace)
      note($sformatf("trace: response row 0x%08x status %0d", row, status));
    for (int i = 0; i < outstanding.size(); i++) begin
      if (ln_row[outstanding[i]] == row) begin
        if (ln_state[outstanding[i]] == ST_CLEARED && $realtime > core_release_t + 320.0 && live_line_of(row))
          continue;
        id = outstanding[i];
        at = i;
        break;
      end
    end
    if (id < 0) begin
      fail($sformatf("response for row 0x%08x status %0d matches no outstanding line (duplicate or stale)", row, status));
      return;
    end
    outstanding.delete(at);
    ln_status[id] = status;
    if (ln_state[id] == ST_CLEARED) begin
      ln_state[id] = ST_ANSWERED;
      return;
    end
    ln_state[id] = ST_ANSWERED;
    live_count--;
    if (status >= 0 && status < 3)
      status_totals[status]++;
    case (status)
      DONE: answered_done++;
      REMAPPED: answered_remapped++;
      FAILED: answered_failed++;
      default: ;
    endcase
    check_status(id, status);
    if (status == FAILED)
      failed_answers++;
    last_answer_is_row[row] = 1;
  endfunction

  // ===========================================================================
  // PHY model
  // ===========================================================================

  typedef struct {
    int          op;
    logic [31:0] row;
    realtime     accepted_t;
    bit          ghost;
  } command_t;

  command_t phy_queue[$];
  int       phy_phase;
  int       phy_wait;
  int       phy_beat;
  row_t     phy_snapshot;
  int       phy_epoch;
  int       cmd_ready_pct;
  int       wr_ready_pct;
  int       read_delay_min;
  int       read_delay_max;
  bit       wr_stall_long;
  bit       wr_run_high;
  int       wr_run_left;
  int       read_gap_pct;
  bit       phy_force_ready;
  int       core_reset_media_strobes;
  int       media_reset_strobes;
  int       media_idle_wr_strobes;
  int       media_missing_beat_strobes;
  int       core_running_media_strobes;
  bit       wr_burst_open;

  bit       cmd_prev_valid;
  bit       cmd_prev_ready;
  logic [1:0]  cmd_prev_op;
  logic [31:0] cmd_prev_row;
  bit       wr_prev_valid;
  bit       wr_prev_ready;
  logic [63:0] wr_prev_data;
  logic [63:0] wr_prev_mask;
  bit       media_reset_between;
  bit       core_reset_between_media;

  // PROGRAM expectations for the oldest two live lines of the row
  int        prog_line[2];
  int        prog_lines;
  row_t      prog_data[2];
  row_t      prog_normal[2];
  row_t      prog_remap_data[2];
  row_t      prog_remap[2];
  pointers_t prog_remap_pointers[2];
  bit        prog_match_normal[2];
  bit        prog_match_remap[2];
  row_t      prog_cells_before;
  pointers_t prog_pointers_before;
  int        prog_first_bad_beat;
  logic [63:0] prog_bad_data;
  logic [63:0] prog_bad_mask;
  bit        prog_checked;

  int          row_program_accepts[logic [31:0]];
  int          wr_beats_total;
  bit          read_started;
  logic [31:0] read_started_row;

  // Command log for the iteration figure and the READ release check
  int          log_op[$];
  logic [31:0] log_row[$];
  realtime     log_t[$];
  int          commands_total;
  int          programs_total;
  int          reads_total;
  realtime     last_command_t;
  realtime     last_progress_t;

  function automatic bit phy_program_queued();
    foreach (phy_queue[i])
      if (phy_queue[i].op == OP_PROGRAM)
        return 1;
    return 0;
  endfunction

  function automatic void phy_abandon();
    phy_queue.delete();
    phy_phase = 0;
    phy_wait = 0;
    phy_beat = 0;
    phy_epoch++;
    wr_burst_open = 0;
  endfunction

  // Outstanding lines of the row that the engine may still be working on
  function automatic int live_lines_of(input logic [31:0] row, output int first, output int second);
    int n;
    n = 0;
    first = -1;
    second = -1;
    foreach (outstanding[i]) begin
      if (ln_row[outstanding[i]] == row && ln_state[outstanding[i]] == ST_LIVE && !ln_retired[outstanding[i]]) begin
        if (n == 0)
          first = outstanding[i];
        else if (n == 1)
          second = outstanding[i];
        n++;
      end
    end
    return n;
  endfunction

  function automatic bit row_has_outstanding(input logic [31:0] row);
    foreach (outstanding[i])
      if (ln_row[outstanding[i]] == row)
        return 1;
    foreach (host_queue[i])
      if (host_queue[i].addr == row)
        return 1;
    return 0;
  endfunction

  function automatic bit cleared_line_of(input logic [31:0] row);
    foreach (outstanding[i])
      if (ln_row[outstanding[i]] == row && ln_state[outstanding[i]] == ST_CLEARED)
        return 1;
    return 0;
  endfunction

  function automatic void phy_accept_command(input int op, input logic [31:0] row);
    command_t c;
    int first;
    int second;
    int lives;
    c.op = op;
    c.row = row;
    c.accepted_t = $realtime;
    c.ghost = 0;
    commands_total++;
    last_command_t = $realtime;
    last_progress_t = $realtime;
    if (trace)
      note($sformatf("trace: %s row 0x%08x", op == OP_READ ? "READ" : "PROGRAM", row));
    if (op != OP_PROGRAM && op != OP_READ) begin
      fail($sformatf("media command op %0d for row 0x%08x", op, row));
      return;
    end
    lives = live_lines_of(row, first, second);
    if (lives == 0) begin
      if (core_reset_media_strobes < 6 && cleared_line_of(row)) begin
        c.ghost = 1;
      end else if (cleared_line_of(row)) begin
        fail($sformatf("%s for row 0x%08x of a line cleared by the core reset (old command replayed)", op == OP_READ ? "READ" : "PROGRAM", row));
        c.ghost = 1;
      end else begin
        fail($sformatf("%s for row 0x%08x, which has no line in the engine%s", op == OP_READ ? "READ" : "PROGRAM", row,
                       core_reset_media_strobes < 1000 ? " (old command replayed after the core reset)" : ""));
        c.ghost = 1;
      end
    end else if (row[31:9] != cfg_bank) begin
      fail($sformatf("command for row 0x%08x outside the loaded bank 0x%06x", row, cfg_bank));
    end
    row_touch(row);
    row_last_cmd_t[row] = $realtime;
    if (op == OP_READ) begin
      reads_total++;
    end else begin
      programs_total++;
      row_program_accepts[row] = row_program_accepts.exists(row) ? row_program_accepts[row] + 1 : 1;
    end
    log_op.push_back(op);
    log_row.push_back(row);
    log_t.push_back($realtime);
    phy_queue.push_back(c);
  endfunction

  function automatic void program_begin(input command_t c);
    int first;
    int second;
    int lives;
    row_t cells;
    pointers_t pointers;
    prog_checked = 0;
    prog_lines = 0;
    prog_first_bad_beat = -1;
    if (c.ghost || c.accepted_t < core_assert_t)
      return;
    lives = live_lines_of(c.row, first, second);
    if (lives == 0)
      return;
    if (!row_verified[c.row])
      fail($sformatf("PROGRAM for row 0x%08x without a completed verify READ since its last PROGRAM or media reset", c.row));
    cells = phy_cells[c.row];
    pointers = ptr_shadow.exists(c.row) ? ptr_shadow[c.row] : '0;
    if (ptr_unknown.exists(c.row) && ptr_unknown[c.row])
      fail($sformatf("bench: pointer row of row 0x%08x is not known", c.row));
    prog_cells_before = cells;
    prog_pointers_before = pointers;
    prog_checked = 1;
    prog_line[0] = first;
    prog_line[1] = second;
    prog_lines = lives > 1 ? 2 : 1;
    for (int n = 0; n < prog_lines; n++) begin
      code_t code;
      pointers_t after;
      code = ln_code[prog_line[n]];
      prog_data[n] = program_data(code, pointers);
      prog_normal[n] = program_mask(cells, pointers, code);
      after = ln_remapped[prog_line[n]] ? pointers : remap_pointers(cells, pointers, code);
      prog_remap_pointers[n] = after;
      prog_remap_data[n] = program_data(code, after);
      prog_remap[n] = remap_mask(cells, after, code);
      prog_match_normal[n] = 1;
      prog_match_remap[n] = 1;
    end
  endfunction

  function automatic void apply_beat(input logic [31:0] row, input int beat, input logic [63:0] data, input logic [63:0] mask);
    row_t cells;
    logic [2559:0] pulses;
    cells = phy_cells[row];
    pulses = phy_pulses[row];
    pulse_beat(cells, phy_stuck[row], phy_threshold[row], pulses, beat, data, mask);
    phy_cells[row] = cells;
    phy_pulses[row] = pulses;
  endfunction

  function automatic void program_beat(input command_t c, input int beat, input logic [63:0] data, input logic [63:0] mask);
    bit any;
    if (c.accepted_t < core_assert_t) begin
      if (core_reset_media_strobes >= 6 && mask != 64'd0)
        fail($sformatf("beat %0d of a PROGRAM accepted before the core reset carries mask 0x%016x", beat, mask));
    end else if (prog_checked) begin
      any = 0;
      for (int n = 0; n < prog_lines; n++) begin
        if (data !== prog_data[n][64 * beat +: 64] || mask !== prog_normal[n][64 * beat +: 64])
          prog_match_normal[n] = 0;
        if (mask !== prog_remap[n][64 * beat +: 64] || data !== prog_remap_data[n][64 * beat +: 64])
          prog_match_remap[n] = 0;
        any = any || prog_match_normal[n] || prog_match_remap[n];
      end
      if (!any && prog_first_bad_beat < 0) begin
        prog_first_bad_beat = beat;
        prog_bad_data = data;
        prog_bad_mask = mask;
      end
    end
    apply_beat(c.row, beat, data, mask);
  endfunction

  function automatic void program_end(input command_t c);
    int id;
    int kind;
    int count;
    int free;
    if (!prog_checked || c.accepted_t < core_assert_t)
      return;
    id = -1;
    kind = 0;
    for (int n = 0; n < prog_lines && id < 0; n++) begin
      // a replayed remap PROGRAM may carry no mask at all, which also fits an ordinary one
      if (prog_match_remap[n] && ln_remapped[prog_line[n]]) begin
        id = prog_line[n];
        kind = 2;
      end else if (prog_match_normal[n]) begin
        id = prog_line[n];
        kind = 1;
      end else if (prog_match_remap[n]) begin
        id = prog_line[n];
        kind = 2;
      end
      if (id >= 0 && n == 1) begin
        // the first line retired on the verify that this PROGRAM follows
        ln_retired[prog_line[0]] = 1;
        ln_final_cells[prog_line[0]] = prog_cells_before;
        ln_final_pointers[prog_line[0]] = prog_pointers_before;
      end
    end
    if (id < 0) begin
      fail($sformatf("PROGRAM for row 0x%08x (line %0d) does not match the expected beats: first bad beat %0d data 0x%016x mask 0x%016x, expected data 0x%016x mask 0x%016x",
                     c.row, prog_line[0], prog_first_bad_beat, prog_bad_data, prog_bad_mask,
                     prog_data[0][64 * prog_first_bad_beat +: 64], prog_normal[0][64 * prog_first_bad_beat +: 64]));
      return;
    end
    count = residual_count(prog_cells_before, prog_pointers_before, ln_code[id]);
    free = pointers_free(prog_pointers_before);
    if (count <= ln_budget[id] && !(kind == 2 && ln_remapped[id]))
      fail($sformatf("PROGRAM for line %0d row 0x%08x although its residual %0d is within budget %0d", id, c.row, count, ln_budget[id]));
    if (kind == 1) begin
      if (ln_remapped[id])
        fail($sformatf("ordinary PROGRAM for line %0d row 0x%08x after its remap", id, c.row));
      else if (ln_programs[id] >= ln_limit[id] + ln_link_drops[id])
        fail($sformatf("PROGRAM %0d for line %0d row 0x%08x exceeds limit %0d", ln_programs[id] + 1, id, c.row, ln_limit[id]));
      ln_programs[id]++;
    end else begin
      if (ln_remapped[id]) begin
        if (ln_link_drops[id] == ln_drops_at_remap[id])
          fail($sformatf("second remap PROGRAM for line %0d row 0x%08x without a media reset", id, c.row));
      end else begin
        if (count > free)
          fail($sformatf("remap of line %0d row 0x%08x with residual %0d and %0d free pointers", id, c.row, count, free));
        if (ln_programs[id] < ln_limit[id] || ln_programs[id] > ln_limit[id] + ln_link_drops[id])
          fail($sformatf("remap of line %0d row 0x%08x after %0d PROGRAMs, limit %0d", id, c.row, ln_programs[id], ln_limit[id]));
        ln_remapped[id] = 1;
        ptr_shadow[c.row] = prog_remap_pointers[id == prog_line[0] ? 0 : 1];
      end
      ln_drops_at_remap[id] = ln_link_drops[id];
    end
  endfunction

  function automatic void read_complete(input command_t c);
    row_last_cmd_t[c.row] = $realtime;
    if (!c.ghost) begin
      row_verified[c.row] = 1;
      row_reads[c.row] = row_reads[c.row] + 1;
    end
  endfunction

  always @(posedge media_smp) begin : phy
    bit cmd_transfer;
    bit wr_transfer;
    bit rd_beat;
    bit next_cmd_ready;
    bit next_wr_ready;
    bit next_rd_valid;
    logic [63:0] next_rd_data;
    int epoch;
    command_t head;

    if (!core_rst_n)
      core_reset_media_strobes = core_reset_media_strobes < 1000 ? core_reset_media_strobes + 1 : 1000;
    if (core_run && core_rst_n)
      core_running_media_strobes++;
    else
      core_running_media_strobes = 0;
    next_cmd_ready = 0;
    next_wr_ready = 0;
    next_rd_valid = 0;
    next_rd_data = '0;

    if (!media_rst_n) begin
      media_reset_strobes++;
      if (judging && media_reset_strobes >= 2) begin
        if (media_cmd_valid !== 1'b0)
          fail("media_cmd_valid is not 0 while media_rst_n is asserted");
        if (media_wr_valid !== 1'b0)
          fail("media_wr_valid is not 0 while media_rst_n is asserted");
      end
      phy_abandon();
      cmd_prev_valid = 0;
      wr_prev_valid = 0;
      next_cmd_ready = random_chance(rng_phy, 50);
      next_wr_ready = random_chance(rng_phy, 50);
    end else begin
      media_reset_strobes = 0;

      // stability while valid and not ready
      if (judging && !media_reset_between) begin
        if (cmd_prev_valid && !cmd_prev_ready && !core_reset_between_media && core_rst_n) begin
          if (media_cmd_valid !== 1'b1)
            fail("media_cmd_valid fell before the command was taken");
          else if (media_cmd_op !== cmd_prev_op || media_cmd_row !== cmd_prev_row)
            fail("media_cmd_op or media_cmd_row changed while valid and not ready");
        end
        if (wr_prev_valid && !wr_prev_ready) begin
          if (media_wr_valid !== 1'b1)
            fail("media_wr_valid fell before the beat was taken");
          else if ((media_wr_data !== wr_prev_data || media_wr_mask !== wr_prev_mask) && !core_reset_between_media && core_rst_n)
            fail("media_wr_data or media_wr_mask changed while valid and not ready");
        end
      end

      cmd_transfer = judging && media_cmd_valid === 1'b1 && media_cmd_ready;
      wr_transfer = judging && media_wr_valid === 1'b1 && media_wr_ready;
      rd_beat = media_rd_valid;

      if (cmd_transfer)
        phy_accept_command(int'(media_cmd_op), media_cmd_row);

      if (wr_transfer) begin
        if (phy_phase != 3) begin
          fail("bench: write beat taken without a PROGRAM at the head");
        end else begin
          program_beat(phy_queue[0], phy_beat, media_wr_data, media_wr_mask);
          wr_beats_total++;
          phy_beat++;
          wr_burst_open = phy_beat < 10;
          if (phy_beat == 10) begin
            program_end(phy_queue[0]);
            void'(phy_queue.pop_front());
            phy_phase = 0;
          end
        end
      end else if (judging && wr_burst_open && phy_phase == 3 && core_rst_n && core_assert_t < phy_queue[0].accepted_t) begin
        if (media_wr_valid !== 1'b1)
          fail($sformatf("gap after beat %0d of a PROGRAM for row 0x%08x", phy_beat - 1, phy_queue[0].row));
      end

      if (rd_beat && phy_phase == 2) begin
        phy_beat++;
        if (phy_beat == 10) begin
          read_complete(phy_queue[0]);
          void'(phy_queue.pop_front());
          phy_phase = 0;
        end
      end

      // missing or extra write beats
      if (judging && media_wr_valid === 1'b1 && !phy_program_queued() && media_cmd_valid !== 1'b1 && core_running_media_strobes > 64)
        media_idle_wr_strobes++;
      else
        media_idle_wr_strobes = 0;
      if (media_idle_wr_strobes == 64)
        fail("media_wr_valid held with no PROGRAM waiting for beats");
      if (judging && phy_phase == 3 && media_wr_valid !== 1'b1 && core_running_media_strobes > 64)
        media_missing_beat_strobes++;
      else
        media_missing_beat_strobes = 0;
      if (media_missing_beat_strobes == 400)
        fail($sformatf("PROGRAM for row 0x%08x waits for beat %0d", phy_queue[0].row, phy_beat));

      // start the next command in order
      if (phy_phase == 0 && phy_queue.size() > 0) begin
        head = phy_queue[0];
        if (head.op == OP_READ) begin
          phy_phase = 1;
          phy_wait = read_delay_min + random_below(rng_phy, read_delay_max - read_delay_min + 1);
        end else begin
          phy_phase = 3;
          program_begin(head);
          row_verified[head.row] = 0;
        end
        phy_beat = 0;
      end
      if (phy_phase == 1) begin
        if (phy_wait == 0) begin
          phy_phase = 2;
          if (phy_queue[0].row == read_started_row)
            read_started = 1;
          phy_snapshot = phy_cells[phy_queue[0].row];
          phy_snapshot[639:600] = '0;
        end else begin
          phy_wait--;
        end
      end

      next_cmd_ready = phy_queue.size() < 4 && (phy_force_ready || random_chance(rng_phy, cmd_ready_pct));
      // long stalls: low for 30 to 89 cycles, then high for 4 to 19
      if (wr_stall_long) begin
        if (wr_run_left <= 0) begin
          wr_run_high = !wr_run_high;
          wr_run_left = wr_run_high ? 4 + random_below(rng_phy, 16) : 30 + random_below(rng_phy, 60);
        end
        wr_run_left--;
        next_wr_ready = phy_phase == 3 && phy_beat < 10 && (phy_force_ready || wr_run_high);
      end else begin
        next_wr_ready = phy_phase == 3 && phy_beat < 10 && (phy_force_ready || random_chance(rng_phy, wr_ready_pct));
      end
      if (phy_phase == 2 && !random_chance(rng_phy, read_gap_pct)) begin
        next_rd_valid = 1;
        next_rd_data = phy_snapshot[64 * phy_beat +: 64];
      end

      cmd_prev_valid = media_cmd_valid === 1'b1;
      cmd_prev_ready = media_cmd_ready;
      cmd_prev_op = media_cmd_op;
      cmd_prev_row = media_cmd_row;
      wr_prev_valid = media_wr_valid === 1'b1;
      wr_prev_ready = media_wr_ready;
      wr_prev_data = media_wr_data;
      wr_prev_mask = media_wr_mask;
    end
    media_reset_between = 0;
    core_reset_between_media = 0;
    epoch = phy_epoch;

    @(posedge media_clk);
    #(DRIVE);
    if (!media_rst_n || epoch != phy_epoch) begin
      next_rd_valid = 0;
      next_wr_ready = media_rst_n ? 1'b0 : next_wr_ready;
    end
    media_cmd_ready = next_cmd_ready;
    media_wr_ready = next_wr_ready;
    media_rd_valid = next_rd_valid;
    media_rd_data = next_rd_valid ? next_rd_data : {random_next(rng_phy), random_next(rng_phy)};
  end

  // ===========================================================================
  // Reset effects on the scoreboard
  // ===========================================================================

  always @(negedge media_rst_n) begin
    media_resets++;
    media_reset_between = 1;
    phy_abandon();
    media_rd_valid = 0;
    foreach (row_verified[r])
      row_verified[r] = 0;
    foreach (outstanding[i])
      if (ln_state[outstanding[i]] == ST_LIVE)
        ln_link_drops[outstanding[i]]++;
  end

  // A response waiting at the host port may be withdrawn by a core reset,
  // which clears the response FIFO with the rest of the engine.
  always @(negedge core_rst_n) begin
    if (trace)
      note("trace: core_rst_n asserted");
    rsp_reset_between = 1;
    core_resets++;
    core_assert_t = $realtime;
    core_reset_media_strobes = 0;
    core_reset_between_media = 1;
    host_reset_effect();
    foreach (outstanding[i]) begin
      if (ln_state[outstanding[i]] == ST_LIVE) begin
        ln_state[outstanding[i]] = ST_CLEARED;
        live_count--;
        ptr_unknown[ln_row[outstanding[i]]] = 1;
      end
    end
    answered_done = 0;
    answered_remapped = 0;
    answered_failed = 0;
    lost_lines = 0;
    fail_expect_row.delete();
    fail_expect_syn.delete();
    fail_got_row.delete();
    fail_got_syn.delete();
    fail_entries_read = failed_answers;
    cfg_budget = 4;
    cfg_limit = 8;
    cfg_bank = '0;
  end

  always @(posedge core_rst_n) begin
    core_release_t = $realtime;
    if (trace)
      note("trace: core_rst_n released");
  end

  always @(negedge apb_rst_n)
    apb_resets++;

  // ===========================================================================
  // APB master
  // ===========================================================================

  bit      apb_busy;
  bit      apb_immediate;
  int      apb_reset_strobes;
  int      apb_accesses;

  always @(posedge apb_smp) begin
    if (!apb_rst_n) begin
      apb_reset_strobes++;
      if (judging && apb_reset_strobes >= 2 && apb_pready !== 1'b0)
        fail("apb_pready is not 0 while apb_rst_n is asserted");
    end else begin
      apb_reset_strobes = 0;
    end
  end

  // One server process drives the bus; apb_access hands it a request and waits.
  bit          apb_req_write;
  logic [11:0] apb_req_addr;
  logic [31:0] apb_req_wdata;
  logic [31:0] apb_res_rdata;
  bit          apb_res_error;
  bit          apb_res_aborted;
  event        apb_request_event;
  event        apb_done_event;

  initial begin : apb_server
    int waits;
    bit done;
    forever begin
      apb_busy = 0;
      @(apb_request_event);
      apb_res_aborted = 0;
      apb_res_error = 0;
      apb_res_rdata = '0;
      if (apb_immediate) begin
        apb_immediate = 0;
      end else begin
        @(posedge apb_clk);
        #(DRIVE);
      end
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = apb_req_write;
      apb_paddr = apb_req_addr;
      apb_pwdata = apb_req_wdata;
      @(posedge apb_smp);
      if (!apb_rst_n) begin
        apb_res_aborted = 1;
      end else begin
        @(posedge apb_clk);
        #(DRIVE);
        apb_penable = 1;
        waits = 0;
        done = 0;
        while (!done && !apb_res_aborted) begin
          @(posedge apb_smp);
          if (!apb_rst_n) begin
            apb_res_aborted = 1;
          end else if (apb_pready === 1'b1) begin
            apb_res_rdata = apb_prdata;
            apb_res_error = apb_pslverr === 1'b1;
            done = 1;
          end else begin
            if (core_run)
              waits++;
            if (waits == 400)
              fail($sformatf("APB access to 0x%03x waits more than 400 cycles with core_clk running", apb_req_addr));
          end
        end
      end
      @(posedge apb_clk);
      #(DRIVE);
      apb_psel = 0;
      apb_penable = 0;
      apb_pwrite = 0;
      apb_paddr = random_next(rng_host);
      apb_pwdata = random_next(rng_host);
      apb_accesses++;
      -> apb_done_event;
    end
  end

  // ===========================================================================
  // Firmware: fail log reader
  // ===========================================================================

  bit fail_reader_on;
  int fail_entries_read;

  initial begin
    bit valid;
    fail_reader_on = 0;
    fail_entries_read = 0;
    forever begin
      while (!(fail_reader_on && failed_answers > fail_entries_read))
        #(1.0);
      steps.fail_log_read_one(valid);
      if (!valid) begin
        fail($sformatf("a FAILED response has no fail log entry (%0d FAILED, %0d entries)", failed_answers, fail_entries_read));
        fail_entries_read = failed_answers;
      end
    end
  end

  // ===========================================================================
  // Watchdog
  // ===========================================================================

  real watchdog_ns;

  initial begin
    watchdog_ns = 1.0e6;
    #1;
    while ($realtime < watchdog_ns)
      #(1000.0);
    fail($sformatf("watchdog: run still going at %0.0f ns", watchdog_ns));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // ===========================================================================
  // Common steps
  // ===========================================================================

  // A line whose response a host reset may have removed from the response FIFO:
  // its last READ ended before that reset was released, or at most 150 ns later
  // (about two host cycles of release synchronizer before the retire).
  function automatic bit line_lost_ok(input int id);
    realtime last;
    last = row_last_cmd_t.exists(ln_row[id]) ? row_last_cmd_t[ln_row[id]] : 0;
    for (int i = 0; i < host_reset_from.size(); i++)
      if (host_reset_from[i] > ln_commit_t[id] && last < host_reset_to[i] + 150.0 && $realtime - last > 2000.0)
        return 1;
    return 0;
  endfunction

  function automatic int unsettled_lines();
    int n;
    n = 0;
    foreach (outstanding[i])
      if (ln_state[outstanding[i]] == ST_LIVE && !line_lost_ok(outstanding[i]))
        n++;
    return n;
  endfunction

  // ===========================================================================
  // Traffic
  // ===========================================================================

  logic [31:0] pool[$];
  logic [31:0] recent_rows[$];
  bit          traffic_running;
  bit          traffic_unique;
  logic [31:0] fresh_row_next;
  int          traffic_sent;
  int          traffic_max_live;
  int          traffic_expect;

  function automatic logic [31:0] pick_row();
    logic [31:0] row;
    bit clash;
    for (int tries = 0; tries < 20; tries++) begin
      row = pool[random_below(rng_test, pool.size())];
      clash = 0;
      foreach (recent_rows[i])
        if (recent_rows[i] == row)
          clash = 1;
      if (traffic_unique) begin
        foreach (outstanding[i])
          if (ln_row[outstanding[i]] == row)
            clash = 1;
        if (ptr_unknown.exists(row) && ptr_unknown[row])
          clash = 1;
      end
      if (!clash)
        break;
    end
    recent_rows.push_back(row);
    if (recent_rows.size() > 6)
      void'(recent_rows.pop_front());
    return row;
  endfunction

  // ===========================================================================
  // Start-up
  // ===========================================================================

  initial begin
    core_rst_n = 1;
    host_rst_n = 1;
    media_rst_n = 1;
    apb_rst_n = 1;
    host_req_valid = 0;
    host_req_addr = '0;
    host_req_data = '0;
    host_req_last = 0;
    host_rsp_ready = 0;
    media_cmd_ready = 0;
    media_rd_valid = 0;
    media_rd_data = '0;
    media_wr_ready = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    pin_core_rst_n = 1;
    pin_host_rst_n = 1;
    pin_media_rst_n = 1;
    pin_apb_rst_n = 1;
    pin_scan_en = 0;
    pin_scan_mode = 0;
    errors = 0;
    judging = 0;
    line_count = 0;
    live_count = 0;
    answered_done = 0;
    answered_remapped = 0;
    answered_failed = 0;
    answers_total = 0;
    status_totals = '{0, 0, 0};
    lost_lines = 0;
    committed_total = 0;
    failed_answers = 0;
    host_presenting = 0;
    host_reset_seen = 0;
    host_transfers = 0;
    host_reset_strobes = 0;
    mon_count = 0;
    mon_dropping = 0;
    rsp_prev_valid = 0;
    rsp_prev_ready = 0;
    rsp_reset_between = 1;
    phy_phase = 0;
    phy_wait = 0;
    phy_beat = 0;
    phy_epoch = 0;
    core_reset_media_strobes = 1000;
    media_reset_strobes = 0;
    media_idle_wr_strobes = 0;
    media_missing_beat_strobes = 0;
    core_running_media_strobes = 0;
    wr_burst_open = 0;
    cmd_prev_valid = 0;
    wr_prev_valid = 0;
    media_reset_between = 1;
    core_reset_between_media = 1;
    prog_checked = 0;
    prog_lines = 0;
    commands_total = 0;
    programs_total = 0;
    reads_total = 0;
    last_command_t = 0;
    last_progress_t = 0;
    apb_busy = 0;
    apb_immediate = 0;
    apb_reset_strobes = 0;
    apb_accesses = 0;
    core_assert_t = 0;
    core_release_t = 0;
    core_resets = 0;
    host_resets = 0;
    media_resets = 0;
    apb_resets = 0;
    traffic_running = 0;
    traffic_sent = 0;
    traffic_unique = 0;
    fresh_row_next = 32'd5;
    wr_beats_total = 0;
    read_started = 0;
    read_started_row = '1;
    chaos_on = 0;
    resume_checks = 0;
    host_beat_event_index = -1;
    host_beat_event_line = -1;
    steps.defaults();
  end

  // Lines per iteration: READ commands over maximal runs of READs, in a window.
  function automatic real read_batching(input realtime from_t, input realtime to_t, output int reads, output int runs);
    bit in_run;
    reads = 0;
    runs = 0;
    in_run = 0;
    for (int i = 0; i < log_op.size(); i++) begin
      if (log_t[i] >= from_t && log_t[i] <= to_t) begin
        if (log_op[i] == OP_READ) begin
          reads++;
          if (!in_run)
            runs++;
          in_run = 1;
        end else begin
          in_run = 0;
        end
      end
    end
    return runs == 0 ? 0.0 : real'(reads) / real'(runs);
  endfunction

  // ===========================================================================
  // stops: clock stops and restarts, media resets
  // ===========================================================================

  bit chaos_on;
  int resume_checks;

  function automatic int resume_progress(input int domain);
    case (domain)
      0: return host_transfers + answers_total + commands_total + wr_beats_total;
      1: return host_transfers + answers_total;
      2: return commands_total + wr_beats_total;
      default: return apb_accesses;
    endcase
  endfunction

  // ===========================================================================
  // remap: pointers into beats 0, 8 and 9, retire rule, failures, extremes
  // ===========================================================================

  function automatic syndromes_t single_error(input int code_bit);
    code_t e;
    e = '0;
    e[code_bit] = 1'b1;
    return syndromes_of(e);
  endfunction

  // ===========================================================================
  // Sequences
  // ===========================================================================

  // The timed steps live in one class so that each is compiled once rather
  // than at every call site.
  class Steps;

    // =========================================================================
    // Reset and bus steps
    // =========================================================================

    // Reset edges move only at x.75 ns, clear of every strobe and clock edge.
    task at_safe_time();
      real t;
      real f;
      t = $realtime;
      f = t - $floor(t);
      if (f < 0.749)
        #(0.75 - f);
      else if (f > 0.751)
        #(1.75 - f);
    endtask

    task set_reset(input int which, input logic value);
      at_safe_time();
      case (which)
        0: core_rst_n = value;
        1: host_rst_n = value;
        2: media_rst_n = value;
        default: apb_rst_n = value;
      endcase
    endtask

    task reset_pulse(input int which, input real length);
      set_reset(which, 1'b0);
      #(length);
      set_reset(which, 1'b1);
    endtask

    task send_beats(input int id, input int first, input int count, input bit with_last);
      beat_t b;
      for (int i = first; i < first + count; i++) begin
        b.line = id;
        b.index = i;
        b.addr = ln_row[id];
        b.data = ln_data[id][64 * (i % 8) +: 64];
        b.last = with_last && (i == first + count - 1);
        host_queue.push_back(b);
      end
    endtask

    task send_line(input int id);
      send_beats(id, 0, 8, 1'b1);
    endtask

    // Ends with aborted set when apb_rst_n cuts the access short.
    task apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                    output logic [31:0] rdata, output bit error, output bit aborted);
      while (apb_busy)
        @(posedge apb_clk);
      apb_busy = 1;
      apb_req_write = write;
      apb_req_addr = addr;
      apb_req_wdata = wdata;
      -> apb_request_event;
      @(apb_done_event);
      rdata = apb_res_rdata;
      error = apb_res_error;
      aborted = apb_res_aborted;
    endtask

    task reg_write(input logic [11:0] addr, input logic [31:0] value);
      logic [31:0] rdata;
      bit error;
      bit aborted;
      // commands of the new bank may reach the PHY before the write completes
      if (addr == REG_BANK)
        cfg_bank = value[22:0];
      apb_access(1'b1, addr, value, rdata, error, aborted);
      if (aborted)
        fail($sformatf("APB write to 0x%03x aborted", addr));
      else if (error)
        fail($sformatf("APB write to 0x%03x ends with PSLVERR", addr));
      case (addr)
        REG_BUDGET: cfg_budget = int'(value[9:0]);
        REG_LIMIT: cfg_limit = int'(value[3:0]);
        REG_BANK: cfg_bank = value[22:0];
        default: ;
      endcase
    endtask

    task reg_read(input logic [11:0] addr, output logic [31:0] value);
      bit error;
      bit aborted;
      apb_access(1'b0, addr, '0, value, error, aborted);
      if (aborted)
        fail($sformatf("APB read of 0x%03x aborted", addr));
      else if (error)
        fail($sformatf("APB read of 0x%03x ends with PSLVERR", addr));
    endtask

    task reg_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask);
      logic [31:0] value;
      reg_read(addr, value);
      if ((value & mask) !== (expected & mask))
        fail($sformatf("register 0x%03x reads 0x%08x, expected 0x%08x (mask 0x%08x)", addr, value, expected, mask));
    endtask

    task set_budget(input int value);
      reg_write(REG_BUDGET, value);
    endtask

    task set_limit(input int value);
      reg_write(REG_LIMIT, value);
    endtask

    task pointers_load(input logic [31:0] row, input pointers_t value);
      reg_write(REG_PTR_ROW, {23'd0, row[8:0]});
      reg_write(REG_PTR_WORD0, value[31:0]);
      reg_write(REG_PTR_WORD1, value[63:32]);
      reg_write(REG_PTR_WORD2, {8'd0, value[87:64]});
      ptr_shadow[row] = {8'd0, value[87:0]};
      ptr_unknown[row] = 0;
    endtask

    task pointers_read(input logic [31:0] row, output pointers_t value);
      logic [31:0] w;
      reg_write(REG_PTR_ROW, {23'd0, row[8:0]});
      reg_read(REG_PTR_WORD0, w);
      value[31:0] = w;
      reg_read(REG_PTR_WORD1, w);
      value[63:32] = w;
      reg_read(REG_PTR_WORD2, w);
      value[95:64] = w;
    endtask

    // Reads back every known pointer row of the loaded bank and compares it with the bench's copy.
    task pointers_check_all();
      pointers_t value;
      foreach (ptr_shadow[r]) begin
        if (r[31:9] == cfg_bank) begin
          pointers_read(r, value);
          if (ptr_unknown.exists(r) && ptr_unknown[r]) begin
            ptr_shadow[r] = value;
            ptr_unknown[r] = 0;
          end else if (value[87:0] !== ptr_shadow[r][87:0]) begin
            fail($sformatf("pointer row 0x%08x reads 0x%022x, expected 0x%022x", r, value[87:0], ptr_shadow[r][87:0]));
            ptr_shadow[r] = value;
          end
        end
      end
    endtask

    task pointers_refresh();
      pointers_t value;
      foreach (ptr_unknown[r]) begin
        if (ptr_unknown[r] && r[31:9] == cfg_bank) begin
          pointers_read(r, value);
          ptr_shadow[r] = value;
          ptr_unknown[r] = 0;
        end
      end
    endtask

    task fail_log_read_one(output bit valid);
      logic [31:0] row;
      logic [31:0] s0;
      logic [31:0] s1;
      logic [31:0] s2;
      reg_read(REG_FAIL_SYN2, s2);
      valid = s2[16];
      if (!valid) begin
        if (s2 != 0)
          fail($sformatf("FAIL_SYN2 reads 0x%08x with an empty log", s2));
        return;
      end
      reg_read(REG_FAIL_ROW, row);
      reg_read(REG_FAIL_SYN0, s0);
      reg_read(REG_FAIL_SYN1, s1);
      if (s2[31:17] != 0)
        fail($sformatf("FAIL_SYN2 reserved bits set: 0x%08x", s2));
      reg_write(REG_FAIL_POP, 32'd1);
      fail_got_row.push_back(row);
      fail_got_syn.push_back({s2[15:0], s1, s0});
      fail_entries_read++;
    endtask

    task fail_log_compare();
      while (fail_expect_row.size() > 0 && fail_got_row.size() > 0) begin
        logic [31:0] er;
        logic [31:0] gr;
        syndromes_t  es;
        syndromes_t  gs;
        er = fail_expect_row.pop_front();
        es = fail_expect_syn.pop_front();
        gr = fail_got_row.pop_front();
        gs = fail_got_syn.pop_front();
        if (er !== gr || es !== gs)
          fail($sformatf("fail log entry row 0x%08x syndromes 0x%020x, expected row 0x%08x syndromes 0x%020x", gr, gs, er, es));
      end
    endtask

    // =========================================================================
    // Waits and quiet points
    // =========================================================================

    task wait_core_cycles(input int n);
      repeat (n) @(posedge core_clk);
    endtask

    task wait_host_cycles(input int n);
      repeat (n) @(posedge host_clk);
    endtask

    task wait_media_cycles(input int n);
      repeat (n) @(posedge media_clk);
    endtask

    task wait_apb_cycles(input int n);
      repeat (n) @(posedge apb_clk);
    endtask

    task wait_quiet(input real limit_ns);
      realtime start;
      int stable;
      start = $realtime;
      stable = 0;
      while (stable < 40) begin
        @(posedge media_clk);
        if (unsettled_lines() == 0 && host_queue.size() == 0 && !host_presenting && phy_queue.size() == 0 && phy_phase == 0
            && media_cmd_valid !== 1'b1 && media_wr_valid !== 1'b1)
          stable++;
        else
          stable = 0;
        if ($realtime - start > limit_ns) begin
          fail($sformatf("no quiet point within %0.0f ns: %0d lines unanswered, %0d beats queued, PHY queue %0d phase %0d",
                         limit_ns, unsettled_lines(), host_queue.size(), phy_queue.size(), phy_phase));
          foreach (outstanding[i])
            if (ln_state[outstanding[i]] == ST_LIVE)
              note($sformatf("  line %0d row 0x%08x committed at %0.1f ns, %0d PROGRAMs", outstanding[i], ln_row[outstanding[i]],
                             ln_commit_t[outstanding[i]], ln_programs[outstanding[i]]));
          return;
        end
      end
      // responses that a host reset removed
      for (int i = outstanding.size() - 1; i >= 0; i--) begin
        if (ln_state[outstanding[i]] == ST_LIVE && line_lost_ok(outstanding[i])) begin
          ln_lost_ok[outstanding[i]] = 1;
          ln_state[outstanding[i]] = ST_ANSWERED;
          live_count--;
          lost_lines++;
          outstanding.delete(i);
        end
      end
    endtask

    // Every row whose newest line passed must still hold that line within its budget.
    task rows_check();
      int last_line[logic [31:0]];
      int count;
      for (int id = 0; id < line_count; id++) begin
        if (ln_state[id] == ST_ANSWERED || ln_state[id] == ST_CLEARED || ln_state[id] == ST_LIVE)
          last_line[ln_row[id]] = id;
      end
      foreach (last_line[r]) begin
        int id;
        id = last_line[r];
        if (ln_state[id] == ST_ANSWERED && (ln_status[id] == DONE || ln_status[id] == REMAPPED || (ln_lost_ok[id] && ln_expect[id] == DONE))
            && ln_commit_t[id] > core_assert_t
            && r[31:9] == cfg_bank && !(ptr_unknown.exists(r) && ptr_unknown[r])) begin
          count = residual_count(phy_cells[r], ptr_shadow.exists(r) ? ptr_shadow[r] : '0, ln_code[id]);
          if (count > ln_budget[id])
            fail($sformatf("row 0x%08x holds line %0d with %0d differing code bits, budget %0d", r, id, count, ln_budget[id]));
        end
      end
    endtask

    task counters_check();
      logic [31:0] value;
      reg_read(REG_DONE_COUNT, value);
      if (value != answered_done + lost_lines && !(lost_lines > 0 && value >= answered_done && value <= answered_done + lost_lines))
        fail($sformatf("DONE_COUNT %0d, %0d DONE responses seen", value, answered_done));
      reg_read(REG_REMAP_COUNT, value);
      if (value != answered_remapped)
        fail($sformatf("REMAP_COUNT %0d, %0d REMAPPED responses seen", value, answered_remapped));
      reg_read(REG_FAIL_COUNT, value);
      if (value != answered_failed)
        fail($sformatf("FAIL_COUNT %0d, %0d FAILED responses seen", value, answered_failed));
    endtask

    task status_check_idle();
      logic [31:0] value;
      reg_read(REG_STATUS, value);
      if (value[0] !== 1'b1 || value[1] !== 1'b0 || value[2] !== 1'b1 || value[14:8] !== 7'd0 || value[7:3] !== 0 || value[31:15] !== 0)
        fail($sformatf("STATUS reads 0x%08x at a quiet point (expected LOOP_EMPTY, LINK_UP, no line stored)", value));
    endtask

    // Quiet point checks: responses, fail log, pointer table, rows, counters.
    task settle_and_check(input real limit_ns);
      wait_quiet(limit_ns);
      while (fail_reader_on && failed_answers > fail_entries_read)
        #(1.0);
      if (fail_reader_on)
        fail_log_compare();
      pointers_check_all();
      rows_check();
      counters_check();
      status_check_idle();
    endtask

    // =========================================================================
    // Rows and traffic
    // =========================================================================

    // Plain rows with a few pointers, retired pointers and stuck cells that the
    // budget and the spare cells absorb.
    task prepare_row(input logic [31:0] row, input bit load);
      pointers_t pointers;
      int kind;
      int index;
      int k;
      int stuck;
      row_touch(row);
      pointers = '0;
      kind = random_below(rng_rows, 10);
      if (kind >= 6) begin
        for (int n = 0; n < 1 + random_below(rng_rows, 3); n++) begin
          k = random_below(rng_rows, 8);
          if (!pointer_valid(pointers, k)) begin
            index = random_below(rng_rows, CODE_BITS);
            if (pointer_for(pointers, index) < 0) begin
              pointers = pointer_set(pointers, k, index);
              cell_set(row, 8 + index, random_next(rng_rows) % 2, 1'b1, 1);
            end
          end
        end
      end
      if (kind >= 8) begin
        k = random_below(rng_rows, 8);
        if (!pointer_valid(pointers, k))
          pointers = pointer_set(pointers, k, random_chance(rng_rows, 50) ? RETIRED : CODE_BITS + random_below(rng_rows, 400));
      end
      if (kind == 5 || kind == 9) begin
        stuck = 1 + random_below(rng_rows, 2);
        for (int n = 0; n < stuck; n++) begin
          index = random_below(rng_rows, CODE_BITS);
          if (pointer_for(pointers, index) < 0)
            cell_set(row, 8 + index, random_next(rng_rows) % 2, 1'b1, 1);
        end
      end
      if (load)
        pointers_load(row, pointers);
      else
        ptr_shadow[row] = pointers;
    endtask

    task traffic(input int lines);
      int id;
      logic [31:0] row;
      traffic_running = 1;
      for (int n = 0; n < lines; n++) begin
        while (live_count + host_queue.size() / 8 >= traffic_max_live || host_queue.size() > 16) begin
          @(posedge host_clk);
          if ($realtime - last_progress_t > 100000.0) begin
            fail($sformatf("traffic stalled: no response and no media command for 100 us, %0d lines in the engine", live_count));
            traffic_running = 0;
            return;
          end
        end
        row = pick_row();
        // with unique rows a line waits until its row is free again
        while (traffic_unique && (cleared_line_of(row) || row_has_outstanding(row) || (ptr_unknown.exists(row) && ptr_unknown[row]))) begin
          @(posedge host_clk);
          row = pick_row();
        end
        id = new_line(row, traffic_expect);
        send_line(id);
        traffic_sent++;
      end
      traffic_running = 0;
    endtask

    // =========================================================================
    // Start-up
    // =========================================================================

    task defaults();
      host_gap_pct = 5;
      host_rsp_ready_pct = 90;
      host_abandon_on_reset = 0;
      host_rsp_hold = 0;
      cmd_ready_pct = 90;
      wr_ready_pct = 90;
      read_delay_min = 0;
      read_delay_max = 3;
      wr_stall_long = 0;
      wr_run_high = 0;
      wr_run_left = 0;
      rsp_stall_long = 0;
      rsp_run_high = 0;
      rsp_run_left = 0;
      read_gap_pct = 0;
      phy_force_ready = 0;
      thr_two_pct = 22;
      thr_three_pct = 8;
      traffic_max_live = 1000;
      traffic_expect = DONE;
      cfg_budget = 4;
      cfg_limit = 8;
      cfg_bank = '0;
    endtask

    // Self-check of the bench's code against the project's model cases.
    task cases_check();
      logic [63:0] lines_hex [0:511];
      logic [79:0] parity_hex [0:63];
      logic [63:0] syn_target_hex [0:469];
      logic [63:0] syn_readback_hex [0:469];
      logic [95:0] syn_pointers_hex [0:46];
      logic [79:0] syn_syndromes_hex [0:46];
      logic [11:0] syn_count_hex [0:46];
      logic [63:0] syn_data_hex [0:469];
      logic [63:0] syn_mask_hex [0:469];
      logic [63:0] remap_target_hex [0:249];
      logic [63:0] remap_readback_hex [0:249];
      logic [95:0] remap_pointers_hex [0:24];
      logic [3:0]  remap_decision_hex [0:24];
      logic [95:0] remap_new_hex [0:24];
      logic [63:0] remap_data_hex [0:24];
      logic [63:0] remap_mask_hex [0:24];
      line_t data;
      code_t code;
      row_t target;
      row_t readback;
      pointers_t pointers;
      pointers_t after;
      int count;
      int decision;
      int bad;
      bad = 0;
      lines_hex[0] = 'x;
      parity_hex[0] = 'x;
      syn_count_hex[0] = 'x;
      remap_decision_hex[0] = 'x;
      $readmemh("tests/cases/bch_lines.hex", lines_hex);
      $readmemh("tests/cases/bch_parity.hex", parity_hex);
      $readmemh("tests/cases/syn_target.hex", syn_target_hex);
      $readmemh("tests/cases/syn_readback.hex", syn_readback_hex);
      $readmemh("tests/cases/syn_pointers.hex", syn_pointers_hex);
      $readmemh("tests/cases/syn_syndromes.hex", syn_syndromes_hex);
      $readmemh("tests/cases/syn_count.hex", syn_count_hex);
      $readmemh("tests/cases/syn_program_data.hex", syn_data_hex);
      $readmemh("tests/cases/syn_program_mask.hex", syn_mask_hex);
      $readmemh("tests/cases/remap_target.hex", remap_target_hex);
      $readmemh("tests/cases/remap_readback.hex", remap_readback_hex);
      $readmemh("tests/cases/remap_pointers.hex", remap_pointers_hex);
      $readmemh("tests/cases/remap_decision.hex", remap_decision_hex);
      $readmemh("tests/cases/remap_new_pointers.hex", remap_new_hex);
      $readmemh("tests/cases/remap_beat0_data.hex", remap_data_hex);
      $readmemh("tests/cases/remap_beat0_mask.hex", remap_mask_hex);
      if ($isunknown(lines_hex[0]) || $isunknown(parity_hex[0]) || $isunknown(syn_count_hex[0]) || $isunknown(remap_decision_hex[0])) begin
        fail("model cases in tests/cases could not be read");
        return;
      end
      for (int n = 0; n < 64; n++) begin
        for (int b = 0; b < 8; b++)
          data[64 * b +: 64] = lines_hex[8 * n + b];
        code = bch_encode(data);
        for (int m = 0; m < 80; m++)
          if (code[512 + m] !== parity_hex[n][m])
            bad++;
      end
      if (bad > 0)
        fail($sformatf("bench encoder disagrees with the model in %0d parity bits", bad));
      bad = 0;
      for (int n = 0; n < 47; n++) begin
        for (int b = 0; b < 10; b++) begin
          target[64 * b +: 64] = syn_target_hex[10 * n + b];
          readback[64 * b +: 64] = syn_readback_hex[10 * n + b];
        end
        pointers = syn_pointers_hex[n];
        code = target[599:8];
        count = residual_count(readback, pointers, code);
        if (count != int'(syn_count_hex[n])) begin
          bad++;
          note($sformatf("case %0d: count %0d, model %0d", n, count, syn_count_hex[n]));
        end
        if (syndromes_of(row_view(readback, pointers)) !== syn_syndromes_hex[n]) begin
          bad++;
          note($sformatf("case %0d: syndromes differ from the model", n));
        end
        for (int b = 0; b < 10; b++) begin
          if (program_data(code, pointers)[64 * b +: 64] !== syn_data_hex[10 * n + b]) begin
            bad++;
            note($sformatf("case %0d beat %0d: data 0x%016x, model 0x%016x", n, b, program_data(code, pointers)[64 * b +: 64], syn_data_hex[10 * n + b]));
          end
          if (program_mask(readback, pointers, code)[64 * b +: 64] !== syn_mask_hex[10 * n + b]) begin
            bad++;
            note($sformatf("case %0d beat %0d: mask 0x%016x, model 0x%016x", n, b, program_mask(readback, pointers, code)[64 * b +: 64], syn_mask_hex[10 * n + b]));
          end
        end
      end
      if (bad > 0)
        fail($sformatf("bench count, syndromes or PROGRAM beats disagree with the model in %0d places", bad));
      bad = 0;
      for (int n = 0; n < 25; n++) begin
        for (int b = 0; b < 10; b++) begin
          target[64 * b +: 64] = remap_target_hex[10 * n + b];
          readback[64 * b +: 64] = remap_readback_hex[10 * n + b];
        end
        pointers = remap_pointers_hex[n];
        code = target[599:8];
        count = residual_count(readback, pointers, code);
        decision = count == 0 ? 0 : (count <= pointers_free(pointers) ? 1 : 2);
        if (decision != int'(remap_decision_hex[n]))
          bad++;
        if (decision == 1) begin
          after = remap_pointers(readback, pointers, code);
          if (after[87:0] !== remap_new_hex[n][87:0])
            bad++;
          if ((program_data(code, after)[63:0] & remap_mask(readback, after, code)[63:0]) !== (remap_data_hex[n] & remap_mask_hex[n]))
            bad++;
          if (remap_mask(readback, after, code)[63:0] !== remap_mask_hex[n])
            bad++;
        end
      end
      if (bad > 0)
        fail($sformatf("bench remap disagrees with the model in %0d places", bad));
    endtask

    // Code self-check: a code word has zero syndromes, one error at degree 0 gives S = 1.
    task code_check();
      line_t data;
      code_t code;
      syndromes_t s;
      for (int w = 0; w < 16; w++)
        data[32 * w +: 32] = random_next(rng_test);
      code = bch_encode(data);
      if (syndromes_of(code) !== '0)
        fail("bench encoder: a code word has nonzero syndromes");
      code[591] = !code[591];
      s = syndromes_of(code);
      for (int n = 0; n < 8; n++)
        if (s[10 * n +: 10] !== 10'd1)
          fail("bench syndromes: one error at degree 0 does not give S = 1");
    endtask

    task power_up();
      rng_test = seed_mix(seed, 1);
      rng_host = seed_mix(seed, 2);
      rng_phy = seed_mix(seed, 3);
      rng_rows = seed_mix(seed, 4);
      rng_chaos = seed_mix(seed, 5);
      #0.75;
      core_rst_n = 0;
      host_rst_n = 0;
      media_rst_n = 0;
      apb_rst_n = 0;
      #(600.0);
      judging = 1;
      set_reset(3, 1'b1);
      set_reset(2, 1'b1);
      set_reset(1, 1'b1);
      set_reset(0, 1'b1);
      wait_apb_cycles(4);
    endtask

    task wait_link_up();
      logic [31:0] value;
      for (int n = 0; n < 100; n++) begin
        reg_read(REG_STATUS, value);
        if (value[2])
          return;
      end
      fail("STATUS.LINK_UP does not rise");
    endtask

    task load_pool(input int rows, input bit load);
      logic [31:0] row;
      bit clash;
      int index;
      pool.delete();
      while (pool.size() < rows) begin
        index = random_below(rng_rows, 512);
        row = {cfg_bank, index[8:0]};
        clash = 0;
        foreach (pool[i])
          if (pool[i] == row)
            clash = 1;
        if (!clash) begin
          pool.push_back(row);
          prepare_row(row, load);
        end
      end
    endtask

    // =========================================================================
    // Test helpers
    // =========================================================================

    // Fresh rows are used once per run, so a response always names one line.
    task fresh_row(output logic [31:0] row, input bit load_pointers);
      int tries;
      tries = 0;
      do begin
        row = {cfg_bank, fresh_row_next[8:0]};
        fresh_row_next = fresh_row_next + 32'd37;
        tries++;
        if (tries > 512) begin
          $display("BENCH FAIL: bench ran out of fresh rows in bank 0x%06x", cfg_bank);
          $finish;
        end
      end while (phy_cells.exists(row) || ptr_shadow.exists(row));
      row_create(row);
      if (load_pointers)
        pointers_load(row, '0);
      else
        ptr_shadow[row] = '0;
    endtask

    // Rows whose every cell takes the target after a given number of pulses.
    task uniform_row(input logic [31:0] row, input int threshold);
      logic [2559:0] thresholds;
      row_create(row);
      for (int c = 0; c < ROW_CELLS; c++)
        thresholds[4 * c +: 4] = threshold[3:0];
      phy_threshold[row] = thresholds;
    endtask

    task wait_answered(input int id, input real limit_ns);
      realtime start;
      start = $realtime;
      while (ln_state[id] == ST_LIVE || ln_state[id] == ST_NEW) begin
        @(posedge host_clk);
        if ($realtime - start > limit_ns) begin
          fail($sformatf("line %0d row 0x%08x not answered within %0.0f ns", id, ln_row[id], limit_ns));
          return;
        end
      end
    endtask

    task wait_row_programs(input logic [31:0] row, input int count, input real limit_ns);
      realtime start;
      start = $realtime;
      while (!row_program_accepts.exists(row) || row_program_accepts[row] < count) begin
        @(posedge media_smp);
        #(0.01);
        if ($realtime - start > limit_ns) begin
          fail($sformatf("row 0x%08x did not get PROGRAM %0d within %0.0f ns", row, count, limit_ns));
          return;
        end
      end
    endtask

    // Set through this task, because Verilator 5.046 lost writes to these two
    // variables when test_review_core made them directly.
    task read_delay(input int shortest, input int longest);
      read_delay_min = shortest;
      read_delay_max = longest;
    endtask

    task restore_config();
      if (cfg_budget != 4)
        set_budget(4);
      if (cfg_limit != 8)
        set_limit(8);
    endtask

    task after_core_reset();
      wait_apb_cycles(8);
      wait_link_up();
      pointers_refresh();
    endtask

    // =========================================================================
    // workload: sustained traffic, iteration figure, power activity
    // =========================================================================

    task test_workload();
      realtime from_t;
      realtime to_t;
      int reads;
      int runs;
      real figure;
      fail_reader_on = 1;
      load_pool(48, 1);
      traffic_running = 1;
      fork
        traffic(110);
      join_none
      while (answers_total < 4)
        #(1.0);
      from_t = $realtime;
      while (!(!traffic_running && host_queue.size() == 0 && !host_presenting && live_count <= 4))
        #(1.0);
      to_t = $realtime;
      settle_and_check(100000.0);
      figure = read_batching(from_t, to_t, reads, runs);
      $display("FIGURE lines_per_iteration %0.3f", figure);
      note($sformatf("%0d READs in %0d runs between %0.1f and %0.1f ns", reads, runs, from_t, to_t));

      // Floor of 95% of LINES (1.9 at LINES = 2), compared in integers
      if (FLOOR_PCT < 95)
        fail($sformatf("lines_per_iteration floor of %0d%% is below the specification's 95%%", FLOOR_PCT));
      if (runs == 0 || reads * 100 < runs * LINES * FLOOR_PCT)
        fail($sformatf("lines_per_iteration %0.3f is below %0.3f (%0d%% of LINES = %0d)", figure,
                       real'(LINES * FLOOR_PCT) / 100.0, FLOOR_PCT, LINES));
    endtask

    // =========================================================================
    // stops: clock stops and restarts, media resets
    // =========================================================================

    task resume_watch(input int domain, input realtime restart_t);
      int earlier;
      bit seen;
      earlier = resume_progress(domain);
      seen = 0;
      resume_checks++;
      for (int n = 0; n < 16 && !seen; n++) begin
        case (domain)
          0: @(posedge core_smp);
          1: @(posedge host_smp);
          2: @(posedge media_smp);
          default: @(posedge apb_smp);
        endcase
        #(0.01);
        seen = resume_progress(domain) != earlier;
      end
      if (!seen)
        fail($sformatf("no transfer within 16 cycles after %s restarted at %0.1f ns with work pending",
                       domain == 0 ? "core_clk" : domain == 1 ? "host_clk" : domain == 2 ? "media_clk" : "apb_clk", restart_t));
    endtask

    task stop_clock(input int domain, input real length);
      bit pending;
      realtime restart_t;
      at_safe_time();
      if (trace)
        note($sformatf("trace: clock %0d stopped for %0.0f ns", domain, length));
      case (domain)
        0: core_run = 0;
        1: host_run = 0;
        2: media_run = 0;
        default: apb_run = 0;
      endcase
      #(length);
      at_safe_time();
      case (domain)
        0: pending = host_presenting && host_req_ready !== 1'b1 && core_rst_n && host_rst_n && live_count < 32;
        1: pending = host_presenting && core_rst_n && host_rst_n && live_count < 32;
        2: pending = media_rst_n && ((media_cmd_valid === 1'b1 && phy_queue.size() < 4) || (media_wr_valid === 1'b1 && phy_phase == 3));
        default: pending = apb_busy && apb_psel && core_rst_n && apb_rst_n;
      endcase
      if (domain == 2 && pending)
        phy_force_ready = 1;
      restart_t = $realtime;
      case (domain)
        0: core_run = 1;
        1: host_run = 1;
        2: media_run = 1;
        default: apb_run = 1;
      endcase
      if (pending)
        resume_watch(domain, restart_t);
      phy_force_ready = 0;
    endtask

    task chaos();
      int action;
      while (chaos_on) begin
        #(300.0 + real'(random_below(rng_chaos, 2200)));
        if (!chaos_on)
          break;
        action = random_below(rng_chaos, 9);
        if (action < 8)
          stop_clock(action % 4, 40.0 + real'(random_below(rng_chaos, 1500)));
        else
          reset_pulse(2, 200.0 + real'(random_below(rng_chaos, 200)));
      end
    endtask

    task status_poller();
      logic [31:0] value;
      while (chaos_on) begin
        reg_read(REG_STATUS, value);
        if (value[14:8] > 64)
          fail($sformatf("STATUS lines stored %0d exceeds 64", value[14:8]));
        #(real'(random_below(rng_chaos, 400)));
      end
    endtask

    task test_stops();
      fail_reader_on = 1;
      traffic_max_live = 8;
      load_pool(32, 1);
      chaos_on = 1;
      traffic_running = 1;
      fork
        traffic(70);
        chaos();
        status_poller();
      join_none
      while (!(!traffic_running && host_queue.size() == 0 && !host_presenting))
        #(1.0);
      while (live_count > 2)
        #(1.0);
      chaos_on = 0;
      #(5000.0);
      settle_and_check(100000.0);
      note($sformatf("%0d restarts with work pending checked, %0d media resets", resume_checks, media_resets - 1));
    endtask

    // =========================================================================
    // resets: each reset alone in mid-traffic, an access right after it
    // =========================================================================

    task first_cycle_access(input int which);
      logic [31:0] value;
      logic [31:0] rdata;
      bit error;
      bit aborted;
      int earlier;
      case (which)
        2: begin
          earlier = commands_total;
          phy_force_ready = 1;
          wait_media_cycles(100);
          phy_force_ready = 0;
          if (commands_total == earlier && live_count > 0)
            fail("no media command within 100 cycles after media_rst_n ended with lines in the engine");
        end
        3: begin
          apb_immediate = 1;
          apb_access(1'b1, REG_IRQ_ENABLE, 32'h5, rdata, error, aborted);
          if (aborted)
            fail("first APB access after apb_rst_n aborted");
          reg_read(REG_IRQ_ENABLE, value);
          if (!error && value[2:0] !== 3'h5)
            fail($sformatf("first APB write after apb_rst_n completed without effect (IRQ_ENABLE 0x%08x)", value));
          reg_write(REG_IRQ_ENABLE, 32'h0);
        end
        default: ;
      endcase
    endtask

    task test_resets();
      int order[8];
      int which;
      int pick;
      int id;
      logic [31:0] row;
      real length;
      fail_reader_on = 1;
      traffic_max_live = 6;
      traffic_unique = 1;
      load_pool(64, 1);
      for (int i = 0; i < 8; i++)
        order[i] = i % 4;
      for (int i = 7; i > 0; i--) begin
        pick = random_below(rng_test, i + 1);
        which = order[i];
        order[i] = order[pick];
        order[pick] = which;
      end
      traffic_running = 1;
      fork
        traffic(60);
      join_none
      for (int i = 0; i < 8; i++) begin
        which = order[i];
        #(1000.0 + real'(random_below(rng_test, 3000)));
        host_abandon_on_reset = random_chance(rng_test, 50);
        length = reset_minimum(which) + real'(random_below(rng_test, 300));
        note($sformatf("%s asserted for %0.1f ns", reset_name(which), length));
        // a line waits at the host port when the reset ends
        if (which <= 1) begin
          fresh_row(row, 1);
          id = new_line(row, DONE);
        end
        set_reset(which, 1'b0);
        if (which <= 1)
          send_line(id);
        #(length);
        set_reset(which, 1'b1);
        first_cycle_access(which);
        if (which == 0)
          after_core_reset();
      end
      while (traffic_running)
        #(1.0);
      settle_and_check(100000.0);
    endtask

    // =========================================================================
    // minreset: minimum lengths, alone and together, swept over transfers
    // =========================================================================

    task quiet_line(output int id, input int expect_status);
      logic [31:0] row;
      fresh_row(row, 1);
      id = new_line(row, expect_status);
    endtask

    // Host reset or core reset placed in half-cycle steps around a line's last beat.
    task sweep_commit(input int which);
      int id;
      int steps;
      real period;
      steps = which == 0 ? 16 : 10;
      period = which == 0 ? core_period : host_period;
      for (int s = 0; s < steps; s++) begin
        quiet_line(id, ANY);
        host_gap_pct = 0;
        send_line(id);
        do
          @(host_beat_event);
        while (!(host_beat_event_line == id && host_beat_event_index == 6));
        // the edge that takes beat 6; the last beat follows one host cycle later
        @(posedge host_clk);
        if (which == 0)
          wait_core_cycles(s / 2);
        else
          wait_host_cycles(s / 2);
        if (s % 2 == 1)
          #(period - 1.0);
        reset_pulse(which, reset_minimum(which));
        host_gap_pct = 5;
        if (which == 0)
          after_core_reset();
        wait_quiet(40000.0);
      end
    endtask

    // Host or core reset swept over the cycles in which a response crosses to the host.
    task sweep_response(input int which);
      int id;
      int steps;
      steps = which == 0 ? 12 : 10;
      for (int s = 0; s < steps; s++) begin
        // threshold 1 everywhere: READ, PROGRAM, final READ
        quiet_line(id, ANY);
        uniform_row(ln_row[id], 1);
        send_line(id);
        while (!(row_reads.exists(ln_row[id]) && row_reads[ln_row[id]] >= 2))
          #(1.0);
        if (which == 0)
          wait_core_cycles(s);
        else
          wait_host_cycles(s);
        reset_pulse(which, reset_minimum(which));
        if (which == 0)
          after_core_reset();
        wait_quiet(40000.0);
      end
    endtask

    // APB or core reset swept over the cycles of an APB write.
    task sweep_apb(input int which);
      logic [31:0] value;
      logic [31:0] rdata;
      bit error;
      bit aborted;
      int steps;
      steps = which == 0 ? 16 : 10;
      for (int s = 0; s < steps; s++) begin
        fork
          apb_access(1'b1, REG_BUDGET, 32'd7, rdata, error, aborted);
          begin
            @(posedge apb_clk);
            if (which == 0)
              wait_core_cycles(s);
            else
              wait_apb_cycles(s);
            reset_pulse(which, reset_minimum(which));
          end
        join
        if (which == 0) begin
          after_core_reset();
          reg_expect(REG_BUDGET, 32'd4, 32'hFFFF_FFFF);
        end else begin
          reg_read(REG_BUDGET, value);
          if (value != 4 && value != 7)
            fail($sformatf("BUDGET reads %0d after an APB reset during its write of 7", value));
          if (value == 7 && error)
            fail("APB write ended with PSLVERR but took effect");
        end
        reg_write(REG_BUDGET, 32'd4);
        reg_expect(REG_BUDGET, 32'd4, 32'hFFFF_FFFF);
      end
    endtask

    // Media or core reset swept over a READ command transfer and a PROGRAM's beats.
    task sweep_media(input int which, input bit on_program);
      int id;
      int steps;
      steps = on_program ? 13 : 7;
      for (int s = 0; s < steps; s++) begin
        quiet_line(id, ANY);
        if (which == 2)
          ln_expect[id] = DONE;
        send_line(id);
        if (on_program) begin
          wait_row_programs(ln_row[id], 1, 20000.0);
          wait_media_cycles(s);
        end else begin
          while (!(row_last_cmd_t.exists(ln_row[id]) && row_last_cmd_t[ln_row[id]] > ln_commit_t[id]))
            #(1.0);
          if (s >= 2)
            wait_media_cycles(s - 2);
        end
        reset_pulse(which, reset_minimum(which));
        if (which == 0)
          after_core_reset();
        wait_quiet(40000.0);
      end
    endtask

    task test_minreset();
      int which;
      fail_reader_on = 1;
      traffic_max_live = 6;
      traffic_unique = 1;
      load_pool(24, 1);
      traffic_running = 1;
      fork
        traffic(28);
      join_none
      for (int round = 0; round < 2; round++) begin
        for (int r = 0; r < 4; r++) begin
          #(500.0 + real'(random_below(rng_test, 2500)));
          which = (r + round) % 4;
          reset_pulse(which, reset_minimum(which));
          if (which == 0)
            after_core_reset();
        end
        #(500.0 + real'(random_below(rng_test, 2500)));
        fork
          reset_pulse(0, reset_minimum(0));
          reset_pulse(1, reset_minimum(1));
          reset_pulse(2, reset_minimum(2));
          reset_pulse(3, reset_minimum(3));
        join
        after_core_reset();
      end
      while (traffic_running)
        #(1.0);
      wait_quiet(60000.0);
      sweep_commit(1);
      sweep_commit(0);
      sweep_response(1);
      sweep_response(0);
      sweep_apb(3);
      sweep_apb(0);
      sweep_media(2, 0);
      sweep_media(2, 1);
      sweep_media(0, 0);
      settle_and_check(60000.0);
    endtask

    // =========================================================================
    // remap: pointers into beats 0, 8 and 9, retire rule, failures, extremes
    // =========================================================================

    // One line on a prepared row: stuck code bits at the wrong value, given pointers.
    task remap_case(input string name, input pointers_t pointers, input int stuck[$], input int expect_status,
                    input int budget, input int limit, output int id);
      logic [31:0] row;
      fresh_row(row, 0);
      uniform_row(row, 1);
      id = new_line(row, expect_status);
      foreach (stuck[i])
        cell_set(row, 8 + stuck[i], !ln_code[id][stuck[i]], 1'b1, 1);
      pointers_load(row, pointers);
      if (cfg_budget != budget)
        set_budget(budget);
      if (cfg_limit != limit)
        set_limit(limit);
      send_line(id);
      wait_answered(id, 60000.0);
      note($sformatf("%s: line %0d status %0d after %0d PROGRAMs", name, id, ln_status[id], ln_programs[id]));
    endtask

    task expect_pointers(input int id, input pointers_t expected);
      pointers_t value;
      pointers_read(ln_row[id], value);
      if (value[87:0] !== expected[87:0])
        fail($sformatf("line %0d: pointer row reads 0x%022x, expected 0x%022x", id, value[87:0], expected[87:0]));
    endtask

    task expect_syndromes(input int id, input syndromes_t expected);
      while (fail_reader_on && fail_entries_read < failed_answers)
        #(1.0);
      if (fail_got_syn.size() > 0 && fail_got_syn[fail_got_syn.size() - 1] !== expected)
        fail($sformatf("line %0d: fail log syndromes 0x%020x, expected 0x%020x", id, fail_got_syn[fail_got_syn.size() - 1], expected));
    endtask

    // A PTR_WORD write waits a core cycle when port 1 reads its row, and
    // another when a remap write takes the port. At these clocks one wait
    // never moves apb_pready, and two can in the APB phase of WRITE_AT, so a
    // line is remapped right beside the admission read of the written row's
    // line. The failing bits set the remap length and HOST_STEP the
    // admission. Every clock edge repeats each REPEAT, and each trial starts
    // on that grid.
    task pointer_write_hold();
      localparam real REPEAT    = 240.0;
      localparam real REMAP_AT  = -416.0;
      localparam real HOST_STEP = 16.0;
      localparam real WRITE_AT  = 440.0;
      logic [31:0] row;
      logic [31:0] other;
      logic [31:0] rdata;
      bit          error;
      bit          aborted;
      int          first;
      int          id;
      int          remap_line;
      int          held;
      realtime     start;
      realtime     sent;
      real         usual;
      real         took;

      // one slot admits the second line only after the first retires
      if (LINES < 2)
        return;
      host_gap_pct = 0;
      cmd_ready_pct = 100;
      wr_ready_pct = 100;
      read_delay(0, 0);
      set_budget(0);
      set_limit(0);

      // written row, its line retires on the first verify
      fresh_row(row, 1);
      first = new_line(row, DONE);
      clean_row(first);

      // write time with the port free
      reg_write(REG_PTR_ROW, {23'd0, row[8:0]});
      start = REPEAT * ($floor($realtime / REPEAT) + 2.0);
      #(start + WRITE_AT - $realtime);
      sent = $realtime;
      apb_access(1'b1, REG_PTR_WORD0, ptr_shadow[row][31:0], rdata, error, aborted);
      usual = $realtime - sent;

      // admission three host cycles apart, remaps of one to five bits
      held = 0;
      for (int shift = 0; shift < 3; shift++) begin
        for (int bits = 1; bits <= 5; bits++) begin
          fresh_row(other, 1);
          uniform_row(other, 1);
          remap_line = new_line(other, REMAPPED);
          clean_row(remap_line);
          for (int b = 0; b < bits; b++)
            cell_set(other, 8 + 50 * b + 7, !ln_code[remap_line][50 * b + 7], 1'b1, 1);
          reg_write(REG_PTR_ROW, {23'd0, row[8:0]});
          id = new_line_with(row, DONE, ln_data[first]);
          start = REPEAT * ($floor(($realtime - REMAP_AT) / REPEAT) + 2.0);
          fork
            begin
              #(start + REMAP_AT - $realtime);
              send_line(remap_line);
            end
            begin
              #(start + HOST_STEP * (10 + shift) - $realtime);
              send_line(id);
            end
            begin
              #(start + WRITE_AT - $realtime);
              sent = $realtime;
              apb_access(1'b1, REG_PTR_WORD0, ptr_shadow[row][31:0], rdata, error, aborted);
              took = $realtime - sent;
            end
          join
          if (error || aborted)
            fail("PTR_WORD0 write during an admission ends with PSLVERR or is aborted");
          else if (took > usual + apb_period + 1.0)
            fail($sformatf("PTR_WORD0 write took %0.1f ns, %0.1f ns with the port free", took, usual));
          else if (took > usual + 1.0)
            held++;
          wait_answered(remap_line, 60000.0);
          wait_answered(id, 60000.0);
        end
      end
      if (held == 0)
        fail($sformatf("no PTR_WORD0 write was held by both the admission read of its row and a remap write (all took %0.1f ns)", usual));
      note($sformatf("%0d of 15 PTR_WORD0 writes held by an admission read and a remap write", held));
      host_gap_pct = 5;
      cmd_ready_pct = 90;
      wr_ready_pct = 90;
      read_delay(0, 3);
    endtask

    task test_remap();
      int id;
      int first;
      int stuck[$];
      pointers_t p;
      pointers_t expected;
      logic [31:0] row;
      logic [31:0] value;
      fail_reader_on = 1;

      // pointers into beats 0, 8 and 9 on a new line; the mapped cells are stuck
      p = '0;
      p = pointer_set(p, 1, 10);
      p = pointer_set(p, 4, 520);
      p = pointer_set(p, 6, 585);
      p = pointer_set(p, 7, RETIRED);
      stuck = '{10, 520, 585};
      remap_case("pointers in beats 0, 8, 9", p, stuck, DONE, 0, 8, id);
      expect_pointers(id, p);

      // remap of failing bits in beats 0, 8 and 9
      stuck = '{3, 515, 585, 591, 0};
      remap_case("remap of five bits", '0, stuck, REMAPPED, 0, 2, id);
      expected = '0;
      expected = pointer_set(expected, 0, 0);
      expected = pointer_set(expected, 1, 3);
      expected = pointer_set(expected, 2, 515);
      expected = pointer_set(expected, 3, 585);
      expected = pointer_set(expected, 4, 591);
      expect_pointers(id, expected);

      // a mapped bit whose spare cell is stuck: pointer 2 retires, pointer 0 takes the bit
      p = '0;
      p = pointer_set(p, 2, 300);
      p = pointer_set(p, 3, 40);
      stuck = '{};
      note("mapped bit whose spare cell is stuck");
      set_budget(0);
      set_limit(1);
      fresh_row(row, 0);
      uniform_row(row, 1);
      id = new_line(row, REMAPPED);
      cell_set(row, 2, !ln_code[id][300], 1'b1, 1);
      pointers_load(row, p);
      send_line(id);
      wait_answered(id, 60000.0);
      expected = p;
      expected = pointer_set(expected, 2, RETIRED);
      expected = pointer_set(expected, 0, 300);
      expect_pointers(id, expected);

      // single error at degree 0 with no free pointer
      p = '0;
      for (int k = 0; k < 8; k++)
        p = pointer_set(p, k, RETIRED);
      stuck = '{591};
      remap_case("one error at degree 0", p, stuck, FAILED, 0, 2, id);
      expect_syndromes(id, single_error(591));
      for (int n = 0; n < 8; n++)
        if (single_error(591)[10 * n +: 10] != 10'd1)
          fail("bench: degree 0 syndromes are not 1");

      // single error at degree 591
      stuck = '{0};
      remap_case("one error at degree 591", p, stuck, FAILED, 0, 2, id);
      expect_syndromes(id, single_error(0));

      // several errors, more than the free pointers
      p = '0;
      p = pointer_set(p, 0, RETIRED);
      p = pointer_set(p, 1, 77);
      for (int k = 2; k < 6; k++)
        p = pointer_set(p, k, RETIRED);
      stuck = '{5, 63, 64, 300, 511, 512};
      remap_case("six errors, two free pointers", p, stuck, FAILED, 0, 3, id);

      // remap whose new spare cell is stuck: the final verify fails
      fresh_row(row, 0);
      uniform_row(row, 1);
      id = new_line(row, FAILED);
      cell_set(row, 8 + 100, !ln_code[id][100], 1'b1, 1);
      cell_set(row, 8 + 200, !ln_code[id][200], 1'b1, 1);
      cell_set(row, 0, !ln_code[id][100], 1'b1, 1);
      pointers_load(row, '0);
      set_budget(0);
      set_limit(1);
      send_line(id);
      wait_answered(id, 60000.0);

      // budget 0 on a plain row
      stuck = '{};
      remap_case("budget 0", '0, stuck, DONE, 0, 8, id);

      // limit 0: a fresh row fails on its first verify without a PROGRAM
      remap_case("limit 0 fresh row", '0, stuck, FAILED, 4, 0, id);
      if (ln_programs[id] != 0)
        fail("limit 0 line was programmed");

      // limit 0 on a converged row: DONE, then a remap on the first verify
      stuck = '{};
      remap_case("converge", '0, stuck, DONE, 0, 8, first);
      row = ln_row[first];
      id = new_line_with(row, DONE, ln_data[first]);
      set_limit(0);
      send_line(id);
      wait_answered(id, 60000.0);
      id = new_line_with(row, REMAPPED, ln_data[first]);
      cell_set(row, 8 + 33, !ln_code[id][33], 1'b1, 1);
      cell_set(row, 8 + 590, !ln_code[id][590], 1'b1, 1);
      send_line(id);
      wait_answered(id, 60000.0);
      expected = '0;
      expected = pointer_set(expected, 0, 33);
      expected = pointer_set(expected, 1, 590);
      expect_pointers(id, expected);

      // limit 15: cells that need twelve pulses
      fresh_row(row, 0);
      uniform_row(row, 1);
      id = new_line(row, DONE);
      for (int n = 0; n < 20; n++)
        cell_set(row, 8 + 29 * n, !ln_code[id][29 * n], 1'b0, 12);
      pointers_load(row, '0);
      set_budget(4);
      set_limit(15);
      send_line(id);
      wait_answered(id, 100000.0);
      if (ln_programs[id] != 12)
        fail($sformatf("limit 15 line took %0d PROGRAMs, 12 expected", ln_programs[id]));

      // limit 8 on the same kind of row: remap impossible, the line fails
      fresh_row(row, 0);
      uniform_row(row, 1);
      id = new_line(row, FAILED);
      for (int n = 0; n < 20; n++)
        cell_set(row, 8 + 29 * n, !ln_code[id][29 * n], 1'b0, 12);
      pointers_load(row, '0);
      set_limit(8);
      send_line(id);
      wait_answered(id, 100000.0);
      settle_and_check(60000.0);

      // fail log overflow: five failures with nobody popping
      fail_reader_on = 0;
      reg_write(REG_IRQ_ENABLE, 32'h6);
      set_budget(4);
      set_limit(0);
      for (int n = 0; n < 5; n++) begin
        fresh_row(row, 1);
        id = new_line(row, FAILED);
        send_line(id);
        wait_answered(id, 60000.0);
      end
      wait_apb_cycles(4);
      reg_read(REG_IRQ_STATUS, value);
      if (value[2:1] !== 2'b11)
        fail($sformatf("IRQ_STATUS 0x%08x after five failures into a four-entry log", value));
      if (apb_irq !== 1'b1)
        fail("apb_irq is low with FAILED and FAIL_OVERFLOW enabled");
      for (int n = 0; n < 4; n++) begin
        bit valid;
        fail_log_read_one(valid);
        if (!valid)
          fail($sformatf("fail log holds %0d entries, 4 expected", n));
      end
      reg_expect(REG_FAIL_SYN2, 32'd0, 32'hFFFF_FFFF);
      reg_expect(REG_FAIL_ROW, 32'd0, 32'hFFFF_FFFF);
      // the fifth entry was lost: the first four are kept
      void'(fail_expect_row.pop_back());
      void'(fail_expect_syn.pop_back());
      fail_log_compare();
      reg_read(REG_IRQ_STATUS, value);
      if (value[2:0] !== 3'b100)
        fail($sformatf("IRQ_STATUS 0x%08x with an empty fail log after overflow", value));
      reg_write(REG_IRQ_STATUS, 32'h7);
      reg_expect(REG_IRQ_STATUS, 32'd0, 32'hFFFF_FFFF);
      wait_apb_cycles(4);
      if (apb_irq !== 1'b0)
        fail("apb_irq stays high with IRQ_STATUS clear");
      reg_write(REG_IRQ_ENABLE, 32'h0);
      failed_answers = fail_entries_read;
      fail_reader_on = 1;

      // pointer write held by an admission read and a remap write
      pointer_write_hold();
      restore_config();
      settle_and_check(60000.0);
    endtask

    // =========================================================================
    // order: registers, same-row order, malformed lines, ENABLE, bank miss
    // =========================================================================

    task reg_rw_check(input logic [11:0] addr, input logic [31:0] field, input logic [31:0] pattern, input logic [31:0] restore);
      reg_write(addr, 32'hFFFF_FFFF);
      reg_expect(addr, field, 32'hFFFF_FFFF);
      reg_write(addr, pattern);
      reg_expect(addr, pattern & field, 32'hFFFF_FFFF);
      reg_write(addr, 32'd0);
      reg_expect(addr, 32'd0, 32'hFFFF_FFFF);
      reg_write(addr, restore);
    endtask

    task reg_error_check(input bit write, input logic [11:0] addr, input string when);
      logic [31:0] rdata;
      bit error;
      bit aborted;
      apb_access(write, addr, 32'hFFFF_FFFF, rdata, error, aborted);
      if (aborted || !error)
        fail($sformatf("%s %s of 0x%03x completes without PSLVERR", when, write ? "write" : "read", addr));
      if (!write && rdata !== 32'd0)
        fail($sformatf("%s read of 0x%03x returns 0x%08x, not 0", when, addr, rdata));
    endtask

    task config_unchanged();
      reg_expect(REG_CTRL, 32'd1, 32'hFFFF_FFFF);
      reg_expect(REG_BUDGET, 32'd4, 32'hFFFF_FFFF);
      reg_expect(REG_LIMIT, 32'd8, 32'hFFFF_FFFF);
      reg_expect(REG_BANK, 32'd0, 32'hFFFF_FFFF);
      reg_expect(REG_IRQ_ENABLE, 32'd0, 32'hFFFF_FFFF);
      reg_expect(REG_PTR_ROW, 32'd0, 32'hFFFF_FFFF);
    endtask

    task test_registers();
      logic [11:0] unmapped[$];
      logic [11:0] readonly[$];
      pointers_t p;

      // reset values
      reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
      config_unchanged();
      reg_expect(REG_STATUS, 32'h0000_0005, 32'hFFFF_FFFF);
      reg_expect(REG_IRQ_STATUS, 32'd0, 32'hFFFF_FFFF);
      reg_expect(REG_DONE_COUNT, 32'd0, 32'hFFFF_FFFF);
      reg_expect(REG_REMAP_COUNT, 32'd0, 32'hFFFF_FFFF);
      reg_expect(REG_FAIL_COUNT, 32'd0, 32'hFFFF_FFFF);
      reg_expect(REG_FAIL_ROW, 32'd0, 32'hFFFF_FFFF);
      reg_expect(REG_FAIL_SYN0, 32'd0, 32'hFFFF_FFFF);
      reg_expect(REG_FAIL_SYN1, 32'd0, 32'hFFFF_FFFF);
      reg_expect(REG_FAIL_SYN2, 32'd0, 32'hFFFF_FFFF);
      if (apb_irq !== 1'b0)
        fail("apb_irq is high after reset");

      // read-write fields and reserved bits
      reg_rw_check(REG_CTRL, 32'h1, 32'h1, 32'h1);
      reg_rw_check(REG_BUDGET, 32'h3FF, 32'h2A5, 32'd4);
      reg_rw_check(REG_LIMIT, 32'hF, 32'h5, 32'd8);
      reg_rw_check(REG_BANK, 32'h7F_FFFF, 32'h2A_AAAA, 32'd0);
      reg_rw_check(REG_IRQ_ENABLE, 32'h7, 32'h5, 32'd0);
      reg_rw_check(REG_PTR_ROW, 32'h1FF, 32'h0AA, 32'd0);
      cfg_budget = 4;
      cfg_limit = 8;
      cfg_bank = '0;

      // pointer table words, two rows
      p = 96'h00C3_C3C3_5A5A_5A5A_A5A5_A5A5;
      pointers_load(32'h1FF, p);
      pointers_load(32'h0AA, ~p & {8'd0, {88{1'b1}}});
      pointers_read(32'h1FF, p);
      if (p !== 96'h00C3_C3C3_5A5A_5A5A_A5A5_A5A5)
        fail($sformatf("pointer row 0x1FF reads 0x%024x", p));
      pointers_read(32'h0AA, p);
      if (p[87:0] !== ~(88'hC3_C3C3_5A5A_5A5A_A5A5_A5A5))
        fail($sformatf("pointer row 0x0AA reads 0x%024x", p));
      reg_write(REG_PTR_ROW, 32'd0);

      // read-only registers ignore writes
      readonly = '{REG_ID, REG_STATUS, REG_DONE_COUNT, REG_REMAP_COUNT, REG_FAIL_COUNT, REG_FAIL_ROW, REG_FAIL_SYN0, REG_FAIL_SYN1, REG_FAIL_SYN2};
      foreach (readonly[i]) begin
        logic [31:0] rdata;
        bit error;
        bit aborted;
        apb_access(1'b1, readonly[i], 32'hFFFF_FFFF, rdata, error, aborted);
        if (aborted)
          fail($sformatf("APB write to read-only 0x%03x aborted", readonly[i]));
      end
      reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
      reg_expect(REG_STATUS, 32'h0000_0005, 32'hFFFF_FFFF);
      reg_expect(REG_DONE_COUNT, 32'd0, 32'hFFFF_FFFF);
      reg_expect(REG_FAIL_SYN2, 32'd0, 32'hFFFF_FFFF);
      reg_write(REG_FAIL_POP, 32'd1);
      reg_expect(REG_FAIL_SYN2, 32'd0, 32'hFFFF_FFFF);
      reg_write(REG_IRQ_STATUS, 32'h7);
      reg_expect(REG_IRQ_STATUS, 32'd0, 32'hFFFF_FFFF);

      // unmapped offsets
      unmapped = '{12'h02C, 12'h044, 12'h07C, 12'h090, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
      foreach (unmapped[i]) begin
        reg_error_check(1'b0, unmapped[i], "unmapped");
        reg_error_check(1'b1, unmapped[i], "unmapped");
      end
      config_unchanged();

      // accesses while the core is in reset
      set_reset(0, 1'b0);
      wait_apb_cycles(4);
      reg_error_check(1'b0, REG_ID, "core reset");
      reg_error_check(1'b1, REG_BUDGET, "core reset");
      reg_error_check(1'b0, REG_BUDGET, "core reset");
      reg_error_check(1'b1, REG_PTR_ROW, "core reset");
      wait_apb_cycles(2);
      set_reset(0, 1'b1);
      wait_apb_cycles(8);
      config_unchanged();
    endtask

    task wait_irq(input real limit_ns);
      realtime start;
      start = $realtime;
      while (apb_irq !== 1'b1) begin
        @(posedge apb_clk);
        if ($realtime - start > limit_ns) begin
          fail("apb_irq does not rise");
          return;
        end
      end
    endtask

    task wait_loop_empty(input real limit_ns);
      logic [31:0] value;
      realtime start;
      start = $realtime;
      value = '0;
      while (!value[0]) begin
        reg_read(REG_STATUS, value);
        if ($realtime - start > limit_ns) begin
          fail("STATUS.LOOP_EMPTY does not rise");
          return;
        end
      end
    endtask

    task bank_switch(input logic [22:0] bank, input logic [31:0] rows[$]);
      logic [31:0] value;
      wait_irq(60000.0);
      reg_read(REG_IRQ_STATUS, value);
      if (value[0] !== 1'b1)
        fail($sformatf("IRQ_STATUS 0x%08x without BANK_MISS during a bank wait", value));
      reg_read(REG_STATUS, value);
      if (value[1] !== 1'b1)
        fail($sformatf("STATUS 0x%08x without BANK_WAIT during a bank wait", value));
      wait_loop_empty(60000.0);
      pointers_check_all();
      foreach (ptr_shadow[r])
        if (r[31:9] == bank)
          pointers_load(r, ptr_shadow[r]);
      reg_write(REG_IRQ_STATUS, 32'h0);
      reg_expect(REG_IRQ_STATUS, 32'h1, 32'h1);
      reg_write(REG_BANK, {9'd0, bank});
      reg_write(REG_IRQ_STATUS, 32'h1);
      wait_apb_cycles(4);
      reg_read(REG_IRQ_STATUS, value);
      if (value[0] !== 1'b0)
        fail("BANK_MISS stays set after W1C with the bank loaded");
    endtask

    task test_order();
      logic [31:0] r1;
      logic [31:0] r2;
      logic [31:0] row;
      logic [31:0] bank_one[$];
      logic [31:0] bank_zero[$];
      int ids[$];
      int id;
      logic [31:0] value;
      fail_reader_on = 1;

      test_registers();

      // same-row lines complete in arrival order and the later data stays
      load_pool(8, 1);
      r1 = pool[0];
      r2 = pool[1];
      id = new_line(r1, DONE);
      send_line(id);
      id = new_line(r1, DONE);
      send_line(id);
      id = new_line(r2, DONE);
      send_line(id);
      id = new_line(r1, DONE);
      send_line(id);
      id = new_line(r2, DONE);
      send_line(id);
      id = new_line(pool[2], DONE);
      send_line(id);
      id = new_line(r1, DONE);
      send_line(id);
      id = new_line(r1, DONE);
      send_line(id);
      id = new_line(pool[3], DONE);
      send_line(id);
      id = new_line(r2, DONE);
      send_line(id);
      settle_and_check(100000.0);

      // malformed lines: last too early, eighth beat without last
      fresh_row(row, 1);
      id = new_line(row, ANY);
      send_beats(id, 0, 5, 1'b1);
      fresh_row(row, 1);
      id = new_line(row, ANY);
      send_beats(id, 0, 8, 1'b0);
      fresh_row(row, 1);
      id = new_line(row, ANY);
      send_line(id);
      fresh_row(row, 1);
      id = new_line(row, DONE);
      send_line(id);
      fresh_row(row, 1);
      id = new_line(row, ANY);
      send_beats(id, 0, 9, 1'b1);
      fresh_row(row, 1);
      id = new_line(row, DONE);
      send_line(id);
      settle_and_check(100000.0);

      // ENABLE at 0 stores lines without admitting them
      reg_write(REG_CTRL, 32'd0);
      value = commands_total;
      for (int n = 0; n < 3; n++) begin
        fresh_row(row, 1);
        id = new_line(row, DONE);
        send_line(id);
      end
      #(4000.0);
      if (commands_total != value)
        fail("media commands while CTRL.ENABLE is 0");
      reg_expect(REG_STATUS, 32'h0000_0305, 32'h0000_7F07);
      reg_write(REG_CTRL, 32'd1);
      settle_and_check(100000.0);

      // bank miss: two lines of bank 1 between lines of bank 0
      bank_zero = '{pool[4], pool[5]};
      bank_one = '{32'h0000_0200 | pool[6][8:0], 32'h0000_0200 | pool[7][8:0]};
      foreach (bank_one[i]) begin
        row_create(bank_one[i]);
        ptr_shadow[bank_one[i]] = '0;
        ptr_shadow[bank_one[i]] = pointer_set(ptr_shadow[bank_one[i]], 3, 12 + i);
      end
      reg_write(REG_IRQ_ENABLE, 32'h1);
      id = new_line(bank_zero[0], DONE);
      send_line(id);
      id = new_line(bank_one[0], DONE);
      send_line(id);
      id = new_line(bank_one[1], DONE);
      send_line(id);
      bank_switch(23'd1, bank_one);
      wait_answered(id, 60000.0);
      id = new_line(bank_zero[1], DONE);
      send_line(id);
      bank_switch(23'd0, bank_zero);
      reg_write(REG_IRQ_ENABLE, 32'h0);
      settle_and_check(100000.0);

      // scan mode with every reset asserted, then back to the functional mode
      at_safe_time();
      core_rst_n = 0;
      host_rst_n = 0;
      media_rst_n = 0;
      apb_rst_n = 0;
      scan_mode = 1;
      scan_en = 1;
      wait_apb_cycles(6);
      at_safe_time();
      scan_en = 0;
      scan_mode = 0;
      wait_apb_cycles(6);
      set_reset(3, 1'b1);
      set_reset(2, 1'b1);
      set_reset(1, 1'b1);
      set_reset(0, 1'b1);
      after_core_reset();
      config_unchanged();
      fresh_row(row, 1);
      id = new_line(row, DONE);
      send_line(id);
      settle_and_check(100000.0);

      // scan_mode bypass with scan_en at 0: the reset pins drive the trees
      // directly, so the engine runs as soon as they are released
      at_safe_time();
      core_rst_n = 0;
      host_rst_n = 0;
      media_rst_n = 0;
      apb_rst_n = 0;
      wait_apb_cycles(2);
      at_safe_time();
      scan_mode = 1;
      wait_apb_cycles(2);
      set_reset(3, 1'b1);
      set_reset(2, 1'b1);
      set_reset(1, 1'b1);
      set_reset(0, 1'b1);
      after_core_reset();
      for (int n = 0; n < 3; n++) begin
        fresh_row(row, 1);
        ids.push_back(new_line(row, DONE));
        send_line(ids[n]);
      end
      foreach (ids[n])
        wait_answered(ids[n], 60000.0);
      reset_pulse(0, 400.0);
      after_core_reset();
      fresh_row(row, 1);
      id = new_line(row, DONE);
      send_line(id);
      wait_answered(id, 60000.0);
      at_safe_time();
      core_rst_n = 0;
      host_rst_n = 0;
      media_rst_n = 0;
      apb_rst_n = 0;
      wait_apb_cycles(2);
      at_safe_time();
      scan_mode = 0;
      wait_apb_cycles(2);
      set_reset(3, 1'b1);
      set_reset(2, 1'b1);
      set_reset(1, 1'b1);
      set_reset(0, 1'b1);
      after_core_reset();
      settle_and_check(100000.0);

      read_release();
    endtask

    // Two lines that take one PROGRAM each, with every READ held by the PHY
    // for about 2 us. The second line is admitted while the first one's READ
    // is out, so its READ must follow at once, and then each line's second
    // READ must wait until both PROGRAMs have gone.
    task read_release();
      logic [31:0] rows[2];
      int ids[2];
      int first;
      int shortest;
      int longest;
      int want_op[6];
      int want_line[6];
      string seen;
      string wanted;
      realtime start;
      shortest = read_delay_min;
      longest = read_delay_max;
      read_delay(100, 110);
      for (int i = 0; i < 2; i++) begin
        fresh_row(rows[i], 1);
        uniform_row(rows[i], 1);
      end

      first = log_op.size();
      ids[0] = new_line(rows[0], DONE);
      send_line(ids[0]);
      start = $realtime;
      while (log_op.size() == first) begin
        @(posedge media_clk);
        if ($realtime - start > 20000.0) begin
          fail("no media command for the first line of the READ release check");
          break;
        end
      end
      ids[1] = new_line(rows[1], DONE);
      send_line(ids[1]);
      foreach (ids[i])
        wait_answered(ids[i], 60000.0);
      read_delay(shortest, longest);

      // One slot keeps the lines apart.
      if (LINES == 1) begin
        want_op   = '{OP_READ, OP_PROGRAM, OP_READ, OP_READ, OP_PROGRAM, OP_READ};
        want_line = '{0, 0, 0, 1, 1, 1};
      end else begin
        want_op   = '{OP_READ, OP_READ, OP_PROGRAM, OP_PROGRAM, OP_READ, OP_READ};
        want_line = '{0, 1, 0, 1, 0, 1};
      end
      if (log_op.size() - first != 6) begin
        fail($sformatf("READ release check: %0d media commands for two lines, 6 expected", log_op.size() - first));
      end else begin
        for (int n = 0; n < 6; n++) begin
          if (log_op[first + n] != want_op[n] || log_row[first + n] != rows[want_line[n]]) begin
            seen = log_op[first + n] == OP_READ ? "READ" : "PROGRAM";
            wanted = want_op[n] == OP_READ ? "READ" : "PROGRAM";
            fail($sformatf("READ release check: command %0d is %s row 0x%08x, expected %s row 0x%08x", n,
                           seen, log_row[first + n], wanted, rows[want_line[n]]));
            break;
          end
        end
      end
      settle_and_check(100000.0);
    endtask

    // =========================================================================
    // stress: back-pressure everywhere, shared rows, tight budget and limit
    // =========================================================================

    // Back-pressure everywhere, shared rows, then a tight budget and limit.
    task test_stress();
      fail_reader_on = 1;
      cmd_ready_pct = 55;
      wr_ready_pct = 60;
      read_delay_max = 12;
      read_gap_pct = 20;
      host_gap_pct = 35;
      host_rsp_ready_pct = 35;
      thr_two_pct = 30;
      thr_three_pct = 20;
      traffic_expect = PASSING;
      load_pool(10, 1);
      traffic_running = 1;
      fork
        traffic(30);
      join_none
      while (traffic_running)
        #(1000.0);
      settle_and_check(100000.0);

      set_budget(1);
      set_limit(3);
      traffic_expect = ANY;
      thr_three_pct = 40;
      load_pool(12, 1);
      foreach (pool[i]) begin
        int stuck;
        int index;
        stuck = random_below(rng_rows, 6);
        for (int n = 0; n < stuck; n++) begin
          index = random_below(rng_rows, CODE_BITS);
          cell_set(pool[i], 8 + index, random_next(rng_rows) % 2, 1'b1, 1);
        end
        if (i % 4 == 3) begin
          pointers_t full;
          full = '0;
          for (int k = 0; k < 8; k++)
            full = pointer_set(full, k, RETIRED);
          pointers_load(pool[i], full);
        end
      end
      traffic_running = 1;
      fork
        traffic(24);
      join_none
      while (traffic_running)
        #(1000.0);
      settle_and_check(100000.0);
      restore_config();
    endtask

    // =========================================================================
    // backpressure: long stalls of media_wr_ready and host_rsp_ready
    // =========================================================================

    // Code cells equal to the target, so the line retires on its first verify.
    task clean_row(input int id);
      row_t cells;
      cells = phy_cells[ln_row[id]];
      cells[599:8] = ln_code[id];
      phy_cells[ln_row[id]] = cells;
    endtask

    task wait_all_answered(input int ids[$], input real limit_ns);
      foreach (ids[i])
        wait_answered(ids[i], limit_ns);
    endtask

    // Pointer k sits in beat k + 1 at an even position that moves with the
    // line, so over 32 lines every pointer takes every even position. Its
    // spare cell and the odd cell above it both differ from the target.
    task spare_positions();
      int ids[$];
      int id;
      int site;
      logic [31:0] row;
      pointers_t p;
      set_budget(0);
      for (int n = 0; n < 32; n++) begin
        fresh_row(row, 0);
        uniform_row(row, 1);
        id = new_line(row, DONE);
        p = '0;
        for (int k = 0; k < 8; k++) begin
          site = 64 * (k + 1) + 2 * ((n + 5 * k) % 32);
          p = pointer_set(p, k, site - 8);
          cell_set(row, k, !ln_code[id][site - 8], 1'b0, 1);
          cell_set(row, site + 1, !ln_code[id][site - 7], 1'b0, 1);
        end
        pointers_load(row, p);
        ids.push_back(id);
      end
      foreach (ids[i])
        send_line(ids[i]);
      wait_all_answered(ids, 400000.0);
      foreach (ids[i])
        if (ln_programs[ids[i]] != 1)
          fail($sformatf("line %0d with a pointer in every beat took %0d PROGRAMs, 1 expected", ids[i], ln_programs[ids[i]]));
    endtask

    // Seven pointers are taken or retired and one code bit stays wrong past
    // the limit, so every remap must take pointer 7. Lines go in pairs, so
    // both slots remap together, with spare cell 7 right or wrong by turns.
    task remap_pointer_seven();
      int pair[$];
      int id;
      int index;
      int failing;
      int owner;
      logic [31:0] row;
      pointers_t p;
      pointers_t expected[int];
      set_budget(0);
      set_limit(1);
      for (int n = 0; n < 8; n++) begin
        fresh_row(row, 0);
        uniform_row(row, 1);
        id = new_line(row, REMAPPED);
        p = '0;
        owner = -1;
        for (int k = 0; k < 7; k++) begin
          index = (k + n) % 5 == 0 ? RETIRED : 70 * k + 9 * n + 3;
          p = pointer_set(p, k, index);
          if (index < CODE_BITS) begin
            cell_set(row, k, ln_code[id][index], 1'b0, 1);
            if (owner < 0)
              owner = k;
          end
        end
        expected[id] = p;
        if (n % 4 == 3) begin
          // a replaced bit whose spare cell is stuck wrong: its pointer retires
          failing = pointer_index(p, owner);
          cell_set(row, owner, !ln_code[id][failing], 1'b1, 1);
          cell_set(row, 7, n % 8 == 3 ? !ln_code[id][failing] : ln_code[id][failing], 1'b0, 1);
          expected[id] = pointer_set(expected[id], owner, RETIRED);
        end else begin
          failing = 20 + 61 * n;
          cell_set(row, 8 + failing, !ln_code[id][failing], 1'b1, 1);
          cell_set(row, 7, n % 2 == 1 ? !ln_code[id][failing] : ln_code[id][failing], 1'b0, 1);
        end
        expected[id] = pointer_set(expected[id], 7, failing);
        pointers_load(row, p);
        pair.push_back(id);
        if (pair.size() == 2) begin
          send_line(pair[0]);
          send_line(pair[1]);
          wait_all_answered(pair, 100000.0);
          foreach (pair[i])
            expect_pointers(pair[i], expected[pair[i]]);
          pair.delete();
        end
      end
      restore_config();
    endtask

    // Responses of lines, a third of them one PROGRAM long, queue behind long
    // host_rsp_ready stalls.
    task response_stalls();
      int ids[$];
      int id;
      logic [31:0] row;
      set_budget(0);
      rsp_stall_long = 1;
      for (int n = 0; n < 24; n++) begin
        fresh_row(row, 1);
        uniform_row(row, 1);
        id = new_line(row, DONE);
        clean_row(id);
        if (n % 3 == 0)
          cell_set(row, 8 + (37 * n) % CODE_BITS, !ln_code[id][(37 * n) % CODE_BITS], 1'b0, 1);
        ids.push_back(id);
      end
      foreach (ids[i])
        send_line(ids[i]);
      wait_all_answered(ids, 400000.0);
      rsp_stall_long = 0;
      restore_config();
    endtask

    // With host_rsp_ready held at 0 the response FIFO fills, and the lines
    // behind it wait in their slots until the host takes a response.
    task response_fifo_full();
      int ids[$];
      int id;
      logic [31:0] row;
      logic [31:0] value;
      host_rsp_hold = 1;
      for (int n = 0; n < 12; n++) begin
        fresh_row(row, 1);
        id = new_line(row, DONE);
        clean_row(id);
        ids.push_back(id);
        send_line(id);
      end
      while (host_queue.size() > 0 || host_presenting || $realtime - last_command_t < 4000.0)
        #(200.0);
      reg_read(REG_STATUS, value);
      if (value[0] !== 1'b0)
        fail($sformatf("STATUS 0x%08x shows an empty loop with 12 lines waiting for 8 response entries", value));
      host_rsp_hold = 0;
      wait_all_answered(ids, 100000.0);
    endtask

    task test_backpressure();
      fail_reader_on = 1;

      // write beats held back while both slots program
      wr_stall_long = 1;
      spare_positions();
      remap_pointer_seven();
      settle_and_check(100000.0);
      wr_stall_long = 0;

      // responses held back
      response_stalls();
      response_fifo_full();
      settle_and_check(100000.0);
    endtask

    // =========================================================================
    // review_media: media reset over PROGRAM 8 and over the remap pulse
    // =========================================================================

    task test_review_media();
      int id;
      logic [31:0] row;
      int bits[$];
      fail_reader_on = 1;
      cmd_ready_pct = 100;
      wr_ready_pct = 100;
      read_delay_max = 1;

      // twelve cells that need exactly eight pulses: a lost PROGRAM 8 would fail the line
      for (int s = 0; s < 13; s++) begin
        fresh_row(row, 1);
        uniform_row(row, 1);
        id = new_line(row, DONE);
        for (int n = 0; n < 12; n++)
          cell_set(row, 8 + 17 + 45 * n, !ln_code[id][17 + 45 * n], 1'b0, 8);
        send_line(id);
        wait_row_programs(row, 8, 60000.0);
        wait_media_cycles(s);
        reset_pulse(2, 200.0 + real'(random_below(rng_test, 40)));
        wait_answered(id, 60000.0);
      end

      // five stuck bits remapped with budget 0: a lost remap pulse would fail the line
      set_budget(0);
      set_limit(1);
      for (int s = 0; s < 13; s++) begin
        fresh_row(row, 1);
        uniform_row(row, 1);
        id = new_line(row, REMAPPED);
        bits = '{2, 60, 333, 520, 590};
        foreach (bits[n]) begin
          cell_set(row, 8 + bits[n], !ln_code[id][bits[n]], 1'b1, 1);
          cell_set(row, n, !ln_code[id][bits[n]], 1'b0, 1);
        end
        send_line(id);
        wait_row_programs(row, 2, 60000.0);
        wait_media_cycles(s);
        reset_pulse(2, 200.0 + real'(random_below(rng_test, 40)));
        wait_answered(id, 60000.0);
      end
      restore_config();
      settle_and_check(60000.0);
    endtask

    // =========================================================================
    // review_core: core reset over a PROGRAM burst and a READ return
    // =========================================================================

    // The next line is offered from the start of the reset, so its first beat
    // meets the first host cycle after the release.
    task core_reset_then_line(input int next);
      set_reset(0, 1'b0);
      send_line(next);
      #(400.0 + real'(random_below(rng_test, 40)));
      set_reset(0, 1'b1);
      after_core_reset();
      wait_answered(next, 60000.0);
    endtask

    task test_review_core();
      int id;
      int next;
      logic [31:0] row;
      fail_reader_on = 1;
      cmd_ready_pct = 100;
      wr_ready_pct = 100;
      read_delay(0, 0);
      host_gap_pct = 0;

      for (int s = 0; s < 13; s++) begin
        fresh_row(row, 1);
        id = new_line(row, ANY);
        fresh_row(row, 1);
        next = new_line(row, DONE);
        send_line(id);
        wait_row_programs(ln_row[id], 1, 60000.0);
        wait_media_cycles(s);
        core_reset_then_line(next);
      end

      for (int s = 0; s < 12; s++) begin
        fresh_row(row, 1);
        id = new_line(row, ANY);
        fresh_row(row, 1);
        next = new_line(row, DONE);
        read_started = 0;
        read_started_row = ln_row[id];
        send_line(id);
        while (!read_started)
          #(1.0);
        wait_media_cycles(s);
        core_reset_then_line(next);
      end

      // READ beats held back by the PHY until after the release: the sequencer
      // drops them by count, and the next line verifies on its own beats
      read_delay(36, 50);
      for (int s = 0; s < 6; s++) begin
        fresh_row(row, 1);
        id = new_line(row, ANY);
        fresh_row(row, 1);
        next = new_line(row, DONE);
        send_line(id);
        while (!(row_last_cmd_t.exists(ln_row[id]) && row_last_cmd_t[ln_row[id]] > ln_commit_t[id]))
          #(1.0);
        wait_media_cycles(s);
        core_reset_then_line(next);
      end
      read_delay(0, 0);
      settle_and_check(60000.0);
    endtask

    // =========================================================================
    // review_host: host FIFO full, responses pending, APB reset, line rule,
    // host reset after the last beat
    // =========================================================================

    task host_fifo_full();
      int a;
      int b;
      int c;
      int base;
      logic [31:0] row;
      host_gap_pct = 0;
      host_abandon_on_reset = 0;
      fresh_row(row, 1);
      a = new_line(row, DONE);
      fresh_row(row, 1);
      b = new_line(row, DONE);
      fresh_row(row, 1);
      c = new_line(row, DONE);
      at_safe_time();
      core_run = 0;
      wait_host_cycles(2);
      base = host_transfers;
      send_line(a);
      send_line(b);
      send_line(c);
      wait_host_cycles(40);
      if (host_transfers - base != 16)
        fail($sformatf("host FIFO took %0d beats with core_clk stopped, 16 expected", host_transfers - base));
      reset_pulse(1, 100.0);
      wait_host_cycles(40);
      if (host_transfers - base != 16)
        fail($sformatf("host FIFO took %0d beats after a host reset with the FIFO full and core_clk stopped", host_transfers - base - 16));
      at_safe_time();
      core_run = 1;
      wait_answered(a, 60000.0);
      wait_answered(b, 60000.0);
      wait_answered(c, 60000.0);

      // a partial line is dropped by the host reset; the next line fits
      host_abandon_on_reset = 1;
      fresh_row(row, 1);
      a = new_line(row, DONE);
      fresh_row(row, 1);
      b = new_line(row, ANY);
      fresh_row(row, 1);
      c = new_line(row, DONE);
      at_safe_time();
      core_run = 0;
      wait_host_cycles(2);
      base = host_transfers;
      send_line(a);
      send_line(b);
      while (host_transfers - base < 12)
        #(1.0);
      reset_pulse(1, 100.0);
      send_line(c);
      wait_host_cycles(40);
      if (host_transfers - base != 20)
        fail($sformatf("host FIFO took %0d beats (8 + 4 dropped + 8 expected)", host_transfers - base));
      at_safe_time();
      core_run = 1;
      wait_answered(a, 60000.0);
      wait_answered(c, 60000.0);
      wait_quiet(60000.0);
      if (ln_state[b] != ST_NEW)
        fail("a line cut by a host reset was committed");
      host_abandon_on_reset = 0;
    endtask

    task host_responses_pending();
      int ids[$];
      int id;
      logic [31:0] row;
      for (int n = 0; n < 2; n++) begin
        fresh_row(row, 1);
        id = new_line(row, DONE);
        send_line(id);
        wait_answered(id, 60000.0);
      end
      host_rsp_hold = 1;
      ids = '{};
      for (int n = 0; n < 4; n++) begin
        fresh_row(row, 1);
        id = new_line(row, DONE);
        ids.push_back(id);
        send_line(id);
      end
      while (!(host_queue.size() == 0 && !host_presenting))
        #(1.0);
      #(3000.0);
      while ($realtime - last_command_t < 2000.0 || phy_queue.size() > 0)
        #(200.0);
      reset_pulse(1, 100.0);
      host_rsp_hold = 0;
      for (int n = 0; n < 2; n++) begin
        fresh_row(row, 1);
        id = new_line(row, DONE);
        send_line(id);
      end
      wait_quiet(60000.0);
    endtask

    task apb_reset_core_stopped();
      logic [31:0] rdata;
      logic [31:0] value;
      bit a_error;
      bit a_aborted;
      bit a_done;
      bit b_error;
      bit b_aborted;
      bit b_done;
      int limit_value;
      for (int s = 0; s < 21; s++) begin
        limit_value = 1 + s % 7;
        a_done = 0;
        b_done = 0;
        fork
          begin
            apb_access(1'b1, REG_BUDGET, 32'd10 + s, rdata, a_error, a_aborted);
            a_done = 1;
          end
        join_none
        while (apb_penable !== 1'b1)
          #(1.0);
        wait_core_cycles(s);
        at_safe_time();
        core_run = 0;
        #(100.0);
        set_reset(3, 1'b0);
        while (!a_done)
          #(1.0);
        #(200.0);
        set_reset(3, 1'b1);
        apb_immediate = 1;
        fork
          begin
            apb_access(1'b1, REG_LIMIT, limit_value, rdata, b_error, b_aborted);
            b_done = 1;
          end
        join_none
        wait_apb_cycles(20);
        if (b_done && !b_error && !b_aborted)
          fail($sformatf("step %0d: APB write completed without error while core_clk is stopped", s));
        at_safe_time();
        core_run = 1;
        while (!b_done)
          #(1.0);
        if (b_aborted)
          fail($sformatf("step %0d: first APB access after apb_rst_n aborted", s));
        reg_read(REG_LIMIT, value);
        if (!b_error && value != limit_value)
          fail($sformatf("step %0d: APB write of LIMIT %0d completed without effect (reads %0d)", s, limit_value, value));
        reg_read(REG_BUDGET, value);
        if (value != 4 && value != 10 + s)
          fail($sformatf("step %0d: BUDGET reads %0d", s, value));
        if (a_done && !a_aborted && !a_error && value != 10 + s)
          fail($sformatf("step %0d: APB write of BUDGET completed without effect", s));
        reg_write(REG_BUDGET, 32'd4);
        reg_write(REG_LIMIT, 32'd8);
      end
    endtask

    task line_after_reset(input int which);
      int x;
      int y;
      int z;
      longint first_edge;
      logic [31:0] row;
      host_gap_pct = 0;
      host_abandon_on_reset = 0;

      // interrupted line: its rest is dropped, the following whole line is taken
      fresh_row(row, 1);
      x = new_line(row, ANY);
      fresh_row(row, 1);
      y = new_line(row, DONE);
      send_line(x);
      send_line(y);
      do
        @(host_beat_event);
      while (!(host_beat_event_line == x && host_beat_event_index == 3));
      reset_pulse(which, reset_minimum(which));
      if (which == 0)
        after_core_reset();
      wait_answered(y, 60000.0);
      wait_quiet(60000.0);
      if (ln_state[x] != ST_NEW)
        fail($sformatf("the rest of a line cut by %s was committed", reset_name(which)));

      // a beat offered in the first cycle after the reset is taken within 3 cycles
      fresh_row(row, 1);
      z = new_line(row, DONE);
      set_reset(which, 1'b0);
      send_line(z);
      #(reset_minimum(which));
      set_reset(which, 1'b1);
      first_edge = host_edges + 1;
      do
        @(host_beat_event);
      while (host_beat_event_line != z);
      if (host_edges + 1 - first_edge > 3)
        fail($sformatf("first beat after %s taken %0d host cycles after the first cycle", reset_name(which), host_edges + 1 - first_edge));
      if (which == 0)
        after_core_reset();
      wait_answered(z, 60000.0);
    endtask

    // Host reset OFFSET ns after edge E, which takes the last beat
    task reset_after_last_beat(input int id, input real offset);
      host_gap_pct = 0;
      send_line(id);
      do
        @(host_beat_event);
      while (!(host_beat_event_line == id && host_beat_event_index == 7));

      // The event comes from the strobe LEAD before E, after the monitor has
      // taken the beat, so an offset of -LEAD falls there and no earlier.
      if (offset >= 0.0) begin
        @(posedge host_clk);
        if (offset > 0.0)
          #(offset);
      end

      // The fall keeps its offset from E rather than moving to x.75 ns. Host
      // edges lie on x.2 ns, where no other clock has an edge or a strobe.
      host_rst_n = 1'b0;
      #(reset_minimum(1));
      set_reset(1, 1'b1);
      host_gap_pct = 5;
    endtask

    // First media command of the row
    task wait_row_started(input int id, input real limit_ns, output bit started);
      realtime start;
      logic [31:0] row;
      row = ln_row[id];
      start = $realtime;
      started = 0;
      while (!started && $realtime - start <= limit_ns) begin
        @(posedge media_smp);
        #(0.01);
        started = row_last_cmd_t.exists(row) && row_last_cmd_t[row] > ln_commit_t[id];
      end
    endtask

    // Row programmed and verified, response delivered or dropped
    task expect_line_retired(input int id, input string step);
      logic [31:0] row;
      int count;
      row = ln_row[id];
      wait_quiet(40000.0);
      if (!row_program_accepts.exists(row)) begin
        fail($sformatf("%s: line %0d row 0x%08x was never programmed", step, id, row));
        return;
      end
      if (!row_verified[row])
        fail($sformatf("%s: row 0x%08x has no verify READ after its last PROGRAM", step, row));
      count = residual_count(phy_cells[row], ptr_shadow[row], ln_code[id]);
      if (count > ln_budget[id])
        fail($sformatf("%s: row 0x%08x holds line %0d with %0d differing code bits, budget %0d", step, row, id, count,
                       ln_budget[id]));
      if (ln_state[id] != ST_ANSWERED)
        fail($sformatf("%s: line %0d row 0x%08x did not retire", step, id, row));
      if (ln_lost_ok[id])
        note($sformatf("%s: line %0d row 0x%08x programmed %0d times, response dropped", step, id, row, ln_programs[id]));
      else
        note($sformatf("%s: line %0d row 0x%08x programmed %0d times, response DONE", step, id, row, ln_programs[id]));
    endtask

    // Host reset from the edge of the last beat to the next edge, in 1 ns
    // steps. From E + 1 ns on the line is committed and must be programmed.
    // At E itself, or LEAD before it, the line may be kept or lost, but a kept
    // line must carry its own eighth word.
    task commit_edge_sweep();
      int id;
      bit started;
      string step;
      logic [31:0] row;
      wait_quiet(60000.0);

      // Budget 0 makes a retired row hold exactly the code word
      set_budget(0);
      for (int k = -1; k <= 16; k++) begin
        fresh_row(row, 1);
        id = new_line(row, DONE);
        step = $sformatf("host_rst_n at E %s %0.1f ns", k < 0 ? "-" : "+", k < 0 ? LEAD : real'(k));
        reset_after_last_beat(id, k < 0 ? -LEAD : real'(k));
        wait_row_started(id, 20000.0, started);
        if (!started) begin
          if (k >= 1)
            fail($sformatf("%s: line %0d row 0x%08x got no media command within 20 us", step, id, row));
          else
            note($sformatf("%s: line %0d row 0x%08x dropped", step, id, row));
          withdraw_line(id);
        end else begin
          expect_line_retired(id, step);
        end
      end
      restore_config();
    endtask

    task test_review_host();
      fail_reader_on = 1;
      host_fifo_full();
      host_responses_pending();
      apb_reset_core_stopped();
      line_after_reset(1);
      line_after_reset(0);
      commit_edge_sweep();
      host_gap_pct = 5;
      settle_and_check(60000.0);
    endtask
  endclass

  Steps steps = new;

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    steps.power_up();
    steps.code_check();
    steps.cases_check();
    steps.wait_link_up();
    case (test_name)
      "workload":    steps.test_workload();
      "stops":       steps.test_stops();
      "resets":      steps.test_resets();
      "minreset":    steps.test_minreset();
      "remap":       steps.test_remap();
      "order":       steps.test_order();
      "registers":   steps.test_registers();
      "review_media": steps.test_review_media();
      "review_core": steps.test_review_core();
      "review_host": steps.test_review_host();
      "stress":      steps.test_stress();
      "backpressure": steps.test_backpressure();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("run %s seed %0d: %0d lines committed, %0d answered (%0d lost to host resets), %0d commands (%0d READ, %0d PROGRAM), %0d APB accesses",
             test_name, seed, committed_total, answers_total, lost_lines, commands_total, reads_total, programs_total, apb_accesses);
    $display("statuses: %0d DONE, %0d REMAPPED, %0d FAILED", status_totals[0], status_totals[1], status_totals[2]);
    $display("resets: core %0d, host %0d, media %0d, apb %0d; simulated %0.1f us", core_resets - 1, host_resets - 1, media_resets - 1,
             apb_resets - 1, $realtime / 1000.0);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
