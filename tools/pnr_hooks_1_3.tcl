# Layout steps that only laypnr has, for the release 1.3 stages. They stand apart from pnr_hooks.tcl,
# whose content keys every stage of releases 1.0 to 1.2.

# Hold repair that adds cells only where an end misses the margin. laypnr otherwise pads ends that
# meet it narrowly (RSZ-9495), up to 0.6% of the area, and may move or downsize cells of the start.
proc repair_hold_missed {margin setup_margin} {
  repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -skip_pin_swap -skip_size_down -skip_cell_moves \
    -hold_missed_only -max_buffer_percent 10 -warn_on_max_buffer_count
}
