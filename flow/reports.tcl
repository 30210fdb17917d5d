# Timing figures for the stage reports

# Worst slack of one scene, in ps, from the end-point report
proc mtp::scene_slack {scene min_max} {
  sta::redirect_string_begin
  report_checks -path_delay $min_max -scenes $scene -group_path_count 1 -format end -digits 2
  set worst ""
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> required arrival slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}
