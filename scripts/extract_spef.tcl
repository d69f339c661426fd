foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance. The platform's wire
# settings give them in kilohms, and the database keeps ohms.
set channel [open $::env(EXTRACT_WIRE_RC)]
set settings [read $channel]
close $channel
set cuts [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $settings]
if {![llength $cuts]} {
  error "extract_spef: no via resistance in $::env(EXTRACT_WIRE_RC)"
}
foreach {line name value} $cuts {
  [[ord::get_db_tech] findLayer $name] setResistance [expr {$value * 1000.0}]
  puts [format "cut %s %.1f ohm" $name [expr {$value * 1000.0}]]
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
