# SPARE CELLS
# Clusters on a regular grid over the core, for changes on the metal layers
# alone. Inputs are tied to the cluster's own tie cells and outputs are left
# open. Every spare and its tie nets are marked do-not-touch, so that repair
# neither sizes nor buffers them. The flops are marked at once: with their
# clocks tied they are no sinks of the tree, and the tree builder passes them.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set cluster_width 3.0
# Clusters keep eight rows from a macro, clear of the buffers at its pins.
set macro_clearance 2.16

# Each input is tied to the value that leaves the gate working on its other
# inputs, high at a NAND and low elsewhere, so that a change that needs a
# simpler function unties only the inputs that it uses. A flop's clock and a
# clock gate's clock are tied low, so that neither sits on a clock net.
set spare_ties {
  NAND2x1_ASAP7_75t_L high
}

# OBSTACLES
# Macros grown by their halo or the clearance, whichever is larger, and the
# placement blockages, which already include the keep-out's halo.
set obstacles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set margin [expr {round($macro_clearance * $dbu)}]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set margin [expr {max($margin, [$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
  }
  lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Free stretches of each row, as {y x0 x1} at the row's middle.
set stretches {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set free [list [list [$box xMin] [$box xMax]]]
  foreach obstacle $obstacles {
    lassign $obstacle ox0 oy0 ox1 oy1
    if {$oy1 <= [$box yMin] || $oy0 >= [$box yMax]} {
      continue
    }
    set cut {}
    foreach piece $free {
      lassign $piece x0 x1
      if {$ox1 <= $x0 || $ox0 >= $x1} {
        lappend cut $piece
        continue
      }
      if {$ox0 > $x0} {
        lappend cut [list $x0 $ox0]
      }
      if {$ox1 < $x1} {
        lappend cut [list $ox1 $x1]
      }
    }
    set free $cut
  }
  foreach piece $free {
    lassign $piece x0 x1
    if {$x1 - $x0 >= $cluster_width * $dbu} {
      lappend stretches [list $y $x0 $x1]
    }
  }
}
if {[llength $stretches] == 0} {
  error "spare cells: no free row is $cluster_width um long"
}

# The nearest point of a free row to a grid point, with room for the
# cluster's width.
proc nearest_free {x y} {
  global stretches cluster_width dbu
  set half [expr {round($cluster_width * $dbu / 2)}]
  set best ""
  foreach stretch $stretches {
    lassign $stretch row_y x0 x1
    set free_x [expr {min(max($x, $x0 + $half), $x1 - $half)}]
    set distance [expr {abs($free_x - $x) + abs($row_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $free_x $row_y]
    }
  }
  lrange $best 1 2
}

# GRID
# Points at the middle of equal tiles no larger than the spacing. A point
# in an obstacle moves to the nearest free row, and one that lands within
# half a spacing of a cluster already placed is dropped.
lassign $spare_spacing spacing_x spacing_y
set columns [expr {int(ceil(double([$core dx]) / ($spacing_x * $dbu) - 1e-6))}]
set grid_rows [expr {int(ceil(double([$core dy]) / ($spacing_y * $dbu) - 1e-6))}]
set tile_x [expr {double([$core dx]) / $columns}]
set tile_y [expr {double([$core dy]) / $grid_rows}]
set sites {}
for {set j 0} {$j < $grid_rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {round([$core xMin] + ($i + 0.5) * $tile_x)}]
    set y [expr {round([$core yMin] + ($j + 0.5) * $tile_y)}]
    lassign [nearest_free $x $y] x y
    set crowded 0
    foreach site $sites {
      if {abs([lindex $site 0] - $x) < $tile_x / 2 && abs([lindex $site 1] - $y) < $tile_y / 2} {
        set crowded 1
      }
    }
    if {!$crowded} {
      lappend sites [list $x $y]
    }
  }
}

# CLUSTERS
# A cluster's cells start in a stack of short rows around its point.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spares 0
set cluster 0
foreach site $sites {
  lassign $site x y
  set low [odb::dbNet_create $block spare_${cluster}_low]
  set high [odb::dbNet_create $block spare_${cluster}_high]
  set cells {}
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare_${cluster}_tielo_0]
  [$tie findITerm L] connect $low
  lappend cells $tie
  set tie [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_L] spare_${cluster}_tiehi_0]
  [$tie findITerm H] connect $high
  lappend cells $tie
  foreach {kind master_name count} $spare_cluster {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cells: no master $master_name"
    }
    set tie_net $low
    if {[dict exists $spare_ties $master_name] && [dict get $spare_ties $master_name] eq "high"} {
      set tie_net $high
    }
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$k]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend cells $inst
    }
  }

  set width [expr {round($cluster_width * $dbu)}]
  set left [expr {$x - $width / 2}]
  set cursor $left
  set line 0
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    if {$cursor + $cell_width > $left + $width} {
      set cursor $left
      incr line
    }
    $inst setLocation $cursor [expr {$y - $row_height / 2 + ($line % 2 ? 1 : -1) * (($line + 1) / 2) * $row_height}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    incr cursor $cell_width
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  incr spares [llength $cells]
  incr cluster
}
global_connect

# LEGALIZE
# The spares go to free sites near their points with every other cell
# locked. Legalized among the logic, they shifted its cells, and the
# channelizer's clock tree grew from six levels to seven and 24 ps longer.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts [format "spare cells: %d clusters of %d cells, %d in all, on a grid of %.1f x %.1f um" \
  $cluster [expr {$spares / max($cluster, 1)}] $spares [expr {$tile_x / $dbu}] [expr {$tile_y / $dbu}]]
