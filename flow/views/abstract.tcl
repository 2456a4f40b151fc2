# Block abstract, pin order and parasitics

proc say {text} {
  puts "views: $text"
  flush stdout
}

proc fail {text} {
  puts "views FAIL: $text"
  exit 1
}

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)

say "reading $::env(VIEWS_ODB)"
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(VIEWS_ODB) holds no block"
}
if {[$block getName] ne "tlc"} {
  fail "the database holds [$block getName], not tlc"
}
set dbu [$block getDefUnits]
set die [$block getDieArea]
say "die [microns [$die dx]] x [microns [$die dy]] um"

# Survey the cells and macros
# The flavours pick the Liberty files, and the macro origins are what the GDS
# must reference.
set survey [open $work/survey.txt w]
puts $survey "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $dbu"
set flavours [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  dict incr masters $name
  if {[$master isBlock]} {
    lassign [$inst getOrigin] x y
    puts $survey "macro [$inst getName] $name [$inst getOrient] $x $y"
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr flavours $flavour
  } else {
    fail "cell $name of [$inst getName] is neither a macro nor an ASAP7 cell"
  }
}
dict for {flavour count} $flavours {
  puts $survey "flavour $flavour $count"
  say "$count cells of flavour _$flavour"
}
foreach name [lsort [dict keys $masters]] {
  puts $survey "master $name [dict get $masters $name]"
}
close $survey

# Sort the ports into signal and supply pins
set signals {}
set supplies {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies $bterm
  } else {
    lappend signals $bterm
  }
}
say "[llength $signals] signal ports, [llength $supplies] supply ports"
if {[llength $supplies] == 0} {
  fail "the block has no supply ports"
}

# Write the abstract
say "writing $views/tlc.lef"
write_abstract_lef -bloat_occupied_layers $views/tlc.lef

# Place every signal pin on its edge and track
set rows {}
foreach bterm $signals {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  set name [$bterm getName]
  if {[llength $boxes] != 1} {
    fail "port $name has [llength $boxes] pin shapes, not one"
  }
  set box [lindex $boxes 0]
  set layer [$box getTechLayer]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } else {
    fail "port $name does not touch the die edge"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Find the track under the pin centre
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    fail "layer [$layer getName] of port $name has no tracks"
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set track [lsearch -exact -integer -sorted [$grid getGridY] $y]
  } else {
    set track [lsearch -exact -integer -sorted [$grid getGridX] $x]
  }
  if {$track < 0} {
    fail "port $name is off the [$layer getName] tracks at ([microns $x], [microns $y])"
  }

  # Key the row by edge, position along it and bit
  if {![regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    set bus $name
    set bit 0
  }
  set along [expr {$edge in {west east} ? $y : $x}]
  lappend rows [list $edge $bus $bit $along $name [string tolower [$bterm getIoType]] \
    [$layer getName] $track [microns $x] [microns $y]]
}

# Write the pin order
# Edges come west, east, south and north, each bus at the place of its
# first bit along the edge, and bits in index order.
set first [dict create]
foreach row $rows {
  lassign $row edge bus bit along
  if {![dict exists $first $bus] || $along < [dict get $first $bus]} {
    dict set first $bus $along
  }
}
set edge_rank {west 0 east 1 south 2 north 3}
set keyed {}
foreach row $rows {
  lassign $row edge bus bit
  lappend keyed [list [dict get $edge_rank $edge] [dict get $first $bus] $bus $bit $row]
}
set keyed [lsort -integer -index 3 $keyed]
set keyed [lsort -dictionary -index 2 $keyed]
set keyed [lsort -integer -index 1 $keyed]
set keyed [lsort -integer -index 0 $keyed]
set order [open $views/tlc_pin_order.txt w]
puts $order "# Pin order of tlc, written by flow/views/abstract.tcl from $::env(VIEWS_ODB)"

