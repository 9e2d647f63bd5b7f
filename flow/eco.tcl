# ------------------------------------------------------------------------------
# eco.tcl    timing ECO on the routed pvce database
# ------------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/figures.tcl

set reports $build/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Routed database and extracted parasitics
# ------------------------------------------------------------------------------

# The repairs see the functional mode as sign-off does, with scan_en and
# scan_mode held at 0. The parasitics are those that the route stage
# extracted with the sign-off's rules (max RC at the slow corner, min at the
# fast one), whose slack matched the sign-off's within 10 ps on route-1. An
# extraction in this session would turn the router's patches into wires that
# detailed_route then rejects as non-orthogonal (DRT-1010).
#
# The stage runs twice. The first pass reads the routed database, and the
# second reads the first pass's result and its extraction, which catches
# the loads of new wires and the diodes that the first pass added after
# its timing repair (setup -1.071 ns at ss on eco-2 from these).
set input  $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)

unset ::sdc_scan_free
set ::clock_tree_built 1
load_stage $build/$input.odb
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) \
    -clock met3-$::env(MAX_SIGNAL_LAYER)
foreach corner {slow fast} {
    read_spef -corner $corner $build/${input}_$corner.spef
}
stage_figures ${output}_in

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ------------------------------------------------------------------------------
# Repairs
# ------------------------------------------------------------------------------

# The router must track the edits from the start, or the first cell swap
# crashes in its callback. Setup is repaired by sizing and pin swaps only,
# since a buffering move asks the router for trees that a routed database
# does not give (RSZ-0074).
global_route -start_incremental

# Extracted wires load some drivers far more than the placement estimate
# did (1,467 pins over the slew limit on route-2), so slew and load are
# repaired first.
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT)
repair_timing -setup -repair_tns 100 -setup_margin $::env(ECO_SETUP_MARGIN_NS) \
    -skip_buffer_removal -skip_buffering -skip_gate_cloning
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_NS) -max_buffer_percent 2

# Shift mode times the functional outputs against the mean clock arrival, so
# an output register whose clock comes early misses its hold there and not
# in func. Its constraints are read over the functional ones for a hold pass,
# and the functional ones are read again after it.
read_sdc $::env(SHIFT_SDC)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_NS) -max_buffer_percent 2
read_sdc $::env(FLOW_SDC)

# Only the new and resized cells move.
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend moved $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
puts "$output: [llength $moved] new or resized cells"

# The wires of every net on a new or resized cell are routed again.
set touched [dict create]
foreach inst $moved {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "$output: [dict size $touched] nets routed again"
global_route -end_incremental

detailed_route \
    -output_drc $reports/${output}_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

# Antennas are checked on the detailed wires, and each round of diodes is
# routed again.
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
    detailed_route \
        -output_drc $reports/${output}_drc.rpt \
        -droute_end_iter 64 \
        -verbose 1
}
check_antennas -report_file $reports/${output}_antenna.txt

save_stage $output

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

extract_corners $output
stage_figures $output
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -format end -group_path_count 10 > $reports/${output}_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -format end -group_path_count 10 > $reports/${output}_hold_$corner.txt
}
