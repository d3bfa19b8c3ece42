# CHANGE OF RELEASE 3.2
set eco_mask_candidates {0 1 2 3 28 29 30 31 32 33 50 57}  ;# the non-coherent set
set eco_mask_offset 28                                      ;# mask field of the context word
set eco_route_layers M2-M4                                  ;# M5 to M7 held
set eco_tap_slack 100                                       ;# ps of setup slack that a tapped net keeps

# CUT POINTS
# Registers are found by their RTL names. Names in the database carry escaped brackets.
proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

# A register's name is its RTL name, with the mapper's suffix after a dollar sign
proc register_of {name} {
  if {![info exists ::registers_by_name]} {
    set ::registers_by_name {}
    foreach inst [$::block getInsts] {
      if {[[$inst getMaster] isSequential]} {
        dict lappend ::registers_by_name [lindex [split [plain_name $inst] $] 0] $inst
      }
    }
  }
  if {![dict exists $::registers_by_name $name] || [llength [dict get $::registers_by_name $name]] != 1} {
    error "no single register is named $name"
  }
  return [lindex [dict get $::registers_by_name $name] 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "[plain_name $inst] drives no net"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc data_pin {register} {
  $register findITerm D
}

# Repair's buffers, hold buffers on a D net among them, are looked through to the logic behind them.
proc through_buffers {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

proc data_gate {register} {
  set gate [driver_of [through_buffers [[data_pin $register] getNet]]]
  if {$gate eq ""} {
    error "[plain_name $register] has no data gate"
  }
  return $gate
}

# Nets that reach a gate's inputs through buffers and inverters only
proc sources_of {net {depth 3}} {
  set found [list $net]
  set driver [driver_of $net]
  if {$depth == 0 || $driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
    return $found
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found {*}[sources_of [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return $found
}

# A bank register's loaded value is the input net of its data gate that comes from the head mask's own
# multiplexer, which reads the port and skid mask registers of the same bit. The hold and reset terms of
# the data gate are left as they are.
proc loaded_pins {register mask_registers} {
  set gate [data_gate $register]
  set mask_nets [lmap mask $mask_registers { output_net $mask }]
  set pins {}
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set mux [driver_of [through_buffers [$iterm getNet]]]
    if {$mux eq "" || [[$mux getMaster] isSequential]} {
      continue
    }
    set reads {}
    foreach input [$mux getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend reads {*}[sources_of [$input getNet]]
      }
    }
    set all 1
    foreach net $mask_nets {
      if {$net ni $reads} {
        set all 0
      }
    }
    if {$all} {
      lappend pins $iterm
    }
  }
  set nets [lsort -unique [lmap pin $pins { $pin getNet }]]
  if {[llength $nets] != 1} {
    error "[plain_name $register]: [llength $nets] input nets of its data gate carry the head mask"
  }
  return $pins
}

# Routing level of a net's highest wire, 0 for a net without wire
proc top_wire_level {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set top 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
      set top [$layer getRoutingLevel]
    }
  }
  return $top
}

# The nets that carry a net's signal through buffers alone, from the first net behind them on
proc buffer_tree {net} {
  set nets {}
  set next [list [through_buffers $net]]
  while {[llength $next]} {
    set next [lassign $next net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]]} {
        lappend next [output_net $load]
      }
    }
  }
  return $nets
}

