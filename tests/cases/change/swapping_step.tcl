# a bad scan enable step for the change order's scan session: it swaps the first NAND2 gate of
# the start to another threshold voltage, which the session must refuse (make change-selftest)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![regexp {^(NAND2\w+_ASAP7_75t_)(R|L|SL)$} [[$inst getMaster] getName] -> stem vt]} continue
  set other [[ord::get_db] findMaster ${stem}[expr {$vt eq "R" ? "L" : "R"}]]
  if {$other eq "NULL"} continue
  puts "swapping_step: [$inst getName] from [[$inst getMaster] getName] to [$other getName]"
  $inst swapMaster $other
  return
}
error "swapping_step: no NAND2 gate to swap"
