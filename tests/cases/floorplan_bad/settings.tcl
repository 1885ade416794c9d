# Broken layout settings: signals allowed up to M9

set core_utilization 0.56
set aspect_ratio 1.4
set sram_master fakeram_256x64
set window_sram_pattern {*window*}
set pt_sram_pattern {*pt_lookup*}
set sram_min_channel 8.0
set sram_halo_x 1.08
set sram_halo_y 2.16
set sram_y_step 2.16
set clock_ports {clk s_axi_aclk}
set signal_layers M2-M9
set clock_layers M4-M7
set scan_cell_pattern {^SDFHx[0-9]+_ASAP7_75t_(L|R|SL)$}
set scan_chains_per_clock {clk 15 s_axi_aclk 1}
