# A clock-path slew limit below the tree's slowest edge at the slow corner, which the clock check must refuse.
set_max_transition -clock_path 50.0 [all_clocks]
