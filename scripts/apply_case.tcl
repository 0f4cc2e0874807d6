read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set sdc $::env(CASE_SDC)

source $::env(CASE)

write_db $::env(CASE_OUTPUT)
set channel [open $::env(CASE_OUTPUT).case w]
puts $channel "$check\n$sdc\n$expected"
close $channel
