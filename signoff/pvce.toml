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
