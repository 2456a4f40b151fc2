# Picture of one clock leaf: its routed wires, driver, sinks and the macros
#
# Environment: LAYOUT_ODB, LAYOUT_IMAGE, LEAF_NET (a pattern that matches
# one net) and LEAF_AREA (x0 y0 x1 y1 in um).

read_db $::env(LAYOUT_ODB)
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Misc/Highlight selected" visible true
gui::set_display_controls "Misc/Scale bar" visible true
set net ""
foreach candidate [[ord::get_db_block] getNets] {
  if {[string match $::env(LEAF_NET) [$candidate getName]]} {
    set net $candidate
  }
}
if {$net eq ""} {
  puts "Error: no net matches $::env(LEAF_NET)"
  exit 1
}
select -name [$net getName] -type Net -highlight 0
foreach iterm [$net getITerms] {
  select -name [[$iterm getInst] getName] -type Inst -highlight [expr {[$iterm isOutputSignal] ? 1 : 2}]
}
save_image -area $::env(LEAF_AREA) -width 1000 $::env(LAYOUT_IMAGE)
exit
