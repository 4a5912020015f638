set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regsub {^DFFHQN} [[$inst getMaster] getName] SDFH twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    utl::error FLW 903 "no scan flop $twin_name for $name"
  }

  # the pin sets differ, so the scan flop is a new cell that takes over the
  # nets and then the name. SI stays open until the chains are stitched.
  set scan [odb::dbInst_create $block $twin "${name}_scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$inst findITerm $pin] disconnect
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable

  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

puts "scan: $swapped flops swapped to SDFH"