# Give the track grid of each pin layer
# A track index means something only with an evenly spaced grid.
foreach layer_name [lsort -unique [lmap row $rows {lindex $row 6}]] {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set direction [string tolower [$layer getDirection]]
  if {$direction eq "horizontal"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  for {set index 1} {$index < [llength $tracks]} {incr index} {
    if {[lindex $tracks $index] - [lindex $tracks [expr {$index - 1}]] != $pitch} {
      fail "the $layer_name tracks are not evenly spaced"
    }
  }
  puts $order "# tracks $layer_name $direction first [microns [lindex $tracks 0]] pitch [microns $pitch] count [llength $tracks]"
}
foreach bterm $supplies {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  puts $order "# supply [$bterm getName] [join [lsort -unique $layers] ,]"
}
puts $order "# port direction edge layer track x_um y_um"
foreach entry $keyed {
  lassign [lindex $entry 4] edge bus bit along name direction layer track x y
  puts $order "$name $direction $edge $layer $track $x $y"
}
close $order
say "wrote the pin order of [llength $rows] ports"

# Extract the routed wires
# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  fail "no net has a routed wire"
}
say "extracting $routed routed nets with [file tail $::env(VIEWS_RULES)]"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $views/tlc_all_corners.spef
say "wrote $views/tlc_all_corners.spef"

# Copy the output nets into a SPEF of their own
# The timing model reads it again after each change of load, because the
# timer keeps the reduced parasitics of the load that it saw first.
set outputs [dict create]
foreach bterm $signals {
  if {[$bterm getIoType] eq "OUTPUT"} {
    dict set outputs [[$bterm getNet] getName] 1
  }
}
set spef [open $views/tlc_all_corners.spef r]
set part [open $work/outputs.spef w]
set names [dict create]
set header 1
set keep 1
set copied 0
while {[gets $spef line] >= 0} {
  if {[regexp {^\*D_NET (\S+)} $line -> key]} {
    set header 0
    set net $key
    if {[dict exists $names $key]} {
      set net [dict get $names $key]
    }
    set net [string map {\\ {}} $net]
    set keep [dict exists $outputs $net]
    incr copied $keep
  } elseif {$header && [regexp {^(\*[0-9]+) (\S+)$} $line -> key net]} {
    dict set names $key $net
  }
  if {$keep} {
    puts $part $line
  }
}
close $spef
close $part
if {$copied != [dict size $outputs]} {
  fail "the SPEF holds $copied of the [dict size $outputs] output nets"
}
say "copied the $copied output nets to $work/outputs.spef"

# Read the abstract back and compare it with the database
# This runs last because the abstract joins the database as a master.
read_lef -library $views/tlc.lef
set abstract [[ord::get_db] findMaster tlc]
if {$abstract eq "NULL"} {
  fail "$views/tlc.lef defines no macro tlc"
}
if {[$abstract getWidth] != [$die dx] || [$abstract getHeight] != [$die dy]} {
  fail "the abstract is [microns [$abstract getWidth]] x [microns [$abstract getHeight]] um, not the die"
}
set pins [dict create]
foreach mterm [$abstract getMTerms] {
  dict set pins [$mterm getName] $mterm
}
if {[dict size $pins] != [llength $signals] + [llength $supplies]} {
  fail "the abstract has [dict size $pins] pins, the block [expr {[llength $signals] + [llength $supplies]}] ports"
}
foreach bterm [concat $signals $supplies] {
  set name [$bterm getName]
  if {![dict exists $pins $name]} {
    fail "port $name is missing from the abstract"
  }
  set mterm [dict get $pins $name]
  if {[$mterm getSigType] ne [$bterm getSigType] || [$mterm getIoType] ne [$bterm getIoType]} {
    fail "pin $name is [$mterm getSigType] [$mterm getIoType] in the abstract"
  }
  set expected {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend expected [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set found {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[lsort $expected] ne [lsort $found]} {
    fail "the shapes of pin $name differ between the abstract and the database"
  }
}
say "the abstract has the [dict size $pins] ports on their layers and shapes"

# Check the obstructions against the layers that the block routes on
set used [dict create]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        dict set used [[$sbox getTechLayer] getName] 1
      }
    }
  }
}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [$block getMaxRoutingLayer]} {
    dict set used [$layer getName] 1
  }
}
set blocked [dict create]
foreach box [$abstract getObstructions] {
  dict set blocked [[$box getTechLayer] getName] 1
}
foreach layer [lsort [dict keys $used]] {
  if {![dict exists $blocked $layer]} {
    fail "the abstract has no obstruction on $layer"
  }
}
say "the abstract blocks [lsort [dict keys $blocked]]"
say "done"
