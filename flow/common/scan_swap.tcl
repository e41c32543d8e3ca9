set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} { error "scan_swap: no port scan_en" }
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  $enable_port connect $enable
}

# each DFFHQN becomes the SDFH of its drive and Vt, with SE on scan_en; SI stays open until
# scan_stitch.tcl links the chains after global placement
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      error "scan_swap: [$inst getName] is a $master_name, which has no scan twin"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} { error "scan_swap: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]" }

  # the cells differ in pins, so swapMaster refuses them: the flop is rebuilt under its name
  set name [$inst getName]
  set links {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend links [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $links { [$flop findITerm $pin] connect $net }
  [$flop findITerm SE] connect $enable
  incr swapped
}
if {!$swapped} { error "scan_swap: no flop to swap" }
puts "scan_swap: $swapped flops swapped to SDFH"
