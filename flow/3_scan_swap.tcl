source [file join [file dirname [info script]] common.tcl]

load_stage $pnr_dir/2_pdn.odb 0

# SWAP
# The kit's scan flop has two more pins than the plain one, so the database cannot change the master in
# place. Each flop is made again under its own name and module, on the same signal nets. SE joins scan_en.
# Until the chains are stitched, SI takes the flop's own QN. Each QN then carries the one SI load that its
# chain will give it, and no SI becomes an endpoint of the paths into D (the synchronisers' reset pins).
set scan_enable [$block findNet scan_en]
set scan_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    dict set scan_masters [$master getName] $master
  }
}
set flops {}
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  set family [regsub {_.*} [$old_master getName] ""]
  if {![dict exists $scan_swap $family]} {
    continue
  }
  set new_master [dict get $scan_masters [regsub $family [$old_master getName] [dict get $scan_swap $family]]]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [list [$iterm getNet] [$iterm getModNet]]
    }
  }
  if {[lindex [dict get $nets QN] 0] eq "NULL"} {
    dict set nets QN [list [odb::dbNet_create $block "[$inst getName]_scan_loop"] NULL]
  }
  dict set nets SI [list [lindex [dict get $nets QN] 0] NULL]
  dict set nets SE [list $scan_enable NULL]
  lappend flops [list $inst [$inst getName] [$inst getModule] $new_master $nets]
}

# Edits make the database refresh its hierarchy on the next query, so all flops are read before any changes.
set synchronisers {}
foreach flop $flops {
  lassign $flop inst name module new_master nets
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $new_master $name 0 $module]
  dict for {pin connection} $nets {
    lassign $connection net mod_net
    set iterm [$inst findITerm $pin]
    if {$net ne "NULL"} {
      $iterm connect $net
    }
    if {$mod_net ne "NULL"} {
      $iterm connect $mod_net
    }
  }
  if {[is_synchroniser $inst]} {
    lappend synchronisers $name
  }
}
set swapped [llength $flops]

# Supply pins, all at once
global_connect

# REPORT
# The synchronisers' flops keep their names and modules, so stitching can keep every chain from ending on
# a first stage.
set left 0
foreach inst [$block getInsts] {
  if {[dict exists $scan_swap [regsub {_.*} [[$inst getMaster] getName] ""]]} {
    incr left
  }
}
puts "SCAN swapped $swapped flops, $left plain flops left, [llength $synchronisers] synchroniser flops:"
foreach name [lsort $synchronisers] {
  puts "  $name"
}
if {$left > 0 || [llength $synchronisers] == 0} {
  error "scan swap incomplete: $left plain flops left, [llength $synchronisers] synchroniser flops found"
}

save_stage 3_scan_swap
