# ------------------------------------------------------------------------------
# eco1_vt.tcl
# Setup closure of the routed ECO layout by threshold swaps
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_ODB)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set ::clock_tree_built 1
log_cmd read_sdc $::env(NLC_SDC)

set db    [ord::get_db]
set block [ord::get_db_block]

# Sign-off parasitics of this very layout
foreach corner $::env(CORNERS) {
  set spef $::env(ECO_SPEF_[string toupper $corner])
  if {![file exists $spef]} {
    error "ECO 1 VT: no parasitics for corner $corner at $spef"
  }
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  log_cmd read_spef -corner $corner $spef
  sta::set_path_divider /
}

proc report_state {label} {
  puts "ECO 1 VT $label"
  report_worst_slack -max -digits 4
  report_worst_slack -min -digits 4
  report_tns -digits 4
}
report_state "before"

# ==============================================================================
# Threshold swaps
# ==============================================================================

# A cell of a failing path takes the next faster threshold of the same
# footprint (R, then L, then SL). The flavours share their pins and outline,
# so the routed wires stay as they are. Registers, clock gates and clock
# buffers keep their cells, because the clock tree is frozen.
set margin $::env(ECO_SETUP_MARGIN)
set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
set swapped [dict create]

proc swap_candidate {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [string match "ICG*" [$master getName]]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  set name [$master getName]
  foreach {from to} $::faster {
    if {[string match "*$from" $name]} {
      set faster_master [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
      if {$faster_master ne "NULL"} {
        return $faster_master
      }
    }
  }
  return ""
}

for {set pass 1} {$pass <= 20} {incr pass} {
  set paths [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $margin]
  if {[llength $paths] == 0} {
    break
  }
  set count 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[dict exists $swapped [$inst getName]] && [dict get $swapped [$inst getName]] eq "pass$pass"} {
        continue
      }
      set master [swap_candidate $inst]
      if {$master eq ""} {
        continue
      }
      $inst swapMaster $master
      dict set swapped [$inst getName] "pass$pass"
      incr count
    }
  }
  puts "ECO 1 VT: pass $pass, [llength $paths] endpoints under the margin, $count cells swapped"
  if {$count == 0} {
    break
  }
}
puts "ECO 1 VT: [dict size $swapped] cells swapped in all"
report_state "after"

# Swaps keep every wire, so the stage reroutes no net. Its list of nets to
# route is written empty for the picture and the run record.
close [open $::env(RESULTS_DIR)/eco1_touched_nets.txt w]

log_cmd write_db $::env(ECO_OUT)