# Setup slack at a net's driver, where the timer is loaded, and a large number where it is not
proc net_slack {net} {
  if {![info exists ::eco_timed]} {
    return 1e9
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {$driver eq ""} {
    return 1e9
  }
  get_property $driver slack_max
}

# The head mask's multiplexer is an OAI22 that pairs the skid register's QN with "skid empty" and the port
# register's QN with "skid not empty".
proc skid_empty_net {loaded_pin skid_register} {
  set mux [driver_of [through_buffers [$loaded_pin getNet]]]
  if {![string match OAI22* [[$mux getMaster] getName]]} {
    error "the head mask multiplexer [plain_name $mux] is a [[$mux getMaster] getName], not an OAI22"
  }
  set skid [output_net $skid_register]
  foreach {first second} {A1 A2 A2 A1 B1 B2 B2 B1} {
    if {$skid in [sources_of [[$mux findITerm $second] getNet]]} {
      return [[$mux findITerm $first] getNet]
    }
  }
  error "the head mask multiplexer [plain_name $mux] does not read [plain_name $skid_register]"
}

proc find_cut_points {} {
  set points {}

  # Context mask bits of the non-coherent candidates, both banks
  foreach candidate $::eco_mask_candidates {
    set bit [expr {$::eco_mask_offset + $candidate}]
    set masks [list [register_of u_intake.port_mask\[$candidate\]] [register_of u_intake.skid0_mask\[$candidate\]]]
    set pins {}
    foreach bank {0 1} {
      lappend pins {*}[loaded_pins [register_of u_intake.ctx$bank\[$bit\]] $masks]
    }
    dict lappend points mask [list $candidate $pins]
  }

  # Coherence code of the head beat
  foreach {key pattern} {
    port_24 u_intake.port_user[24] port_25 u_intake.port_user[25]
    skid_24 u_intake.skid0_user[24] skid_25 u_intake.skid0_user[25]
  } {
    dict set points $key [output_net [register_of $pattern]]
  }

  # The skid's occupancy is read where a head mask multiplexer reads it, since the skid counter's own
  # outputs lie on the intake's longest paths. Of the nets that carry the multiplexers' select through
  # buffers, those with setup slack to spare qualify, and the one wired lowest is taken, so that its new
  # wire leaves the upper layers as they are.
  set selects {}
  foreach entry [dict get $points mask] {
    lassign $entry candidate pins
    set select [skid_empty_net [lindex $pins 0] [register_of u_intake.skid0_mask\[$candidate\]]]
    foreach net [buffer_tree $select] {
      dict set selects [$net getName] [list $net [top_wire_level $net] [net_slack $net]]
    }
  }
  set qualified [lmap entry [dict values $selects] { expr {[lindex $entry 2] >= $::eco_tap_slack ? $entry : [continue]} }]
  if {[llength $qualified]} {
    set empty [lindex [lsort -integer -index 1 [lsort -real -decreasing -index 2 $qualified]] 0 0]
  } else {
    set empty [lindex [lsort -real -decreasing -index 2 [dict values $selects]] 0 0]
  }
  dict set points empty $empty

  # Read address and the read data register's loaded value, bit 0
  for {set bit 0} {$bit < 6} {incr bit} {
    dict set points word_$bit [output_net [register_of u_cfg_regs.ar_word_port\[$bit\]]]
  }
  set rdata [register_of {u_cfg_regs.s_axil_rdata[0]}]
  dict set points read_0 [read_value_pin $rdata]
  return $points
}

# The read data register loads its value when a read is accepted and holds it while RVALID waits. Its data
# gate has one input from the read multiplexer, the others being reset, accept and the register's own
# output.
proc read_value_pin {register} {
  set gate [data_gate $register]
  set own [sources_of [output_net $register]]
  set best ""
  set best_loads 1000000
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set driver [driver_of $net]
    if {$net in $own || $driver eq "" || [[$driver getMaster] isSequential] || [string match INV* [[$driver getMaster] getName]]} {
      continue
    }
    set loads [llength [$net getITerms]]
    if {$loads < $best_loads} {
      set best $iterm
      set best_loads $loads
    }
  }
  if {$best eq ""} {
    error "no read value input on the data gate of [plain_name $register]"
  }
  return $best
}

# CHANGE
# Gates are made through the caller's proc, called as: make kind name input_nets anchors, which returns
# the gate's output net. Anchors are the instances whose centre the gate should stand near. The user bits
# are read at their QN outputs.
set changed_nets {}
proc move_pin {iterm net} {
  lappend ::changed_nets [$iterm getNet] $net
  $iterm disconnect
  $iterm connect $net
}

proc apply_change {points make} {
  set anchor_of {}
  foreach key {port_24 port_25 skid_24 skid_25} {
    dict set anchor_of $key [driver_of [dict get $points $key]]
  }

  set empty [dict get $points empty]
  set port_allowed [$make or2 port_allowed [list [dict get $points port_24] [dict get $points port_25]] \
    [list [dict get $anchor_of port_24] [dict get $anchor_of port_25]]]
  set skid_code3 [$make nor2 skid_code3 [list [dict get $points skid_24] [dict get $points skid_25]] \
    [list [dict get $anchor_of skid_24] [dict get $anchor_of skid_25]]]
  set skid_allowed [$make nor2 skid_allowed [list $empty $skid_code3] [list [driver_of $empty] [driver_of $skid_code3]]]
  set not_code3 [$make ao21 not_code3 [list $empty $port_allowed $skid_allowed] \
    [list [driver_of $empty] [driver_of $port_allowed] [driver_of $skid_allowed]]]

  foreach entry [dict get $points mask] {
    lassign $entry candidate pins
    set nets [lsort -unique [lmap pin $pins { $pin getNet }]]
    foreach net $nets {
      set moved [lmap pin $pins { expr {[$pin getNet] eq $net ? $pin : [continue]} }]
      set suffix [expr {[llength $nets] > 1 ? "_[lsearch $nets $net]" : ""}]
      set anchors [concat [list [driver_of $net]] [lmap pin $moved { $pin getInst }]]
      set allowed [$make and2 mask_$candidate$suffix [list $net $not_code3] $anchors]
      foreach pin $moved {
        move_pin $pin $allowed
      }
    }
  }

  set words {}
  for {set bit 0} {$bit < 6} {incr bit} {
    lappend words [dict get $points word_$bit]
  }
  set word_drivers [lmap net $words { driver_of $net }]
  set word_01 [$make nand2 word_01 [lrange $words 0 1] [lrange $word_drivers 0 1]]
  set word_23 [$make nand2 word_23 [lrange $words 2 3] [lrange $word_drivers 2 3]]
  set word_45 [$make nand2 word_45 [lrange $words 4 5] [lrange $word_drivers 4 5]]
  set word_0123 [$make or2 word_0123 [list $word_01 $word_23] [list [driver_of $word_01] [driver_of $word_23]]]
  set read_id [$make nor2 read_id [list $word_0123 $word_45] [list [driver_of $word_0123] [driver_of $word_45]]]
  set read_pin [dict get $points read_0]
  set read_value [$make or2 read_0 [list [$read_pin getNet] $read_id] [list [driver_of [$read_pin getNet]] [$read_pin getInst]]]
  move_pin $read_pin $read_value
}
