source [file join [file dirname [info script]] .. .. constraints kdm_top.func.sdc]

# Negative case of scripts/flat_timing.tcl: 600 ps more setup uncertainty
# than the specification leaves core_clk paths short of their period.
set_clock_uncertainty -setup 635 [get_clocks core_clk]
