# The functional views' exception on a small block: VIEWS_SCAN_TOP names it, VIEWS_LIBS its cells

foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_verilog [file join [file dirname [info script]] views_scan_data.v]
link_design $::env(VIEWS_SCAN_TOP)
create_clock -name clk -period 853.33 [get_ports clk]
set_input_delay -clock clk 0 [get_ports {d scan_in scan_en}]
set_output_delay -clock clk 0 [get_ports {q scan_out}]

if {[catch {source $::env(VIEWS_FUNCTIONAL_SDC)} message]} {
  puts "FAIL scan data: $message"
  exit 1
}
# No timed path may end at a scan input or at the latch once the exception is read
foreach end {u_second/SI u_first/SI u_lockup/D} {
  set paths [find_timing_paths -path_delay min_max -to [get_pins $end]]
  if {[llength $paths]} {
    puts "FAIL scan data: [llength $paths] timed paths still end at $end"
    exit 1
  }
}
puts "PASS scan data: no path ends at a scan input or at the lockup latch of $::env(VIEWS_SCAN_TOP)"
