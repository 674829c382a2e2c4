# Root gates
# The gates keep their place, but repair must be free to buffer the scan enable in front of
# them, which it refuses (RSZ-3006) while they are dont_touch.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch false
    incr released
  }
}
utl::info FLW 956 "route: $released root gates released for repair"
