# ------------------------------------------------------------------------------
# scan_swap.tcl
# Replace every flip-flop by its scan twin
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set twins [dict create {*}$::env(SCAN_CELLS)]
set scan_enable [[$block findBTerm scan_en] getNet]

# The twins have more pins, so each flop is created anew under its own name.
# Constraints would keep pointers to the deleted pins, so they are cleared
# first and read again from the repository afterwards.
sta::clear_sta

set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $twins $plain]} {
    continue
  }
  set name [$inst getName]
  set links {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend links [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $twins $plain]] $name]
  foreach {pin net} $links {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm $::env(SCAN_ENABLE_PIN)] connect $scan_enable
  incr swapped
}

read_sdc $::env(NLC_SDC)

# Every edge-triggered register must now be a scan flop
set scan_masters [dict values $twins]
set plain_left 0
foreach register [all_registers -edge_triggered -cells] {
  if {[get_property $register ref_name] ni $scan_masters} {
    puts "Not a scan flop: [get_full_name $register] ([get_property $register ref_name])"
    incr plain_left
  }
}
if {$plain_left > 0} {
  utl::error FLW 902 "$plain_left registers have no scan twin"
}
utl::info FLW 903 "Scan swap: $swapped flops"
