# Lane macro placement, halos and channel blockages
source [file join [file dirname [info script]] common.tcl]
load_stage $::env(RESULTS)/2_1_floorplan.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_west [um [$core xMin]]
set core_south [um [$core yMin]]
set core_east [um [$core xMax]]
set core_north [um [$core yMax]]

# Edge of a master that holds its signal pins
proc pin_edge {master} {
  set left 0
  set right 0
  set width [$master getWidth]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    if {[$box xMin] == 0} {
      incr left
    } elseif {[$box xMax] == $width} {
      incr right
    }
  }
  if {$left > 0 && $right == 0} {
    return west
  }
  if {$right > 0 && $left == 0} {
    return east
  }
  error "macros: [$master getName] has its pins on more than one vertical edge"
}

# Orientation that turns a macro's pins to the west
proc pins_west {inst} {
  return [expr {[pin_edge [$inst getMaster]] eq "west" ? "R0" : "MY"}]
}

proc place_on_grid {inst x y} {
  set x [snap_down $x 0.432]
  set y [snap_down $y 2.16]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [pins_west $inst]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %s (%s) at %.3f %.3f, %s" [$inst getName] [[$inst getMaster] getName] \
    [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
}

proc expect_count {instances count master_name} {
  if {[llength $instances] != $count} {
    error "macros: expected $count of $master_name, found [llength $instances]"
  }
}

set banks [instances_of fakeregfile_64x64]
set tone_map [instances_of fakeram_256x64]
set taps [instances_of fakeregfile_128x64]
expect_count $banks 8 fakeregfile_64x64
expect_count $tone_map 1 fakeram_256x64
expect_count $taps 1 fakeregfile_128x64

# Bank row
# The banks share the back (north) edge in eight equal slots. Each bank stands at the east end
# of its slot, so the rest of the slot is the channel that its west-facing pins open onto.
set slot [expr {($core_east - $core_west) / 8}]
set index 0
foreach bank $banks {
  set bank_width [um [[$bank getMaster] getWidth]]
  set bank_height [um [[$bank getMaster] getHeight]]
  place_on_grid $bank [expr {$core_west + ($index + 1) * $slot - $bank_width}] \
    [expr {$core_north - $bank_height}]
  incr index
}

# Tone map and taps
# Both stand beside the bin unit near the pin edge, at the east end under the tap bus pins.
# A band of rows stays between them and the pin edge for the port registers. The taps macro
# is flush with the east edge and the tone map stands a channel's width to its west.
set pin_band 10.8
set tap_channel 6.48
set tap_master [[lindex $taps 0] getMaster]
set tone_master [[lindex $tone_map 0] getMaster]
set tap_x [expr {$core_east - [um [$tap_master getWidth]]}]
set tone_x [expr {$tap_x - $tap_channel - [um [$tone_master getWidth]]}]
place_on_grid [lindex $taps 0] $tap_x [expr {$core_south + $pin_band}]
place_on_grid [lindex $tone_map 0] $tone_x [expr {$core_south + $pin_band}]

# Halos
# Rows are cut 1.08 um (four rows, twenty sites) around every macro, which keeps cells off the
# pin faces and leaves room for the macro grid's vias.
set halo 1.08
foreach inst [concat $banks $tone_map $taps] {
  odb::dbBox_create $inst [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# Channel blockages
# Each bank's 210 pins leave through the channel to its west. A partial blockage keeps the placer
# at half density there, so the read registers can sit at the pins and the wires still get through.
foreach bank $banks {
  set box [$bank getBBox]
  set east [expr {[um [$box xMin]] - $halo}]
  set west [expr {$east - ($slot - [um [$box getDX]]) + 2 * $halo}]
  if {$west < $core_west} {
    set west $core_west
  }
  create_blockage -region [list $west [um [$box yMin]] $east [um [$box yMax]]] -max_density 50
}
set box [[lindex $taps 0] getBBox]
create_blockage -region [list [expr {[um [$box xMin]] - $tap_channel + $halo}] [um [$box yMin]] \
  [expr {[um [$box xMin]] - $halo}] [um [$box yMax]]] -max_density 50

save_stage 2_2_macros
