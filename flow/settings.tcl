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

# Liberty by corner: SS (0.63 V, 100 C) for setup, SS and FF for hold, TT for the views
# and the clock slew. The SRAM has a typical view only, which every corner takes.
set liberty_by_corner {}
foreach {corner tag flavours} {ss SS {L R SL} ff FF {L R SL} tt TT {L R SL}} {
  set files {}
  foreach vt $flavours {
    foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
                   SIMPLE_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib} {
      lappend files $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  lappend files $platform_dir/lib/NLDM/$sram_master.lib
  dict set liberty_by_corner $corner $files
}
# Floorplan to placement time the setup corner alone
set liberty_files [dict get $liberty_by_corner ss]
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl
# Repairs keep to the flavours that synthesis maps to (LVT and SLVT); RVT serves the taps only.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R}

# Floorplan
set core_utilization 0.56
set aspect_ratio 1.4
# Outline fixed at RTL freeze: the die that 56% starting utilization gave for the first
# 5-lane netlist, 145.260 x 203.364 um (29,540.7 um2). It is never grown.
set frozen_die {145.260 203.364}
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
set mesh_stack_rows 4
set v8_cut_pitch 0.114

# Placement
set place_density 0.62

# Clock tree and repair
set timing_corners {ss ff}
set clock_gate_pattern ICG*
# Clock wires are estimated as on M5, 19 ohm/um, where the trunks go.
set clock_wire_layer M5
# Leaves aim at 60 ps at SS, which leaves room under sign-off's limit at TT.
set clock_max_slew 60
set clock_max_skew 40
set sram_clock_pin clk
set sram_clock_buffer BUFx6f_ASAP7_75t_L
set sram_clock_window 10
# s_axi_aclk gets delay buffers at its root up to the mean arrival of clk.
set balanced_clock s_axi_aclk
set reference_clock clk
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_balance_limit 12
# Hold is repaired 10 ps past zero at both corners, for what routing and extraction shift.
set hold_margin 10
# SRAM inputs need 50 ps of hold at every corner, and extraction moves them most, so repair
# gives them 10 ps more than the constraints' 8 ps of hold uncertainty.
set sram_hold_uncertainty 18

# Clock targets, held by the clock check at every corner. Sign-off's window for port
# registers on ASAP7 is 5% of the period or 30 ps, and its clock-pin slew limit 60 ps at TT.
set clock_insertion_limit 250
set port_window 30
set clock_slew_limit 60
set clock_balance_tolerance 12
# Test ports are constant in functional mode, so their registers are not held to the window.
set test_ports {scan_en test_mode scan_in* scan_out*}

# Global and detailed routing
# Tracks kept in reserve for detailed routing, by layer. M2 and M4 keep less, since their
# crowded gcells lie at the SRAM pins, and M6 least, as the router already counts its straps.
set global_route_adjustments {M2 0.20 M3 0.25 M4 0.20 M5 0.25 M6 0.10 M7 0.25}
# Detailed routing starts only with setup missed by at most this share of the period, and
# the demand over the adjusted capacity held to a few tracks.
set route_wns_share 0.03
set route_overflow_limit 20
# The router's result depends on its thread count, so the count is fixed.
set route_thread_count 8

# Finish
# Plain fillers of every flavour, since a gap takes the implant of its neighbours. Decap
# cells placed after routing can break spacing to the wires.
set filler_cells {}
foreach flavour {L R SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set rcx_rules $platform_dir/rcx_patterns.rules
# Held by the cell check: the specification's SLVT cap, and a final utilization that
# leaves room for the timing ECO rounds on the routed database.
set slvt_share_limit 0.35
set final_utilization_limit 0.65
