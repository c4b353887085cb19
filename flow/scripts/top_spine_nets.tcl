# Spine net layers

set block [ord::get_db_block]

# Walk back from each broadcast pin of the tiles through its repeaters to the ingress register
set spine_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TILE_MASTER)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^(req|beat)_} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    while {$net ne "NULL" && ![dict exists $spine_nets [$net getName]]} {
      dict set spine_nets [$net getName] 1
      set driver "NULL"
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
      if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
}

# Keep them on the layers of TOP_SPINE_LAYERS
# The router chooses layers by their resistance, so the long vertical runs stay on M5 and M7, at about half
# the resistance of M3. Held to M4 to M7, the trunks and stubs overflowed single gcell edges all over the
# spine by one track, trunks on M5 and M7 and stubs on M4 and M6, while M3 (3 to 17% used in the tile rows)
# and M2 (about 2%) stood free beside them; the spine's width was sized with M3 counted (P14).
set held_nets [get_nets [dict keys $spine_nets]]
source $::env(TOP_NET_LAYERS_HOOK)
puts "Top: [dict size $spine_nets] spine nets held to $::env(TOP_SPINE_LAYERS)"
