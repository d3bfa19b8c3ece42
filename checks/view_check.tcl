set with_slvt 1
source [file join [file dirname [info script]] .. flow common.tcl]

# One corner a session, setup at the slow corner and hold at the fast one
set side $::env(VIEW_SIDE)
set corner $::env(CORNER)
set final_dir $::env(FINAL_DIR)
set check [dict get {slow setup fast hold} $corner]

# DESIGN
read_lefs
if {$side eq "view"} {
  read_lef $final_dir/boldo_rsel.lef
}
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
if {$side eq "view"} {
  read_liberty $final_dir/boldo_rsel_$corner.lib
  read_verilog [file join [file dirname [info script]] view_wrapper.v]
  link_design view_wrapper
  set block_cell [get_cells u_block]
  if {[get_property [get_property $block_cell liberty_cell] name] ne "boldo_rsel"} {
    error "u_block is not linked to the Liberty view of boldo_rsel"
  }
} else {
  read_db $::env(CHECK_DB)
  set block [ord::get_db_block]
}

# CONSTRAINTS
# The budgets are read without ::clock_tree_built in both sessions, so that they count from the clock at
# the block's pin. The wrapper has no registers of its own to take a mean arrival from, and the flat block
# is set to the same reference. Both then time propagated clocks.
# The views are written without the boundary's driving cells, which a parent replaces with its own, so
# both sides are read without them too.
rename set_driving_cell boundary_set_driving_cell
proc set_driving_cell {args} {}
with_output_to_variable sdc_messages { read_sdc $::env(VIEWS_SDC) }
rename set_driving_cell {}
rename boundary_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
if {$side eq "flat"} {
  read_spef $final_dir/boldo_rsel.spef
}

# PORT SLACK
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set property [dict get {setup slack_max hold slack_min} $check]
set table [open $::env(VIEW_TABLE) w]
puts $table "side $side $corner $check"
foreach line [split [string trim $sdc_messages] "\n"] {
  if {$line ne ""} {
    puts $table "sdc $line"
  }
}
set count 0
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
  if {$port in $clock_ports} {
    puts $table "clock $port"
    continue
  }
  if {$side eq "flat" && [[$block findBTerm $port] getSigType] in {POWER GROUND}} {
    puts $table "supply $port"
    continue
  }
  set slack [get_property [get_ports $port] $property]
  if {$slack eq "INF" || $slack eq "-INF" || $slack eq ""} {
    set slack none
  }
  puts $table "port $port $slack"
  incr count
}

# BUDGET REFERENCE
# Once the tree is built, the budgets count from one register's clock arrival near the mean, which the
# wrapper cannot name. That pin and its arrival are recorded, so that the shift a parent meets is on record.
if {$side eq "flat"} {
  set ::clock_tree_built 1
  foreach clock [lsort [lmap clock [all_clocks] { get_full_name $clock }]] {
    set reference [at_mean_arrival $clock]
    if {[dict exists $reference -reference_pin]} {
      set pin [dict get $reference -reference_pin]
      puts $table [format "reference %s %s %.2f %.2f" $clock [get_full_name $pin] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    } else {
      puts $table "reference $clock none"
    }
  }
}
puts $table "end $count"
close $table
puts "VIEW CHECK $side $corner: $check slack of $count ports written"
