# Standard cells of one corner (cell_corner), with a scratch folder (cell_scratch)

# A clock gate held open by scan_en passes no rising edge in the timer, because a condition
# on its falling arc disables the default arc. The sequential libraries are read from a
# copy without that condition, as the sign-off reads them.
set platform $::env(FLOW_HOME)/platforms/asap7
set process [dict get {slow SS typical TT fast FF} $cell_corner]
set mended [file join $cell_scratch liberty_[pid]]
file mkdir $mended
foreach threshold {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${threshold}VT_${process}_nldm_*.lib*]] 0]
  }
  set library [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${threshold}VT_${process}_nldm_*.lib]
  set file [open $library]
  set text [read $file]
  close $file
  regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  set file [open $mended/[file tail $library] w]
  puts -nonewline $file $text
  close $file
  read_liberty $mended/[file tail $library]
}
file delete -force $mended
