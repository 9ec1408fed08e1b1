# ASAP7 has one set of extraction rules, read at every corner
proc extract_wires {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
}

# The SDC picks each port's reference register (at_mean_arrival) as it is
# read, so the wires go in ahead of it, as sign-off reads them; with the SDC
# first, 689 endpoints of the top came out up to 31 ps from sign-off's slack.
# They are read again after the SDC for the loads that it sets.
proc read_extracted {spef sdc corners} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  read_constraints $sdc
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
