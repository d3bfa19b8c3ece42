source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] metal_edit.tcl]

read_lefs
read_verilog $::env(ECO_NETLIST)
link_design $top_module
set block [ord::get_db_block]

# GATES
# The release 3.1 synthesized netlist takes the same gates as the layout, as new cells of the spare
# families, so that it is the reference of the routed netlist.
proc spare_family_master {kind} {
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match [dict get $::spare_families $kind]$::spare_flavour [$master getName]] \
          && ($best eq "" || [$master getWidth] < [$best getWidth])} {
        set usable 1
        foreach pattern $::dont_use_cells {
          if {[string match $pattern [$master getName]]} {
            set usable 0
          }
        }
        if {$usable} {
          set best $master
        }
      }
    }
  }
  return $best
}

proc new_gate {kind name inputs anchors} {
  set master [spare_family_master $kind]
  set inst [odb::dbInst_create $::block $master eco_${name}_gate]
  set output [odb::dbNet_create $::block eco_$name]
  set pins [lsort [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" ? [$mterm getName] : [continue]}
  }]]
  foreach pin $pins net $inputs {
    [$inst findITerm $pin] connect $net
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      [$inst findITerm [$mterm getName]] connect $output
    }
  }
  puts "ECO gate eco_${name}_gate [$master getName] ([join [lmap net $inputs { $net getName }] {, }])"
  return $output
}

apply_change [find_cut_points] new_gate
write_verilog $::env(ECO_OUT)
