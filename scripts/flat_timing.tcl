# Flat timing of dmt_top with its eight lanes, one corner and one mode a session (sta -no_init -exit)

proc fail {message} {
    puts stderr "flat_timing: $message"
    exit 2
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

proc progress {message} {
    puts "flat_timing: [clock format [clock seconds] -format %H:%M:%S] $message"
}

proc readable {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    return $path
}

set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set sdc [readable [setting FLAT_SDC]]
set out [setting FLAT_OUT]
set clocks [setting FLAT_CLOCKS propagated]
# the spread of mean register arrivals between the levels, as for registers on port paths at one level
set skew_limit_ps [setting FLAT_SKEW_LIMIT_PS 30]
set path_count [setting FLAT_PATH_COUNT 20]
file mkdir $out
set tag ${mode}_$corner

# libraries and netlists
# The lane's own Liberty view must stay out, or the top links the abstract instead of the lane netlist.
foreach lib [setting FLAT_LIBS] {
    if {[string match *dmt_lane* [file tail $lib]]} {
        fail "$lib is a timing view of the lane, which flat timing must not read"
    }
    read_liberty [readable $lib]
}
read_verilog [readable [setting LANE_NETLIST]]
read_verilog [readable [setting TOP_NETLIST]]
if {![link_design dmt_top]} {
    fail "dmt_top does not link"
}

set lane_cells {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "dmt_lane"} {
        dict set lane_cells [get_full_name $cell] $cell
    }
}
set lanes [lsort -dictionary [dict keys $lane_cells]]
if {[llength $lanes] != 8} {
    fail "found [llength $lanes] lane instances, not eight"
}

progress "linked, [llength $lanes] lanes"

# parasitics
# The top's SPEF goes first. OpenSTA stitches a lane's port nets to the top's nets only when the top's
# network is already there, and read the other way round a boundary net keeps only its pin loads.
if {![read_spef [readable [setting TOP_SPEF]]]} {
    fail "read_spef of the top failed"
}
set lane_spef [readable [setting LANE_SPEF]]
foreach lane $lanes {
    if {![read_spef -path $lane $lane_spef]} {
        fail "read_spef -path $lane failed"
    }
}

# Every driver across a boundary must see the wire on both sides. Drivers with no parasitics at all are
# the outputs that drive nothing.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "no annotation report"
}
puts "flat_timing: [string map {"\n" " "} [string trim $annotation]]"
if {$partial > 0} {
    fail "$partial drivers are partly annotated, so nets across the lane boundary are not stitched"
}

# constraints
# The SDC measures its port budgets from the mean register arrival, so clocks are propagated before it is read.
if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc $sdc
# The SDC that the top's views session writes names its reference registers outright and does
# not source sign-off's SDC helpers, whose clock arrival measure the figures below use.
if {[setting FLAT_WRITTEN_SDC 0]} {
    source /opt/signoff/sdc.tcl
}
# The lanes' macros have a typical view only and take 10% where the lane's SDC sets it. The top's SDC
# knows no such cell, so flat timing repeats the lane's derate here.
set typical_only [get_lib_cells -quiet {*/fakeregfile_64x64 */fakeram_256x64 */fakeregfile_128x64}]
if {[llength $typical_only] == 0} {
    fail "no macro library is loaded"
}
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}

progress "parasitics and constraints read"

# endpoint slack by level
proc region_of {name} {
    if {[regexp {^(g_lane\[\d+\]\.u_lane)/} $name -> lane]} {
        return $lane
    }
    return top
}

set regions [concat top $lanes]
foreach region $regions {
    set endpoints($region) 0
    foreach check {setup hold} {
        set worst($region,$check) INF
        set failing($region,$check) 0
        set negative($region,$check) 0.0
    }
}
set endpoint_count 0
foreach pin [sta::endpoints] {
    set region [region_of [get_full_name $pin]]
    incr endpoint_count
    incr endpoints($region)
    foreach {check property} {setup slack_max hold slack_min} {
        set slack [get_property $pin $property]
        if {$slack eq "INF" || $slack eq "-INF"} {
            continue
        }
        if {$worst($region,$check) eq "INF" || $slack < $worst($region,$check)} {
            set worst($region,$check) $slack
        }
        if {$slack < 0} {
            incr failing($region,$check)
            set negative($region,$check) [expr {$negative($region,$check) + $slack}]
        }
    }
}
foreach region $regions {
    if {$endpoints($region) == 0} {
        fail "no endpoint of $region is timed (is the lane netlist linked in place of a black box?)"
    }
}

