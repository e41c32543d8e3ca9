set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# window banks, by the parities in their wrapper's name u_bank_x<px>y<py>z<pz>
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  if {![regexp {u_bank_x([01])y([01])z([01])} [$inst getName] -> px py pz]} {
    error "macros: no bank parities in the name [$inst getName]"
  }
  lappend banks [list $inst $px $py $pz]
}
if {[llength $banks] != 8} { error "macros: 8 window banks expected, found [llength $banks]" }

# four columns: the outer ones flush with the core's edges, the middle two back to back
set master [[lindex $banks 0 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set channel [expr {([$core dx] - 4 * $width) / 2}]
if {$channel < 5 * $dbu} { error "macros: gather channels of [expr {double($channel) / $dbu}] um are too narrow" }
set left [$core xMin]
set columns [list $left [expr {$left + $width + $channel}] [expr {$left + 2 * $width + $channel}] \
  [expr {[$core xMax] - $width}]]

# two rows on the south edge, the second whole steps of 2.16 um above the first, where rows
# (0.27 um) and M4 tracks (0.048 um) meet
set row_step [expr {round(2.16 * $dbu)}]
set bottom [$core yMin]
set rows [list $bottom [expr {$bottom + (($height + $row_step - 1) / $row_step) * $row_step}]]

# bank (px, py, pz) goes to gather channel px and row py. Its pins are on its west edge, so the
# bank with pz = 0 stands west of the channel mirrored, and the one with pz = 1 east of it.
foreach bank $banks {
  lassign $bank inst px py pz
  set x [lindex $columns [expr {2 * $px + $pz}]]
  set y [lindex $rows $py]
  set orient [expr {$pz == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts "macros: [$inst getName] at [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $orient"
}

# no overlap after place_macro has put the pins on tracks
set banks [lmap bank $banks {lindex $bank 0}]
foreach a $banks {
  foreach b $banks {
    if {$a eq $b} continue
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    if {[$box_a xMax] > [$box_b xMin] && [$box_b xMax] > [$box_a xMin] &&
        [$box_a yMax] > [$box_b yMin] && [$box_b yMax] > [$box_a yMin]} {
      error "macros: [$a getName] overlaps [$b getName]"
    }
  }
}
