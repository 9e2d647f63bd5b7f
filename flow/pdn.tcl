# ------------------------------------------------------------------------------
# pdn.tcl    power grid of pvce
# ------------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

read_db $build/floorplan.odb

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

# The SRAMs' vccd1 and vssd1 join the cells' VPWR and VGND.
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# met1 rails, met4 vertical and met5 horizontal straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.60 -pitch 27.20 -offset 13.60 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# met5 straps run over each SRAM and drop onto its met4 supply pins.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells $::env(SRAM_MACROS) -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------

# The supply enters at the ends of the met5 straps that reach the die edge,
# where the chip grid meets the block. Only those ends are pins, so that a
# drop analysis feeds the grid where the chip does.
set block [ord::get_db_block]
set die   [$block getDieArea]
foreach {name type} {VPWR POWER VGND GROUND} {
    set net   [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    $bterm setSigType $type
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} {
                continue
            }
            set width [expr {[$wire yMax] - [$wire yMin]}]
            if {[$wire xMin] == [$die xMin]} {
                odb::dbBox_create $bpin [$wire getTechLayer] \
                    [$wire xMin] [$wire yMin] [expr {[$wire xMin] + $width}] [$wire yMax]
            }
            if {[$wire xMax] == [$die xMax]} {
                odb::dbBox_create $bpin [$wire getTechLayer] \
                    [expr {[$wire xMax] - $width}] [$wire yMin] [$wire xMax] [$wire yMax]
            }
        }
    }
    $bpin setPlacementStatus FIRM
}

check_power_grid -net VPWR
check_power_grid -net VGND

save_stage pdn
