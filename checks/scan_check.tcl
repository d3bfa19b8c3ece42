source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] spares.tcl]

load_stage $::env(CHECK_DB) 0
set failures {}

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    lappend ::failures $message
  }
}

# A few names for a message
proc some {names} {
  if {![llength $names]} {
    return ""
  }
  return ": [join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? " ..." : ""}]"
}

# CELL KINDS
# Repair and the clock tree may put buffers and inverters anywhere on a scan or clock path. Repair also
# resizes the lockup latch (DLLx1 to DLLx3), so only its family is matched, at any drive and threshold.
# Spares are a kind of their own, whatever their master.
set latch_family [regsub {x[0-9p]+_.*$} $lockup_latch ""]

proc kind_of {inst} {
  if {[is_spare $inst]} {
    return spare
  }
  set master [[$inst getMaster] getName]
  switch -regexp -- $master {
    {^SDFH} { return flop }
    {^ICG} { return gate }
    {^(INV|CKINV)} { return inverter }
    {^(BUF|HB)} { return buffer }
  }
  if {[string match ${::latch_family}x*_* $master]} {
    return latch
  }
  return other
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  expr {$net eq "NULL" ? "" : $net}
}

proc repeater_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# CLOCK PORTS
# A clock pin leads back through the tree's buffers and inverters and through clock gates (GCLK to CLK) to
# an input port. An odd number of inverters on the way is shown as the port's falling edge.
set clock_sources {}
proc clock_source {net} {
  if {[dict exists $::clock_sources $net]} {
    return [dict get $::clock_sources $net]
  }
  set start $net
  set inverted 0
  set source ""
  for {set depth 0} {$depth < 200 && $net ne ""} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set source [$bterm getName]
      }
    }
    if {$source ne ""} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    switch -- [kind_of $inst] {
      gate { set net [input_net $inst CLK] }
      buffer { set net [repeater_input $inst] }
      inverter {
        set inverted [expr {!$inverted}]
        set net [repeater_input $inst]
      }
      default { break }
    }
  }
  if {$source eq ""} {
    set source unknown
  } elseif {$inverted} {
    set source "$source falling"
  }
  dict set ::clock_sources $start $source
  return $source
}

proc domain_of {inst} {
  set net [input_net $inst CLK]
  expr {$net eq "" ? "unclocked" : [clock_source $net]}
}

# NEXT SCAN ELEMENT
# From a scan output the chain goes on at exactly one SI of a scan flop, D of a lockup latch or scan_out
# port, found through buffers and inverters. A QN also drives the flop's own function, which stays out. A
# spare flop's SI is found too, so that a chain stitched through a spare shows.
proc next_elements {net} {
  set found {}
  set queue [list [list $net 0 0]]
  set seen [dict create $net 1]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted repeaters
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted $repeaters]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set kind [kind_of $inst]
      if {($kind in {flop spare} && $pin eq "SI") || ($kind eq "latch" && $pin eq "D")} {
        lappend found [list $kind $inst $inverted $repeaters]
      } elseif {$kind in {buffer inverter}} {
        foreach output [$inst getITerms] {
          set next [$output getNet]
          if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen $next]} {
            dict set seen $next 1
            lappend queue [list $next [expr {$inverted ^ ($kind eq "inverter")}] [expr {$repeaters + 1}]]
          }
        }
      }
    }
  }
  return $found
}

# CHAINS
set scan_flops {}
set latches {}
foreach inst [$block getInsts] {
  switch -- [kind_of $inst] {
    flop { dict set scan_flops $inst 0 }
    latch { dict set latches $inst 0 }
  }
}
set chain_ports 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    incr chain_ports
  }
}

set owner {}
set twice {}
set complete 0
set lengths {}
set odd_links {}
set missing_lockups {}
set wrong_lockups {}
set domain_changes 0
set first_stage_ends {}
set clock_ports {clk cfg_clk}
set off_clock {}
set spares_met {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    puts "SCAN chain $chain: no scan_in\[$chain\] port or net"
    continue
  }
  set net [$scan_in getNet]
  set flops 0
  set repeaters 0
  set inversions 0
  set end "nothing"
  set runs {}
  set last_flop ""
  set last_domain ""
  set latches_since {}
  set latch_count 0
  while 1 {
    set found [next_elements $net]
    if {[llength $found] != 1} {
      set end "a fork or break: [llength $found] next elements[some [lmap item $found { lindex $item 1 }]]"
      break
    }
    lassign [lindex $found 0] kind element inverted link_repeaters
    incr repeaters $link_repeaters
    if {$inverted} {
      lappend odd_links "chain $chain before [expr {$kind eq "port" ? $element : [$element getName]}]"
    }
    set inversions [expr {$inversions ^ $inverted}]
    if {$kind eq "port"} {
      set end $element
      if {$element eq "scan_out\[$chain\]"} {
        incr complete
      }
      break
    }
    if {$kind eq "spare"} {
      lappend spares_met "[$element getName] in chain $chain"
      set end "spare [$element getName]"
      break
    }
    if {[dict exists $owner $element]} {
      lappend twice [$element getName]
      set end "[$element getName], already in chain [dict get $owner $element]"
      break
    }
    dict set owner $element $chain
    set domain [domain_of $element]
    if {$domain ni $clock_ports} {
      lappend off_clock "[$element getName] ($domain)"
    }
    if {$kind eq "latch"} {
      incr latch_count
      lappend latches_since [list $element $domain]
      lappend runs lockup
      set net [[$element findITerm Q] getNet]
    } else {
      incr flops
      set inversions [expr {!$inversions}]
      if {$last_flop ne "" && $domain ne $last_domain} {
        incr domain_changes
        if {![llength $latches_since]} {
          lappend missing_lockups "[$last_flop getName] to [$element getName]"
        }
      }
      foreach pair $latches_since {
        lassign $pair latch latch_domain
        if {$last_flop ne "" && $latch_domain ne $last_domain} {
          lappend wrong_lockups "[$latch getName] on $latch_domain after a $last_domain flop"
        }
      }
      if {[lindex $runs end-1] eq $domain && [lindex $runs end] ne "lockup"} {
        lset runs end [expr {[lindex $runs end] + 1}]
      } else {
        lappend runs $domain 1
      }
      set latches_since {}
      set last_flop $element
      set last_domain $domain
      set net [[$element findITerm QN] getNet]
    }
    if {$net eq "NULL"} {
      set end "an unconnected output"
      break
    }
  }
  if {$last_flop ne "" && [is_synchroniser $last_flop] && [string match *stage1* [$last_flop getName]]} {
    lappend first_stage_ends "chain $chain on [$last_flop getName]"
  }
  lappend lengths $flops
  set tail [expr {$last_flop eq "" ? "no flop" : [$last_flop getName]}]
  puts "SCAN chain $chain: $flops flops, domains [join $runs { }], lockup latches $latch_count, repeaters $repeaters,\
    out = [expr {$inversions ? "not in" : "in"}], last flop $tail, ends at $end"
}

