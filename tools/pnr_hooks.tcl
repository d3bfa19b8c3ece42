# LAYPNR OPTIONS BY STEP
# The tree builder spends skew on timing unless it is bounded.
set hook_args [dict create \
  cts {-max_skew 30}]

# REPAIR PRICE
# Repair may spend more area on speed than by default where the flow settings' repair_spends_area is 1: at the
# first full layout this took extracted setup from -29 to -24 ps for 1.2 % more cell area. With 0 (the
# compact) repair keeps laypnr's default price of area.
proc hook_repair {} {
  if {$::repair_spends_area} {
    set_opt_config -area_per_period 10
  }
}

# ECO ROUNDS
# A round of the ECO stage is kept only if it gains: the router's trials take a round back with its wiring
# and parasitics.
proc hook_eco_round_begin {} {
  begin_trial
}

proc hook_eco_round_keep {} {
  end_trial -keep
}

proc hook_eco_round_undo {} {
  end_trial -undo
}

# ECO REPAIR
# Hold repair in the ECO pads only the ends that miss the margin: padding all near ends took 1,542 buffers
# on a routed layout whose six ends missed by under 2 ps.
dict set hook_args eco_hold {-hold_missed_only}

