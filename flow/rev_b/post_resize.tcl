source $::env(FLOW_COMMON)/post_resize.tcl

# Setup repair can hang a scan hop behind inverters, where it shares a data
# path's inverter and adds another one further on. The scan order after the
# tree follows buffers only, so such a hop goes back onto the net at the
# head of the buffers and inverters, which carries the same value, and cells
# left without a load are removed.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc repeater {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

set block [ord::get_db_block]
set loads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDF* [$master getName]]} {
    lappend loads [$inst findITerm SI]
  } elseif {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[string match scan_in* [[$iterm getMTerm] getName]]} { lappend loads $iterm }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  set driver [net_driver [$bterm getNet]]
  if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    lappend loads [[$driver getInst] findITerm A]
  } else {
    lappend loads $bterm
  }
}

set moved 0
set removed 0
foreach load $loads {
  set net [$load getNet]
  if {$net eq "NULL"} continue
  set inverters 0
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![repeater [$driver getInst]]} break
    if {[string match INV* [[[$driver getInst] getMaster] getName]]} { incr inverters }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {!$inverters} continue
  if {$inverters % 2} {
    utl::error FLW 322 "scan load [[$load getInst] getName] sits behind an odd number of inverters"
  }
  set left [$load getNet]
  if {[$load getObjectType] eq "dbBTerm"} {
    $load disconnect
    $load connect $net
  } else {
    set inst [$load getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $load disconnect
    $load connect $net
    $inst setDoNotTouch $kept
  }
  incr moved

  # repeaters left without a load
  while {[llength [$left getITerms]] == 1 && ![llength [$left getBTerms]] && [net_driver $left] ne "NULL"} {
    set inst [[net_driver $left] getInst]
    set ahead [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $left
    incr removed
    if {$ahead eq $net || ![repeater [[net_driver $ahead] getInst]]} break
    set left $ahead
  }
}
utl::info FLW 321 "scan hops: $moved moved to the head of their inverters, $removed repeaters removed"
