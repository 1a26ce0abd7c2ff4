# Endpoint slack dump of one stage's database, for runs whose stages wrote none and for sign-off (openroad -no_init -exit)

source [file join [file dirname [file normalize [info script]]] dump_endpoints.tcl]

proc fail {message} {
    puts stderr "stage_endpoints: $message"
    exit 2
}

foreach name {ENDPOINTS_STAGE ENDPOINTS_DB ENDPOINTS_SDC ENDPOINTS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set stage $::env(ENDPOINTS_STAGE)
if {$stage ni {place cts grt route signoff}} {
    fail "unknown stage $stage"
}

# Sign-off takes one corner and its SPEF a session. The layout stages take both corners, as the flow does.
if {$stage eq "signoff"} {
    foreach name {ENDPOINTS_SPEF ENDPOINTS_LIBS} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            fail "$name is not set"
        }
    }
    foreach lib $::env(ENDPOINTS_LIBS) {
        if {![file readable $lib]} {
            fail "cannot read $lib"
        }
        read_liberty $lib
    }
} else {
    define_corners slow fast
    foreach corner {slow fast} {
        set variable [string toupper $corner]_LIB_FILES
        if {![info exists ::env($variable)]} {
            fail "$variable is not set"
        }
        foreach lib $::env($variable) {
            read_liberty -corner $corner $lib
        }
    }
}

foreach path [list $::env(ENDPOINTS_DB) $::env(ENDPOINTS_SDC)] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}
read_db $::env(ENDPOINTS_DB)

# parasitics of the stage
switch $stage {
    place - cts {
        source $::env(SET_RC_TCL)
        estimate_parasitics -placement
    }
    grt - route {
        source $::env(SET_RC_TCL)
        if {![grt::have_routes]} {
            fail "$::env(ENDPOINTS_DB) keeps no global routes"
        }
        estimate_parasitics -global_routing
    }
    signoff {
        if {![file readable $::env(ENDPOINTS_SPEF)]} {
            fail "cannot read $::env(ENDPOINTS_SPEF)"
        }
        read_spef $::env(ENDPOINTS_SPEF)
    }
}

# Clocks are ideal at placement and propagated through the built tree from clock tree synthesis on.
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
read_sdc $::env(ENDPOINTS_SDC)
if {$stage ne "place"} {
    set_propagated_clock [all_clocks]
}

if {[dump_endpoints $::env(ENDPOINTS_OUT) $stage] == 0} {
    fail "no endpoint is timed"
}
exit 0
