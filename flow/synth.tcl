# ------------------------------------------------------------------------------
# synth.tcl    Yosys synthesis of the pvce level
# ------------------------------------------------------------------------------

yosys -import

set design  $::env(DESIGN)
set out     $::env(BUILD_DIR)
set lib     $::env(SYNTH_LIB)

set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
    lappend dont_use -dont_use $cell
}

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------

# Macros and the kit's cells stay black boxes from their Liberty. Arrays
# become registers, since every memory is a macro behind its wrapper.
read_liberty -lib $lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty -lib $out/lib/${macro}.lib
}

read_slang -D SYNTHESIS --no-implicit-memories --keep-hierarchy --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# ------------------------------------------------------------------------------
# Coarse, hierarchical
# ------------------------------------------------------------------------------

synth -top $design -run :fine
design -save coarse

# Cell count per top-level instance, from a quick mapping of each module.
techmap
opt -fast
dfflibmap -liberty $lib {*}$dont_use
abc -liberty $lib {*}$dont_use
opt_clean -purge
write_json $out/synth_hierarchy.json
exec python3 [file dirname [info script]]/synth_report.py $out/synth_hierarchy.json $design > $out/synth_hierarchy.txt

design -load coarse

# ------------------------------------------------------------------------------
# Flat mapping
# ------------------------------------------------------------------------------

# Adders go through the Kogge-Stone carry map, and ABC maps the rest for delay.
flatten
synth -top $design -run coarse:fine -arith_tree
synth -top $design -run fine:check -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Registers keep their RTL names for equivalence.
splitnets
yosys rename -wire t:*DFF*

dfflibmap -liberty $lib {*}$dont_use
opt

set constr $out/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell $::env(ABC_DRIVER)"
puts $handle "set_load $::env(ABC_LOAD_PF)"
close $handle

abc -script [file dirname [info script]]/abc.script -liberty $lib {*}$dont_use \
    -constr $constr -D $::env(ABC_PERIOD_PS)

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell $::env(TIE_CELL) HI -locell $::env(TIE_CELL) LO
insbuf -buf sky130_fd_sc_hd__buf_2 A X
opt_clean -purge

# ------------------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------------------

tee -q -o $out/synth_check.txt check -mapped
tee -q -o $out/synth_stat.txt stat -liberty $lib
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
