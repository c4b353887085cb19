# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set enable_port [$block findBTerm $::env(SCAN_ENABLE)]
if {$enable_port eq "NULL"} {
  utl::error FLW 910 "No port $::env(SCAN_ENABLE) for the scan enable"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE)]
  $enable_port connect $enable_net
}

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
