# Spare cell groups on a regular grid, after global placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {round($::env(SPARE_PITCH) * $units)}]
set clearance [expr {round($::env(SPARE_CLEARANCE) * $units)}]

# Group mix, by name suffix and master. The tie cell is named apart from its net
# (spare_gN_tielo drives spare_gN_tie), because a netlist reader refuses a cell and
# a wire of the same name.
set mix {
  tielo TIELOx1_ASAP7_75t_L
  inv   INVx2_ASAP7_75t_L
  buf   BUFx2_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2  NOR2x1_ASAP7_75t_L
  ao21  AO21x1_ASAP7_75t_L
  oa21  OA21x2_ASAP7_75t_L
  ao22  AO22x1_ASAP7_75t_L
  xor2  XOR2x1_ASAP7_75t_L
}
# A level may give its own mix as kind=master pairs.
if {[info exists ::env(SPARE_MIX)] && $::env(SPARE_MIX) ne ""} {
  set mix {}
  foreach pair $::env(SPARE_MIX) {
    lassign [split $pair =] kind name
    lappend mix $kind $name
  }
}
if {$::env(SPARE_FLOP)} {
  lappend mix dff DFFHQNx1_ASAP7_75t_L
}

set group_width 0
dict for {kind name} $mix {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 70 "no master $name for spare cells"
  }
  dict set masters $kind $master
  incr group_width [$master getWidth]
}

# Areas kept clear: every macro with its halo, and every placement blockage, each
# widened by the clearance. The clearance also keeps groups out of strips narrower
# than twice its width, such as the channels between macros.
set clear_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set margin [list $clearance $clearance $clearance $clearance]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set margin [list [expr {$clearance + [$halo xMin]}] [expr {$clearance + [$halo yMin]}] \
      [expr {$clearance + [$halo xMax]}] [expr {$clearance + [$halo yMax]}]]
  }
  lassign $margin left bottom right top
  lappend clear_boxes [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
    [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend clear_boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}

proc clear_of {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x1 > $left && $x0 < $right && $y1 > $bottom && $y0 < $top} {
      return 0
    }
  }
  return 1
}

# A level may narrow the grid to some areas of its core (spare_areas, boxes in
# database units), set by a hook that sources this script.
proc inside_any {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x0 >= $left && $x1 <= $right && $y0 >= $bottom && $y1 <= $top} {
      return 1
    }
  }
  return 0
}

# The row under a grid point that holds the whole group centred on it, and the
# group's left edge on that row's sites, or nothing
proc group_site {block x y width} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} continue
    set site [[$row getSite] getWidth]
    set left [expr {[$box xMin] + $site * round(($x - $width / 2.0 - [$box xMin]) / $site)}]
    if {$left >= [$box xMin] && $left + $width <= [$box xMax]} {
      return [list $row $left]
    }
  }
  return {}
}

# Grid points over the core, half a pitch off its centre lines, so that the grid is
# symmetric about them
proc first_point {low high pitch} {
  set start [expr {($low + $high) / 2 - $pitch / 2}]
  return [expr {$start - $pitch * (($start - $low) / $pitch)}]
}
set points {}
for {set y [first_point [$core yMin] [$core yMax] $pitch]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [first_point [$core xMin] [$core xMax] $pitch]} {$x < [$core xMax]} {incr x $pitch} {
    set found [group_site $block $x $y $group_width]
    if {![llength $found]} continue
    lassign $found row left
    set box [$row getBBox]
    set right [expr {$left + $group_width}]
    if {[info exists spare_areas] && ![inside_any $spare_areas $left [$box yMin] $right [$box yMax]]} continue
    if {[clear_of $clear_boxes $left [$box yMin] $right [$box yMax]]} {
      lappend points [list $left [$box yMin] [$row getOrient]]
    }
  }
}
if {![llength $points]} {
  utl::error FLW 71 "no grid point for spare cells at a pitch of $::env(SPARE_PITCH) um"
}

# The flop is clocked by the core clock, so it joins the clock tree as a sink. Tied
# low, it would be an unclocked register that the timing checks reject.
if {$::env(SPARE_FLOP)} {
  set clock_port [$block findBTerm $::env(SPARE_CLOCK)]
  if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    utl::error FLW 72 "no clock port $::env(SPARE_CLOCK) for the spare flops"
  }
  set clock_net [$clock_port getNet]
}

# groups, cells side by side from the left edge
set number 0
foreach point $points {
  lassign $point x y orient
  set prefix spare_g$number
  set tie_net [odb::dbNet_create $block ${prefix}_tie]
  dict for {kind master} $masters {
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    foreach term [$inst getITerms] {
      set mterm [$term getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "OUTPUT" && $kind eq "tielo"} {
        $term connect $tie_net
      } elseif {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "CLOCK"} {
        $term connect $clock_net
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $term connect $tie_net
      }
    }
    # The flop is left free, since the tree builder stops at a dont_touch sink.
    if {$kind ne "dff"} {
      set_dont_touch [get_cells ${prefix}_$kind]
    }
  }
  set_dont_touch [get_nets ${prefix}_tie]
  incr number
}

# power pins onto the supply nets, as for the rest of the cells
global_connect

utl::info FLW 73 "$number spare groups of [dict size $masters] cells at a pitch of $::env(SPARE_PITCH) um"
