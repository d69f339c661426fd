# Spare groups: the cells of one group, their input ties, and the insertion
# of every group of a committed table into the placed database.
#
# A group holds two inverters, two NAND2, two NOR2, one AOI22, one OAI22, one
# XOR2, one buffer, one scan flop and one clock gate, all RVT at the smallest
# drive that the project's cell list allows, and a tie-high and a tie-low
# cell of its own. Inputs are tied and outputs left open. The flop's clock
# goes to the level's core clock net before the tree, so that the tree takes
# it as an ordinary sink; the clock gate keeps its clock tied low.

# role, master, and the tie of each input pin (hi or lo)
set ::spare_cells {
  inv0  INVx1_ASAP7_75t_R   {A lo}
  inv1  INVx1_ASAP7_75t_R   {A lo}
  nand0 NAND2x1_ASAP7_75t_R {A hi B hi}
  nand1 NAND2x1_ASAP7_75t_R {A hi B hi}
  nor0  NOR2x1_ASAP7_75t_R  {A lo B lo}
  nor1  NOR2x1_ASAP7_75t_R  {A lo B lo}
  aoi   AOI22x1_ASAP7_75t_R {A1 lo A2 lo B1 lo B2 lo}
  oai   OAI22x1_ASAP7_75t_R {A1 hi A2 hi B1 hi B2 hi}
  xor   XOR2x1_ASAP7_75t_R  {A lo B lo}
  buf   BUFx2_ASAP7_75t_R   {A lo}
  flop  SDFHx1_ASAP7_75t_R  {D lo SE lo SI lo CLK clock}
  icg   ICGx1_ASAP7_75t_R   {ENA lo SE lo CLK lo}
  tiehi TIEHIx1_ASAP7_75t_R {}
  tielo TIELOx1_ASAP7_75t_R {}
}

# Read a spare table: a list of {group inst master x y orient}, x and y in um.
proc spare_read_table {path} {
  set rows {}
  set in [open $path]
  set header {}
  while {[gets $in line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line "\t"]
    if {$header eq ""} {
      set header $fields
      if {$header ne {group anchor_x anchor_y inst master x y orient}} {
        close $in
        utl::error FLW 301 "spare table $path: unexpected header $header"
      }
      continue
    }
    if {[llength $fields] != 8} {
      close $in
      utl::error FLW 302 "spare table $path: unparsed line: $line"
    }
    lappend rows $fields
  }
  close $in
  if {![llength $rows]} {
    utl::error FLW 303 "spare table $path holds no spare"
  }
  return $rows
}

# Insert every group of the table, placed and fixed where the table says,
# with its ties connected and the flop's clock on clock_net.
proc spare_insert {table clock_net} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set clock [$block findNet $clock_net]
  if {$clock eq "NULL"} {
    utl::error FLW 304 "no net $clock_net for the spare flops' clocks"
  }
  set pins [dict create]
  foreach {role master ties} $::spare_cells {
    dict set pins $role $ties
  }
  set count 0
  set groups {}
  set rows [spare_read_table $table]
  # ties first, so that every group's nets exist before its cells
  foreach row $rows {
    lassign $row group ax ay name master x y orient
    if {[lsearch -exact $groups $group] < 0} {
      lappend groups $group
      foreach side {hi lo} {
        set net [odb::dbNet_create $block spare_${group}_$side]
        if {$net eq "NULL"} {
          utl::error FLW 305 "net spare_${group}_$side exists already"
        }
      }
    }
  }
  foreach row $rows {
    lassign $row group ax ay name master x y orient
    if {![regexp "^spare_${group}_(\\w+)\$" $name -> role] || ![dict exists $pins $role]} {
      utl::error FLW 306 "spare $name is not a role of group $group"
    }
    set m [$db findMaster $master]
    if {$m eq "NULL"} {
      utl::error FLW 307 "no master $master for spare $name"
    }
    set inst [odb::dbInst_create $block $m $name]
    if {$inst eq "NULL"} {
      utl::error FLW 308 "instance $name exists already"
    }
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    switch $role {
      tiehi { [$inst findITerm H] connect [$block findNet spare_${group}_hi] }
      tielo { [$inst findITerm L] connect [$block findNet spare_${group}_lo] }
      default {
        foreach {pin tie} [dict get $pins $role] {
          set net [expr {$tie eq "clock" ? $clock : [$block findNet spare_${group}_$tie]}]
          [$inst findITerm $pin] connect $net
        }
      }
    }
    # The flop stays free of dont_touch for the tree builder and is kept by
    # name; every other spare is kept from removal and resizing.
    if {$role ne "flop"} {
      $inst setDoNotTouch 1
    }
    incr count
  }
  # tie nets are kept once connected
  foreach group $groups {
    foreach side {hi lo} {
      [$block findNet spare_${group}_$side] setDoNotTouch 1
    }
  }
  global_connect
  utl::info FLW 309 "spares: [llength $groups] groups, $count cells from $table"
}
