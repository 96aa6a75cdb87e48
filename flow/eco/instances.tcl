read_db $::env(INSTANCES_DB)
set sink [open $::env(INSTANCES_LIST) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $sink [$inst getName]
}
close $sink
