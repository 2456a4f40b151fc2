# Markers that the detailed router's own check missed
#
# In the first one-call run the router ended with no violation, yet a check
# of the saved database found a corner-spacing marker on M3 (the marker
# was already in the router's own output, 5_2_route.odb). These procedures
# run the router's checker over the whole die again, in vertical strips so
# that one session stays near 27 GB, and list the markers with the nets
# that they name.
#
# The checker works in tiles of seven routing cells, counted from the
# routing grid's origin, and reports false markers on shapes cut by a
# tile's edge. Each box is therefore checked on the database's grid and on
# the same grid moved by four cells in x and y, whose tile edges lie three
# cells from the first grid's. A marker is kept when one of the checks
# reports it away from its tile edges (0.1 um). A marker that both report
# at a tile edge, one at an edge in x and the other in y, is checked again
# in a box around it on the grids moved in x alone and in y alone; on one
# of them it lies away from every edge. A marker that only one grid
# reports, at its tile edge, is a cut shape and is counted and left out.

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

# Move the routing grid by a number of cells toward its origin's side
# The grid gains as many lines, so that it still covers the die. A call
# with the lists of lines from before and no shift puts the grid back.
proc tlc_set_grid {xs ys {shift_x 0} {shift_y 0}} {
  set grid [[ord::get_db_block] getGCellGrid]
  set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
  $grid resetGrid
  $grid addGridPatternX [expr {[lindex $xs 0] - $shift_x * $step_x}] [expr {[llength $xs] + $shift_x}] $step_x
  $grid addGridPatternY [expr {[lindex $ys 0] - $shift_y * $step_y}] [expr {[llength $ys] + $shift_y}] $step_y
  if {$shift_x == 0 && $shift_y == 0 && ([$grid getGridX] ne $xs || [$grid getGridY] ne $ys)} {
    utl::error FLW 936 "The routing grid could not be put back as it was."
  }
}

# Check boxes on the grid moved by the given cells
# Returns the markers away from tile edges and those at tile edges. Each
# box's report lands in $prefix.$name.N.rpt.
proc tlc_check_boxes {prefix name boxes xs ys shift_x shift_y} {
  set block [ord::get_db_block]
  tlc_set_grid $xs $ys $shift_x $shift_y
  set tile [tlc_check_tile]
  set inside {}
  set at_edge {}
  set index 0
  foreach box $boxes {
    incr index
    set file $prefix.$name.$index.rpt
    file delete $file
    set category_name tlc_check_$name.$index
    set category [$block findMarkerCategory $category_name]
    if {$category ne "NULL"} {
      odb::dbMarkerCategory_destroy $category
    }
    drt::check_drc -box $box -output_file $file -marker_name $category_name
    if {![file exists $file]} {
      tlc_set_grid $xs $ys
      utl::error FLW 933 "The router's checker wrote no report for box $box."
    }
    foreach marker [tlc_read_markers $file] {
      if {[tlc_at_tile_edge $marker $tile]} {
        lappend at_edge $marker
      } else {
        lappend inside $marker
      }
    }
  }
  tlc_set_grid $xs $ys
  return [list [lsort -unique $inside] [lsort -unique $at_edge]]
}

# Check the die, or boxes of it, and return the markers away from tile edges
# The counts go to the stage report through tlc_eco_record.
proc tlc_router_misses {prefix {boxes {}}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    utl::error FLW 930 "The database has no routing grid to check in."
  }
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  if {![llength $boxes]} {
    # Four strips whose edges fall on tile edges
    set tile [tlc_check_tile]
    set width [expr {[lindex $tile 2] * int(ceil(([$die dx] / 4.0) / [lindex $tile 2]))}]
    for {set x [$die xMin]} {$x < [$die xMax]} {incr x $width} {
      lappend boxes [list $x [$die yMin] [expr {min($x + $width, [$die xMax])}] [$die yMax]]
    }
  }

  # The database's grid and the grid moved in x and y
  lassign [tlc_check_boxes $prefix grid $boxes $xs $ys 0 0] kept edge_first
  lassign [tlc_check_boxes $prefix moved $boxes $xs $ys 4 4] inside edge_moved
  foreach marker $inside {
    if {[lsearch -exact $kept $marker] < 0} {
      lappend kept $marker
    }
  }

  # Markers at an edge of both grids, on the grids moved in one direction
  set both {}
  foreach marker $edge_first {
    if {[lsearch -exact $edge_moved $marker] >= 0 && [lsearch -exact $kept $marker] < 0} {
      lappend both $marker
    }
  }
  set unjudged 0
  if {[llength $both]} {
    lassign [tlc_check_tile] origin_x origin_y tile_x tile_y
    set dbu [$block getDbUnitsPerMicron]
    set around {}
    foreach marker $both {
      lassign $marker type layer x0 y0 x1 y1
      lappend around [list [expr {max([$die xMin], round($x0 * $dbu) - $tile_x)}] \
        [expr {max([$die yMin], round($y0 * $dbu) - $tile_y)}] \
        [expr {min([$die xMax], round($x1 * $dbu) + $tile_x)}] \
        [expr {min([$die yMax], round($y1 * $dbu) + $tile_y)}]]
    }
    lassign [tlc_check_boxes $prefix moved_x $around $xs $ys 4 0] inside_x
    lassign [tlc_check_boxes $prefix moved_y $around $xs $ys 0 4] inside_y
    foreach marker $both {
      if {[lsearch -exact $inside_x $marker] >= 0 || [lsearch -exact $inside_y $marker] >= 0} {
        lappend kept $marker
      } else {
        incr unjudged
      }
    }
  }
  set cut 0
  foreach marker [lsort -unique [concat $edge_first $edge_moved]] {
    if {[lsearch -exact $kept $marker] < 0 && [lsearch -exact $both $marker] < 0} {
      incr cut
    }
  }
  tlc_eco_record [format "drc    router check of %d boxes on two grids: %d markers kept, %d at a tile edge of one grid only left out, %d at tile edges of both checked again, %d of them at tile edges on all four grids" \
    [llength $boxes] [llength $kept] $cut [llength $both] $unjudged]
  if {$unjudged} {
    utl::error FLW 940 "$unjudged markers lie at tile edges on all four grids, so the check cannot judge them."
  }
  foreach marker $kept {
    lassign $marker type layer x0 y0 x1 y1 nets
    tlc_eco_record [format "drc    %s on %s at (%.3f, %.3f) um: %s" $type $layer $x0 $y0 [join $nets {, }]]
  }
  return $kept
}
