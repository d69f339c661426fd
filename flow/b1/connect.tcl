source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(B1_START).odb $::env(B1_START).sdc

set block [ord::get_db_block]

proc read_rows {path header} {
  set rows {}
  set channel [open $path]
  set seen 0
  foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line "\t"]
    if {!$seen} {
      if {$fields ne $header} {
        error "b1: $path: header is not $header"
      }
      set seen 1
      continue
    }
    if {[llength $fields] != [llength $header]} {
      error "b1: $path: unparsed line: $line"
    }
    lappend rows $fields
  }
  close $channel
  if {!$seen || ![llength $rows]} {
    error "b1: $path holds no row"
  }
  return $rows
}

proc find_iterm {block reference} {
  set cut [string last / $reference]
  set name [string range $reference 0 [expr {$cut - 1}]]
  set pin [string range $reference [expr {$cut + 1}] end]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "b1: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "b1: no pin $pin on $name"
  }
  return $iterm
}

# the net on an existing pin, read before anything moves
proc source_net {block source} {
  if {[string index $source 0] ne "@"} {
    error "b1: source $source is neither @INST/PIN nor a b1_ net"
  }
  set net [[find_iterm $block [string range $source 1 end]] getNet]
  if {$net eq "NULL"} {
    error "b1: $source has no net"
  }
  return $net
}

set mapping [read_rows $::env(B1_MAPPING) {spare role inputs output}]
set moves [read_rows $::env(B1_LOADS) {pin from to reason}]

# every existing net, resolved first
set sources [dict create]
foreach row $mapping {
  foreach item [lindex $row 2] {
    set source [lindex [split $item =] 1]
    if {![string match b1_* $source]} {
      dict set sources $source [source_net $block $source]
    }
  }
}
foreach row $moves {
  dict set sources [lindex $row 1] [source_net $block [lindex $row 1]]
}

# new nets, one for each spare's output
set created [dict create]
foreach row $mapping {
  set name [lindex $row 3]
  if {![string match b1_* $name] || [$block findNet $name] ne "NULL" || [dict exists $created $name]} {
    error "b1: output net $name is not a new b1_ net"
  }
  dict set created $name [odb::dbNet_create $block $name]
}
proc net_of {source} {
  if {[dict exists $::created $source]} {
    return [dict get $::created $source]
  }
  if {[dict exists $::sources $source]} {
    return [dict get $::sources $source]
  }
  error "b1: no driver for $source"
}

# nets whose pins change are rerouted
set changed [dict create]
proc touch {net} {
  dict set ::changed [$net getName] 1
}

# spare pins
foreach row $mapping {
  lassign $row name role inputs output
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match spare_* $name]} {
    error "b1: $name is not a spare cell"
  }
  $inst setDoNotTouch 0
  foreach item $inputs {
    lassign [split $item =] pin source
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "b1: no pin $pin on $name"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      touch $old
      set held [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $held
    }
    set net [net_of $source]
    $iterm connect $net
    touch $net
  }
  set out [expr {[string match *_flop $name] ? "QN" : "Y"}]
  set iterm [$inst findITerm $out]
  if {[$iterm getNet] ne "NULL"} {
    error "b1: output $out of $name is already connected"
  }
  $iterm connect [net_of $output]
  touch [net_of $output]
  $inst setDoNotTouch 1
  puts "b1 spare $name [[$inst getMaster] getName] $output"
}

# moved loads
foreach row $moves {
  lassign $row reference from to reason
  set iterm [find_iterm $block $reference]
  set old [$iterm getNet]
  if {$old eq "NULL" || [$old getName] ne [[dict get $sources $from] getName]} {
    error "b1: $reference is not on the net of $from"
  }
  touch $old
  set held [$old isDoNotTouch]
  $old setDoNotTouch 0
  $iterm disconnect
  $old setDoNotTouch $held
  $iterm connect [net_of $to]
  puts "b1 move $reference [$old getName] -> $to"
}

# every new net has its driver and a load
dict for {name net} $created {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads < 1} {
    error "b1: net $name has $drivers drivers and $loads loads"
  }
}

set channel [open $::env(B1_CHANGED) w]
foreach name [lsort [dict keys $changed]] {
  puts $channel $name
}
close $channel
puts "b1 connect: [llength $mapping] spares, [llength $moves] moved pins, [dict size $changed] changed nets"

orfs_write_db $::env(RESULTS_DIR)/$::env(B1_OUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(B1_OUT).sdc
