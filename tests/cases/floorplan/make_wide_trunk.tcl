# The clock trunk's non-default rule gets twice the minimum width on M6 and
# M7, the width that the kit's width table leaves out and its deck forbids
# (M6.W.3, M7.W.3). The wire width check must fail on the trunk's M6 and M7
# segments.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set rule [$block findNonDefaultRule FXI_TRUNK]
if { $rule == "NULL" } {
  puts "ERROR: non-default rule FXI_TRUNK is missing"
  exit 1
}
foreach layer_name { M6 M7 } {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set layer_rule [$rule getLayerRule $layer]
  if { $layer_rule == "NULL" } {
    puts "ERROR: FXI_TRUNK has no rule on $layer_name"
    exit 1
  }
  $layer_rule setWidth [expr { 2 * [$layer getWidth] }]
  puts "FXI_TRUNK width on $layer_name set to [$layer_rule getWidth] database units"
}
write_db $::env(BAD_ODB)
exit 0
