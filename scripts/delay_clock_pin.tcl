# A copy of a database with a string of delay cells in front of one register's clock pin
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]

set name [string map {[ \\[ ] \\]} $::env(REGISTER)]
set register [$block findInst $name]
if {$register eq "NULL"} { error "no register $::env(REGISTER)" }
set clock [$register findITerm CLK]
if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { error "$::env(REGISTER) has no connected CLK pin" }

set master [[ord::get_db] findMaster $::env(DELAY_CELL)]
set net [$clock getNet]
for {set index 0} {$index < $::env(DELAY_COUNT)} {incr index} {
  set cell [odb::dbInst_create $block $master "clock_delay_$index"]
  set output [odb::dbNet_create $block "clock_delay_net_$index"]
  $output setSigType CLOCK
  $cell setLocation {*}[$register getLocation]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $output
  set net $output
}
$clock disconnect
$clock connect $net
puts "$::env(DELAY_COUNT) $::env(DELAY_CELL) in front of $::env(REGISTER)/CLK"

write_db $::env(COPY_ODB)
