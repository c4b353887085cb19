# Hand-off constraints of one level, mode and corner

# Read the routed level with the cells of this corner only
# With several corners loaded, at_mean_arrival would pick the register that strays least from the mean at
# any of them, which is the reference of none.
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
read_def $::env(VIEWS_DEF)
read_spef $::env(VIEWS_SPEF)

# Read the project's constraints, which pick each reference register on the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# Name a picked reference as a constraint line: variable, its value, indentation
proc views_reference_line {name value indent} {
  if {![dict exists $value -reference_pin]} {
    error "views: $name holds no reference pin ($value), so the layout has no built clock tree"
  }
  set clock [dict get $value -clock]
  set pin [get_full_name [dict get $value -reference_pin]]
  puts [format "views: %s %s %s: %s counts from %s, clock mean %.1f ps" $::env(VIEWS_DESIGN) $::env(VIEWS_MODE) \
    $::env(VIEWS_CORNER) $clock $pin [mean_clock_arrival $clock]]
  return "${indent}set $name \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
}

# Write the project's text with the sign-off procedures' source line and every pick replaced
# The constraints set their own global variables (core, phase, output), so this runs in a proc.
proc views_write_sdc {} {
  set source $::env(VIEWS_SDC)
  set handle [open $source]
  set text [read $handle]
  close $handle

  # Split the text into whole commands
  set commands {}
  set command ""
  foreach line [split [string trimright $text "\n"] "\n"] {
    append command $line "\n"
    if {[info complete $command]} {
      lappend commands [string range $command 0 end-1]
      set command ""
    }
  }
  if {$command ne ""} {
    error "views: $source ends inside a command"
  }

  # Replace the source line, and each pick by the variables that it sets
  set output [list $::env(VIEWS_SDC_TITLE)]
  set picked 0
  foreach command $commands {
    regexp {^\s*} $command indent
    if {[regexp {^\s*source\s+(\S+)\s*$} $command -> file]} {
      if {$file ne $::env(VIEWS_SIGNOFF_PROCS)} {
        error "views: $source sources $file, which a hand-off file can't"
      }
      lappend output "${indent}# Propagate the routed clock trees" "${indent}set_propagated_clock \[all_clocks\]"
      continue
    }
    if {[string first at_mean_arrival $command] < 0} {
      lappend output $command
      continue
    }
    set names [lmap word [regexp -all -inline -- {\mset\s+[A-Za-z_]\w*} $command] {lindex $word 1}]
    if {![llength $names]} {
      error "views: a pick in $source is kept in no variable: $command"
    }
    if {!$picked} {
      lappend output "${indent}# Registers nearest the mean clock arrival at the $::env(VIEWS_CORNER) corner"
      set picked 1
    }
    foreach name [lsort -unique $names] {
      if {[array exists ::$name]} {
        foreach index [lsort -dictionary [array names ::$name]] {
          lappend output [views_reference_line "${name}($index)" [set ::${name}($index)] $indent]
        }
      } elseif {[info exists ::$name]} {
        lappend output [views_reference_line $name [set ::$name] $indent]
      } else {
        error "views: $name was not set by $source"
      }
    }
  }

  # Refuse a file that still leans on the sign-off procedures
  set written [join $output "\n"]
  if {[string first at_mean_arrival $written] >= 0 || [regexp -line {^\s*source\M} $written]} {
    error "views: the hand-off constraints still source a file or call at_mean_arrival"
  }
  set handle [open $::env(VIEWS_SDC_OUT) w]
  puts $handle $written
  close $handle
}

views_write_sdc
puts "views: $::env(VIEWS_DESIGN) $::env(VIEWS_MODE) constraints at the $::env(VIEWS_CORNER) corner in $::env(VIEWS_SDC_OUT)"