progress "$endpoint_count endpoints timed"

# paths across the lane boundary
# Each endpoint's worst path is binned by the levels it starts and ends in. A -through search over the lane
# pins would also find paths that are not an endpoint's worst, but with propagated clocks it enumerated
# for over half an hour and took 14 GB, so the crossing figures are those of worst paths.
foreach lane $lanes {
    foreach direction {into out_of} {
        foreach check {setup hold} {
            set crossing($lane,$direction,$check) INF
        }
    }
}
# Every endpoint's worst path also counts in one class by where it starts and ends, for the crossing table.
set classes {top_to_top lane_to_same_lane top_to_lane lane_to_top lane_to_other_lane}
foreach class $classes {
    foreach check {setup hold} {
        set class_worst($class,$check) INF
        set class_negative($class,$check) 0.0
        set class_failing($class,$check) 0
        set class_paths($class,$check) 0
    }
}
set crossing_paths 0
set crossing_ends {}
foreach pin [sta::endpoints] {
    set end_region [region_of [get_full_name $pin]]
    set vertex [lindex [$pin vertices] 0]
    foreach {check delay} {setup max hold min} {
        set path [sta::vertex_worst_slack_path $vertex $delay]
        if {$path eq "NULL" || $path eq ""} {
            continue
        }
        set start [$path start_path]
        if {$start eq "NULL" || $start eq ""} {
            continue
        }
        set start_region [region_of [get_full_name [$start pin]]]
        set slack [sta::time_sta_ui [$path slack]]
        if {abs($slack) > 1e20} {
            continue
        }
        if {$start_region eq $end_region} {
            set class [expr {$start_region eq "top" ? "top_to_top" : "lane_to_same_lane"}]
        } elseif {$start_region eq "top"} {
            set class top_to_lane
        } elseif {$end_region eq "top"} {
            set class lane_to_top
        } else {
            set class lane_to_other_lane
        }
        incr class_paths($class,$check)
        if {$class_worst($class,$check) eq "INF" || $slack < $class_worst($class,$check)} {
            set class_worst($class,$check) $slack
        }
        if {$slack < 0} {
            incr class_failing($class,$check)
            set class_negative($class,$check) [expr {$class_negative($class,$check) + $slack}]
        }
        if {$start_region eq $end_region} {
            continue
        }
        incr crossing_paths
        lappend crossing_ends [list $slack $check $pin]
        foreach {region direction} [list $end_region into $start_region out_of] {
            if {$region eq "top"} {
                continue
            }
            if {$crossing($region,$direction,$check) eq "INF" || $slack < $crossing($region,$direction,$check)} {
                set crossing($region,$direction,$check) $slack
            }
        }
    }
}
if {$crossing_paths == 0} {
    fail "no timing path crosses a lane boundary"
}

# worst crossing paths, each reported to its endpoint
set crossing_report $out/crossing_$tag.rpt
file delete $crossing_report
foreach check {setup hold} {
    set reported 0
    foreach entry [lsort -real -index 0 $crossing_ends] {
        lassign $entry slack entry_check pin
        if {$entry_check ne $check} {
            continue
        }
        report_checks -to $pin -path_delay [dict get {setup max hold min} $check] -fields {net fanout capacitance slew} \
            -digits 1 >> $crossing_report
        if {[incr reported] >= $path_count} {
            break
        }
    }
}

progress "$crossing_paths paths across the lane boundary"

# clock arrival at the registers of each level
# Latencies come from the same measure that places the port budgets. Registers inside macros count
# with their own level.
set arrivals_by_region {}
if {$clocks eq "propagated"} {
    set latencies [::clock_arrival::latencies]
    if {![dict exists $latencies clk]} {
        fail "clk reaches no register"
    }
    dict for {pin corners} [dict get $latencies clk] {
        set region [region_of [get_full_name $pin]]
        dict for {scene seconds} $corners {
            dict lappend arrivals_by_region $region [expr {$seconds * 1e12}]
        }
    }
    foreach region $regions {
        if {![dict exists $arrivals_by_region $region]} {
            fail "clk reaches no register of $region"
        }
    }
}

