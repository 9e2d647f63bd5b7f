# ------------------------------------------------------------------------------
# figures.tcl    per-clock slack figures of a flow stage
# ------------------------------------------------------------------------------

# Worst and total negative slack of one clock's path group at one corner
proc clock_slack {clock corner delay} {
    set worst ""
    set total 0.0
    foreach path [find_timing_paths -path_group $clock -scenes $corner -path_delay $delay \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    if {$worst eq ""} {
        return [list - -]
    }
    return [list [format %.3f $worst] [format %.3f $total]]
}

# Worst setup slack of the functional paths, from registers, SRAMs and
# ports other than scan_en and scan_mode. The flow leaves those two free, and
# their paths are timed by the shift mode at 40 ns.
proc functional_setup {corner} {
    set starts [all_registers -clock_pins]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend starts {*}[get_pins -quiet "[$inst getName]/clk*"]
        }
    }
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {scan_en scan_mode}} {
            lappend starts $port
        }
    }
    set path [find_timing_paths -from $starts -scenes $corner -path_delay max -group_path_count 1 -sort_by_slack]
    if {$path eq ""} {
        return 1e30
    }
    return [get_property [lindex $path 0] slack]
}

# One line per clock and corner, then the tool's own summaries
proc stage_figures {stage} {
    foreach corner {slow fast} {
        puts [format "figures %-6s functional %-4s setup wns %8.3f (without scan_en and scan_mode)" \
            $stage $corner [functional_setup $corner]]
    }
    foreach corner {slow fast} {
        foreach clock {core_clk host_clk media_clk apb_clk} {
            lassign [clock_slack $clock $corner max] setup_worst setup_total
            lassign [clock_slack $clock $corner min] hold_worst hold_total
            puts [format "figures %-6s %-9s %-4s setup wns %8s tns %10s   hold wns %8s tns %10s" \
                $stage $clock $corner $setup_worst $setup_total $hold_worst $hold_total]
        }
    }
    report_worst_slack -max
    report_worst_slack -min
    report_tns -max
    report_tns -min
    report_design_area
}

# Extraction at each corner, slow with the maximum and fast with the minimum
# rules, annotated for timing and kept as SPEF
proc extract_corners {prefix} {
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
    define_process_corner -ext_model_index 0 rcx
    foreach {corner bound} {slow max fast min} {
        extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$bound.calibre
        write_spef $::env(BUILD_DIR)/${prefix}_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(BUILD_DIR)/${prefix}_$corner.spef
    }
}
