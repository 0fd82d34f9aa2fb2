# Scan flops replace the plain flops before placement. Each keeps its instance name and connections,
# and its scan enable goes to scan_en; scan inputs stay open until the chains are stitched. Clock gates
# get scan_en on their test enable, which synthesis ties low.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

proc excluded {name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]

  if {[string match ICG* $master_name]} {
    set enable [$inst findITerm SE]
    $enable disconnect
    $enable connect $scan_enable
    continue
  }

  if {![dict exists $scan_twins $master_name]} continue
  set name [$inst getName]
  if {[excluded $name]} {
    incr kept
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops, $kept left out of the chains"

# the tie cells that only held the clock gates' test enables low
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[lindex [$inst getITerms] 0] getNet]
  if {$net ne "NULL" && [$net getITermCount] == 1 && [$net getBTermCount] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
