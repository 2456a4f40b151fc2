# Canceller ECO session

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_LIBRARY)/eco/session.tcl
suppress_message STA 1212

# Libraries of the session's corners
set ::tlc_eco_corners $::env(ECO_CORNERS)
define_corners {*}$::tlc_eco_corners
# The typical corner takes the TT twins of the slow corner's files.
file mkdir $::env(OBJECTS_DIR)
foreach corner $::tlc_eco_corners {
  if {$corner eq "typ"} {
    set files [string map {_SS_ _TT_} $::env(SLOW_LIB_FILES)]
  } else {
    set files $::env([string toupper $corner]_LIB_FILES)
  }
  foreach file $files {
    if {![file exists $file]} {
      utl::error FLW 1000 "Liberty file $file of the $corner corner is missing."
    }
    read_liberty -corner $corner [tlc_eco_liberty $file]
  }
}

# Database
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

source $::env(FLOW_LIBRARY)/eco/$::env(ECO_STEP).tcl
