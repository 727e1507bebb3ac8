# one gate's clock input cut off, so that neither the gate nor its registers have an arrival to read
set name $::env(GATE_LEAD_EDIT_GATE)
set gate [$block findInst $name]
if {$gate eq "NULL"} { set gate [$block findInst [string map {[ \\[ ] \\]} $name]] }
if {$gate eq "NULL"} {
    puts "FAIL the bad case names no gate $name"
    exit 1
}
[$gate findITerm CLK] disconnect
puts "bad case: the clock input of $name is open"
