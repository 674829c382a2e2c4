# Table of the flat timing sessions, failing on a negative slack or an input that was not read

lassign $argv folder limit
set sessions [lrange $argv 2 end]
set failed 0
puts [format "%-7s %-6s %10s %10s %10s %9s %7s %7s %12s %10s %13s %12s" corner mode setup_ps tns_ps hold_ps endpoints setup hold \
  unannotated unclocked scan_setup_ps scan_hold_ps]
foreach session $sessions {
  set status ""
  set fields {}
  if {[file readable $folder/$session/status]} {
    set file [open $folder/$session/status]
    set status [string trim [read $file]]
    close $file
  }
  if {[file readable $folder/$session/result.txt]} {
    set file [open $folder/$session/result.txt]
    set fields [split [string trim [read $file]] \t]
    close $file
  }
  if {$status ne "0" || [llength $fields] != 14} {
    puts "$session: did not run to the end, see $folder/$session/sta.log"
    set failed 1
    continue
  }
  lassign $fields corner mode setup tns hold endpoints setup_fail hold_fail cells unannotated share unclocked \
    scan_setup scan_hold
  puts [format "%-7s %-6s %10s %10s %10s %9s %7s %7s %11s%% %10s %13s %12s" $corner $mode $setup $tns $hold $endpoints \
    $setup_fail $hold_fail $share $unclocked $scan_setup $scan_hold]
  if {$setup < 0 || $hold < 0 || $setup_fail > 0 || $hold_fail > 0} {
    puts "$session: negative slack"
    set failed 1
  }
  if {$share > $limit} {
    puts "$session: $unannotated loaded drivers without parasitics, above $limit% of $cells cells"
    set failed 1
  }
  if {$unclocked > 0} {
    puts "$session: $unclocked registers without a clock"
    set failed 1
  }
  if {$endpoints == 0} {
    puts "$session: no timed endpoint"
    set failed 1
  }
  if {$mode eq "shift" && ($scan_setup eq "-" || $scan_hold eq "-")} {
    puts "$session: scan_en has no timed setup or hold path in shift"
    set failed 1
  }
}
puts [expr {$failed ? "FLAT TIMING FAIL" : "FLAT TIMING PASS"}]
exit $failed
