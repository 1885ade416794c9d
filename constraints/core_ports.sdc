# Ports on clk

set icu_clk_edge [at_mean_arrival clk]
if {$::SIGNOFF_MODE in {func impl}} {
    set icu_segment_share 0.40
    set icu_candidate_share 0.50
    set icu_output_share 0.45
    set icu_control_share 0.50
} else {
    set icu_segment_share 0.40
    set icu_candidate_share 0.40
    set icu_output_share 0.40
    set icu_control_share 0.40
}

# segment bus, west edge
set icu_ports [get_ports {seg_valid seg_sector[*] seg_data[*]}]
set_input_delay {*}$icu_clk_edge -max [expr {$icu_segment_share * $icu_clk_period}] $icu_ports
set_input_delay {*}$icu_clk_edge -min 0 $icu_ports

# outer candidates, north edge
set icu_ports [get_ports {cand_data[*]}]
set_input_delay {*}$icu_clk_edge -max [expr {$icu_candidate_share * $icu_clk_period}] $icu_ports
set_input_delay {*}$icu_clk_edge -min 0 $icu_ports

# combined candidates to the sorter, east edge
set icu_ports [get_ports {out_valid out_sector[*] out_data[*]}]
set_output_delay {*}$icu_clk_edge -max [expr {$icu_output_share * $icu_clk_period}] $icu_ports
set_output_delay {*}$icu_clk_edge -min 0 $icu_ports

# core reset and test controls
set icu_ports [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$icu_clk_edge -max [expr {$icu_control_share * $icu_clk_period}] $icu_ports
set_input_delay {*}$icu_clk_edge -min 0 $icu_ports

set icu_ports [get_ports {scan_out[*]}]
set_output_delay {*}$icu_clk_edge -max [expr {$icu_control_share * $icu_clk_period}] $icu_ports
set_output_delay {*}$icu_clk_edge -min 0 $icu_ports
