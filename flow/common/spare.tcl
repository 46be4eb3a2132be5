# Spare cells for metal-only changes

# The level's spare.tcl sets spare_region (x0 y0 x1 y1 in um), spare_rows and spare_columns.
set block [ord::get_db_block]
set db [ord::get_db]

# One cluster in row order, with the tie net of each gate's inputs
# The kit has no 2:1 mux, so AO22 stands in for one.
set spare_cells {
  nand2  NAND2x1_ASAP7_75t_R   high
  aoi22  AOI22x1_ASAP7_75t_R   high
  ao22   AO22x1_ASAP7_75t_R    high
  tiehi  TIEHIx1_ASAP7_75t_R   {}
  tielo  TIELOx1_ASAP7_75t_R   {}
  nor2   NOR2x1_ASAP7_75t_R    low
  oai22  OAI22x1_ASAP7_75t_R   low
  inv    INVx2_ASAP7_75t_R     low
  buf    BUFx2_ASAP7_75t_R     low
  flop0  DFFHQNx1_ASAP7_75t_R  low
  flop1  DFFHQNx1_ASAP7_75t_R  low
}
set cluster_width 0
foreach {suffix master_name tie} $spare_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare cells: no master $master_name"
  }
  incr cluster_width [$master getWidth]
}

# Rows and what already stands in them
lassign [lmap value $spare_region {ord::microns_to_dbu $value}] region_x0 region_y0 region_x1 region_y1
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc row_index {y} {
  return [expr {($y - [$::core yMin]) / $::row_height}]
}

set keepout [ord::microns_to_dbu $::env(MACRO_KEEPOUT)]
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set bbox [$inst getBBox]
  set margin [expr {[[$inst getMaster] isBlock] ? $keepout : 0}]
  set x0 [expr {[$bbox xMin] - $margin}]
  set x1 [expr {[$bbox xMax] + $margin}]
  set first [row_index [expr {[$bbox yMin] - $margin}]]
  set last [row_index [expr {[$bbox yMax] + $margin - 1}]]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend taken $index [list $x0 $x1]
  }
}

set rows {}
foreach row [$block getRows] {
  set bbox [$row getBBox]
  if {[$bbox yMin] < $region_y0 || [$bbox yMax] > $region_y1} {
    continue
  }
  set x0 [expr {max([$bbox xMin], $region_x0)}]
  set x1 [expr {min([$bbox xMax], $region_x1)}]
  if {$x1 - $x0 >= $cluster_width} {
    lappend rows [list $row $x0 $x1]
  }
}

# A cluster pushed aside by a macro must not land next to another one.
set placed_clusters {}
proc crowded {x y} {
  foreach center $::placed_clusters {
    lassign $center other_x other_y
    if {abs($x - $other_x) + abs($y - $other_y) < $::spare_spacing} {
      return 1
    }
  }
  return 0
}

# The free stretch nearest to a target, as {distance x row}, or {} if none is wide enough
proc nearest_stretch {target_x target_y} {
  set best {}
  foreach entry $::rows {
    lassign $entry row row_x0 row_x1
    set bbox [$row getBBox]
    set index [row_index [$bbox yMin]]
    set site_width [[$row getSite] getWidth]
    set origin [$bbox xMin]
    set blocked [lsort -integer -index 0 [expr {[dict exists $::taken $index] ? [dict get $::taken $index] : {}}]]
    lappend blocked [list $row_x1 $row_x1]
    set free_x0 $row_x0
    foreach span $blocked {
      lassign $span block_x0 block_x1
      set low [expr {$origin + int(ceil(double($free_x0 - $origin) / $site_width)) * $site_width}]
      set high [expr {min($block_x0, $row_x1) - $::cluster_width}]
      if {$high >= $low} {
        set x [expr {$target_x - $::cluster_width / 2}]
        set x [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
        set x [expr {max($low, min($x, $origin + (($high - $origin) / $site_width) * $site_width))}]
        set center_x [expr {$x + $::cluster_width / 2}]
        if {$x >= $low && ![crowded $center_x [$bbox yMin]]} {
          set distance [expr {abs($center_x - $target_x) + abs([$bbox yMin] - $target_y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $x $row]
          }
        }
      }
      set free_x0 [expr {max($free_x0, $block_x1)}]
    }
  }
  return $best
}

set spare_spacing [expr {min(($region_x1 - $region_x0) / $spare_columns, ($region_y1 - $region_y0) / $spare_rows) / 2}]

# Clusters
# Inputs go to the cluster's tie cells and outputs stay open. Flop clocks are tied low so that no
# tree reaches them, and dont_touch keeps repair from sizing, buffering or removing any of it.
set spare_count 0
set spare_area 0.0
for {set grid_row 0} {$grid_row < $spare_rows} {incr grid_row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set target_x [expr {$region_x0 + ($region_x1 - $region_x0) * (2 * $column + 1) / (2 * $spare_columns)}]
    set target_y [expr {$region_y0 + ($region_y1 - $region_y0) * (2 * $grid_row + 1) / (2 * $spare_rows)}]
    set stretch [nearest_stretch $target_x $target_y]
    if {$stretch eq ""} {
      error "spare cells: no free stretch of row for cluster $grid_row $column"
    }
    lassign $stretch distance x row
    set y [[$row getBBox] yMin]
    set prefix spare_${grid_row}_$column

    set nets [dict create]
    foreach tie {high low} {
      dict set nets $tie [odb::dbNet_create $block ${prefix}_$tie]
    }
    set cluster_x $x
    foreach {suffix master_name tie} $spare_cells {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$suffix eq "tiehi"} {
          $iterm connect [dict get $nets high]
        } elseif {$suffix eq "tielo"} {
          $iterm connect [dict get $nets low]
        } elseif {[$iterm isInputSignal]} {
          $iterm connect [dict get $nets $tie]
        }
      }
      $inst setDoNotTouch 1
      incr x [$master getWidth]
      incr spare_count
      set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    dict for {tie net} $nets {
      $net setDoNotTouch 1
    }
    dict lappend taken [row_index $y] [list $cluster_x $x]
    lappend placed_clusters [list [expr {($cluster_x + $x) / 2}] $y]
    puts [format "spare cluster %s at (%.3f, %.3f) um, %.2f um from its grid point" $prefix \
      [ord::dbu_to_microns $cluster_x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $distance]]
  }
}
puts [format "spare cells: %d clusters, %d cells, %.2f um2" [expr {$spare_rows * $spare_columns}] $spare_count $spare_area]

source $::env(FLOW_DIR)/common/supply.tcl
