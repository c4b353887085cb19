# Write the routed top's path ends and hold cells of one mode at one corner
#
# Each path end with its worst slack, startpoint and kind goes to 6_timing_MODE_CORNER_ends.tsv, to set beside
# sign-off's slack of the same end. Each hold cell, its master, its smallest delay from input to output and
# the worst hold and setup slack through its output go to 6_timing_MODE_CORNER_hold_cells.tsv, from which
# top_hold_cells.py counts the cells that the layout could do without.

proc write_path_ends {file} {
  set stream [open $file w]
  puts $stream "side\tslack_ps\tend\tstart"
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    foreach path $paths {
      puts $stream [format "%s\t%.3f\t%s\t%s" $side [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    }
  }
  close $stream
  puts "Timing: path ends in $file"
}

proc write_hold_cells {file pattern} {
  set stream [open $file w]
  puts $stream "cell\tmaster\tdelay_ps\thold_slack_ps\tsetup_slack_ps\tdriver\tloads"
  set count 0
  foreach cell [get_cells $pattern] {
    set name [get_full_name $cell]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set delays {}
    foreach edge [get_timing_edges -of_objects $cell] {
      lappend delays [get_property $edge delay_min_rise] [get_property $edge delay_min_fall]
    }
    set delays [lmap delay $delays {if {[string is double -strict $delay]} {set delay} else continue}]
    if {![llength $delays]} {
      utl::error FLW 964 "No delay read for hold cell $name"
    }
    # Name the cell that drives the input and each cell or port that the output drives
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set driver [lindex [lmap pin [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"] {
      get_full_name [get_cells -of_objects $pin]}] 0]
    if {$driver eq ""} {
      set driver "port:[get_full_name [lindex [get_ports -quiet -of_objects [get_nets -of_objects $input]] 0]]"
    }
    set loads [lmap pin [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      get_full_name [get_cells -of_objects $pin]}]
    foreach port [get_ports -quiet -of_objects [get_nets -of_objects $output]] {
      lappend loads "port:[get_full_name $port]"
    }
    puts $stream [format "%s\t%s\t%.3f\t%s\t%s\t%s\t%s" $name [get_property $cell ref_name] \
      [tcl::mathfunc::min {*}$delays] [get_property $output slack_min] [get_property $output slack_max] \
      $driver [join $loads ,]]
    incr count
  }
  close $stream
  puts "Timing: $count hold cells in $file"
}
