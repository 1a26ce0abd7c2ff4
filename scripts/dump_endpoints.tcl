# Stage margins and per-endpoint slack dumps, sourced by the layout stages and the sign-off checks

set ::stage_margins_file [file join [file dirname [file normalize [info script]]] stage_margins.txt]

# Setup or hold margin of a stage in ps, from the margin table. A stage that judges no hold gives 0.
proc stage_margin {stage kind} {
    set channel [open $::stage_margins_file]
    set lines [split [read $channel] "\n"]
    close $channel
    set column [dict get {setup 1 hold 2} $kind]
    foreach line $lines {
        if {[string match #* $line] || [llength $line] < 3} {
            continue
        }
        if {[lindex $line 0] eq $stage} {
            set value [lindex $line $column]
            if {$value eq "-"} {
                return 0
            }
            return $value
        }
    }
    error "stage_margin: $stage is not in $::stage_margins_file"
}

# Writes the worst setup and hold slack of every timing endpoint over the corners loaded in the session,
# one endpoint a line, in ps. An endpoint that no check reaches gets INF.
proc dump_endpoints {path stage} {
    set scenes [get_scenes]
    file mkdir [file dirname $path]
    set channel [open $path w]
    puts $channel "# endpoint slack in ps, stage $stage, corners [join $scenes { }]"
    puts $channel "endpoint setup hold"
    set count 0
    foreach pin [sta::endpoints] {
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        foreach name {setup hold} {
            set value [set $name]
            if {[string is double -strict $value] && abs($value) < 1e20} {
                set $name [format %.2f $value]
            } else {
                set $name INF
            }
        }
        puts $channel "[get_full_name $pin] $setup $hold"
        incr count
    }
    close $channel
    puts "dump_endpoints: $count endpoints of stage $stage in $path"
    return $count
}
