# llc_slice constraints with a hold uncertainty longer than any clock cycle, which flat timing must fail
source flow/top/llc_slice.sdc
set_clock_uncertainty -hold 2000 [all_clocks]
