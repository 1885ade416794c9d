# Router-only settings and commands for the stages from the clock tree on

# Repairs buffer no net against crosstalk, which no limit asks for and which crowds the array.
# The setting is kept in the database.
proc apply_router_settings {} {
  set_signoff_parts -noise_cures 0
}

# The tree builder spends skew on timing unless it is bounded, and aims its leaves at the slew given.
proc build_clock_trees {max_slew max_skew} {
  clock_tree_synthesis -max_slew $max_slew -max_skew $max_skew
}
