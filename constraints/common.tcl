# ------------------------------------------------------------------------------
# common.tcl    pvce constraints for the func and shift modes
# ------------------------------------------------------------------------------

# sdc_mode is set by func.sdc or shift.sdc
set shift [expr {$sdc_mode eq "shift"}]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Scan shift runs every clock port at 25 MHz.
#                  period  setup  hold
set clock_table {
    core_clk       12.0    0.36   0.05
    host_clk       16.0    0.48   0.05
    media_clk      20.0    0.60   0.05
    apb_clk        40.0    1.20   0.05
}

foreach {clock period setup hold} $clock_table {
    if {$shift} {
        set period 40.0
        set setup  1.20
    }
    create_clock -name $clock -period $period [get_ports $clock]
    set_clock_uncertainty -setup $setup [get_clocks $clock]
    set_clock_uncertainty -hold  $hold  [get_clocks $clock]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so their own delays get 10%.
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The layout flow sets sdc_scan_free and leaves both pins free, so that the
# scan enable tree is built and the shift paths are repaired.
if {![info exists ::sdc_scan_free]} {
    # Scan enable is 0 in func and 1 in shift.
    set_case_analysis $shift [get_ports scan_en]
    # Scan mode selects the reset bypass, 0 in func and 1 in shift.
    set_case_analysis $shift [get_ports scan_mode]
}

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set host_ports   [get_ports {host_req_* host_rsp_*}]
set media_ports  [get_ports {media_cmd_* media_rd_* media_wr_*}]
set apb_ports    [get_ports {apb_p* apb_irq}]
set scan_ports   [get_ports scan_*]

set host_in    [get_ports -filter "direction == input"  $host_ports]
set host_out   [get_ports -filter "direction == output" $host_ports]
set media_in   [get_ports -filter "direction == input"  $media_ports]
set media_out  [get_ports -filter "direction == output" $media_ports]
set apb_in     [get_ports -filter "direction == input"  $apb_ports]
set apb_out    [get_ports -filter "direction == output" $apb_ports]
set scan_in    [get_ports -filter "direction == input"  $scan_ports]
set scan_out   [get_ports -filter "direction == output" $scan_ports]

set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {core_clk host_clk media_clk apb_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2    -pin X [get_ports *_rst_n]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4    -pin X $media_in
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2    -pin X [concat $host_in $apb_in $scan_in]

set_load 0.010 $media_out
set_load 0.020 [concat $host_out $apb_out $scan_out]

# Every SRAM address and mask pin is listed for sign-off with this limit in
# place of its Liberty's 0.04 ns, which no cell of the kit meets.
set_max_transition 0.75 [current_design]

# ------------------------------------------------------------------------------
# Host interface (host_clk)
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set budget [expr {$shift ? 20.0 : 8.8}]
set outside [at_mean_arrival host_clk]
set_input_delay  {*}$outside -min 0.0     $host_in
set_input_delay  {*}$outside -max $budget $host_in
set_output_delay {*}$outside -min 0.0     $host_out
set_output_delay {*}$outside -max $budget $host_out

# ------------------------------------------------------------------------------
# Media interface (media_clk)
# ------------------------------------------------------------------------------

# The PHY times both directions from media_clk at the pins in func.
if {$shift} {
    set outside [at_mean_arrival media_clk]
    set budget  20.0
} else {
    set outside [list -clock media_clk]
    set budget  8.0
}
set_input_delay  {*}$outside -min 0.0     $media_in
set_input_delay  {*}$outside -max $budget $media_in
set_output_delay {*}$outside -min 0.0     $media_out
set_output_delay {*}$outside -max $budget $media_out

# ------------------------------------------------------------------------------
# APB interface (apb_clk)
# ------------------------------------------------------------------------------

set budget [expr {$shift ? 20.0 : 18.0}]
set outside [at_mean_arrival apb_clk]
set_input_delay  {*}$outside -min 0.0     $apb_in
set_input_delay  {*}$outside -max $budget $apb_in
set_output_delay {*}$outside -min 0.0     $apb_out
set_output_delay {*}$outside -max $budget $apb_out

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# Chains 0 to 4 run on core_clk, 5 on host_clk, 6 on media_clk, 7 on apb_clk.
# The tester takes half of the chain's clock on each side.
set chain_clocks {core_clk core_clk core_clk core_clk core_clk host_clk media_clk apb_clk}
foreach clock [lsort -unique $chain_clocks] {
    set ins  {}
    set outs {}
    for {set chain 0} {$chain < 8} {incr chain} {
        if {[lindex $chain_clocks $chain] eq $clock} {
            lappend ins  [get_ports "scan_in\[$chain\]"]
            lappend outs [get_ports "scan_out\[$chain\]"]
        }
    }
    if {$clock eq "core_clk"} {
        lappend ins [get_ports {scan_en scan_mode}]
    }
    set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
    set outside [at_mean_arrival $clock]
    set_input_delay  {*}$outside -min 0.0   $ins
    set_input_delay  {*}$outside -max $half $ins
    set_output_delay {*}$outside -min 0.0   $outs
    set_output_delay {*}$outside -max $half $outs
}

# ------------------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------------------

# The four clocks are asynchronous. Each crossing (FIFO Gray pointers and
# words, the APB request and acknowledge) is bounded by one core period, and
# its hold check is dropped because the capture side synchronizes.
set crossings {
    host_clk  core_clk
    core_clk  host_clk
    media_clk core_clk
    core_clk  media_clk
    apb_clk   core_clk
    core_clk  apb_clk
}
foreach {from to} $crossings {
    # Asynchronous crossing, bounded to one core period
    set_max_delay 12.0 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    # Asynchronous crossing, no hold relation between the clocks
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# ------------------------------------------------------------------------------
# Reset inputs
# ------------------------------------------------------------------------------

# Reset pins are asynchronous and reach only their synchronizers (and the
# scan bypass in shift), so their paths are bounded like the crossings.
set_max_delay 12.0 -ignore_clock_latency -from [get_ports *_rst_n]
# Asynchronous reset pins, no hold relation to any clock
set_false_path -hold -from [get_ports *_rst_n]
