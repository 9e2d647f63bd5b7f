# ------------------------------------------------------------------------------
# eco.tcl    timing ECO on the routed pvce database
# ------------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/figures.tcl

set reports $build/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Routed database
# ------------------------------------------------------------------------------

# The stage runs twice. The first pass reads the routed database, and the
# second reads the first pass's result and its extraction, which catches
# the loads of new wires and the diodes that the first pass added after
# its timing repair (setup -1.071 ns at ss on eco-2 from these).
set input   $::env(ECO_INPUT)
set output  $::env(ECO_OUTPUT)
set attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 0}]

# A detailed route can stop on a pin without an access point (DRT-1231) on
# a net that the ECO did not touch, as on route-4. The pass then runs again
# in a new session (ECO_ATTEMPT above 0) from the database written before
# that route, with the wires of the named pins' nets destroyed, because
# routing again in the stopped session left 5,162 violations. The pins are
# read from the stage's log, since tee and log_begin miss error messages.
set earlier {}
set latest {}
if {$attempt > 0} {
    set log [open $::env(ECO_LOG)]
    foreach line [split [read $log] \n] {
        if {[regexp "^$output: attempt " $line]} {
            lappend earlier {*}$latest
            set latest {}
        } elseif {[regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
            lappend latest $pin
        }
    }
    close $log
    if {$latest eq ""} {
        error "$output: no DRT-1231 pin in $::env(ECO_LOG)"
    }
    # A pin named again after its net was rerouted ends the pass.
    foreach pin $latest {
        if {$pin in $earlier} {
            error "$output: DRT-1231 again on $pin after its net was routed again"
        }
    }
}

unset ::sdc_scan_free
set ::clock_tree_built 1
set resume_step 0
if {$attempt == 0} {
    file delete {*}[glob -nocomplain $build/${output}_droute_*.odb]
    set checkpoint $build/$input.odb
} else {
    set checkpoint [lindex [lsort -dictionary [glob -nocomplain $build/${output}_droute_*.odb]] end]
    if {![regexp {_droute_(\d+)\.odb$} $checkpoint -> resume_step]} {
        error "$output: no database from before a detailed route"
    }
}
load_stage $checkpoint
puts "$output: attempt $attempt from $checkpoint"
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) \
    -clock met3-$::env(MAX_SIGNAL_LAYER)
set block [ord::get_db_block]

# Odb keeps the backslashes of instance names, as the log prints them.
set rerouted [dict create]
foreach pin [concat $earlier $latest] {
    set slash [string last / $pin]
    set term NULL
    if {$slash < 0} {
        set term [$block findBTerm $pin]
    } else {
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst ne "NULL"} {
            set term [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        }
    }
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "$output: DRT-1231 pin $pin has no net in $checkpoint"
    }
    dict set rerouted [[$term getNet] getName] [$term getNet]
}
dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "$output: $name routed again after DRT-1231"
}

# ------------------------------------------------------------------------------
# Repairs
# ------------------------------------------------------------------------------

if {$attempt == 0} {
    # The repairs see the functional mode as sign-off does, with scan_en and
    # scan_mode held at 0. The parasitics are those that the previous stage
    # extracted with the sign-off's rules (max RC at the slow corner, min at
    # the fast one), whose slack matched the sign-off's within 10 ps on
    # route-1. An extraction in this session would turn the router's patches
    # into wires that detailed_route then rejects as non-orthogonal (DRT-1010).
    foreach corner {slow fast} {
        read_spef -corner $corner $build/${input}_$corner.spef
    }
    stage_figures ${output}_in

    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    # The router must track the edits from the start, or the first cell swap
    # crashes in its callback. Setup is repaired by sizing and pin swaps only,
    # since a buffering move asks the router for trees that a routed database
    # does not give (RSZ-0074).
    global_route -start_incremental

    # Leaves that the routed tree clocks early get a delay cell after them,
    # from this pass's extraction. The tree stage balances on the global
    # route, and detailed routing then added 0.29 ns to core_clk's latest
    # sink only (route-8: 2.60 to 3.38 ns, skew 0.78 ns).
    source [file dirname [info script]]/clock_tree.tcl
    source [file dirname [info script]]/hold.tcl
    tree_report ${output}_in
    foreach clock {core_clk media_clk host_clk} {
        tree_delay_leaves $clock $::env(ECO_CLOCK_SKEW_NS) $::env(ECO_CLOCK_GUARD_NS) $::env(ECO_CLOCK_SLEW_NS) \
            $::env(ECO_CLOCK_EARLY)
    }
    tree_report ${output}_delayed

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

    # The clock branch nets that kept their wires are held through the
    # incremental global route. It destroys the wire of every net on a cell
    # that was swapped, even if the cell was swapped back, and routes the
    # net again without the clock layers. The delay cell trials swap cells
    # in this way (eco-8 moved two unchanged branch nets onto met1 and met2,
    # 374 um).
    set held [hold_nets [routed_branch_nets]]
    global_route -end_incremental
    release_nets $held
    puts "$output: [llength $held] clock branch nets held in the global route"
}

# ------------------------------------------------------------------------------
# Detailed route and antenna rounds
# ------------------------------------------------------------------------------

# Each detailed route starts from a database written just before it, whose
# name holds the route's step (0 for the ECO route, 1 and 2 for the antenna
# rounds). A resumed session reads the last of them.
proc eco_route {step} {
    global build output reports
    write_db $build/${output}_droute_$step.odb
    detailed_route \
        -output_drc $reports/${output}_drc.rpt \
        -droute_end_iter 64 \
        -verbose 1
}

if {$resume_step == 0} {
    eco_route 0
}

# Antennas are checked on the detailed wires, and each round of diodes is
# routed again. A resumed round already holds its diodes.
for {set round 1} {$round <= 2} {incr round} {
    if {$round < $resume_step} {
        continue
    }
    if {$round > $resume_step} {
        if {![check_antennas]} {
            break
        }
        repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
    }
    eco_route $round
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
