# Kit, design and stage loading for both levels

# Liberty file of one cell group, flavour and corner (SS, TT or FF)
proc kit_liberty {group vt corner} {
  set dates {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122 SEQ 220123}
  set name asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_[dict get $dates $group].lib
  if {$group ne "SEQ"} {
    append name .gz
  }
  return $::env(PLATFORM_DIR)/lib/NLDM/$name
}

proc read_kit_lefs {} {
  set lef_dir $::env(PLATFORM_DIR)/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt $::kit_vts {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::kit_macros {
    read_lef $lef_dir/$macro.lef
  }
  foreach {name lef lib} $::block_views {
    read_lef $lef
  }
}

# Each corner gets the macros' single view; hardened blocks bring their own.
proc read_kit_libraries {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt $::kit_vts {
      foreach group {SEQ AO INVBUF OA SIMPLE} {
        read_liberty -corner $corner [kit_liberty $group $vt $corner]
      }
    }
    foreach macro $::kit_macros {
      read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
    }
    foreach {name lef lib} $::block_views {
      read_liberty -corner $corner [string map [list CORNER $corner] $lib]
    }
  }
}

proc read_kit_settings {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::kit_dont_use
}

# The constraints are read again once the tree is built, so that the port
# budgets follow the registers' mean clock arrival. Warnings of names that
# match nothing are counted for the stage report.
proc read_constraints {sdc tree_built} {
  set ::clock_tree_built $tree_built
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set ::sdc_unmatched [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|does nothing)} $messages]
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# A session on the database of an earlier stage
proc open_stage {stage tree_built} {
  read_db $::level_dir/$stage.odb
  read_kit_libraries $::flow_corners
  read_kit_settings
  read_constraints $::flow_sdc $tree_built
}

proc save_stage {stage} {
  write_db $::level_dir/$stage.odb
}
