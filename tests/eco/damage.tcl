set with_slvt 1
source [file join [file dirname [info script]] .. .. flow common.tcl]

# Damaged copy of a routed database for the ECO stage: cells on the worst setup path taken down to x1, and
# one hold buffer in front of an SRAM input taken out.
set ::clock_tree_built 1
load_stage $::env(DAMAGE_FROM) 1 {slow fast}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/damage.spef
read_spef $pnr_dir/damage.spef
set downsized_limit 6

proc worst_path {min_max corner {to ""}} {
  set options [list -path_delay $min_max -corner $corner -group_path_count 1 -endpoint_path_count 1]
  if {$to ne ""} {
    lappend options -to $to
  }
  set worst ""
  foreach path [find_timing_paths {*}$options] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc x1_master {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(.*?)x[0-9p]+f?(_ASAP7_75t_[A-Z]+)$} $name -> stem vt]} {
    return ""
  }
  set smaller [[ord::get_db] findMaster ${stem}x1$vt]
  if {$smaller eq "NULL" || [$smaller getName] eq $name} {
    return ""
  }
  return $smaller
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

set path [worst_path max slow]
puts "DAMAGE worst setup before: [format %.1f [get_property $path slack]] ps to [get_full_name [get_property $path endpoint]]"
set touched {}
set downsized 0
global_route -start_incremental
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL" || [$inst isBlock] || [[$inst getMaster] isSequential] || $downsized >= $downsized_limit} {
    continue
  }
  set smaller [x1_master $inst]
  if {$smaller eq "" || [$inst getName] in [dict keys $touched]} {
    continue
  }
  puts "DAMAGE [$inst getName]: [[$inst getMaster] getName] to [$smaller getName]"
  $inst swapMaster $smaller
  dict set touched [$inst getName] 1
  incr downsized
}

# HOLD BUFFERS
# The SRAM input with the least hold slack at FF among those behind hold buffers loses its whole chain of
# them, since one buffer alone leaves it above zero.
proc hold_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set buffer [$driver getInst]
  if {![string match hold* [$buffer getName]] || ![string match BUF* [[$buffer getMaster] getName]]} {
    return ""
  }
  return $buffer
}

set sram_pin ""
foreach macro [macros_of fakeram*] {
  foreach iterm [$macro getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm isClocked] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[hold_driver [$iterm getNet]] eq ""} {
      continue
    }
    set name "[$macro getName]/[[$iterm getMTerm] getName]"
    set slack [get_property [worst_path min fast [get_pins $name]] slack]
    if {$sram_pin eq "" || $slack < $sram_slack} {
      set sram_pin $name
      set sram_slack $slack
      set sram_net [$iterm getNet]
    }
  }
}
if {$sram_pin eq ""} {
  puts "DAMAGE FAIL no hold buffer drives an SRAM input"
  exit 1
}
puts "DAMAGE hold at $sram_pin before: [format %.1f $sram_slack] ps"
set net $sram_net
while {[set buffer [hold_driver $net]] ne ""} {
  set input_net [[$buffer findITerm A] getNet]
  set loads [lmap iterm [$net getITerms] { if {[$iterm getInst] eq $buffer} continue; set iterm }]
  puts "DAMAGE removed [$buffer getName] ([[$buffer getMaster] getName]) before $sram_pin"
  odb::dbInst_destroy $buffer
  foreach iterm $loads {
    $iterm connect $input_net
  }
  odb::dbNet_destroy $net
  set net $input_net
}

# ROUTE THE TOUCHED NETS AGAIN
set nets [list $net]
foreach name [dict keys $touched] {
  lappend nets {*}[signal_nets [$block findInst $name]]
}
foreach net [lsort -unique $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $pnr_dir/damage.spef
read_spef $pnr_dir/damage.spef
puts "DAMAGE worst setup after: [format %.1f [get_property [worst_path max slow] slack]] ps"
puts "DAMAGE hold at $sram_pin after: [format %.1f [get_property [worst_path min fast [get_pins $sram_pin]] slack]] ps"
save_stage 10_detail_route