# figures
set figures [open $out/flat_$tag.txt w]
proc figure {channel key value} {
    puts $channel "$key $value"
    puts "figure: $key $value"
}
proc ps {value} {
    if {$value eq "INF"} {
        return INF
    }
    return [format %.1f $value]
}

set missed {}
figure $figures mode $mode
figure $figures corner $corner
figure $figures endpoints $endpoint_count
foreach check {setup hold} {
    set wns INF
    set tns 0.0
    foreach region $regions {
        if {$worst($region,$check) ne "INF" && ($wns eq "INF" || $worst($region,$check) < $wns)} {
            set wns $worst($region,$check)
        }
        set tns [expr {$tns + $negative($region,$check)}]
    }
    figure $figures ${check}_wns_ps [ps $wns]
    figure $figures ${check}_tns_ps [ps $tns]
    if {$wns ne "INF" && $wns < 0} {
        lappend missed "$check WNS [ps $wns] ps"
    }
    foreach region $regions {
        figure $figures ${check}_wns_ps/$region [ps $worst($region,$check)]
        figure $figures ${check}_failing/$region $failing($region,$check)
    }
    foreach lane $lanes {
        foreach direction {into out_of} {
            figure $figures ${check}_crossing_${direction}_ps/$lane [ps $crossing($lane,$direction,$check)]
        }
    }
    foreach class $classes {
        figure $figures ${check}_class_wns_ps/$class [ps $class_worst($class,$check)]
        figure $figures ${check}_class_tns_ps/$class [ps $class_negative($class,$check)]
        figure $figures ${check}_class_failing/$class $class_failing($class,$check)
        figure $figures ${check}_class_endpoints/$class $class_paths($class,$check)
    }
}

if {$clocks eq "propagated"} {
    set top_arrivals [dict get $arrivals_by_region top]
    set top_mean [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]
    set everything {}
    foreach region $regions {
        set times [dict get $arrivals_by_region $region]
        lappend everything {*}$times
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        figure $figures clock_registers/$region [llength $times]
        figure $figures clock_insertion_mean_ps/$region [ps $mean]
        figure $figures clock_insertion_least_ps/$region [ps [tcl::mathfunc::min {*}$times]]
        figure $figures clock_insertion_most_ps/$region [ps [tcl::mathfunc::max {*}$times]]
        if {$region ne "top"} {
            set offset [expr {$mean - $top_mean}]
            figure $figures clock_offset_from_top_ps/$region [ps $offset]
            if {abs($offset) > $skew_limit_ps} {
                lappend missed "$region registers clocked [ps $offset] ps from the top's (limit $skew_limit_ps)"
            }
        }
    }
    figure $figures clock_skew_all_registers_ps \
        [ps [expr {[tcl::mathfunc::max {*}$everything] - [tcl::mathfunc::min {*}$everything]}]]
}

# each level's own figures, where a file of them is given (lines: level mode corner check slack_ps)
if {[info exists ::env(LEVEL_FIGURES)] && $::env(LEVEL_FIGURES) ne ""} {
    set channel [open [readable $::env(LEVEL_FIGURES)]]
    set compared 0
    while {[gets $channel line] >= 0} {
        if {[string trim $line] eq "" || [string match #* $line]} {
            continue
        }
        if {[llength $line] != 5 || ![string is double -strict [lindex $line 4]]} {
            fail "unreadable line in $::env(LEVEL_FIGURES): $line"
        }
        lassign $line level level_mode level_corner check slack
        if {$level_mode ne $mode || $level_corner ne $corner} {
            continue
        }
        if {$level eq "dmt_top"} {
            set flat $worst(top,$check)
        } else {
            set flat INF
            foreach lane $lanes {
                if {$flat eq "INF" || ($worst($lane,$check) ne "INF" && $worst($lane,$check) < $flat)} {
                    set flat $worst($lane,$check)
                }
            }
        }
        figure $figures ${check}_own_ps/$level [ps $slack]
        if {$flat ne "INF"} {
            figure $figures ${check}_flat_minus_own_ps/$level [ps [expr {$flat - $slack}]]
        }
        incr compared
    }
    close $channel
    if {$compared == 0} {
        fail "$::env(LEVEL_FIGURES) has no figure for mode $mode at corner $corner"
    }
}
close $figures

if {[llength $missed]} {
    foreach item $missed {
        puts "FAIL $tag: $item"
    }
    exit 1
}
puts "PASS $tag: flat timing met"
exit 0
