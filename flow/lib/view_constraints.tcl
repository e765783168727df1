# Constraints of a timing model, with the tree built and without port drivers or loads
# write_timing_model counts a driving cell into every arc. A load in place
# while the SDC is read stays in the base delay of every output arc, to which
# the arc's table adds the load again (the counter's sweep_valid read 408.5 ps
# at SS against 394.2 ps flat at 5 fF). Both commands are set aside while the
# SDC is read.
proc cbd_read_view_constraints {sdc} {
  set ::clock_tree_built 1
  foreach command {set_driving_cell set_load} {
    rename ::$command ::${command}_unused
    proc ::$command {args} {}
  }
  read_sdc $sdc
  foreach command {set_driving_cell set_load} {
    rename ::$command ""
    rename ::${command}_unused ::$command
  }
  set_propagated_clock [all_clocks]
}
