# gatesyn script: flat synthesis of one level at the slow corner
#   gatesyn --run-record R tools/synth.tcl top T lanes N period PS threads N out DIR sdc FILE rtl {FILES}

set settings [dict create {*}$argv]
foreach key {top lanes period threads out sdc rtl} {
    if {![dict exists $settings $key]} { error "synth.tcl: missing setting '$key'" }
}
set top [dict get $settings top]
set out [dict get $settings out]
file mkdir $out

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count [dict get $settings threads]

# Libraries at SS. LVT comes first and sets the units (ps, fF); SLVT is taken where
# time is short, and the SRAM's Liberty (ns, pF) comes last.
foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        set files [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
        if {[llength $files] != 1} { error "synth.tcl: expected one $group $vt SS library, found: $files" }
        read_liberty [lindex $files 0]
    }
}
read_liberty $lib_dir/fakeram_256x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# Paths between registers get 5% on top of the constraints' derate, as room for what
# placement and routing lose against the estimate.
set_layout_estimate -figures {derate 0.05}

# Cells barred as in the platform, plus DFFHQx4, which has no scan twin. The design's
# own ICGx1 instances stay, since instantiated cells are kept whatever this list says.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

set_tie_cells -per_port

# Registers stay by name and polarity, so the register-level checks can pair them
# with the RTL's. Constant and duplicate registers are kept too, for a few percent
# more cells.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_reset_inputs {rst_n s_axi_aresetn}
read_rtl -top $top -parameter LANES=[dict get $settings lanes] {*}[dict get $settings rtl]

# A gate whose enable is constant would be removed without this.
set_dont_touch [get_cells -hierarchical -quiet *u_icg]

set PERIOD [dict get $settings period]
set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff [dict get $settings sdc]

synthesize -effort high -stages $out/stages

report_results > $out/results.rpt
report_self_check > $out/self_check.rpt
report_cell_usage > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 -group_path_count 5 > $out/timing.rpt
report_check_types -violators > $out/electrical.rpt

# Figures for the floorplan: macros apart, flops by their cell names
set cell_count 0
set cell_area 0.0
set flop_count 0
set flop_area 0.0
set slvt_count 0
set macro_count 0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    if {[get_property $cell is_macro]} {
        incr macro_count
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(DFF|SDF)} $master]} {
        incr flop_count
        set flop_area [expr {$flop_area + $area}]
    }
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt_count }
}
set figures [open $out/figures.txt w]
puts $figures "lanes [dict get $settings lanes]"
puts $figures "period_ps [dict get $settings period]"
puts $figures "stdcell_count $cell_count"
puts $figures [format "stdcell_area_um2 %.3f" $cell_area]
puts $figures "flop_count $flop_count"
puts $figures [format "flop_area_um2 %.3f" $flop_area]
puts $figures "macro_count $macro_count"
puts $figures [format "macro_area_um2 %.3f" $macro_area]
puts $figures [format "slvt_share_pct %.2f" [expr {100.0 * $slvt_count / max(1, $cell_count)}]]
puts $figures [format "netlist_slack_ps %.1f" [worst_slack -max]]

# The latest path by the layout estimate that synthesis aimed at
set report [open $out/estimate.rpt]
set estimate [read $report]
close $report
set latest {}
foreach {-> from to slack} [regexp -all -inline -line {^Path from (\S+) to (\S+): .*slack (\S+)$} $estimate] {
    if {$latest eq "" || $slack < [lindex $latest 2]} { set latest [list $from $to $slack] }
}
if {$latest ne ""} {
    lassign $latest from to slack
    puts $figures "estimate_slack_ps $slack"
    puts $figures "estimate_path_from $from"
    puts $figures "estimate_path_to $to"
}
close $figures

write_netlist $out/$top.v
