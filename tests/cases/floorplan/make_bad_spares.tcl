# One spare is no longer fixed, one stands in a regfile pin channel, one is
# swapped to SLVT, a spare flop is added, one input is taken off its tie,
# and the buffers at both ends of one pin channel and two register port
# groups are removed, so the spare checks must fail.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach net [$block getNets] {
  if { [string match spare_* [$net getName]] } {
    $net setDoNotTouch 0
  }
}

proc spare { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    puts "ERROR: spare $name is missing"
    exit 1
  }
  $inst setDoNotTouch 0
  return $inst
}

# LOOSE, MOVED AND SLVT
[spare spare_0_0] setPlacementStatus PLACED
set regfile NULL
foreach inst [$block getInsts] {
  if { [string match {u_member1/u_delay_line/g_regfile*1*.u_regfile/u_macro} [$inst getName]] } {
    set regfile $inst
  }
}
if { $regfile == "NULL" } {
  puts "ERROR: regfile of member 1 is missing"
  exit 1
}
set moved [spare spare_1_6]
$moved setPlacementStatus PLACED
$moved setLocation [expr { [[$regfile getBBox] xMin] - round(2.0 * $dbu) }] [expr { [[$regfile getBBox] yMin] + round(10.0 * 0.27 * $dbu) }]
$moved setPlacementStatus FIRM
set swapped [spare spare_2_0]
$swapped swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]

set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] spare_5_99]
$flop setLocation {*}[[spare spare_5_0] getLocation]
$flop setPlacementStatus FIRM

# UNTIED INPUT
set untied [spare spare_3_0]
foreach iterm [$untied getITerms] {
  if { [$iterm isInputSignal] } {
    $iterm disconnect
  }
}

# CHANNEL AND PORT GROUPS
# The groups nearest the chosen regfile's west edge and two port groups.
set channel_x [expr { [[$regfile getBBox] xMin] - round(2.0 * $dbu) }]
set removed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![regexp {^spare_([0-9]+)_} $name -> group] || [[$inst getMaster] getName] != "BUFx2_ASAP7_75t_R" } {
    continue
  }
  set box [$inst getBBox]
  set near_channel [expr { abs(([$box xMin] + [$box xMax]) / 2 - $channel_x) < round(3.0 * $dbu)
    && abs(([$box yMin] + [$box yMax]) / 2 - ([[$regfile getBBox] yMin] + [[$regfile getBBox] yMax]) / 2) < round(25.0 * $dbu) }]
  set near_ports [expr { [$box yMin] < [[$block getCoreArea] yMin] + round(3.0 * $dbu) && ($group % 4) == 0 }]
  if { $near_channel || $near_ports } {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "removed $removed spare buffers"

write_db $::env(BAD_ODB)
exit 0
