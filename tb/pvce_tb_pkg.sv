// -----------------------------------------------------------------------------
// pvce_tb_pkg.sv    code, row and random helpers of the testbench
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

package pvce_tb_pkg;

  // ---------------------------------------------------------------------------
  // Code constants
  // ---------------------------------------------------------------------------

  localparam logic [80:0] GENERATOR  = 81'h1_F0F2_2579_AB84_0012_8CE5;
  localparam int          CODE_BITS  = 592;
  localparam int          ROW_CELLS  = 640;
  localparam int          USED_CELLS = 600;
  localparam int          RETIRED    = 1023;

  typedef logic [511:0] line_t;
  typedef logic [591:0] code_t;
  typedef logic [639:0] row_t;
  typedef logic [95:0]  pointers_t;
  typedef logic [79:0]  syndromes_t;

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------

  // xorshift64*, one state per process so that runs repeat for a given seed
  function automatic logic [31:0] random_next(inout logic [63:0] state);
    /*verilator no_inline_task*/
    logic [63:0] x;
    x = state;
    if (x == 64'd0)
      x = 64'h9E37_79B9_7F4A_7C15;
    x = x ^ (x >> 12);
    x = x ^ (x << 25);
    x = x ^ (x >> 27);
    state = x;
    x = x * 64'h2545_F491_4F6C_DD1D;
    return x[63:32];
  endfunction

  function automatic int unsigned random_below(inout logic [63:0] state, input int unsigned bound);
    /*verilator no_inline_task*/
    logic [31:0] r;
    r = random_next(state);
    if (bound == 0)
      return 0;
    return r % bound;
  endfunction

  function automatic bit random_chance(inout logic [63:0] state, input int unsigned percent);
    /*verilator no_inline_task*/
    return random_below(state, 100) < percent;
  endfunction

  function automatic logic [63:0] seed_mix(input int unsigned seed, input int unsigned stream);
    /*verilator no_inline_task*/
    logic [63:0] s;
    s = {seed, stream} ^ 64'hD1B5_4A32_D192_ED03;
    for (int i = 0; i < 4; i++)
      void'(random_next(s));
    return s;
  endfunction

  // ---------------------------------------------------------------------------
  // GF(2^10) and the BCH code
  // ---------------------------------------------------------------------------

  function automatic logic [9:0] gf_times_alpha(input logic [9:0] value);
    /*verilator no_inline_task*/
    logic [9:0] r;
    r = {value[8:0], 1'b0};
    if (value[9])
      r = r ^ 10'h009;
    return r;
  endfunction

  function automatic logic [9:0] gf_times_alpha_power(input logic [9:0] value, input int power);
    /*verilator no_inline_task*/
    logic [9:0] r;
    r = value;
    for (int i = 0; i < power; i++)
      r = gf_times_alpha(r);
    return r;
  endfunction

  // Bit-serial division by the generator, data bit 0 (degree 591) first.
  function automatic code_t bch_encode(input line_t data);
    /*verilator no_inline_task*/
    logic [79:0] remainder;
    logic        feedback;
    code_t       code;
    remainder = '0;
    for (int k = 0; k < 512; k++) begin
      feedback  = data[k] ^ remainder[79];
      remainder = {remainder[78:0], 1'b0};
      if (feedback)
        remainder = remainder ^ GENERATOR[79:0];
    end
    code[511:0] = data;
    for (int m = 0; m < 80; m++)
      code[512 + m] = remainder[79 - m];
    return code;
  endfunction

  // Horner over the code bits, highest degree (code bit 0) first.
  function automatic syndromes_t syndromes_of(input code_t word);
    /*verilator no_inline_task*/
    syndromes_t result;
    logic [9:0] s;
    for (int n = 0; n < 8; n++) begin
      s = '0;
      for (int i = 0; i < CODE_BITS; i++)
        s = gf_times_alpha_power(s, 2 * n + 1) ^ {9'd0, word[i]};
      result[10 * n +: 10] = s;
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Pointer rows
  // ---------------------------------------------------------------------------

  function automatic bit pointer_valid(input pointers_t row, input int k);
    /*verilator no_inline_task*/
    return row[11 * k + 10];
  endfunction

  function automatic int pointer_index(input pointers_t row, input int k);
    /*verilator no_inline_task*/
    return int'(row[11 * k +: 10]);
  endfunction

  // Valid and naming a code bit: the spare cell stands in for that bit.
  function automatic bit pointer_maps(input pointers_t row, input int k);
    /*verilator no_inline_task*/
    return row[11 * k + 10] && (int'(row[11 * k +: 10]) < CODE_BITS);
  endfunction

  function automatic pointers_t pointer_set(input pointers_t row, input int k, input int index);
    /*verilator no_inline_task*/
    pointers_t r;
    r = row;
    r[11 * k + 10] = 1'b1;
    r[11 * k +: 10] = index[9:0];
    return r;
  endfunction

  function automatic int pointers_free(input pointers_t row);
    /*verilator no_inline_task*/
    int n;
    n = 0;
    for (int k = 0; k < 8; k++)
      if (!row[11 * k + 10])
        n++;
    return n;
  endfunction

  // Lowest valid pointer naming the code bit, -1 when the cell is read itself.
  function automatic int pointer_for(input pointers_t row, input int index);
    /*verilator no_inline_task*/
    for (int k = 0; k < 8; k++)
      if (pointer_maps(row, k) && pointer_index(row, k) == index)
        return k;
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Rows
  // ---------------------------------------------------------------------------

  // Code word as the engine sees it, spare cells substituted.
  function automatic code_t row_view(input row_t cells, input pointers_t pointers);
    /*verilator no_inline_task*/
    code_t view;
    view = cells[599:8];
    for (int k = 7; k >= 0; k--)
      if (pointer_maps(pointers, k))
        view[pointer_index(pointers, k)] = cells[k];
    return view;
  endfunction

  function automatic int count_ones(input code_t word);
    /*verilator no_inline_task*/
    int n;
    n = 0;
    for (int i = 0; i < CODE_BITS; i++)
      n += int'(word[i]);
    return n;
  endfunction

  function automatic int residual_count(input row_t cells, input pointers_t pointers, input code_t target);
    /*verilator no_inline_task*/
    return count_ones(row_view(cells, pointers) ^ target);
  endfunction

  // Target cell values of a PROGRAM: code word, spare targets, unused cells 0.
  function automatic row_t program_data(input code_t target, input pointers_t pointers);
    /*verilator no_inline_task*/
    row_t data;
    data = '0;
    data[599:8] = target;
    // a pointer shadowed by a lower one naming the same bit replaces nothing
    for (int k = 0; k < 8; k++)
      if (pointer_maps(pointers, k) && pointer_for(pointers, pointer_index(pointers, k)) == k)
        data[k] = target[pointer_index(pointers, k)];
    return data;
  endfunction

  // Ordinary PROGRAM: every differing code bit, on its spare cell where one stands in.
  function automatic row_t program_mask(input row_t cells, input pointers_t pointers, input code_t target);
    /*verilator no_inline_task*/
    row_t   mask;
    code_t  differ;
    int     k;
    mask   = '0;
    differ = row_view(cells, pointers) ^ target;
    for (int i = 0; i < CODE_BITS; i++) begin
      if (differ[i]) begin
        k = pointer_for(pointers, i);
        if (k < 0)
          mask[8 + i] = 1'b1;
        else
          mask[k] = 1'b1;
      end
    end
    return mask;
  endfunction

  // Remap: failing bits in code order take the lowest free pointers.
  function automatic pointers_t remap_pointers(input row_t cells, input pointers_t pointers, input code_t target);
    /*verilator no_inline_task*/
    pointers_t result;
    code_t     differ;
    int        k;
    result = pointers;
    differ = row_view(cells, pointers) ^ target;
    for (int i = 0; i < CODE_BITS; i++) begin
      if (differ[i]) begin
        k = pointer_for(pointers, i);
        if (k >= 0)
          result = pointer_set(result, k, RETIRED);
        for (int m = 0; m < 8; m++) begin
          if (!result[11 * m + 10]) begin
            result = pointer_set(result, m, i);
            break;
          end
        end
      end
    end
    return result;
  endfunction

  // Remap PROGRAM: spare cells of mapping pointers that differ from their target.
  function automatic row_t remap_mask(input row_t cells, input pointers_t pointers, input code_t target);
    /*verilator no_inline_task*/
    row_t mask;
    mask = '0;
    for (int k = 0; k < 8; k++)
      if (pointer_maps(pointers, k) && pointer_for(pointers, pointer_index(pointers, k)) == k
          && cells[k] != target[pointer_index(pointers, k)])
        mask[k] = 1'b1;
    return mask;
  endfunction

  // ---------------------------------------------------------------------------
  // PHY cells
  // ---------------------------------------------------------------------------

  function automatic row_t random_cells(inout logic [63:0] state);
    /*verilator no_inline_task*/
    row_t cells;
    for (int w = 0; w < 20; w++)
      cells[32 * w +: 32] = random_next(state);
    cells[639:600] = '0;
    return cells;
  endfunction

  // Pulses needed per cell: 1 mostly, 2 and 3 at the given rates.
  function automatic logic [2559:0] random_thresholds(inout logic [63:0] state, input int two_pct, input int three_pct);
    /*verilator no_inline_task*/
    logic [2559:0] thresholds;
    int r;
    for (int c = 0; c < ROW_CELLS; c++) begin
      r = random_below(state, 100);
      if (r < three_pct)
        thresholds[4 * c +: 4] = 4'd3;
      else if (r < three_pct + two_pct)
        thresholds[4 * c +: 4] = 4'd2;
      else
        thresholds[4 * c +: 4] = 4'd1;
    end
    return thresholds;
  endfunction

  // One write beat: a masked cell moves to its data bit after its threshold of pulses.
  function automatic void pulse_beat(inout row_t cells, input row_t stuck, input logic [2559:0] thresholds,
                                     inout logic [2559:0] pulses, input int beat, input logic [63:0] data,
                                     input logic [63:0] mask);
    /*verilator no_inline_task*/
    int c;
    int p;
    for (int j = 0; j < 64; j++) begin
      c = 64 * beat + j;
      if (c < USED_CELLS && mask[j] && !stuck[c]) begin
        if (cells[c] == data[j]) begin
          pulses[4 * c +: 4] = 4'd0;
        end else begin
          p = int'(pulses[4 * c +: 4]) + 1;
          if (p >= int'(thresholds[4 * c +: 4])) begin
            cells[c] = data[j];
            p = 0;
          end
          pulses[4 * c +: 4] = p[3:0];
        end
      end
    end
  endfunction

endpackage
