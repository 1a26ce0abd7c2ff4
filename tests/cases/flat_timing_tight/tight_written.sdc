# dmt_top functional mode as the top's views session wrote it (the SDC that flat timing reads),
# with 400 ps more setup uncertainty on clk, a case that flat timing must fail
if {![info exists ::env(FLAT_CASE_WRITTEN_SDC)]} {
    error "tight_written.sdc: FLAT_CASE_WRITTEN_SDC names no written SDC"
}
source $::env(FLAT_CASE_WRITTEN_SDC)
set_clock_uncertainty -setup 430 [get_clocks clk]
