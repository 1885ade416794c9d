# Mode settings

if {$::SIGNOFF_MODE eq "func"} {
    # Functional mode: scan flops load their functional data.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: the reset synchronizers are in the path.
    set_case_analysis 0 [get_ports test_mode]
} elseif {$::SIGNOFF_MODE eq "shift"} {
    # Scan shift: scan flops load from the chain and clock gates are open.
    set_case_analysis 1 [get_ports scan_en]
    # Scan shift: the reset synchronizers are bypassed.
    set_case_analysis 1 [get_ports test_mode]
}
# Layout (impl): scan_en and test_mode stay free, so each scan flop's functional and
# shift paths are both timed and both get hold repair.
