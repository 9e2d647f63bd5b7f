# ------------------------------------------------------------------------------
# route_detail.tcl    detailed route of every signal net
# ------------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/figures.tcl

set reports $build/reports
file mkdir $reports

# The clock branch nets come routed from route_clock.odb and are not held,
# so the router can rip one up in a violation and route it again on any
# layer (107 of 653 in route-11). Held as special nets through an ECO's
# route, they left violations beside them and the write-back crashed in
# dbITerm::setAccessPoint.
load_stage $build/route_clock.odb
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) \
    -clock met3-$::env(MAX_SIGNAL_LAYER)

detailed_route \
    -output_drc $reports/route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

# The database is written before extraction, which drops the router's patches.
save_stage route

check_antennas -report_file $reports/route_antenna.txt
extract_corners route
stage_figures route
