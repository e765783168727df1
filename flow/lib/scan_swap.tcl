# Scan flop swap after the floorplan
# scan_replace does not work on this platform, so each DFFHQN is rebuilt as the
# SDFH of the same drive under its own name. SI stays open until the chains are
# stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Flops
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regsub {^DFFHQN(x\d_ASAP7_75t_\w+)$} [$master getName] {SDFH\1} scan_name]} {
    continue
  }
  set name [$inst getName]
  $inst rename $name.unscanned
  set scan [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

# Clock gates that synthesis tied off
# The gates of the RTL already take scan_en through their test enable. Those
# that synthesis inferred have SE on a tie cell, which goes once unloaded.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      $enable disconnect
      $enable connect $scan_enable
      incr opened
      if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy [$iterm getInst]
        odb::dbNet_destroy $net
      }
      break
    }
  }
}

puts "Scan swap: $swapped flops to SDFH, $opened clock gates opened to scan_en."
