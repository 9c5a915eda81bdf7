# ECO, second step: route the changed nets alone
#
# A scratch session on the patched DEF. The router also moves the wires of neighbouring
# nets and of the clock tree, so every net that is not in the patch is made special here:
# its wires near the patch become fixed special wires, and the rest is dropped, since the
# router never reaches it. A tap keeps its wires too: here they become special wires of a
# branch net that holds the new pins and a join pin on the tap's nearest wire, so that the
# router draws the branch alone, from the new pins to that wire. The tap's old pins are
# left unconnected here, since its wires, now the branch's, reach them. Only the wires of the changed nets and the branches are taken from this
# session, and only on the layers in ECO_ROUTING_LAYERS.

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DIR)/patched.def
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set stream [open $::env(ECO_DIR)/changed_nets.txt]
set changed_nets [split [string trim [read $stream]] \n]
close $stream

set taps {}
set stream [open $::env(ECO_DIR)/tap_nets.txt]
foreach line [split [string trim [read $stream]] \n] {
  if {$line ne ""} {
    lappend taps [split $line \t]
  }
}
close $stream

# A tap's wires are held from the lowest ECO layer up: the vias down to its old pins
# would sit on pins that are not the branch's.
proc hold_wire {wire target {lowest 0}} {
  set swire [odb::dbSWire_create $target ROUTED]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {[[$via getBottomLayer] getRoutingLevel] < $lowest} continue
      set via_box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$via_box xMin]}] \
        [expr {[$shape yMin] - [$via_box yMin]}] NONE
    } else {
      if {[[$shape getTechLayer] getRoutingLevel] < $lowest} continue
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}

# Branch nets: the new pins, and a join pin on the tap's nearest wire on the ECO's layers
lassign [split $::env(ECO_ROUTING_LAYERS) -] bottom top
set tech [ord::get_db_tech]
set bottom_level [[$tech findLayer $bottom] getRoutingLevel]
set top_level [[$tech findLayer $top] getRoutingLevel]
set branches {}
set index 0
foreach tap $taps {
  set net [$block findNet [lindex $tap 0]]
  set branch [odb::dbNet_create $block eco_branch_$index]
  set new_pins {}
  foreach pin [lrange $tap 1 end] {
    lassign [split $pin] inst_name pin_name
    lappend new_pins [[$block findInst $inst_name] findITerm $pin_name]
  }
  lassign [[lindex $new_pins 0] getAvgXY] found x y
  set join {}
  set best 0
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    set level [[$shape getTechLayer] getRoutingLevel]
    if {$level < $bottom_level || $level > $top_level} continue
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    set width [expr {min($x1 - $x0, $y1 - $y0)}]
    if {$x1 - $x0 > $y1 - $y0} {
      set ends [list [list $x0 $y0 [expr {$x0 + $width}] $y1] [list [expr {$x1 - $width}] $y0 $x1 $y1]]
    } else {
      set ends [list [list $x0 $y0 $x1 [expr {$y0 + $width}]] [list $x0 [expr {$y1 - $width}] $x1 $y1]]
    }
    foreach end $ends {
      lassign $end ex0 ey0 ex1 ey1
      set distance [expr {abs(($ex0 + $ex1) / 2 - $x) + abs(($ey0 + $ey1) / 2 - $y)}]
      if {![llength $join] || $distance < $best} {
        set join [concat [list [$shape getTechLayer]] $end]
        set best $distance
      }
    }
  }
  if {![llength $join]} {
    utl::error ECO 20 "tap [$net getName] has no wire on $bottom to $top"
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  foreach iterm $new_pins {
    $iterm connect $branch
  }
  set bterm [odb::dbBTerm_create $branch eco_join_$index]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin {*}$join
  $bpin setPlacementStatus FIRM
  hold_wire [$net getWire] $branch $bottom_level
  $net setSpecial
  lappend changed_nets [$branch getName]
  lappend branches [list [$branch getName] [$net getName]]
  incr index
}
set stream [open $::env(ECO_DIR)/branch_nets.txt w]
foreach pair $branches {
  puts $stream [join $pair \t]
}
close $stream

# Patch window: the changed nets' cells, widened by ECO_WINDOW_MARGIN
set margin [expr {round($::env(ECO_WINDOW_MARGIN) * $units)}]
set window {}
foreach name $changed_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![llength $window]} {
      set window $edges
    } else {
      lassign $window x0 y0 x1 y1
      set window [list [expr {min($x0, [lindex $edges 0])}] [expr {min($y0, [lindex $edges 1])}] \
        [expr {max($x1, [lindex $edges 2])}] [expr {max($y1, [lindex $edges 3])}]]
    }
  }
}
lassign $window x0 y0 x1 y1
set window [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
lassign $window x0 y0 x1 y1
puts [format "ECO window: %.2f %.2f %.2f %.2f um" [expr {$x0 / double($units)}] [expr {$y0 / double($units)}] \
  [expr {$x1 / double($units)}] [expr {$y1 / double($units)}]]

# Held nets become special, their shapes in the window fixed special wires
set held 0
set converted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $changed_nets [$net getName]] >= 0} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      hold_wire $wire $net
      incr converted
    } else {
      odb::dbWire_destroy $wire
    }
  }
  $net setSpecial
  incr held
}
puts "ECO held nets: $held, of which $converted have wires in the window"

set_routing_layers -signal $::env(ECO_ROUTING_LAYERS)
global_route -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -no_timing -skip_antennas \
  -output_drc $::env(ECO_DIR)/route_drc.rpt -verbose 1
write_def $::env(ECO_DIR)/routed_scratch.def
