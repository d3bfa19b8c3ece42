# LAYPNR OPTIONS BY STEP
# The tree builder spends skew on timing unless it is bounded.
set hook_args [dict create \
  cts {-max_skew 30}]

# REPAIR PRICE
# Repair may spend more area on speed than by default: at the first full layout this took extracted setup
# from -29 to -24 ps for 1.2 % more cell area.
proc hook_repair {} {
  set_opt_config -area_per_period 10
}

# ROUTED REPAIR
# Repair on extracted wires, routing and extracting again after each round, and undoing rounds that lose.
proc hook_after_route {} {
  repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin \
    -extract_args "-ext_model_file $::platform_dir/rcx_patterns.rules"
}
