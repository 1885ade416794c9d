# Hand-off views of the final layout, one session each: a mode's SDC (VIEW func, with the
# LEF abstract, or shift), or a corner's SPEF and Liberty model (VIEW ss, tt or ff)

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend.tcl
set_thread_count $thread_count
set view $env(VIEW)
set views_dir $env(VIEWS_DIR)
file mkdir $views_dir

# One corner a session: with several loaded, a fast model takes the slow clock-to-output.
set corner [expr {$view in {func shift} ? "ss" : $view}]
read_corner_libraries [list $corner]
read_db $layout_dir/final.odb
source $rc_script

if {$view in {func shift}} {
  # Port budgets count from the tree's mean arrival on the extracted wires.
  file mkdir $layout_dir/views
  time_on_extracted_wires $layout_dir/views/${design}_$view.spef
  set clock_tree_built 1
  set PERIOD $env(PERIOD)
  set SIGNOFF_MODE $view
  read_sdc $env(SDC_FILE)
  write_sdc -digits 3 $views_dir/${design}_$view.sdc
  if {$view eq "func"} {
    write_abstract_lef $views_dir/$design.lef
  }
} else {
  time_on_extracted_wires $views_dir/${design}_$corner.spef

  # The constraints without set_driving_cell, which write_timing_model would count into
  # every arc
  read_sdc $env(VIEW_SDC)
  write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
}
