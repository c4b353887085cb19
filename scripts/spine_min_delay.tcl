# Earliest spine arrival at the tiles

set corner $::env(CORNER)
set mode $::env(MODE)
suppress_msg 1212
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $::env(LIBERTY_DIR)/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
  }
}
set ::clock_tree_built 1

# Measure the tile's own mean clock arrival
# The tile's constraints count their port budgets from it. The top drives the clock pin, so the tile's
# input driver is left out.
if {$::env(STEP) eq "tile"} {
  read_verilog $::env(TILE_NETLIST)
  link_design $::env(TILE_MODULE)
  read_spef $::env(TILE_SPEF)
  set ::abstract_views 1
  read_sdc $::env(TILE_SDC)
  set mean [mean_clock_arrival clk]
  puts [format "spine: tile mean clock arrival %.1f ps in %s at %s" $mean $mode $corner]
  set file [open $::env(TILE_MEAN_FILE) w]
  puts $file $mean
  close $file
  exit 0
}

# Read the top with the tile's timing view of the corner
read_liberty $::env(TILE_LIBERTY)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)
read_spef $::env(TOP_SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set file [open $::env(TILE_MEAN_FILE) r]
set tile_mean [string trim [read $file]]
close $file
puts [format "spine: earliest arrivals at the tiles' spine inputs in %s at %s, tile mean clock %.1f ps after its pin" \
  $mode $corner $tile_mean]

# Return the earliest arrival at a pin over its clocks and edges, or the midpoint of a clock's rising edge
# The tile's mean clock arrival is taken midway between early and late, so the pin's is too.
proc arrival_of {pin side {clock ""}} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set times {}
  set head [expr {$clock eq "" ? {\(\S+ [\^v]\)} : "\\($clock \\^\\)"}]
  foreach {match early late} [regexp -all -inline "$head r (\[-0-9.\]+):(\[-0-9.\]+)" $text] {
    lappend times [expr {$side eq "min" ? $early : ($early + $late) / 2}]
  }
  foreach {match early late} [regexp -all -inline {f ([-0-9.]+):([-0-9.]+)} $text] {
    if {$clock eq ""} {
      lappend times [expr {$side eq "min" ? $early : $late}]
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [tcl::mathfunc::min {*}$times]
}

# Report the earliest arrival of each input group at each tile, read at the top's driver of the pin
# The driver's output is no later than the pin, so the figure errs early. In shift only the tiles on the
# launching registers' own phase (SUMMARY_TILES) make a hold path, and the summary takes them alone.
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $::env(TILE_MODULE)"] {get_full_name $cell}]]
set groups {req_valid req_dest req_class beat_valid beat_data beat_last rst_n out_enable scan_en}
set overall {}
foreach tile $tiles {
  set pin_clock [arrival_of [get_pins $tile/clk] mid $::env(TILE_CLOCK_$tile)]
  if {$pin_clock eq ""} {
    puts "FAIL spine: no arrival of $::env(TILE_CLOCK_$tile) at $tile/clk"
    exit 1
  }
  set tile_reference [expr {$pin_clock + $tile_mean}]
  set line [format "spine: %s on %s, mean register clock %.1f ps;" $tile $::env(TILE_CLOCK_$tile) $tile_reference]
  foreach group $groups {
    set earliest ""
    foreach pin [get_pins -quiet $tile/$group*] {
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set time [arrival_of $driver min]
        if {$time ne "" && ($earliest eq "" || $time < $earliest)} {
          set earliest $time
          set where [get_full_name $driver]
        }
      }
    }
    if {$earliest ne ""} {
      set relative [expr {$earliest - $tile_reference}]
      append line [format " %s %.1f" $group $relative]
      if {![info exists ::env(SUMMARY_TILES)] || $tile in $::env(SUMMARY_TILES)} {
        dict lappend overall $group $relative
      }
    }
  }
  puts $line
}
dict for {group values} $overall {
  puts [format "spine: %s earliest %.1f ps after the tile's mean clock" $group [tcl::mathfunc::min {*}$values]]
}
