# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net, given as a port, a net or an instance pin
set enable_name $::env(SCAN_ENABLE)
set enable_port [$block findBTerm $enable_name]
set enable_net [$block findNet $enable_name]
if {$enable_port ne "NULL"} {
  set enable_net [$enable_port getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $enable_name]
    $enable_port connect $enable_net
  }
} elseif {$enable_net eq "NULL" && [string first / $enable_name] >= 0} {
  set slash [string last / $enable_name]
  set inst_name [string range $enable_name 0 [expr {$slash - 1}]]
  set enable_inst [$block findInst $inst_name]
  if {$enable_inst eq "NULL"} {
    set enable_inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$enable_inst ne "NULL"} {
    set enable_term [$enable_inst findITerm [string range $enable_name [expr {$slash + 1}] end]]
    if {$enable_term ne "NULL"} {
      set enable_net [$enable_term getNet]
    }
  }
}
if {$enable_net eq "NULL"} {
  utl::error FLW 910 "No port, net or connected pin $enable_name for the scan enable"
}
puts "Scan: enable on net [$enable_net getName]"

# Check an instance name against the exclusions
proc scan_excluded {name} {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Swap each plain flop for its scan twin
set swapped 0
set inverted 0
set kept {}
set no_twin {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])Q(N?)x([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> edge output drive vt]} {
    if {[[$inst getMaster] isSequential] && ![regexp {^(SDF|ICG|DLL|DHL)} $master_name]} {
      lappend no_twin "[$inst getName] ($master_name)"
    }
    continue
  }
  if {[scan_excluded [$inst getName]]} {
    lappend kept [$inst getName]
    continue
  }
  set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${vt}"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 911 "No scan twin for $master_name"
  }

  # Move the pins to a new scan flop of the same name
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK} {
    if {[dict exists $nets $pin]} {
      [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan_inst findITerm SE] connect $enable_net

  # Give a flop with a true output an inverter, since every scan flop has only QN
  if {$output eq "N"} {
    if {[dict exists $nets QN]} {
      [$scan_inst findITerm QN] connect [dict get $nets QN]
    }
  } elseif {[dict exists $nets Q]} {
    set inverter_master [$db findMaster "INVx2_ASAP7_75t_${vt}"]
    set inverter [odb::dbInst_create $block $inverter_master "${name}_q"]
    set inner_net [odb::dbNet_create $block "${name}_qn"]
    [$scan_inst findITerm QN] connect $inner_net
    [$inverter findITerm A] connect $inner_net
    [$inverter findITerm Y] connect [dict get $nets Q]
    incr inverted
  }
  incr swapped
}

puts "Scan: $swapped flops swapped, $inverted of them behind an inverter, [llength $kept] excluded,\
 [llength $no_twin] without a scan twin"
foreach name [concat $kept $no_twin] {
  puts "Scan: not swapped $name"
}
