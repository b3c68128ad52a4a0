# The write clock of u_member2/u_delay_line/g_regfile[1] leaves its gate and
# goes straight onto the core clock net, so the CTS stage must stop before it
# builds a tree.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
# The database may keep the brackets of the name escaped, so the regfile is
# found by its name with the escapes taken out.
set macro "NULL"
foreach inst [$block getInsts] {
  if { [string map {\\ {}} [$inst getName]] eq {u_member2/u_delay_line/g_regfile[1].u_regfile/u_macro} } {
    set macro $inst
  }
}
if { $macro eq "NULL" } {
  puts "ERROR: the regfile u_member2/u_delay_line/g_regfile\[1\] is missing"
  exit 1
}
set mux [$block findInst u_core_clk_mux/u_cell]
if { $mux eq "NULL" } {
  puts "ERROR: u_core_clk_mux/u_cell is missing"
  exit 1
}
set pin [$macro findITerm wclk]
$pin disconnect
$pin connect [[$mux findITerm Y] getNet]
puts "[$pin getName] moved onto [[[$mux findITerm Y] getNet] getName]"
write_db $::env(BAD_ODB)
exit 0
