#!/usr/bin/env tclsh
# Cell count of a mapped netlist by kind and threshold voltage, held to the specification's SLVT share

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh flow/synth/count_cells.tcl NETLIST TOP"
    exit 2
}
lassign $argv netlist top
source build/tech/tech.tcl

# instances of each module, by master, read line by line
set keywords {module endmodule input output inout wire reg assign supply0 supply1 parameter localparam}
set module ""
set channel [open $netlist r]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+(\\\S+|[^\s(;]+)} $line -> name]} {
        set module $name
        set instances($module) {}
    } elseif {[regexp {^\s*endmodule} $line]} {
        set module ""
    } elseif {$module ne "" && [regexp {^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*\)\s*)?\\?\S+\s*\($} $line -> master]} {
        if {$master ni $keywords} {
            dict incr instances($module) $master
        }
    }
}
close $channel
set modules [array get instances]
if {![dict exists $modules $top]} {
    puts stderr "count_cells: $netlist has no module $top"
    exit 1
}

# leaf masters of the top, through every kept module
proc leaves {module} {
    if {[info exists ::memo($module)]} {
        return $::memo($module)
    }
    set found {}
    dict for {master count} [dict get $::modules $module] {
        if {[dict exists $::modules $master]} {
            dict for {leaf number} [leaves $master] {
                dict incr found $leaf [expr {$count * $number}]
            }
        } else {
            dict incr found $master $count
        }
    }
    set ::memo($module) $found
    return $found
}

set total 0
set groups {buffers 0 ties 0 flops 0 clock_gates 0 logic 0}
set vts {L 0 R 0 SL 0}
set others {}
dict for {master count} [leaves $top] {
    if {![regexp {^(\w+?)_ASAP7_75t_(L|R|SL)$} $master -> base vt]} {
        dict incr others $master $count
        continue
    }
    incr total $count
    dict incr vts $vt $count
    if {[regexp {^(BUF|HB)} $base]} {
        dict incr groups buffers $count
    } elseif {[regexp {^TIE} $base]} {
        dict incr groups ties $count
    } elseif {[regexp {^(DFF|SDF)} $base]} {
        dict incr groups flops $count
        dict incr groups logic $count
    } elseif {[regexp {^ICG} $base]} {
        dict incr groups clock_gates $count
        dict incr groups logic $count
    } else {
        dict incr groups logic $count
    }
}

puts "cells of $top in $netlist"
puts [format "  %-28s %8d" "kit cells" $total]
puts [format "  %-28s %8d" "logic (no buffers or ties)" [dict get $groups logic]]
foreach group {flops clock_gates buffers ties} {
    puts [format "  %-28s %8d" [string map {_ " "} $group] [dict get $groups $group]]
}
foreach {vt name} {L LVT R RVT SL SLVT} {
    set share [expr {$total ? 100.0 * [dict get $vts $vt] / $total : 0.0}]
    puts [format "  %-28s %8d  %5.1f%%" $name [dict get $vts $vt] $share]
}
dict for {master count} $others {
    puts [format "  %-28s %8d" $master $count]
}

set slvt_share [expr {$total ? 100.0 * [dict get $vts SL] / $total : 0.0}]
if {$slvt_share > $::tech(slvt_max_pct)} {
    puts [format "count_cells: FAIL, SLVT is %.1f%% of the cells, over the specification's %d%%" $slvt_share $::tech(slvt_max_pct)]
    exit 1
}
