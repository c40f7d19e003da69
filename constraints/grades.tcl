# core_clk figures of the two speed grades, read by every SDC of both levels

# The grade comes from ECHO_GRADE, as a Tcl or an environment variable.
if {[info exists ::ECHO_GRADE]} {
    set grade $::ECHO_GRADE
} elseif {[info exists ::env(ECHO_GRADE)]} {
    set grade $::env(ECHO_GRADE)
} else {
    error "ECHO_GRADE is not set: 115 or 135"
}

# period and setup uncertainty (3%) of core_clk, the partition's port budget on
# each side, and the bound on the FIFO crossings and asynchronous inputs
# The crossing bound is 8.0 ns scaled with the period. It leaves clock latency
# out, and 5% OCV on the 2.3 ns insertion delay at slow takes about 0.11 ns.
if {$grade == 115} {
    set core_period 8.6957
    set core_setup_uncertainty 0.261
    set part_port_budget 4.0
    set crossing_bound 8.0
} elseif {$grade == 135} {
    set core_period 7.4074
    set core_setup_uncertainty 0.2222
    set part_port_budget 3.4
    set crossing_bound 6.8
} else {
    error "ECHO_GRADE is $grade, not 115 or 135"
}
