# six buffers between one register file's read gate and its clock pin, which clocks that file
# well after the registers around it
set gate [$block findInst {u_q2.u_ram1.u_cg_read.u_icg}]
if {$gate eq "NULL"} { set gate [$block findInst [string map {[ \\[ ] \\]} {u_q2.u_ram1.u_cg_read.u_icg}]] }
if {$gate eq "NULL"} {
    puts "FAIL the bad case finds no gate u_q2.u_ram1.u_cg_read.u_icg"
    exit 1
}
set output [$gate findITerm GCLK]
set pin_net [$output getNet]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
lassign [$gate getLocation] x y

$output disconnect
set net [odb::dbNet_create $block macro_late_0]
$output connect $net
for {set i 1} {$i <= 6} {incr i} {
    set buffer [odb::dbInst_create $block $master macro_late_buffer_$i]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [expr {$i < 6 ? [odb::dbNet_create $block macro_late_$i] : $pin_net}]
    [$buffer findITerm Y] connect $net
}
puts "bad case: six buffers between u_q2.u_ram1.u_cg_read.u_icg and its macro clock pin"
