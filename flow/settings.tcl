# Layout settings of kerria_icu, by stage

# Design and platform
set design kerria_icu
set platform_dir $::env(PLATFORM_DIR)
set layout_dir $::env(LAYOUT_DIR)
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_master fakeram_256x64
set sram_lef $platform_dir/lef/$sram_master.lef

# Setup corner only: SS, 0.63 V, 100 C
set liberty_files {}
foreach vt {L R SL} {
  foreach group {AO_%sVT_SS_nldm_211120.lib.gz INVBUF_%sVT_SS_nldm_220122.lib.gz OA_%sVT_SS_nldm_211120.lib.gz
                 SIMPLE_%sVT_SS_nldm_211120.lib.gz SEQ_%sVT_SS_nldm_220123.lib} {
    lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
lappend liberty_files $platform_dir/lib/NLDM/$sram_master.lib
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl
# Repairs keep to the flavours that synthesis maps to (LVT and SLVT); RVT serves the taps only.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R}

# Floorplan
set core_utilization 0.56
set aspect_ratio 1.4
# A margin of 8 rows (45 M4 tracks) and a die width in steps of 10 sites keep rows, sites and
# the SRAMs' M4 pins on their tracks.
set core_margin 2.16
set die_step 0.54
set site_name asap7sc7p5t
set window_sram_pattern {*u_window.*}
set pt_sram_pattern {*u_pt.*}
set sram_pair_channel 12.0
set sram_min_channel 8.0
set sram_halo_x 1.08
set sram_halo_y 2.16
# SRAM rows are placed in steps of 8 rows, for the same reason as the margin.
set sram_y_step 2.16
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
set west_pin_layers {M4 M6}
set east_pin_layers {M4 M6}
set north_pin_layers {M5 M7}
set south_pin_layers {M5 M7}
set north_pin_pitch 0.384
set east_pin_pitch 0.288
set south_pin_pitch 0.384
set clock_ports {clk s_axi_aclk}
set reset_ports {rst_n s_axi_aresetn}

# Routing layers: M8 and M9 are kept for the supply mesh
set signal_layers M2-M7
set clock_layers M4-M7

# Scan
set scan_flop_pattern {^DFFHQNx[0-9]+_ASAP7_75t_(L|R|SL)$}
set scan_flop_master SDFHx1_ASAP7_75t_%s
set scan_cell_pattern {^SDFHx[0-9]+_ASAP7_75t_(L|R|SL)$}
set scan_enable_port scan_en
set scan_chains_per_clock {clk 15 s_axi_aclk 1}
set scan_chain_file $layout_dir/scan_chains.txt

# Power grid
set rail_width 0.018
set array_m5 {width 0.12 pitch 5.4 offset 0.3}
set array_m6 {width 0.288 pitch 5.4 offset 0.513}
set sram_m5 {width 0.12 pitch 2.16 offset 0.54}
set sram_m6 {width 0.576 pitch 5.4}
# The M8 offset centres each strap between two M6 straps (see pdn.tcl).
set mesh_m8 {width 1.6 pitch 10.8 offset 1.863}
set mesh_m9 {width 1.6 pitch 10.8 offset 2.7}
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114

# Placement
set place_density 0.62
