source [file dirname [info script]]/measure_load.tcl

# every endpoint's worst path falls in one group, so the groups' counts must add up to all endpoints
set other_groups [list {path delay} asynchronous {gated clock}]
set path_limit 10000000

foreach {mode corner scene} $scenes {
  set_mode $mode
  set groups [concat [lmap clock [all_clocks] {get_name $clock}] $other_groups]
  foreach side {max min} {
    set all [find_timing_paths -path_delay $side -scene $scene -group_path_count $path_limit -endpoint_path_count 1]
    set grouped 0
    foreach group $groups {
      set paths [find_timing_paths -path_delay $side -scene $scene -path_group [list $group] \
        -group_path_count $path_limit -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        continue
      }
      incr grouped [llength $paths]
      set worst [get_property [lindex $paths 0] slack]
      set total 0.0
      set failing 0
      foreach path $paths {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
      puts "measure slack $mode $corner [string map {{ } -} $group] $side [llength $paths] $worst $total $failing"
    }
    puts "measure endpoints $mode $corner $side [llength $all] $grouped"
  }

  set out $reports/${scene}.rpt
  report_checks -scene $scene -path_delay max -group_path_count 5 -format end > $out
  report_checks -scene $scene -path_delay min -group_path_count 5 -format end >> $out
  report_checks -scene $scene -path_delay max -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} >> $out
  report_checks -scene $scene -path_delay min -group_path_count 1 -format full_clock_expanded >> $out
}

puts "measure done"
