# Top clock tree stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_top_repair.odb 3_6_top_repair.sdc
set_dont_use $::env(DONT_USE_CELLS)

# Build the clock structure and the trees
source [file join [file dirname [info script]] top_clock.tcl]
orfs_write_db $::env(RESULTS_DIR)/4_0_top_clock.odb

# Repair the stage
source_step_tcl POST CTS

# Widen the grant returns of the far tile rows
# Their grant stage runs the length of the spine in one cycle, and each run between two rows is a long
# single wire. Double width halves its resistance and double spacing cuts its coupling, which sign-off's
# extraction lumps at the ends of each run. The last net into the grant merge stays as it is.
create_ndr -name grant_return -width {M2:M7 *2} -spacing {M2:M7 *2}
set block [ord::get_db_block]
set tiles [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $::env(TILE_MASTER) ? $inst : [continue]}}]
set tile_rows [lsort -integer -unique [lmap inst $tiles {lindex [$inst getLocation] 1}]]
set far_rows [lrange $tile_rows end-[expr {$::env(TOP_GRANT_WIDE_ROWS) - 1}] end]
set widened 0
foreach inst $tiles {
  if {[lindex [$inst getLocation] 1] ni $far_rows} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match gnt_valid* [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [$load getInst]
        }
      }
      if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[lindex $loads 0] getMaster] getName]]} {
        break
      }
      assign_ndr -ndr grant_return -net [$net getName]
      incr widened
      set net [[[lindex $loads 0] findITerm Y] getNet]
    }
  }
}
puts "Top: $widened grant return nets of the [llength $far_rows] far tile rows widened"

# Save the stage
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
write_def $::env(RESULTS_DIR)/4_1_cts.def
