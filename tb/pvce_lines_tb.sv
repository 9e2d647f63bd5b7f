// -----------------------------------------------------------------------------
// pvce_lines_tb.sv    bench wrapper for runs at other LINES values
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module pvce_lines_tb;

    pvce_tb bench ();

    // =========================================================================
    // Loop slots
    // =========================================================================

    // The width of the slot vector shows the size that was elaborated, and
    // the peak shows how many slots held a line at once.
    int built;
    int peak_active;
    int active;

    initial begin
        built       = $bits(bench.dut.u_loop.slot_active);
        peak_active = 0;
    end

    always @(posedge bench.core_smp) begin
        active = $countones(bench.dut.u_loop.slot_active);
        if (bench.judging && active > peak_active)
            peak_active = active;
    end

    final begin
        $display("lines slots built %0d, expected %0d, peak active %0d", built, bench.LINES, peak_active);
        if (built != bench.LINES)
            $display("BENCH FAIL: the engine was elaborated with %0d loop slots, not %0d", built, bench.LINES);
    end

endmodule
