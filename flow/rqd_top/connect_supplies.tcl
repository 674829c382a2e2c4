# Supplies of every cell
# global_connect passes over dont_touch cells, which left the clock trunk's buffers and
# gates without supply connections. They are released for it and held again.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch false
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch true
}
