# Automotive grade by corner: derates, uncertainty and transition limits

source build/grade/grade.tcl
set corner_role $::env(SIGNOFF_ROLE)

# On-chip variation
set_timing_derate -early [expr {1 - $grade(ocv)}]
set_timing_derate -late [expr {1 + $grade(ocv)}]

# End of life ages the cells of late paths at the slow corner, on top of OCV: data and clock
# alike, so that a launch clock's ageing is counted along its whole unshared branch; the timer's
# clock reconvergence pessimism removal (on by default) takes it off at the common point.
set ageing [expr {$corner_role eq "slow" ? 1 + $grade(end_of_life) : 1}]
set_timing_derate -late -cell_delay [expr {(1 + $grade(ocv)) * $ageing}]

# The SRAM views exist at the typical corner only, so they take the wider derate at every corner
foreach master $sram_masters {
  set_timing_derate -early -cell_delay [expr {1 - $grade(typical_view)}] [get_lib_cells $master]
  set_timing_derate -late -cell_delay [expr {(1 + $grade(typical_view)) * $ageing}] [get_lib_cells $master]
}

# Uncertainty
set_clock_uncertainty -setup $grade(setup_uncertainty,$corner_role) [all_clocks]
set_clock_uncertainty -hold $grade(hold_uncertainty) [all_clocks]

# Transitions
set_max_transition $grade(max_transition) [current_design]
set_max_transition -clock_path $grade(max_transition,clock) [all_clocks]
