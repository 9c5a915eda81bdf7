# Scan chains by location, after the first global placement

# Four chains, one a horizontal band of the slice with a quarter of the flops.
# A chain leaves the east edge along the lower half of its band, turns at the
# west end and comes back along the upper half, so both of its pins can sit on
# the east edge. Inside a half it snakes up and down columns of 5 um.
set chain_count 4
set column_width 5.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
if {![llength $flops]} {
  error "no scan flops to stitch"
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

set flops [lsort -real -index 2 $flops]
set band_size [expr {int(ceil(double([llength $flops]) / $chain_count))}]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set band [lrange $flops [expr {$chain * $band_size}] [expr {($chain + 1) * $band_size - 1}]]
  set half [expr {[llength $band] / 2}]
  set lower [lrange $band 0 [expr {$half - 1}]]
  set upper [lrange $band $half end]
  set order [concat [snake $lower 1 $column_width] [snake $upper 0 $column_width]]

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
  puts "Scan chain $chain: [llength $order] flops"
}
