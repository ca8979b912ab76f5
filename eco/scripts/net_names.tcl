# Net names of a database, one a line
read_db $::env(ECO_DB)
set names [open $::env(ECO_NAMES) w]
foreach net [[ord::get_db_block] getNets] {
  puts $names [$net getName]
}
close $names
