# one gate's output cut off from the tree below it, so that the gate feeds nothing
set name $::env(GATE_LEAD_EDIT_GATE)
set gate [$block findInst $name]
if {$gate eq "NULL"} { set gate [$block findInst [string map {[ \\[ ] \\]} $name]] }
if {$gate eq "NULL"} {
    puts "FAIL the bad case names no gate $name"
    exit 1
}
[$gate findITerm GCLK] disconnect
puts "bad case: the output of $name is open"
