# The hub station is taken out of the routed top, so the vote word has no
# station between the middle of the spine and the stub buffer.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "u_vote_hub.*" [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
