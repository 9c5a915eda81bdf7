# ECO, first step: the patch's connections on the base layout
#
# The base is the signed-off final layout, read from its DEF. The patch file (ECO_PATCH)
# connects pins of spare cells (spare_*) to named nets and moves loads onto the spares'
# outputs with the procedures below. In a metal-only ECO no cell is added, removed, moved
# or resized. A placement ECO (ECO_PLACEMENT = 1) may also add cells with eco_add_cell,
# each in place of the filler cells under it; no other cell moves. Every net
# that loses a pin, and every new net, loses its wires here and is routed again. A net that
# only gains pins (a tap) keeps its wires and gets a branch from the router.

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_BASE_DEF)
set block [ord::get_db_block]
set changed_nets {}
set spare_uses {}
set new_nets {}
set lost_nets {}
set gained_pins [dict create]

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error ECO 1 "no instance $name in the base layout"
  }
  return $inst
}

proc eco_iterm {name pin} {
  set iterm [[eco_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error ECO 2 "instance $name has no pin $pin"
  }
  return $iterm
}

# A net that loses a pin is routed again, one that only gains pins gets a branch.
proc eco_mark {net} {
  global changed_nets
  if {$net ne "NULL" && [lsearch -exact $changed_nets [$net getName]] < 0} {
    lappend changed_nets [$net getName]
  }
}

proc eco_lost {net} {
  global lost_nets
  eco_mark $net
  if {$net ne "NULL"} {
    lappend lost_nets [$net getName]
  }
}

proc eco_gained {net name pin} {
  global gained_pins
  eco_mark $net
  dict lappend gained_pins [$net getName] [list $name $pin]
}

# net on an instance pin of the base
proc eco_net_of {name pin} {
  set net [[eco_iterm $name $pin] getNet]
  if {$net eq "NULL"} {
    utl::error ECO 3 "$name/$pin is not connected"
  }
  return [$net getName]
}

# driver instance of a net, and its loads as instance and pin pairs
proc driver_of {net_name} {
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  utl::error ECO 11 "net $net_name has no driver"
}

proc loads_of {net_name} {
  set loads {}
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  return $loads
}

proc eco_new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    utl::error ECO 4 "net $name exists already"
  }
  odb::dbNet_create $block $name
  global new_nets
  lappend new_nets $name
  return $name
}

# Supply pins of a cell that the patch places, on the supply nets of the same name
proc eco_supply {inst} {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [[ord::get_db_block] findNet [[$iterm getMTerm] getName]]
    if {$net eq "NULL" || ![$net isSpecial]} {
      utl::error ECO 14 "no supply net for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    $iterm connect $net
  }
}

# A new cell in a placement ECO, on the filler sites nearest to a cell of the base. The
# fillers under it are removed, and the sites that they leave free get 1-site fillers.
set added_cells {}
set removed_fillers {}

