# a copy of the change order's start with one gate of the logic, the first NAND2 found, moved
# one site to the east: the comparison with the start must fail (make change-selftest).
# env: CHANGE_CASE_IN, CHANGE_CASE_OUT
read_db $::env(CHANGE_CASE_IN)
set block [ord::get_db_block]
set moved NULL
foreach inst [$block getInsts] {
  if {[regexp {^NAND2} [[$inst getMaster] getName]]} {
    set moved $inst
    break
  }
}
if {$moved eq "NULL"} { error "moved_cell: no NAND2 gate in the start" }
set site [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + $site}] $y
puts "moved_cell: [$moved getName] moved by [ord::dbu_to_microns $site] um to the east"
write_db $::env(CHANGE_CASE_OUT)
