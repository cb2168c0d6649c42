# Revision B limits, read after a mode's own constraints

# Uncertainty
set_clock_uncertainty -hold 0.06 [all_clocks]

# Transition limits
# Signal nets tighten from 1.5 ns to 1.0 ns. The clock path limit of the mode's constraints stays in force.
set_max_transition 1.0 [current_design]