proc eco_add_cell {name master_name near} {
  global added_cells removed_fillers
  if {!$::env(ECO_PLACEMENT)} {
    utl::error ECO 12 "eco_add_cell $name in a metal-only ECO"
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set filler_master [[ord::get_db] findMaster FILLERxp5_ASAP7_75t_L]
  set width [$master getWidth]
  lassign [[eco_inst $near] getLocation] x y

  # free stretches of each nearby row: its span less every cell that is not a filler
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {abs([$box yMin] - $y) > 10 * [$box dy]} continue
    set site [[$row getSite] getWidth]
    set taken {}
    set fillers {}
    foreach inst [$block getInsts] {
      set ibox [$inst getBBox]
      if {[$ibox yMin] != [$box yMin]} continue
      if {[string match FILLER_* [$inst getName]] || [string match eco_fill_* [$inst getName]]} {
        lappend fillers $inst
      } else {
        lappend taken [list [$ibox xMin] [$ibox xMax]]
      }
    }
    set start [$box xMin]
    foreach span [concat [lsort -integer -index 0 $taken] [list [list [$box xMax] [$box xMax]]]] {
      lassign $span left right
      if {$left - $start >= $width} {
        set place [expr {$start + $site * max(0, min(($left - $width - $start) / $site, ($x - $start) / $site))}]
        set distance [expr {abs($place - $x) + abs([$box yMin] - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $row $place $fillers]
        }
      }
      set start [expr {max($start, $right)}]
    }
  }
  if {![llength $best]} {
    utl::error ECO 13 "no free sites for $name near $near"
  }
  lassign $best distance row place fillers
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set left $place
  set right [expr {$place + $width}]
  foreach filler $fillers {
    set fbox [$filler getBBox]
    if {[$fbox xMax] <= $left || [$fbox xMin] >= $right} continue
    for {set fx [$fbox xMin]} {$fx < [$fbox xMax]} {incr fx $site} {
      if {$fx < $left || $fx >= $right} {
        set fill [odb::dbInst_create $block $filler_master eco_fill_${name}_[expr {($fx - [$box xMin]) / $site}]]
        $fill setOrient [$row getOrient]
        $fill setLocation $fx [$box yMin]
        $fill setPlacementStatus PLACED
        eco_supply $fill
      }
    }
    lappend removed_fillers [$filler getName]
    odb::dbInst_destroy $filler
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $place [$box yMin]
  $inst setPlacementStatus PLACED
  eco_supply $inst
  lappend added_cells [list $name $master_name [expr {$place / 1000.0}] [expr {[$box yMin] / 1000.0}]]
  return $name
}

# Connect a pin of a spare cell or of a cell that the patch added, taking an input off
# its group's tie net
proc eco_connect {name pin net_name} {
  global spare_uses added_cells
  if {![string match spare_* $name] && [lsearch -index 0 $added_cells $name] < 0} {
    utl::error ECO 5 "$name is neither a spare cell nor one that the patch added"
  }
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    utl::error ECO 6 "no net $net_name"
  }
  set iterm [eco_iterm $name $pin]
  eco_lost [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  eco_gained $net $name $pin
  if {[string match spare_* $name]} {
    lappend spare_uses [list $name [[[eco_inst $name] getMaster] getName] $pin $net_name]
  }
}

# Move a functional load from its net to another one
proc eco_move {name pin net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    utl::error ECO 7 "no net $net_name"
  }
  set iterm [eco_iterm $name $pin]
  if {![$iterm isInputSignal]} {
    utl::error ECO 8 "$name/$pin is not an input"
  }
  eco_lost [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  eco_gained $net $name $pin
}

set cells_before [llength [$block getInsts]]
source $::env(ECO_PATCH)
if {!$::env(ECO_PLACEMENT) && [llength [$block getInsts]] != $cells_before} {
  utl::error ECO 9 "the patch changed the number of cells"
}

# Every changed net must still have one driver and a load.
foreach name $changed_nets {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads == 0} {
    utl::error ECO 10 "net $name has $drivers drivers and $loads loads after the patch"
  }
}

# Nets routed again lose their wires, taps keep theirs
set routed_nets {}
set tap_nets {}
foreach name [lsort $changed_nets] {
  if {[lsearch -exact $new_nets $name] >= 0 || [lsearch -exact $lost_nets $name] >= 0} {
    lappend routed_nets $name
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  } else {
    lappend tap_nets $name
  }
}

set stream [open $::env(ECO_DIR)/changed_nets.txt w]
puts $stream [join $routed_nets \n]
close $stream
set stream [open $::env(ECO_DIR)/tap_nets.txt w]
foreach name $tap_nets {
  puts $stream [join [concat [list $name] [dict get $gained_pins $name]] \t]
}
close $stream
set stream [open $::env(ECO_DIR)/spare_uses.txt w]
foreach use $spare_uses {
  puts $stream [join $use \t]
}
close $stream
set stream [open $::env(ECO_DIR)/added_cells.txt w]
foreach cell $added_cells {
  puts $stream [join $cell \t]
}
close $stream
set stream [open $::env(ECO_DIR)/removed_fillers.txt w]
puts $stream [join $removed_fillers \n]
close $stream
puts "ECO patch: [llength $added_cells] cells added in place of [llength $removed_fillers] fillers"
puts "ECO patch: [llength $spare_uses] spare pins connected, [llength $routed_nets] nets to route, [llength $tap_nets] taps"
write_def $::env(ECO_DIR)/patched.def
