# ------------------------------------------------------------------------------
# pvce.limits.toml    sign-off limits of the pvce engine
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "sky130hd"

# Planned size 36,000 cells. Synthesis settings alone move the count by half,
# so the size check is given twice the plan as its base.
cells = 72000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[timing]
max_delay_ns = 12.0

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name           = ["host_clk"]
modes          = ["func"]
period_ns      = 16.0
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name           = ["media_clk"]
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name           = ["apb_clk"]
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.20]

# Scan shift runs every clock port at 25 MHz.
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.20]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

[[timing.port]]
name   = ["core_clk", "host_clk", "media_clk", "apb_clk"]
modes  = ["func", "shift"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name   = ["*_rst_n"]
modes  = ["func", "shift"]
driver = "sky130_fd_sc_hd__buf_2"

# The PHY sits in the notch and times both directions from media_clk at the pins.
[[timing.port]]
name      = ["media_*"]
modes     = ["func"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]
against   = "pin"

[[timing.port]]
name      = ["host_*"]
modes     = ["func"]
input_ns  = [0.0, 8.8]
output_ns = [0.0, 8.8]

[[timing.port]]
name      = ["apb_*"]
modes     = ["func"]
input_ns  = [0.0, 18.0]
output_ns = [0.0, 18.0]

# Tester side of the chains: half of whichever clock times the pin.
[[timing.port]]
name       = ["scan_*"]
modes      = ["func", "shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Functional pins during shift.
[[timing.port]]
name      = ["host_*", "media_*", "apb_*"]
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name    = ["media_*"]
modes   = ["func", "shift"]
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name    = ["host_*", "apb_*", "scan_*"]
modes   = ["func", "shift"]
driver  = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Each media iteration serves the planned two lines.
[[goal]]
figure = "bench_lines_per_iteration"
min    = 1.9

# Outline derived at RTL freeze from 45% utilization over the L-shaped core:
# 2,946 x 2,104 um less the 1,031 x 842 um southeast notch.
[[goal]]
figure = "die_area_um2"
max    = 6198384
