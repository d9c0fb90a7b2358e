# The ECO top's start: the base top's routed database with its slices' master taken from the ECO
# slice's abstract. The base database carries the base slice's abstract, whose obstructions differ
# from the ECO slice's after its round, and a master read from a second LEF under the same name is
# never found, since a name finds the first. So the instances go to a renamed copy of the ECO
# abstract, the base master is destroyed, the ECO abstract is read under its own name and the
# instances come back to it; swapping a master with the same pins keeps every wire.
set build build
set block_name $::env(LEVEL)
read_db $build/$block_name/6_0_base.odb
set db [ord::get_db]
set block [ord::get_db_block]
set lef $build/amq_slice/views/amq_slice.lef
proc instances_of {block master} {
  lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]} }
}
proc swap_all {block from to} {
  set swapped 0
  foreach inst [instances_of $block $from] {
    if {![$inst swapMaster $to]} { error "[$inst getName] refused the master [$to getName]" }
    incr swapped
  }
  return $swapped
}
set base [$db findMaster amq_slice]
if {$base eq "NULL"} { error "the base top has no amq_slice master" }

# a copy under another master name, in a file of another name (the library takes the file's name)
set in [open $lef]
set text [read $in]
close $in
regsub -line {^MACRO amq_slice$} $text {MACRO amq_slice_eco_swap} text
regsub -line {^END amq_slice$} $text {END amq_slice_eco_swap} text
set out [open $build/$block_name/amq_slice_eco_swap.lef w]
puts -nonewline $out $text
close $out
read_lef -library $build/$block_name/amq_slice_eco_swap.lef
set swap [$db findMaster amq_slice_eco_swap]
if {$swap eq "NULL"} { error "the renamed copy of $lef gave no master" }
set count [swap_all $block amq_slice $swap]
odb::dbMaster_destroy $base
if {[$db findMaster amq_slice] ne "NULL"} { error "the base slice master is still found" }

file copy -force $lef $build/$block_name/amq_slice_eco.lef
read_lef -library $build/$block_name/amq_slice_eco.lef
set eco [$db findMaster amq_slice]
if {$eco eq "NULL" || [[$eco getLib] getName] ne "amq_slice_eco"} { error "the ECO slice abstract was not read" }
if {[swap_all $block amq_slice_eco_swap $eco] != $count} { error "not every slice came back to the ECO abstract" }
odb::dbMaster_destroy $swap
puts "slice instances on the ECO slice's abstract: $count"
write_db $build/$block_name/6_0_base.odb
