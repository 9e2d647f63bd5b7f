# ------------------------------------------------------------------------------
# pvce.toml    sign-off configuration of the pvce engine
# ------------------------------------------------------------------------------

include = "signoff/pvce.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/pvce/synth.v"
odb   = "build/pvce/final.odb"
gds   = "build/pvce/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "host_rst_n", "media_rst_n", "apb_rst_n"]
modes  = ["func"]
reason = "each reset input asserts asynchronously and is released through a synchronizer in every domain that it reaches"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "host_rst_n", "media_rst_n", "apb_rst_n"]
modes  = ["shift"]
reason = "in scan mode the reset pins bypass their synchronizers and drive the trees directly, held inactive while shifting"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into eight chains after global placement"

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["lb0.u_macro/addr0*", "lb0.u_macro/addr1*", "lb0.u_macro/wmask0*",
          "lb1.u_macro/addr0*", "lb1.u_macro/addr1*", "lb1.u_macro/wmask0*",
          "ps.u_macro/addr0*",  "ps.u_macro/addr1*",  "ps.u_macro/wmask0*",
          "ptr0.u_macro/addr0*", "ptr0.u_macro/addr1*", "ptr0.u_macro/wmask0*",
          "ptr1.u_macro/addr0*", "ptr1.u_macro/addr1*", "ptr1.u_macro/wmask0*",
          "ptr2.u_macro/addr0*", "ptr2.u_macro/addr1*", "ptr2.u_macro/wmask0*"]
reason = "the SRAM Liberty gives these pins a 0.04 ns slew limit that no kit cell meets; they are held to the SDC's 0.75 ns limit instead"

# ------------------------------------------------------------------------------
# Directed bench
# ------------------------------------------------------------------------------

[[extra_bench]]
top      = "pvce_directed_tb"
files    = ["tb/pvce_directed_tb.sv"]
plusargs = ["+test=pointers", "+test=remap", "+test=responses"]
