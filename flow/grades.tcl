# SPEED GRADES AND CONFIGURATIONS
# One RTL is built as two speed grades on the full-size floorplan, and the 1.0625 GHz grade also as a
# compact derivative. GRADE (from the environment) names the configuration: its build folder under build/
# and its sign-off configuration under signoff/. This file holds every setting that differs between them;
# the constraints, the flow settings and the floorplan scripts read it and are otherwise shared. Periods
# are in ps; cfg_clk runs at twice the core period, synchronous with it. floorplan names the outline:
# full (release 1.0's, fixed at RTL freeze) or compact (flow/settings.tcl, section COMPACT FLOORPLAN). The
# compact takes the 1.0625 GHz grade's netlist, clocks, margins and Vt steps. vt_reference_after_extraction
# makes the Vt recovery stage read the mode constraints again after its extraction, so that the port
# budgets' reference registers are chosen on extracted clock arrivals. The 1.2 GHz grade needs it: without
# it the stage read the m_axis_tready paths up to 7 ps better than sign-off, which read -1.2 ps there (run
# record "Release 4.0"). With it the grade's Vt recovery also stops 15 ps short of the setup margin in
# place of 1 ps, as in the trial that left those paths at +11.3 ps by the flow's reading. The other two
# configurations keep release 4.0's first layouts, which sign-off passed, and take it in a later release.
set grade_settings {
  boldo_rsel {
    clk_period 941
    setup_margin 5
    hold_margin 10
    vt_steps {{SL L} {L R}}
    vt_setup_guard 1.0
    vt_hold_guard 1.0
    vt_reference_after_extraction 0
    floorplan full
  }
  boldo_rsel_1200mhz {
    clk_period 833
    setup_margin 5
    hold_margin 10
    vt_steps {{SL L} {L R}}
    vt_setup_guard 15.0
    vt_hold_guard 1.0
    vt_reference_after_extraction 1
    floorplan full
  }
  boldo_rsel_compact {
    clk_period 941
    setup_margin 5
    hold_margin 10
    vt_steps {{SL L} {L R}}
    vt_setup_guard 1.0
    vt_hold_guard 1.0
    vt_reference_after_extraction 0
    floorplan compact
  }
}

if {![info exists ::env(GRADE)] || ![dict exists $grade_settings $::env(GRADE)]} {
  error "GRADE names no speed grade; give one of: [dict keys $grade_settings]"
}
set ::grade $::env(GRADE)
dict for {name value} [dict get $grade_settings $::grade] {
  set ::$name $value
}
set ::cfg_clk_period [expr {2 * $::clk_period}]
