# Writes the faulty lane database described in case.txt
#   openroad -no_init -exit make_case.tcl   with CASE_SOURCE and CASE_OUTPUT
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]

# Fourth bank turned to face east
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend banks [$inst getName]
  }
}
set bank [$block findInst [lindex [lsort -dictionary $banks] 3]]
set box [$bank getBBox]
$bank setPlacementStatus PLACED
$bank setOrient MY
$bank setLocation [$box xMin] [$box yMin]
$bank setPlacementStatus FIRM

# tap_valid moved to the north edge
set die [$block getDieArea]
set height [expr {double([$die yMax]) / [$block getDbUnitsPerMicron]}]
place_pin -pin_name tap_valid -layer M5 -location [list 60.012 [expr {$height - 0.096}]] \
  -pin_size {0.024 0.192} -force_to_die_boundary

# First scan flop cut off its chain
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops [$inst getName]
  }
}
[[$block findInst [lindex [lsort -dictionary $flops] 0]] findITerm SI] disconnect

write_db $::env(CASE_OUTPUT)
