# ------------------------------------------------------------------------------
# check_place.tcl
# Constraint and supply checks of a placed database
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set failures 0

# ==============================================================================
# Constraints
# ==============================================================================

# Each object query of the constraints is watched, so that a name or pattern
# that matches nothing fails the check instead of leaving a warning.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command ::checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::checked_COMMAND {*}$args]
    if {[llength $found] == 0} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
read_sdc $::env(CHECK_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command {}
  rename ::checked_$command $command
}

foreach query $unmatched {
  puts "Matches nothing: $query"
  incr failures
}

# Unconstrained endpoints, unclocked registers, ports without delays, loops
if {$::env(CHECK_SETUP) && ![check_setup -verbose]} {
  puts "check_setup is not clean"
  incr failures
}

# ==============================================================================
# Supplies
# ==============================================================================

set block [ord::get_db_block]
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      if {$open_supplies < 20} {
        puts "Unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  puts "$open_supplies supply pins are not on a supply net"
  incr failures
}

# Cells are not legalized yet, so only the grid itself is checked here
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
      puts "Power grid of [$net getName]: $message"
      incr failures
    }
  }
}

# ==============================================================================
# Verdict
# ==============================================================================

if {$failures > 0} {
  utl::error FLW 921 "[file tail $::env(CHECK_SDC)] on [file tail $::env(CHECK_ODB)]: $failures failed checks"
}
utl::info FLW 922 "[file tail $::env(CHECK_SDC)] on [file tail $::env(CHECK_ODB)]: clean"
