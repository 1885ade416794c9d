# Mode settings

if {$::SIGNOFF_MODE eq "func"} {
    # Functional mode: scan flops load their functional data.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: the reset synchronizers are in the path.
    set_case_analysis 0 [get_ports test_mode]
} else {
    # Scan shift: scan flops load from the chain and clock gates are open.
    set_case_analysis 1 [get_ports scan_en]
    # Scan shift: the reset synchronizers are bypassed.
    set_case_analysis 1 [get_ports test_mode]
}
