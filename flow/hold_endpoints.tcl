# hold slack of each endpoint under 100 ps, and the early and late clock
# arrival of each register clock pin, as this session times them; the
# global route's table and the routed one are compared by
# scripts/hold_drift.py
proc hold_endpoints_write { file } {
  set stream [open $file w]
  puts $stream "kind\tpin\tvalue_ps\tvalue2_ps"
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max [sta::time_sta_ui 100e-12]] {
    set pin [get_full_name [get_property $path endpoint]]
    puts $stream [format "hold\t%s\t%.2f\t-" $pin [expr { [get_property $path slack] }]]
  }
  foreach pin [all_registers -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if { [string is double -strict $early] && [string is double -strict $late] && abs($early) < 1e6 && abs($late) < 1e6 } {
      puts $stream [format "clock\t%s\t%.2f\t%.2f" [get_full_name $pin] $early $late]
    }
  }
  close $stream
}
