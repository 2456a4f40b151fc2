# Markers that the detailed router's own check missed
#
# In the first one-call run the router ended with no violation, yet a check
# of the saved database found a corner-spacing marker on M3 (the marker
# was already in the router's own output, 5_2_route.odb). These procedures
# run the router's checker over the whole die again, in vertical strips so
# that one session stays near 27 GB, and list the markers with the nets
# that they name.
#
# The checker works in tiles of seven routing cells and reports false
# markers on shapes cut by a tile's edge. A marker that touches a tile's
# edge (within 0.1 um) is counted and left out; the sign-off judges those.

# Size of the checker's tiles in dbu, from the database's routing grid
proc tlc_check_tile {} {
  set grid [[ord::get_db_block] getGCellGrid]
  if {$grid eq "NULL"} {
    utl::error FLW 930 "The database has no routing grid to check in."
  }
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
  return [list [lindex $xs 0] [lindex $ys 0] [expr {7 * $step_x}] [expr {7 * $step_y}]]
}

# Read a checker report: one list {type layer x0 y0 x1 y1 nets} a marker
proc tlc_read_markers {file} {
  set markers {}
  set handle [open $file r]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  set count [llength $lines]
  for {set i 0} {$i < $count} {incr i} {
    set line [lindex $lines $i]
    if {$line eq ""} continue
    if {![regexp {^violation type: (.+)$} $line -> type]} {
      utl::error FLW 931 "Unexpected line in $file: $line"
    }
    set sources [string trim [lindex $lines [incr i]]]
    set box [lindex $lines [incr i]]
    if {![regexp {^srcs:(.*)$} $sources -> sources] ||
        ![regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
          $box -> x0 y0 x1 y1 layer]} {
      utl::error FLW 932 "Unexpected marker in $file: $sources / $box"
    }
    set nets {}
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[string match net:* $source]} {
        lappend nets [string range $source 4 end]
      }
    }
    lappend markers [list $type $layer $x0 $y0 $x1 $y1 $nets]
  }
  return $markers
}

# Whether a marker touches a tile edge
proc tlc_at_tile_edge {marker tile} {
  lassign $tile origin_x origin_y tile_x tile_y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $marker type layer x0 y0 x1 y1
  foreach {value origin step} [list $x0 $origin_x $tile_x $x1 $origin_x $tile_x \
                                     $y0 $origin_y $tile_y $y1 $origin_y $tile_y] {
    set offset [expr {(round($value * $dbu) - $origin) % $step}]
    if {min($offset, $step - $offset) <= 0.1 * $dbu} {
      return 1
    }
  }
  return 0
}

# Check the die, or boxes of it, and return the markers away from tile edges
# Each strip's report lands in $prefix.N.rpt; the counts go to the stage
# report through tlc_eco_record.
proc tlc_router_misses {prefix {boxes {}}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tile [tlc_check_tile]
  if {![llength $boxes]} {
    # Four strips whose edges fall on tile edges
    set width [expr {[lindex $tile 2] * int(ceil(([$die dx] / 4.0) / [lindex $tile 2]))}]
    for {set x [$die xMin]} {$x < [$die xMax]} {incr x $width} {
      lappend boxes [list $x [$die yMin] [expr {min($x + $width, [$die xMax])}] [$die yMax]]
    }
  }
  set kept {}
  set edge 0
  set index 0
  foreach box $boxes {
    incr index
    set file $prefix.$index.rpt
    file delete $file
    set category [$block findMarkerCategory tlc_check_$index]
    if {$category ne "NULL"} {
      odb::dbMarkerCategory_destroy $category
    }
    drt::check_drc -box $box -output_file $file -marker_name tlc_check_$index
    if {![file exists $file]} {
      utl::error FLW 933 "The router's checker wrote no report for box $box."
    }
    foreach marker [tlc_read_markers $file] {
      if {[tlc_at_tile_edge $marker $tile]} {
        incr edge
      } elseif {[lsearch -exact $kept $marker] < 0} {
        lappend kept $marker
      }
    }
  }
  tlc_eco_record [format "drc    router check of %d boxes: %d markers away from tile edges, %d at tile edges left out" \
    [llength $boxes] [llength $kept] $edge]
  foreach marker $kept {
    lassign $marker type layer x0 y0 x1 y1 nets
    tlc_eco_record [format "drc    %s on %s at (%.3f, %.3f) um: %s" $type $layer $x0 $y0 [join $nets {, }]]
  }
  return $kept
}
