# Scan flops in place of the top's own plain flops, enabled by scan_en

# SDFH has only QN, like the DFFHQN that synthesis maps to, so the functional polarity
# stays. Each twin keeps its flop's name, since the placement groups and the checks
# against the RTL find registers by name. Masters with different pins cannot be swapped
# in the database, so each flop is rebuilt.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [$master getName]]} {
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    lappend refused "[$inst getName] ([$master getName])"
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}

if {[llength $refused]} {
  error "[llength $refused] flops have no scan twin, such as [lrange $refused 0 4]"
}
utl::info FLW 70 "$swapped flops swapped for SDFH"
