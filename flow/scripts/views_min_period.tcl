# Minimum period of a timing view against its layout

set corner $::env(VIEWS_CORNER)
set design $::env(VIEWS_DESIGN)
set view $::env(VIEWS_LIB_OUT)

# Read the view's minimum period and insertion delay for the core clock
# The insertion is each clock tree path's first table entry, at the smallest input slew.
proc view_clock {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set pattern {related_pin : "clk";\s+timing_type : minimum_period;\s+rise_constraint\(scalar\) \{\s+values\("([0-9.]+)"\)}
  if {![regexp -indices $pattern $text match period]} {
    error "min_period: no minimum period of clk in $path"
  }
  set result [list [string range $text {*}$period]]
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set start [string first "timing_type : $type;" $text [lindex $match 0]]
    if {$start < 0 || ![regexp -start $start {values\("([0-9.]+)} $text - value]} {
      error "min_period: no $type after the minimum period of clk in $path"
    }
    lappend result $value
  }
  return $result
}
lassign [view_clock $view] stated earliest latest

# Read the level as the view was written
read_db $::env(VIEWS_ODB)
define_corners $corner
foreach library $::env(VIEWS_LIBS) {
  read_liberty -corner $corner $library
}
set ::abstract_views 1
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)
source $::env(TIMER_INPUTS_HOOK)
set_clock_latency -source 0 [all_clocks]

# Leave out the paths that carry only scan data, as the view was written
source $::env(VIEWS_FUNCTIONAL_SDC)

# Take the least period of clk from the timer's report
proc least_period {args} {
  with_output_to_variable text {report_clock_min_period {*}$args}
  if {![regexp -line {^clk period_min = ([0-9.]+)} $text - value]} {
    error "min_period: no period of clk in the report:\n$text"
  }
  return $value
}
set registers [least_period]
set ports [least_period -include_port_paths]
set period [get_property [get_clocks clk] period]

# Name the register paths that set it
puts "min_period: worst register paths of clk at the $corner corner"
set starts [concat [all_registers -clock_pins] \
              [get_pins -quiet -of_objects [get_cells -quiet u_tile*] -filter "direction==output"]]
set ends [concat [all_registers -data_pins] \
            [get_pins -quiet -of_objects [get_cells -quiet u_tile*] -filter "direction==input"]]
report_checks -path_delay max -from $starts -to $ends -format end -group_path_count 5 -digits 2

puts [format "min_period: %s %s view %.2f ps, layout's functional register paths %.2f ps, with port paths\
 at their budgets %.2f ps, clk period %.2f ps; insertion in the view %.1f to %.1f ps" \
  $design $corner $stated $registers $ports $period $earliest $latest]
