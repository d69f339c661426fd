set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# trunk cells and their spacing
set ::trunk_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set ::tap_master [$db findMaster BUFx12f_ASAP7_75t_SL]
# Runs of 150 um on M6 and M7 keep the far partitions' arrival inside the
# insertion budget. Runs of 100 um with a buffer under each partition pin
# took 436 ps to the pins at SS.
set ::trunk_span 150.0

proc clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $net
}

proc pin_x {iterm} {
  lassign [$iterm getAvgXY] found x y
  expr {$x / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc pin_x_placed {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  expr {$x / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc group_centre {pins} {
  expr {([pin_x [lindex $pins 0]] + [pin_x [lindex $pins end]]) / 2.0}
}

# repeaters between two points of the trunk row, none at either end
proc trunk_run {input from to label} {
  set count [expr {max(1, int(ceil(abs($to - $from) / $::trunk_span)))}]
  set net $input
  for {set step 1} {$step < $count} {incr step} {
    set x [expr {$from + ($to - $from) * $step / $count}]
    set net [clock_buffer ${label}_$step $::trunk_master $net $x $::trunk_y]
    lappend ::trunk_cells ${label}_$step
  }
  return $net
}

# Each half of a group is fed by a buffer of its own at the group's centre, so
# that sibling branches carry equal loads and equal runs. The last run ends
# at the partition pin.
proc trunk_split {input x pins label} {
  if {[llength $pins] == 1} {
    [lindex $pins 0] connect $input
    return
  }
  set half [expr {[llength $pins] / 2}]
  foreach side {west east} group [list [lrange $pins 0 $half-1] [lrange $pins $half end]] {
    set centre [group_centre $group]
    set net [clock_buffer ${label}_$side $::trunk_master $input $x $::trunk_y]
    lappend ::trunk_cells ${label}_$side
    set net [trunk_run $net $x $centre ${label}_$side]
    trunk_split $net $centre $group ${label}_$side
  }
}

# a tap buffer beside the root buffer
proc clock_tap {name input pins} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[[$input getFirstOutput] getInst] getLocation] x y
  set net [clock_buffer $name $::tap_master $input [expr {$x / double($dbu) + 2.0}] [expr {$y / double($dbu)}]]
  foreach iterm $pins {
    $iterm connect $net
  }
  return $net
}

proc pin_names {pins} {
  lmap iterm $pins {
    format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }
}

# Sinks of each clock: partitions, clock gates and registers. The staging
# buffers count as registers, so that the tree builder balances them with
# the registers and not on a macro tree of their own.
set replica_pins {}
set staging_count 0
foreach clock {core_clk ring_clk} {
  set net [$block findNet $clock]
  dict set gates $clock {}
  dict set registers $clock {}
  foreach iterm [$net getITerms] {
    switch -glob [[[$iterm getInst] getMaster] getName] {
      nhu_replica { lappend replica_pins $iterm }
      ICG* { dict lappend gates $clock $iterm }
      fakeram_256x128 {
        dict lappend registers $clock $iterm
        incr staging_count
      }
      default { dict lappend registers $clock $iterm }
    }
    $iterm disconnect
  }
}
if {[llength $replica_pins] != 4 || $staging_count != 2} {
  utl::error FLW 151 "core_clk reaches [llength $replica_pins] partitions and $staging_count staging buffers, not 4 and 2"
}

# registers behind each clock gate, for the balance after the tree
set ::gated_pins {}
foreach clock {core_clk ring_clk} {
  dict set ::gated_pins $clock {}
  foreach iterm [dict get $gates $clock] {
    set sinks {}
    foreach sink [[[[$iterm getInst] findITerm GCLK] getNet] getITerms] {
      if {[$sink isInputSignal]} {
        lappend sinks $sink
      }
    }
    dict set ::gated_pins $clock [[$iterm getInst] getName] [pin_names $sinks]
  }
}
set ::register_pins [dict map {clock pins} $registers {pin_names $pins}]

# root buffers at the ports
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x 1.0
set root_y [expr {[$port_box yMin] / double($dbu)}]
set root [clock_buffer clk_root $::trunk_master [$block findNet core_clk] $root_x $root_y]
set ::trunk_cells [list clk_root]
set port_box [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox]
set ring_root [clock_buffer clk_ring_root $::tap_master [$block findNet ring_clk] $root_x [expr {[$port_box yMin] / double($dbu)}]]

# The registers, staging buffers and clock gates of each clock hang on one
# tap beside the root. The clock gates are moved up the finished tree.
set trunk_taps [expr {[info exists ::env(TOP_TRUNK_TAPS)] && $::env(TOP_TRUNK_TAPS)}]
if {!$trunk_taps} {
  clock_tap clk_core_tap $root [concat [dict get $registers core_clk] [dict get $gates core_clk]]
}
clock_tap clk_ring_tap $ring_root [concat [dict get $registers ring_clk] [dict get $gates ring_clk]]

# trunk along the south band to the centre of each partition's south edge
set replica_pins [lmap entry [lsort -real -index 0 [lmap iterm $replica_pins {list [pin_x $iterm] $iterm}]] {lindex $entry 1}]
set replica_bottom [expr {[[[[lindex $replica_pins 0] getInst] getBBox] yMin] / double($dbu)}]
set ::trunk_y [expr {$replica_bottom - 4.0}]
set centre [group_centre $replica_pins]
set net [trunk_run $root $root_x $centre clk_trunk]
trunk_split $net $centre $replica_pins clk_trunk

# With TOP_TRUNK_TAPS the core registers, staging buffers and clock gates
# hang on four taps, one beside each partition pin and fed from the trunk
# run into that pin, each sink on the tap nearest in x. The top's registers
# then take the trunk's wire and cells up to the partitions, and below the
# tap a tree of the partitions' own buffer sizes, so both levels scale alike
# from SS to FF. The taps are LVT.
set ::core_taps {}
if {$trunk_taps} {
  set tap_master [$db findMaster BUFx12f_ASAP7_75t_L]
  set tap_sinks [dict create]
  foreach iterm [concat [dict get $registers core_clk] [dict get $gates core_clk]] {
    set x [pin_x_placed $iterm]
    set best ""
    foreach pin $replica_pins {
      set distance [expr {abs([pin_x $pin] - $x)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $pin]
      }
    }
    dict lappend tap_sinks [lindex $best 1] $iterm
  }

  # A tap with few sinks gets a shallow tree that runs far ahead of the
  # partitions, so its sinks join the nearest tap with more.
  set tap_least 100
  foreach pin $replica_pins {
    if {![dict exists $tap_sinks $pin] || [llength [dict get $tap_sinks $pin]] >= $tap_least} continue
    set best ""
    foreach other $replica_pins {
      if {$other eq $pin || ![dict exists $tap_sinks $other] || [llength [dict get $tap_sinks $other]] < $tap_least} continue
      set distance [expr {abs([pin_x $other] - [pin_x $pin])}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $other]
      }
    }
    if {$best ne ""} {
      dict lappend tap_sinks [lindex $best 1] {*}[dict get $tap_sinks $pin]
      dict unset tap_sinks $pin
    }
  }
  set ::gate_taps [dict create]
  set ::tap_registers [dict create]
  foreach pin $replica_pins {
    set index [string range [[$pin getInst] getName] end end]
    set name clk_core_tap_$index
    set net [clock_buffer $name $tap_master [$pin getNet] [pin_x $pin] $::trunk_y]
    set sinks [expr {[dict exists $tap_sinks $pin] ? [dict get $tap_sinks $pin] : {}}]
    if {![llength $sinks]} continue
    dict set ::tap_registers $name {}
    foreach iterm $sinks {
      $iterm connect $net
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        dict set ::gate_taps [[$iterm getInst] getName] $name
      } else {
        dict lappend ::tap_registers $name [pin_names [list $iterm]]
      }
    }
    lappend ::core_taps $name
    utl::info FLW 155 "$name on [[$pin getNet] getName] feeds [llength $sinks] core clock sinks"
  }
}
global_connect

