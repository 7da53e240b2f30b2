# The placement check of the A1 ECO must see a moved, a resized, a removed and an added cell
source eco/placement_check.tcl
read_db $::env(A1_START)
set block [ord::get_db_block]
set before [placement_snapshot $block]
if {[llength [placement_differences $before [placement_snapshot $block]]]} { error "an unchanged database differs" }

# one cell of each change on a scratch copy in memory, never written
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_nand2_1" && ![info exists moved]} { set moved $inst }
  if {$master eq "sg13g2_inv_1" && ![info exists resized]} { set resized $inst }
  if {[string match sg13g2_fill_* $master] && ![info exists removed]} { set removed $inst }
}

# a database before fill loses one NOR2 instead
if {![info exists removed]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_nor2_1"} { set removed $inst ; break }
  }
}
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + 480}] $y
$resized swapMaster [[ord::get_db] findMaster sg13g2_inv_2]
set removed_name [$removed getName]
odb::dbInst_destroy $removed
odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] placement_check_added

set found [placement_differences $before [placement_snapshot $block]]
foreach line $found { puts $line }
set expected [list "changed [$moved getName]" "changed [$resized getName]" "removed $removed_name" "added placement_check_added"]
foreach item $expected {
  if {[lsearch -glob $found "$item*"] < 0} { error "the placement check missed: $item" }
}
if {[llength $found] != 4} { error "the placement check reports [llength $found] differences for 4 changes" }
puts "the placement check sees the moved, resized, removed and added cells as it must"
