# Timing survey of a routed database at PERIOD, under the SRAM corner model: failing endpoints by
# class, histogram, worst paths, and the SRAM clock pins against the registers on their paths

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend.tcl
source [file dirname [info script]]/eco_common.tcl
source [file dirname [info script]]/sram_clock.tcl
set round_in $env(ECO_IN)
set reports $layout_dir/reports
file mkdir $reports

open_eco_database $round_in/final.odb
read_sram_model
time_on_extracted_wires $reports/survey.spef

# Class of a path from its ends. SRAM and port paths come first, since they rest on the
# SRAM's typical-only model or on a port budget.
proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set names {}
  foreach pin [list $start $end] {
    if {[get_property $pin is_port]} {
      lappend names [list port [get_full_name $pin]]
    } else {
      set cell [get_cells -of_objects $pin]
      lappend names [list [get_property $cell ref_name] [get_full_name $pin]]
    }
  }
  lassign $names from to
  lassign $from from_kind from_name
  lassign $to to_kind to_name
  if {$from_kind eq $::sram_master} {
    return "SRAM launch"
  }
  if {$to_kind eq $::sram_master} {
    return "SRAM capture"
  }
  if {$from_kind eq "port" || $to_kind eq "port"} {
    set port [expr {$from_kind eq "port" ? $from_name : $to_name}]
    if {[string match s_axi_* $port]} {
      return "AXI port"
    }
    return [expr {$from_kind eq "port" ? "input port" : "output port"}]
  }
  if {[string match *u_control.* $to_name] || [string match *u_control.* $from_name]} {
    return "AXI and control"
  }
  if {[string match {g_lane\[*\].g_cell\[*} $to_name]} {
    return "match array"
  }
  if {[string match {g_lane\[*\].u_select.*} $to_name]} {
    return "selection tree"
  }
  if {[string match u_arbiter.* $to_name]} {
    return "arbitration"
  }
  if {[string match {g_lane\[*\].u_window.*} $to_name]} {
    return "window lookup"
  }
  if {[string match {g_lane\[*\].u_pt.*} $to_name]} {
    return "pT lookup"
  }
  regexp {^([^.\[$]+)} $to_name -> head
  return "other ($head)"
}

proc count_classes {paths} {
  set counts {}
  foreach path $paths {
    dict incr counts [path_class $path]
  }
  return $counts
}

set setup_paths [find_timing_paths -path_delay max -corner ss -slack_max 0 \
  -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
set hold_paths [find_timing_paths -path_delay min -corner ff -slack_max $hold_margin \
  -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
set near_paths [find_timing_paths -path_delay max -corner ss -slack_max 100 \
  -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]

set out [open $reports/survey_classes.txt w]
puts $out "period $PERIOD ps, flow's extraction of the routed wires"
puts $out "setup endpoints under 0 ps at SS, by class: [llength $setup_paths]"
dict for {class count} [count_classes $setup_paths] {
  puts $out [format "  %-18s %6d" $class $count]
}
puts $out "hold endpoints under $hold_margin ps at FF, by class: [llength $hold_paths]"
dict for {class count} [count_classes $hold_paths] {
  puts $out [format "  %-18s %6d" $class $count]
}
set worst {}
foreach path $near_paths {
  set class [path_class $path]
  if {![dict exists $worst $class]} {
    dict set worst $class [get_property $path slack]
  }
}
puts $out "worst setup slack at SS by class, of the endpoints under 100 ps:"
dict for {class slack} $worst {
  puts $out [format "  %-18s %7.1f ps" $class $slack]
}
close $out

set bins {}
foreach path $near_paths {
  set slack [get_property $path slack]
  dict incr bins [expr {int(floor($slack / 10.0)) * 10}]
}
set out [open $reports/survey_histogram.txt w]
puts $out "setup slack at SS, endpoints per 10 ps bin, period $PERIOD ps"
foreach low [lsort -integer [dict keys $bins]] {
  if {$low >= 60} {
    continue
  }
  puts $out [format "  %5d to %5d ps %6d" $low [expr {$low + 10}] [dict get $bins $low]]
}
close $out

set out [open $reports/survey_endpoints.txt w]
foreach path $setup_paths {
  puts $out [format "%7.1f  %-16s %s <- %s" [get_property $path slack] [path_class $path] \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}
close $out

# One endpoint at a time, since report_checks would list the path groups in turn
file delete $reports/survey_worst.rpt
foreach path [lrange $near_paths 0 11] {
  report_checks -path_delay max -corner ss -to [get_property $path endpoint] \
    -fields {slew capacitance fanout} -digits 1 >> $reports/survey_worst.rpt
}

write_sram_clock_report $reports/survey_sram_clock.txt

set out [open $reports/survey_summary.txt w]
foreach {name value} [concat [list period_ps $PERIOD] [timing_figures] \
    [list setup_failing [llength $setup_paths] hold_ff_under_margin [llength $hold_paths]]] {
  puts $out "$name $value"
}
close $out
puts "survey: [llength $setup_paths] setup endpoints under zero at SS, [llength $hold_paths] hold under $hold_margin ps at FF"
