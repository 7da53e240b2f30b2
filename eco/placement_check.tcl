# Master, place, orientation and status of every cell, and what differs between two records

proc placement_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}

proc placement_differences {before after} {
  set differences {}
  dict for {name place} $before {
    if {![dict exists $after $name]} {
      lappend differences "removed $name"
    } elseif {[dict get $after $name] ne $place} {
      lappend differences "changed $name: $place -> [dict get $after $name]"
    }
  }
  dict for {name place} $after {
    if {![dict exists $before $name]} { lappend differences "added $name" }
  }
  return $differences
}
