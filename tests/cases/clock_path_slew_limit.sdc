# A clock-path slew limit, which the slew measurement must then cover.
set_max_transition 0.5 -clock_path [all_clocks]
