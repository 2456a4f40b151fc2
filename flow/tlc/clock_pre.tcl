# Canceller clock trees, before the tree builder

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tree wire estimate
# The trunk nets are routed on M6 and M7 (route_pre.tcl), so the builder
# and the repair after it estimate them there rather than on the platform's
# mean clock wire of 51 ohm/um. The builder takes one value for every
# level; the leaves, routed on M2 to M4, are then kept short and timed by
# the steps after the tree (clock_post.tcl), whose placement estimate gives
# leaf nets the platform's signal value of 32 ohm/um. That is about a fifth
# below what the leaves are routed at (route_pre.tcl), so the upsizing
# there keeps a margin, and the leaves are judged again on the global
# routes, where the estimate follows the routed layers.
set_wire_rc -clock -layers {M6 M7}

# Divider beside the clock pin
# The root multiplexer, the divider's count and phase flip-flops and the two
# test multiplexers stand in the first row inside the core from clk_core, so
# that the divided clocks start from the root net with short wires. They are
# FIRM, because the tree builder would move the multiplexers to the middle
# of their sinks. The div_sync register stays where placement put it, as a
# sink of the clk_core register tree.
set pin [lindex [[$block findBTerm clk_core] getBPins] 0]
set pin_box [$pin getBBox]
set core [$block getCoreArea]
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
set y [expr {[$core yMin] + $row_height}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == $y} {
    set orientation [$row getOrient]
  }
}
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - round(3.0 * $dbu)}]
set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match u_clocks.* [$inst getName]]} continue
  if {[string match u_clocks.sync_captured* [$inst getName]]} continue
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set x [expr {$x + [[$inst getMaster] getWidth]}]
  incr moved
}
if {$moved != 7} {
  utl::error FLW 950 "Found $moved divider cells under u_clocks, not four flip-flops and three multiplexers."
}
utl::info FLW 951 "Placed $moved divider cells beside clk_core."

# SRAM clock pins off the macro tree
# The tree builder would put the macros on a tree of their own, clocked
# apart from the registers. Their clock pins are taken off the nets here and
# hung on a leaf of the register tree of the same net after it is built
# (clock_post.tcl).
set ::tlc_macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 952 "Clock pin [$inst getName]/$pin_name is not connected."
    }
    lappend ::tlc_macro_clocks [list [$inst getName] $pin_name [$net getName]]
    $iterm disconnect
  }
}
if {[llength $::tlc_macro_clocks] != 10} {
  utl::error FLW 953 "Found [llength $::tlc_macro_clocks] SRAM clock pins, not the 10 of the seven SRAMs."
}
utl::info FLW 954 "Took [llength $::tlc_macro_clocks] SRAM clock pins off their nets for the tree builder."
