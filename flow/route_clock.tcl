# ------------------------------------------------------------------------------
# route_clock.tcl    detailed route of the clock branch nets
# ------------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/clock_tree.tcl
source [file dirname [info script]]/hold.tcl

set reports $build/reports
file mkdir $reports

load_stage $build/grt.odb

# ------------------------------------------------------------------------------
# Branch nets alone
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set branch_names [dict create]
foreach net [clock_branch_nets] {
    dict set branch_names [$net getName] 1
}
set others {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} &&
        ![dict exists $branch_names [$net getName]]} {
        lappend others $net
    }
}

# The branch nets are routed with every other signal net held and with met3
# and met4 as the only signal layers. Given met1 and met2, the detailed
# router joins nearby pins with short met1 and met2 runs in place of the via
# stacks and the met3 and met4 guides, even with no other net present.
set held [hold_nets $others]
set_routing_layers -signal met3-$::env(MAX_SIGNAL_LAYER) -clock met3-$::env(MAX_SIGNAL_LAYER)
detailed_route \
    -output_drc $reports/route_clock_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
release_nets $held
puts "route_clock: [dict size $branch_names] clock branch nets routed, [llength $held] other nets held"

save_stage route_clock
