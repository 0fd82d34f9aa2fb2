# Speed grades of rate A: clk_a's period in ps, by grade. This is the one place that holds the period.
# The constraints source this file with GRADE set in the environment; scripts/grades.py reads it for
# the grades' design files, the benches' +period_ns and the project's checks. The layout is built at
# the fastest grade and signed off at each.
set grade_periods {
  g1062 941.176
  g1125 888.889
}
# the grade that the layout is built at: the fastest
set layout_grade g1125

if {![info exists ::env(GRADE)] || ![dict exists $grade_periods $::env(GRADE)]} {
  error "GRADE must name a speed grade of constraints/grades.tcl: [dict keys $grade_periods]"
}
set grade $::env(GRADE)
set clk_a_period [dict get $grade_periods $grade]