# Repairs leave the trunk alone; the root's net stays free for the delay
# ahead of the register tap. Runs between trunk buffers get a rule of double
# width and spacing, which the detailed router tapers to the normal width on
# every segment, and global routing keeps them on its clock layers, M6 and
# M7. The runs into the partition pins keep the plain rule.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach name $::trunk_cells {
  set_dont_touch [get_cells $name]
  set net [$block findNet ${name}_out]
  if {$name ne "clk_root"} {
    set_dont_touch [get_nets ${name}_out]
  }
  set into_partition 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "nhu_replica"} {
      set into_partition 1
    }
  }
  if {!$into_partition && !$trunk_taps} {
    assign_ndr -ndr clock_trunk -net ${name}_out
  }
}

# With trunk taps the rule is assigned at global routing instead. The tree
# step prices a net with the rule at its double width, which the router
# tapers away, and timed the trunk 24 ps early at SS against the top's own
# tree. The tree is priced on the clock layers that global routing gives it.
if {$trunk_taps} {
  set_routing_layers -signal M2-M7 -clock M6-M7
}
utl::info FLW 152 "clock trunk: [llength $::trunk_cells] buffers, row at [format %.2f $::trunk_y] um"

# Tree builder on the register taps and every gated net. The flow's tree
# step reads CTS_ARGS after this hook, so the nets found here go in there.
set tree_nets {clk_core_tap_out clk_ring_tap_out}
if {$trunk_taps} {
  set tree_nets [concat [lmap name $::core_taps {format %s_out $name}] clk_ring_tap_out]
}
foreach clock {core_clk ring_clk} {
  foreach iterm [dict get $gates $clock] {
    lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -clk_nets $tree_nets \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -max_skew 25]
utl::info FLW 154 "tree builder runs on [llength $tree_nets] nets"
