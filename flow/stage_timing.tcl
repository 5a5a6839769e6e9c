# Setup and hold by corner, written at the end of a stage

# {worst total failing} of one corner and side, from the end-point report
proc stage_slack {scene side} {
  set worst ""
  with_output_to_variable text [list report_checks -path_delay $side -scenes $scene -format end -group_path_count 1]
  foreach line [split $text \n] {
    if {[regexp {\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> required arrival slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    utl::error FLW 961 "no $side path found at $scene"
  }
  set total 0.0
  set failing 0
  with_output_to_variable text [list report_checks -path_delay $side -scenes $scene -format end \
    -group_path_count 1000000 -slack_max 0]
  foreach line [split $text \n] {
    if {[regexp {\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> required arrival slack]} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  list $worst $total $failing
}

proc write_stage_timing {stage} {
  set lines [list "$stage: worst slack (ps), total negative slack (ns) and failing end points by corner"]
  foreach scene {slow fast} {
    foreach side {max min} {
      lassign [stage_slack $scene $side] worst total failing
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      lappend lines [format "%-6s %-5s WNS %9.1f  TNS %9.3f  failing %d" $scene $check $worst [expr {$total / 1000.0}] $failing]
    }
  }
  set report [open $::env(REPORTS_DIR)/${stage}_timing.rpt w]
  puts $report [join $lines \n]
  close $report
  foreach line $lines {
    puts $line
  }
}
