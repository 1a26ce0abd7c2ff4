# Lane fill after detailed routing
source [file join [file dirname [info script]] common.tcl]
load_stage $::env(RESULTS)/5_2_route.odb

# Fill
# Every row is filled, taps kept, because the kit's deck wants continuous wells and implants.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage 6_final
