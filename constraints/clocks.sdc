# Clocks

if {$::SIGNOFF_MODE in {func impl}} {
    set icu_clk_period $::PERIOD
    set icu_axi_period [expr {2 * $::PERIOD}]
} else {
    set icu_clk_period 10000
    set icu_axi_period 10000
}

# core clock
create_clock -name clk -period $icu_clk_period \
    -waveform [list 0 [expr {$icu_clk_period / 2.0}]] [get_ports clk]

# AXI clock, half the core rate with rising edges aligned
create_clock -name s_axi_aclk -period $icu_axi_period \
    -waveform [list 0 [expr {$icu_axi_period / 2.0}]] [get_ports s_axi_aclk]

# uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The two clock pins may stand up to 20 ps apart at chip level, so paths between
# the domains carry that skew on top of the common uncertainty.
foreach {launch capture} {clk s_axi_aclk s_axi_aclk clk} {
    set_clock_uncertainty -setup 50 -from $launch -to $capture
    set_clock_uncertainty -hold 28 -from $launch -to $capture
}
