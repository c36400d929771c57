# Partition black box

# Drop the parameters on the partition instances. The partition has none, but the front end hands its
# local parameters to a black box, and the timer cannot read a parameter on a library cell.
set channel [open rtl/psr_part.sv]
set source [read $channel]
close $channel
set pattern {(?:localparam|parameter)\s+(?:int\s+|integer\s+|logic\s+|bit\s+)?(?:\[[^\]]*\]\s*)?(\w+)\s*=}
foreach {match name} [regexp -all -inline $pattern $source] {
    setparam -unset $name t:psr_part
}
