
# Clock-path slew limit below what the routed lane reaches
set_max_transition -clock_path 40 [all_clocks]