# TARGETS
check {$chain_ports == $scan_chains && $complete == $scan_chains} \
  "$complete of $scan_chains chains run from scan_in to their scan_out ($chain_ports scan_in ports)"
if {![llength $lengths]} {
  set lengths 0
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
check {$shortest > 0 && $longest <= 1.1 * $shortest} "chain lengths $shortest to $longest flops, within 10 %"

set outside [lmap inst [dict keys $scan_flops] { expr {[dict exists $owner $inst] ? [continue] : [$inst getName]} }]
check {[llength $outside] == 0 && [llength $twice] == 0} \
  "each of [dict size $scan_flops] scan flops in exactly one chain ([llength $outside] in none, [llength $twice] met twice)[some [concat $outside $twice]]"
set stray [lmap inst [dict keys $latches] { expr {[dict exists $owner $inst] ? [continue] : [$inst getName]} }]
check {[llength $stray] == 0} "every $latch_family latch on a chain ([llength $stray] off)[some $stray]"

check {[llength $off_clock] == 0} \
  "every flop and latch on a chain clocked from [join $clock_ports { or }] without inversion ([llength $off_clock] not)[some $off_clock]"
check {[llength $missing_lockups] == 0 && [llength $wrong_lockups] == 0} \
  "a lockup latch on the launching clock at each of $domain_changes clock changes ([llength $missing_lockups] missing, [llength $wrong_lockups] on the wrong clock)[some [concat $missing_lockups $wrong_lockups]]"
check {[llength $first_stage_ends] == 0} "no chain ends on a synchroniser's first stage[some $first_stage_ends]"
check {[llength $odd_links] == 0} "no link between scan elements inverts ([llength $odd_links] do)[some $odd_links]"

# SPARE FLOPS
# Every input of a spare flop sits on its cluster's lo net and its QN drives nothing, which keeps it off
# the chains.
lassign [spare_cells] spare_clusters
set spare_flops [spare_flops_of $spare_clusters]
set spare_faults {}
foreach spare $spare_flops {
  lassign $spare cluster kind inst
  lappend spare_faults {*}[spare_tie_faults $inst $cluster $kind]
}
check {[llength $spare_faults] == 0 && [llength $spares_met] == 0} \
  "[llength $spare_flops] spare flops of [spare_count_of $spare_clusters] spare cells in [dict size $spare_clusters]\
  clusters off the chains, CLK, D, SI and SE on their cluster's lo net ([llength $spare_faults] faults,\
  [llength $spares_met] met on a chain)[some [concat $spares_met $spare_faults]]"

# SCAN ENABLE
# Every SE pin, of the scan flops and of the clock gates, leads back to scan_en through buffers and
# inverter pairs.
set enable_sources {}
proc from_scan_enable {net} {
  if {[dict exists $::enable_sources $net]} {
    return [dict get $::enable_sources $net]
  }
  set start $net
  set inverted 0
  set result 0
  for {set depth 0} {$depth < 200 && $net ne ""} {incr depth} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] scan_en] >= 0} {
      set result [expr {!$inverted}]
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set kind [kind_of $inst]
    if {$kind ni {buffer inverter}} {
      break
    }
    if {$kind eq "inverter"} {
      set inverted [expr {!$inverted}]
    }
    set net [repeater_input $inst]
  }
  dict set ::enable_sources $start $result
  return $result
}
set enable_pins {flop 0 gate 0}
set off_enable {}
foreach inst [$block getInsts] {
  set kind [kind_of $inst]
  if {$kind ni {flop gate}} {
    continue
  }
  dict incr enable_pins $kind
  set net [input_net $inst SE]
  if {$net eq "" || ![from_scan_enable $net]} {
    lappend off_enable [$inst getName]
  }
}
check {[llength $off_enable] == 0} \
  "SE of [dict get $enable_pins flop] scan flops and [dict get $enable_pins gate] clock gates on scan_en ([llength $off_enable] not)[some $off_enable]"

if {[llength $failures]} {
  error "scan check: [llength $failures] of the targets missed"
}
puts "SCAN CHECK PASS"
