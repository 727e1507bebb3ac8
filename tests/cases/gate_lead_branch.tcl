# a chain of buffers between one gate's output and the tree below it, which moves every register
# of that gate later while the gate's own clock stays where it was
set name $::env(GATE_LEAD_EDIT_GATE)
set count [expr {[info exists ::env(GATE_LEAD_EDIT_BUFFERS)] ? $::env(GATE_LEAD_EDIT_BUFFERS) : 8}]
set gate [$block findInst $name]
if {$gate eq "NULL"} { set gate [$block findInst [string map {[ \\[ ] \\]} $name]] }
if {$gate eq "NULL"} {
    puts "FAIL the bad case names no gate $name"
    exit 1
}
set output [$gate findITerm GCLK]
set tree [$output getNet]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
lassign [$gate getLocation] x y

$output disconnect
set net [odb::dbNet_create $block lead_chain_0]
$output connect $net
for {set i 1} {$i <= $count} {incr i} {
    set buffer [odb::dbInst_create $block $master lead_chain_buffer_$i]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [expr {$i < $count ? [odb::dbNet_create $block lead_chain_$i] : $tree}]
    [$buffer findITerm Y] connect $net
}
puts "bad case: $count buffers between $name and its tree"
