# Writes the lane database described in case.txt
#   openroad -no_init -exit make_case.tcl   with CASE_SOURCE and CASE_OUTPUT
set database [ord::get_db]
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]

set names {}
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_[LR]$} [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
        lappend names [$inst getName]
    }
}

set swapped 0
set index 0
foreach name [lsort $names] {
    incr index
    if {$index % 3 != 0} {
        continue
    }
    set inst [$block findInst $name]
    regsub {_ASAP7_75t_[LR]$} [[$inst getMaster] getName] _ASAP7_75t_SL twin
    set master [$database findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr swapped
    }
}
puts "swapped $swapped of [llength $names] cells to SLVT"
write_db $::env(CASE_OUTPUT)
