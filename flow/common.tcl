source [file join [file dirname [info script]] settings.tcl]

set pnr_dir $::env(PNR_DIR)
set flow_sdc $::env(FLOW_SDC)
set block ""
set sdc_messages ""

proc read_lefs {} {
  foreach lef [concat [list $::tech_lef] $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

proc read_libraries {} {
  read_lefs
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# Every stage after the floorplan starts from the database of the one before. Stages that only edit the
# database leave the timer out, which would follow every edit.
proc load_stage {odb {timing 1}} {
  if {$timing} {
    read_libraries
  } else {
    read_lefs
  }
  read_db $odb
  set ::block [ord::get_db_block]
  if {$timing} {
    with_output_to_variable ::sdc_messages { read_sdc $::flow_sdc }
    puts -nonewline $::sdc_messages
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use_cells
  }
}

proc save_stage {name} {
  write_db $::pnr_dir/$name.odb
}

proc microns {dbu} {
  expr {$dbu / double([$::block getDbUnitsPerMicron])}
}

proc dbu {microns} {
  expr {round($microns * [$::block getDbUnitsPerMicron])}
}

proc macros_of {master_pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $master_pattern [$master getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }
}

# A synchroniser's flops sit in a sync_cell module where the netlist keeps one, and otherwise carry the
# path of a sync_cell instance in their names.
proc is_synchroniser {inst} {
  if {[string match ${::synchroniser_module}* [[$inst getModule] getName]]} {
    return 1
  }
  set name [string map {. / \\ ""} [$inst getName]]
  foreach instance $::synchroniser_instances {
    if {[string match $instance/* $name]} {
      return 1
    }
  }
  return 0
}
