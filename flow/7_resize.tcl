set with_slvt 1
source [file join [file dirname [info script]] common.tcl]

load_stage $pnr_dir/6_1_spares.odb
run_hook repair

# PORT BUFFERS
# Every input port that reaches gates or a synchroniser, not only buffers and flops, gets a buffer of its
# own. Repair would take a lone buffer out again, so it is kept by dont_touch. The clock
# ports lead into their trees' root buffers at the next stage.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in {clk cfg_clk}} {
    continue
  }
  set logic 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      set load [$iterm getInst]
      if {![regexp {^(BUF|SDFH)} [[$load getMaster] getName]] || [is_synchroniser $load]} {
        incr logic
      }
    }
  }
  if {$logic == 0 || ($loads == 1 && [regexp {^BUF} [[[[lindex [$net getITerms] 0] getInst] getMaster] getName]])} {
    continue
  }
  # The buffer's name takes no brackets from a bus bit, since the DEF would read them as a bus index.
  set buffer_name [string map {[ _ ] _} [$bterm getName]]_port
  set_dont_touch [insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -buffer_name $buffer_name]
  puts "RESIZED buffer for input [$bterm getName] ($loads loads, $logic of them gates)"
}

# REPAIR
# Slew, capacitance and fanout, then legalise
estimate_parasitics -placement
repair_design {*}[hook_args repair_design]
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
with_output_to_variable wns { report_wns -max -digits 1 }
with_output_to_variable tns { report_tns -max -digits 1 }
puts "RESIZED setup [string trim $wns], [string trim $tns] (ps, estimated wires, ideal clocks)"
report_check_types -max_slew -max_capacitance -max_fanout -violators
with_output_to_variable area { report_design_area }
puts "RESIZED [string trim $area]"

save_stage 7_resize
