# Chain report of a routed top, traced in its own database: each chain from
# its head (a partition's scan output or the ring's scan input) through the
# scan inputs of the top's flops to its scan output port.

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]

# a bad input for the check edits the database here
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

proc fail {message} {
  puts "scan_chains: FAIL $message"
  exit 1
}

# the scan input reached from a net through buffers and inverters
proc next_flop {net visited} {
  set found {}
  set work [list $net]
  while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match "SDF*" $master] && $pin eq "SI"} {
        if {![dict exists $visited [$inst getName]]} {
          lappend found $inst
        }
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend work [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc reaches_port {net name} {
  set work [list $net]
  while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $name} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend work [$output getNet]
          }
        }
      }
    }
  }
  return 0
}

set heads {}
set replica [$block findInst $::env(CHECK_HEAD_INSTANCE)]
if {$replica eq "NULL"} {
  fail "no instance $::env(CHECK_HEAD_INSTANCE)"
}
for {set chain 0} {$chain < $::env(CHECK_PARTITION_CHAINS)} {incr chain} {
  lappend heads [[$replica findITerm "scan_out\[$chain\]"] getNet]
}
foreach port $::env(CHECK_PORT_HEADS) {
  lappend heads [[$block findBTerm $port] getNet]
}

set report [open $::env(CHECK_REPORT) w]
set visited [dict create]
set chain_spares [expr {[info exists ::env(CHAIN_SPARES)] ? $::env(CHAIN_SPARES) : {}}]
set chain 0
foreach head $heads {
  if {$head eq "NULL"} {
    fail "chain $chain has no head net"
  }
  set net $head
  set length 0
  while 1 {
    set next [next_flop $net $visited]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      fail "chain $chain branches after [$net getName]"
    }
    set flop [lindex $next 0]
    if {[string match spare_* [$flop getName]] && [$flop getName] ni $chain_spares} {
      fail "spare flop [$flop getName] is on chain $chain"
    }
    dict set visited [$flop getName] 1
    puts $report "$chain [$flop getName]"
    incr length
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain ends at [$flop getName] without a net"
    }
  }
  if {![reaches_port $net "scan_out\[$chain\]"]} {
    fail "chain $chain does not end at scan_out\[$chain\]"
  }
  puts "scan_chains: chain $chain, $length flops"
  incr chain
}
close $report

# spare flops stay out of every chain but those named in CHAIN_SPARES
set flops 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match "SDF*" [[$inst getMaster] getName]] && (![string match spare_* $name] || $name in $chain_spares)} {
    incr flops
  }
}
foreach name $chain_spares {
  if {![dict exists $visited $name]} {
    fail "spare flop $name is on no chain"
  }
}
if {$flops != [dict size $visited]} {
  fail "[dict size $visited] of $flops scan flops are on a chain"
}
puts "scan_chains: [dict size $visited] flops on $chain chains"
