# Liberty views read by OpenSTA

proc fail {text} {
  puts "views_qa FAIL: $text"
  exit 1
}

# Read the three corners of one mode as a top would
# OpenSTA warns when the corners of a cell differ in pins or arcs.
set mode $::env(VIEWS_QA_MODE)
define_corners ss tt ff
foreach corner {ss tt ff} {
  set name tlc_${mode}_$corner
  if {[catch {read_liberty -corner $corner $::env(VIEWS_DIR)/$name.lib} message]} {
    fail "OpenSTA cannot read $name.lib: $message"
  }
  if {[get_libs -quiet $name] eq "" || [get_lib_cells -quiet $name/tlc] eq ""} {
    fail "$name.lib gives no library $name with a cell tlc"
  }
  puts "views_qa: OpenSTA read $name.lib as corner $corner: [llength [get_lib_pins -quiet $name/tlc/*]] pins"
}
