# Scan chains and the scan_en tree by location, after the first global placement

# One clock a chain: six chains of clk, each a horizontal band with a sixth of the core
# flops, and one chain of hclk over all bus flops. As in the slice, a chain runs west
# along the lower half of its band and back east along the upper half, snaking up and
# down columns of 5 um.
set chains_by_clock {clk {32 33 34 35 36 37} hclk {38}}
set column_width 5.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock port of a pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
        break
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input NULL
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} break
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

set flops {}
set unclocked {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $chains_by_clock $clock]} {
    lappend unclocked [$inst getName]
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getName]]
}
if {[llength $unclocked]} {
  error "[llength $unclocked] scan flops reach neither clk nor hclk, such as [lrange $unclocked 0 3]"
}

proc snake {flops westward column_width} {
  set columns {}
  foreach flop $flops {
    dict lappend columns [expr {int(floor([lindex $flop 1] / $column_width))}] $flop
  }
  set direction [expr {$westward ? "-decreasing" : "-increasing"}]
  set order {}
  set upward 1
  foreach column [lsort -integer $direction [dict keys $columns]] {
    set sorted [lsort -real -index 2 [dict get $columns $column]]
    if {!$upward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set upward [expr {!$upward}]
  }
  return $order
}

# Synchronizers: a first stage is always followed by its own second stage. Its output
# then reaches no other flop, and no chain can end on it, which the crossing check of
# the test modes would reject.
proc second_stage {name} {
  if {![regsub {first_stage} $name {q} second]} {
    return ""
  }
  return $second
}

set chain_orders {}
dict for {clock chains} $chains_by_clock {
  set domain [lsort -real -index 2 [dict get $flops $clock]]
  set by_name {}
  foreach flop $domain {
    dict set by_name [lindex $flop 3] $flop
  }
  set followers {}
  foreach flop $domain {
    set second [second_stage [lindex $flop 3]]
    if {$second eq ""} continue
    if {![dict exists $by_name $second]} {
      error "synchronizer stage [lindex $flop 3] has no second stage $second"
    }
    dict set followers [lindex $flop 3] [dict get $by_name $second]
  }
  set seconds [lmap flop [dict values $followers] {lindex $flop 3}]

  set band_size [expr {int(ceil(double([llength $domain]) / [llength $chains]))}]
  set band_start 0
  foreach chain $chains {
    set band [lrange $domain $band_start [expr {$band_start + $band_size - 1}]]
    incr band_start $band_size
    set half [expr {[llength $band] / 2}]
    set lower [lrange $band 0 [expr {$half - 1}]]
    set upper [lrange $band $half end]
    set order {}
    foreach flop [concat [snake $lower 1 $column_width] [snake $upper 0 $column_width]] {
      if {[lindex $flop 3] in $seconds} continue
      lappend order $flop
      if {[dict exists $followers [lindex $flop 3]]} {
        lappend order [dict get $followers [lindex $flop 3]]
      }
    }
    dict set chain_orders $chain $order
  }
}

# stitching
dict for {chain order} $chain_orders {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties the scan output low; the last flop takes over the port.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port connect $previous
  foreach iterm [$tied getITerms] {
    set tie [$iterm getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
      error "scan_out\[$chain\] shares its net with [$tie getName]"
    }
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $tied
  utl::info FLW 71 "scan chain $chain: [llength $order] flops, last [[lindex $order end 0] getName]"
}

# scan_en tree
# scan_en is held by case analysis in the layout's SDC, so repair builds no proper tree
# for its 11,645 scan enables. It gets its own tree here: a buffer for each run of 32 flops in chain
# order, which lie close together, and buffers over every 12 of those until 8 or fewer
# remain on the port's net. The placement repair later makes each of them the strongest
# buffer and keeps it.
set leaf_size 32
set branch_size 12
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]

proc tree_buffer {block master name loads} {
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $net
  set x 0.0
  set y 0.0
  foreach load $loads {
    $load disconnect
    $load connect $net
    set box [[$load getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  $buffer setLocation [expr {round($x / [llength $loads])}] [expr {round($y / [llength $loads])}]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

set loads {}
dict for {chain order} $chain_orders {
  foreach flop $order {
    lappend loads [[lindex $flop 0] findITerm SE]
  }
}
set size $leaf_size
set level 0
set buffers 0
while {[llength $loads] > 8} {
  set inputs {}
  for {set start 0} {$start < [llength $loads]} {incr start $size} {
    set group [lrange $loads $start [expr {$start + $size - 1}]]
    lappend inputs [tree_buffer $block $buffer_master scan_en_tree_${level}_[llength $inputs] $group]
  }
  incr buffers [llength $inputs]
  set loads $inputs
  set size $branch_size
  incr level
}
foreach load $loads {
  $load disconnect
  $load connect $scan_enable
}
utl::info FLW 72 "scan_en tree: $buffers buffers in $level levels"
