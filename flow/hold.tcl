# ------------------------------------------------------------------------------
# hold.tcl    nets held fixed through a later route
# ------------------------------------------------------------------------------

# A held net is made special, with its wire's shapes copied into special
# wires, so that the router sees it as fixed metal and routes none of it.
# Its wire is detached meanwhile, because the incremental global route
# destroys the wire of a net on a swapped cell even when the net is
# special, and its guides are kept aside, because that route replaces them.
#
# Held nets must be released before detailed_route on a routed database.
# On an ECO's routed database, a detailed route with held nets crashed in
# its write-back (dbITerm::setAccessPoint). On grt.odb, where the held nets
# have no wire yet, route_clock.tcl holds them through its detailed route.
# A second detailed route in one session stops with DRT-0218 on any net
# that was special in the first.

# ------------------------------------------------------------------------------
# Hold and release
# ------------------------------------------------------------------------------

# Returns each net with its wire and guides, for release_nets
proc hold_nets {nets} {
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set held {}
    foreach net $nets {
        set guides {}
        foreach guide [$net getGuides] {
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        $net clearGuides

        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set swire [odb::dbSWire_create $net ROUTED]
            set paths [odb::dbWirePathItr]
            $paths begin $wire
            while {[$paths getNextPath $path]} {
                while {[$paths getNextShape $path_shape]} {
                    set shape [$path_shape cget -shape]
                    if {[$shape isVia]} {
                        set via [$shape getTechVia]
                        if {$via eq "NULL"} {
                            set via [$shape getVia]
                        }
                        odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
                    } else {
                        odb::dbSBox_create $swire [$shape getTechLayer] \
                            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                    }
                }
            }
            $wire detach
        }
        $net setSpecial
        lappend held [list $net $wire $guides]
    }
    return $held
}

# Any wire or guide that a router gave a held net meanwhile is dropped.
proc release_nets {held} {
    foreach entry $held {
        lassign $entry net wire guides
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        if {$wire ne "NULL"} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            $wire attach $net
        }
        $net clearGuides
        foreach guide $guides {
            lassign $guide layer via_layer box congested jumper term
            set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
            $restored setIsJumper $jumper
            $restored setIsConnectedToTerm $term
        }
    }
}

# ------------------------------------------------------------------------------
# Clock branch nets
# ------------------------------------------------------------------------------

# Routed branch nets (clock_branch_nets in clock_tree.tcl). A net over the
# antenna rule, or with a diode from an antenna repair that may still need
# its connection, is left out and routed with the rest.
proc routed_branch_nets {} {
    set result {}
    foreach net [clock_branch_nets] {
        if {[$net getWire] eq "NULL"} {
            continue
        }
        set repaired 0
        foreach iterm [$net getITerms] {
            if {[string match ANTENNA_* [[$iterm getInst] getName]]} {
                set repaired 1
            }
        }
        if {!$repaired && ![check_antennas -net [$net getName]]} {
            lappend result $net
        }
    }
    return $result
}
