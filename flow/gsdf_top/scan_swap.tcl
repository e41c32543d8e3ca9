# scan flops in place of the top's flops, with the scan enable joined; the
# chains are stitched by location after global placement
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set count 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  set name [$inst getName]
  set nets [lmap pin {CLK D QN} { [$inst findITerm $pin] getNet }]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach pin {CLK D QN} net $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $scan_enable
  incr count
}
puts "scan flops: $count"
