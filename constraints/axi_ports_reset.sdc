# Ports on s_axi_aclk, after the reset mend
#
# In func mode s_axi_aresetn reaches only its synchronizer, which is clocked by s_axi_aclk, so
# it takes the AXI input budget and needs no exception towards clk.

set icu_axi_edge [at_mean_arrival s_axi_aclk]
set icu_axi_share [expr {$::SIGNOFF_MODE in {func impl} ? 0.50 : 0.40}]

# AXI4-Lite requests and the AXI reset
set icu_ports [get_ports {
    s_axi_aresetn
    s_axi_awaddr[*] s_axi_awvalid
    s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
    s_axi_bready
    s_axi_araddr[*] s_axi_arvalid
    s_axi_rready
}]
set_input_delay {*}$icu_axi_edge -max [expr {$icu_axi_share * $icu_axi_period}] $icu_ports
set_input_delay {*}$icu_axi_edge -min 0 $icu_ports

# AXI4-Lite responses
set icu_ports [get_ports {
    s_axi_awready s_axi_wready
    s_axi_bresp[*] s_axi_bvalid
    s_axi_arready
    s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid
}]
set_output_delay {*}$icu_axi_edge -max [expr {$icu_axi_share * $icu_axi_period}] $icu_ports
set_output_delay {*}$icu_axi_edge -min 0 $icu_ports
