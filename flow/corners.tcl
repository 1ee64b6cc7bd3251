# LIBERTY BY CORNER

# Timing repair sees the slow corner for setup and the fast one for hold.
proc read_repair_corners {} {
  define_corners slow fast
  foreach lib $::env(SS_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FF_LIB_FILES) {
    read_liberty -corner fast $lib
  }
}

# A timing view is written with one corner loaded, because with several the
# fast view takes the slow clock-to-output.
proc read_view_corner {corner} {
  set variable [dict get {slow SS_LIB_FILES typical TT_LIB_FILES fast FF_LIB_FILES} $corner]
  foreach lib $::env($variable) {
    read_liberty $lib
  }
}
