# repair buffers join no fence, so legalization would push those that repair
# put inside a fence out of it, up to 87 um. each cell that lies inside a
# fence and belongs to none joins it here.

set block [ord::get_db_block]
set regions {}
foreach region [$block getRegions] {
  lappend regions $region [$region getBoundaries]
}

set adopted 0
foreach inst [$block getInsts] {
  if { [$inst getRegion] ne "NULL" || [$inst isFixed] || [[$inst getMaster] getType] eq "BLOCK" } {
    continue
  }
  lassign [$inst getLocation] x y
  foreach {region boxes} $regions {
    foreach box $boxes {
      if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
        $region addInst $inst
        incr adopted
        break
      }
    }
    if { [$inst getRegion] ne "NULL" } {
      break
    }
  }
}
puts "fences: $adopted cells joined the fence they lie in"
