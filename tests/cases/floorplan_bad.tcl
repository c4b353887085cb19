# Broken copy of the placed tile

read_db $::env(GOOD_LAYOUT)
set block [ord::get_db_block]
set die [$block getDieArea]

# Move a cell into the keep-out
set flop [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] *u_ranker*] 0]
[$block findInst $flop] setLocation [expr {[$die xMax] - 3000}] [expr {[$die yMax] - 3000}]
puts "case: moved $flop into the keep-out"

# Run a wire through the keep-out
set tech [[ord::get_db] getTech]
set net [[$block findBTerm {scan_out[0]}] getNet]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint [expr {[$die xMax] - 6000}] [expr {[$die yMax] - 20000}]
$encoder addPoint [expr {[$die xMax] - 6000}] [expr {[$die yMax] - 2000}]
$encoder end
puts "case: ran an M3 wire of [$net getName] into the keep-out"

# Move an egress pin to the spine edge
set bterm [$block findBTerm {egr_data[5]}]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer M4] \
  [expr {[$die xMax] - 200}] 50000 [$die xMax] 50024
$bpin setPlacementStatus PLACED
puts "case: moved egr_data\[5\] to the spine edge"

# Cut chain 3 after its first flop
set net [[$block findBTerm {scan_in[3]}] getNet]
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set next [[[$iterm getInst] findITerm QN] getNet]
    foreach load [$next getITerms] {
      if {[[$load getMTerm] getName] eq "SI"} {
        $load disconnect
        puts "case: cut chain 3 at [[$load getInst] getName]"
        break
      }
    }
    break
  }
}

write_db $::env(BAD_LAYOUT)
