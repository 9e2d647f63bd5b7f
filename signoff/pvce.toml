# ------------------------------------------------------------------------------
# pvce.toml    sign-off configuration of the pvce engine
# ------------------------------------------------------------------------------

include = "signoff/pvce.limits.toml"
design  = "design.json"
patience = 4

# The database to judge: final, or an earlier stage with -D stage=place
[vars]
stage = "final"

[files]
synth = "build/pvce/synth.v"
odb   = "build/pvce/$stage.odb"
gds   = "build/pvce/final.gds"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Committed by make update-views, and rebuilt from the final database by make views
[[rebuilt]]
committed = "views/pvce.lef"
built     = "build/pvce/views/pvce.lef"

[[rebuilt]]
committed = "views/pvce.sdc"
built     = "build/pvce/views/pvce.sdc"

[[rebuilt]]
committed = "views/pvce_shift.sdc"
built     = "build/pvce/views/pvce_shift.sdc"

# Timing models of the func and shift modes, each listed so that a model
# missing on both sides is not passed over
[[rebuilt]]
committed = "views/pvce_slow.lib"
built     = "build/pvce/views/pvce_slow.lib"

[[rebuilt]]
committed = "views/pvce_fast.lib"
built     = "build/pvce/views/pvce_fast.lib"

[[rebuilt]]
committed = "views/pvce_typical.lib"
built     = "build/pvce/views/pvce_typical.lib"

[[rebuilt]]
committed = "views/pvce_shift_slow.lib"
built     = "build/pvce/views/pvce_shift_slow.lib"

[[rebuilt]]
committed = "views/pvce_shift_fast.lib"
built     = "build/pvce/views/pvce_shift_fast.lib"

[[rebuilt]]
committed = "views/pvce_shift_typical.lib"
built     = "build/pvce/views/pvce_shift_typical.lib"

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

# Run-time copies of the kit's LEF whose input pins carry an antenna gate
# area, so that the antenna check sees the nets into the macros.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/pvce/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/pvce/lib/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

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

[[crossing]]
scheme = "synchroniser"
from   = ["u_host_link.u_request.rd_lines*", "u_host_link.u_request.g_word[*].g_commit.committed",
          "u_host_link.u_response.rd_gray", "u_host_link.u_response.u_wr_gray_sync.d",
          "u_media_link.u_back_fifo.rd_gray", "u_media_link.u_back_fifo.u_wr_gray_sync.d",
          "u_media_link.u_beat_fifo.rd_gray", "u_media_link.u_beat_fifo.u_wr_gray_sync.d",
          "u_media_link.u_cmd_fifo.rd_gray", "u_media_link.u_cmd_fifo.u_wr_gray_sync.d",
          "u_media_link.media_up", "u_media_link.core_clean", "u_regs.irq_level", "u_regs.u_bridge.ack", "u_regs.u_bridge.req",
          "u_host_link.u_response.rd_bin[3]", "u_media_link.u_back_fifo.rd_bin[5]",
          "u_media_link.u_beat_fifo.rd_bin[4]", "u_media_link.u_cmd_fifo.rd_bin[2]"]
reason = "Gray FIFO pointers and line counts, the media link state, the core halves' clear state, the interrupt level and the APB four-phase request and acknowledge, each through a two-stage synchronizer; a Gray pointer's top bit equals the binary one, so synthesis keeps one register for both"

[[crossing]]
scheme = "qualified"
from   = ["u_host_link.u_request.g_word[*].word", "u_host_link.u_request.g_row[*].row",
          "u_host_link.u_response.g_word[*].word",
          "u_media_link.u_cmd_fifo.g_word[*].word", "u_media_link.u_beat_fifo.g_word[*].word",
          "u_media_link.u_back_fifo.g_word[*].word"]
reason = "asynchronous FIFO words, read only below the synchronized write pointer of the reading side"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.cmd_addr", "u_regs.cmd_wdata", "u_regs.cmd_write", "u_regs.u_bridge.nop",
          "u_regs.u_bridge.core_rdata"]
reason = "APB access fields and read data, held from before the request (or acknowledge) is raised until it is seen to fall"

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
# Coverage exclusions
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "pvce_apb_bridge"
text   = ["default: begin"]
reason = "the link state register is only ever loaded with the six codes of link_state_t, so codes 6 and 7 never occur"

[[coverage.exclude]]
module = "pvce_sram_256x32"
text   = ["if (p0_read_q) begin"]
reason = "the parity store is the only instance and ties p0_write to 1, because intake only writes port 0, so p0_read_q never rises"
