# the wires of four operand nets into u_part1 removed: the generator must
# fail, since the timer would see these nets without wire delay
read_db $::env(BUS_EDIT_IN)
set partition [[ord::get_db_block] findInst u_part1]
set removed 0
foreach iterm [$partition getITerms] {
  if {![regexp {^op_tag\[[0-3]\]$} [[$iterm getMTerm] getName]]} continue
  set wire [[$iterm getNet] getWire]
  if {$wire eq "NULL"} continue
  odb::dbWire_destroy $wire
  incr removed
}
if {$removed != 4} { error "$removed of the 4 nets into u_part1/op_tag\[3:0\] have wires" }
write_db $::env(BUS_EDIT_OUT)
