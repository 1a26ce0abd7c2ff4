# Bump feed points of the top's supply mesh, the [power] sources that signoff/dmt_top.toml includes
#   BUMP_DB names a database of the top with its grid, BUMP_PITCH_UM the pitch of the bump array.
#   The output is signoff/dmt_top.bumps.toml as committed.
# The bumps stand in a square array, VDD and VSS taking turns along each row and each column, and
# each pad is centred on the nearest M9 strap of its own net, so that both nets' pads cover as
# many straps. A 16 um pad feeds every strap of its net that lies wholly under it, at two points
# 8 um apart, which is how the pad's via array meets the straps.
read_db $::env(BUMP_DB)
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set pitch $::env(BUMP_PITCH_UM)
set pad 16.0

proc strap_centres {net} {
  global units
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
          [expr {([$box xMax] - [$box xMin]) / double($units)}]]
      }
    }
  }
  return [lsort -real -index 0 -unique $centres]
}

set straps [dict create VDD [strap_centres [$block findNet VDD]] VSS [strap_centres [$block findNet VSS]]]
set die [$block getDieArea]
set width [expr {[$die dx] / double($units)}]
set height [expr {[$die dy] / double($units)}]

set points [dict create VDD {} VSS {}]
set bumps [dict create VDD 0 VSS 0]
set columns [expr {int(($width - $pad) / $pitch) + 1}]
set rows [expr {int(($height - $pad) / $pitch) + 1}]
set x0 [expr {($width - ($columns - 1) * $pitch) / 2}]
set y0 [expr {($height - ($rows - 1) * $pitch) / 2}]
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {$x0 + $column * $pitch}]
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$y0 + $row * $pitch}]
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set nearest ""
    foreach strap [dict get $straps $net] {
      set centre [lindex $strap 0]
      if {$nearest eq "" || abs($centre - $x) < abs($nearest - $x)} {
        set nearest $centre
      }
    }
    set x $nearest
    set fed 0
    foreach strap [dict get $straps $net] {
      lassign $strap centre strap_width
      if {abs($centre - $x) + $strap_width / 2 <= $pad / 2} {
        foreach offset {-4.0 4.0} {
          dict lappend points $net [format {["M9", %.3f, %.3f]} $centre [expr {$y + $offset}]]
        }
        incr fed
      }
    }
    if {$fed == 0} {
      error "bumps: the $net bump at [format {%.1f %.1f} $x $y] lies over no $net strap"
    }
    dict incr bumps $net
  }
}

puts "# written by flow/top/bumps.tcl (make top-bumps) from the grid of $::env(BUMP_DB):\
  [dict get $bumps VDD] VDD and [dict get $bumps VSS] VSS bumps at $pitch um"
puts "\[power\]"
foreach net {VDD VSS} {
  puts "sources.$net = \["
  foreach point [dict get $points $net] {
    puts "  $point,"
  }
  puts "\]"
}
