# Every spare and tie cell and every tie net is taken out of a copy of the
# base database, so that no repair finds a spare in reach.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

set removed 0
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if { [string match spare_*_tielo [$net getName]] } {
    odb::dbNet_destroy $net
  }
}
puts "removed $removed spare cells"
write_db $::env(BAD_ODB)
