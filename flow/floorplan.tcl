# ------------------------------------------------------------------------------
# floorplan.tcl    L-shaped die, macros, taps and pins of pvce
# ------------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

read_physical
read_timing
read_verilog $build/synth.v
link_design $design
read_sdc $::env(FLOW_SDC)
set_parasitics

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The die is an L: the southeast notch holds the PHY.
set width   $::env(DIE_WIDTH)
set height  $::env(DIE_HEIGHT)
set notch_x [expr {$width - $::env(NOTCH_WIDTH)}]
set notch_y $::env(NOTCH_HEIGHT)
set margin  $::env(CORE_MARGIN)

set die_outline [list \
    0 0  $notch_x 0  $notch_x $notch_y  $width $notch_y  $width $height  0 $height]
set core_outline [list \
    $margin $margin \
    [expr {$notch_x - $margin}] $margin \
    [expr {$notch_x - $margin}] [expr {$notch_y + $margin}] \
    [expr {$width - $margin}] [expr {$notch_y + $margin}] \
    [expr {$width - $margin}] [expr {$height - $margin}] \
    $margin [expr {$height - $margin}]]

initialize_floorplan -die_area $die_outline -core_area $core_outline -site unithd

# Routing tracks
make_tracks li1  -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

proc macro_instance {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        set iname [$inst getName]
        if {[string match "${name}.*" $iname] && [[$inst getMaster] isBlock]} {
            return $inst
        }
    }
    error "no macro under instance $name"
}

# Top edges sit 0.8 um above a multiple of 6.9 um, which routes cleanly past
# the SRAM pin rows. Each macro is named with its left neighbour, so the
# channel between them is at least the channel width.
set channel $::env(CHANNEL_UM)
set site_x  0.46
#            instance  x     y     orientation  west neighbour
set macro_plan {
    lb0     100   100   R0   {}
    lb1     863   100   R0   lb0
    ps      1100  900   R0   {}
    ptr0    80    1530  MX   {}
    ptr1    843   1530  MX   ptr0
    ptr2    1950  1530  MX   {}
}

set macro_box [dict create]
foreach {name x y orientation neighbour} $macro_plan {
    set inst   [macro_instance $name]
    set master [$inst getMaster]
    set w [expr {double([$master getWidth]) / $dbu}]
    set h [expr {double([$master getHeight]) / $dbu}]
    if {$neighbour ne ""} {
        set x [expr {max($x, [lindex [dict get $macro_box $neighbour] 2] + $channel)}]
    }
    set x [expr {ceil($x / $site_x - 1e-6) * $site_x}]
    set top [expr {ceil(($y + $h - 0.8) / 6.9 - 1e-6) * 6.9 + 0.8}]
    set y [expr {$top - $h}]
    set x [expr {round($x * $dbu / 5) * 5}]
    set y [expr {round($y * $dbu / 5) * 5}]
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    dict set macro_box $name [list \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    puts [format "macro %-5s %-36s %s at (%.3f, %.3f) to (%.3f, %.3f)" $name [$inst getName] \
        $orientation {*}[dict get $macro_box $name]]
}

# Halos keep cells off the macro edges, where the pins are.
set halo $::env(MACRO_HALO)
dict for {name box} $macro_box {
    lassign $box x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block \
        [expr {round(($x0 - $halo) * $dbu)}] [expr {round(($y0 - $halo) * $dbu)}] \
        [expr {round(($x1 + $halo) * $dbu)}] [expr {round(($y1 + $halo) * $dbu)}]]
}

# The channels between neighbours carry the control pins of both macros.
# Soft blockages keep the placer's logic out of them and of their mouths.
set mouth 40
foreach {west east} {lb0 lb1 ptr0 ptr1} {
    lassign [dict get $macro_box $west] wx0 wy0 wx1 wy1
    lassign [dict get $macro_box $east] ex0 ey0 ex1 ey1
    set blockage [odb::dbBlockage_create $block \
        [expr {round($wx1 * $dbu)}] [expr {round((max($wy0, $ey0) - $mouth) * $dbu)}] \
        [expr {round($ex0 * $dbu)}] [expr {round((min($wy1, $ey1) + $mouth) * $dbu)}]]
    $blockage setSoft
}

# ------------------------------------------------------------------------------
# Taps and end caps
# ------------------------------------------------------------------------------

tapcell -distance $::env(TAP_DISTANCE) \
    -halo_width_x $halo -halo_width_y $halo \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master $::env(ENDCAP_CELL)

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach bterm [lsort -dictionary [lmap b [[ord::get_db_block] getBTerms] {$b getName}]] {
            if {[string match $pattern $bterm] && $bterm ni $names} {
                lappend names $bterm
            }
        }
    }
    return $names
}

# Pins spread evenly along one segment of an edge, each on its layer's track
# and just inside the die. The edge is named by the side that its pins face,
# so the notch has an east-facing and a south-facing edge.
proc place_group {names edge position from to} {
    set length 1.2
    if {$edge in {west east}} {
        set layer $::env(PIN_H_LAYER)
        set pitch 0.68
        set offset 0.34
        set size [list $length 0.3]
    } else {
        set layer $::env(PIN_V_LAYER)
        set pitch 0.46
        set offset 0.23
        set size [list 0.28 $length]
    }
    set inward [expr {$edge in {west south} ? $length / 2 : -$length / 2}]
    set count [llength $names]
    set step [expr {($to - $from) / double(max($count, 1))}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        set along [expr {round(($along - $offset) / $pitch) * $pitch + $offset}]
        set across [expr {$position + $inward}]
        if {$edge in {west east}} {
            set location [list $across $along]
        } else {
            set location [list $along $across]
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        incr index
    }
}

# Host on the west edge, between the macro rows
place_group [port_names {host_req_* host_rsp_*}] west 0 560 1480

# Clocks, resets, scan and APB on the north edge, each above its logic. The
# core chains fill vertical stripes of the core, so each chain's pins sit
# above its stripe. core_clk enters at the west end of the ptr1 to ptr2 gap,
# the point of the edge nearest both halves of its tree.
place_group host_clk                      north $height 40 41
place_group host_rst_n                    north $height 48 49
place_group {scan_in[5] scan_out[5]}      north $height 60 64
place_group {scan_in[0] scan_out[0]}      north $height 283 287
place_group {scan_en scan_mode}           north $height 700 704
place_group {scan_in[1] scan_out[1]}      north $height 860 864
place_group {scan_in[2] scan_out[2]}      north $height 1415 1419
place_group core_clk                      north $height 1545 1546
place_group core_rst_n                    north $height 1552 1553
place_group [port_names {apb_p* apb_irq}] north $height 1560 1830
place_group {scan_in[7] scan_out[7]}      north $height 1838 1842
place_group apb_clk                       north $height 1850 1851
place_group apb_rst_n                     north $height 1858 1859
place_group media_clk                     north $height 1880 1881
place_group media_rst_n                   north $height 1888 1889
place_group {scan_in[6] scan_out[6]}      north $height 1900 1904
place_group {scan_in[3] scan_out[3]}      north $height 1981 1985
place_group {scan_in[4] scan_out[4]}      north $height 2547 2551

# Media command and read on the east-facing notch edge, write on the south-facing one
place_group [port_names {media_cmd_* media_rd_*}] east $notch_x 40 780
place_group [port_names {media_wr_*}]             south $notch_y [expr {$notch_x + 40}] [expr {$width - 40}]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

source [file dirname [info script]]/scan_replace.tcl

save_stage floorplan
