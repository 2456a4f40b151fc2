# Routing check on a planted fault, or on none

# Write a clean violation report, or one with a planted violation
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set file [open $drc_report w]
if {$::env(ECO_PLANT) eq "violation"} {
  puts $file "violation type: Short"
  puts $file "\tsrcs: net:planted_a net:planted_b"
  puts $file "\tbbox = (1.0000, 1.0000) - (1.0200, 1.0200) on Layer M2"
}
close $file

# A box of the router check around a tile edge that an M2 wire crosses
# Returns the box, the wire's net and the point where it crosses, all in
# dbu: the first M2 run of at least 1 um across a vertical edge of the
# checker's tiles, from the die's middle on.
source $::env(FLOW_LIBRARY)/lib/route_check.tcl
proc tlc_edge_box {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [tlc_check_tile] origin_x origin_y tile_x tile_y
  set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M2"} continue
        set x0 [$shape xMin]
        set x1 [$shape xMax]
        if {$x0 < $middle || $x1 - $x0 < $dbu} continue
        set edge [expr {$origin_x + (($x0 - $origin_x) / $tile_x + 1) * $tile_x}]
        if {$edge - $x0 < $dbu / 4 || $x1 - $edge < $dbu / 4} continue
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set box [list [expr {$edge - 2 * $tile_x}] [expr {$y - $tile_y}] [expr {$edge + 2 * $tile_x}] [expr {$y + $tile_y}]]
        return [list $box $net $edge $y [expr {[$shape yMax] - [$shape yMin]}]]
      }
    }
  }
  utl::error FLW 937 "No M2 wire crosses a tile edge in the die's right half."
}

# Plant the other faults
switch $::env(ECO_PLANT) {
  edge_short {
    # A wire of a new net on top of a routed M2 wire, from a tile edge on,
    # so that the marker touches the edge of the database's grid
    lassign [tlc_edge_box] box victim edge y width
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set net [odb::dbNet_create $block planted_edge]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [[ord::get_db_tech] findLayer M2] ROUTED
    $encoder addPoint $edge $y
    $encoder addPoint [expr {$edge + 2 * $dbu / 5}] $y
    $encoder end
    puts [format "Planted an M2 wire of net planted_edge on net %s at (%.3f, %.3f) um, from a tile edge" \
      [$victim getName] [expr {$edge / double($dbu)}] [expr {$y / double($dbu)}]]
    set found 0
    foreach marker [tlc_router_misses $::env(OBJECTS_DIR)/edge_short [list $box]] {
      if {[lsearch -exact [lindex $marker 6] planted_edge] >= 0} {
        incr found
        puts "The check kept: $marker (at a tile edge of the database's grid: [tlc_at_tile_edge $marker [tlc_check_tile]])"
      }
    }
    if {$found} {
      utl::error FLW 938 "The router check found $found markers on the planted wire."
    }
    puts "The router check found no marker on the planted wire."
  }
  none {
    # The same box, unplanted, must come out clean
    lassign [tlc_edge_box] box
    set left [tlc_router_misses $::env(OBJECTS_DIR)/edge_none [list $box]]
    if {[llength $left]} {
      utl::error FLW 939 "The router check found [llength $left] markers in the unplanted box."
    }
  }
  unrouted {
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        puts "Removing the wire of [$net getName]"
        odb::dbWire_destroy [$net getWire]
        break
      }
    }
  }
  no_report {
    file delete $drc_report
  }
  violation {}
  default {
    utl::error FLW 989 "Unknown planted fault $::env(ECO_PLANT)."
  }
}

tlc_eco_check_routed $drc_report
