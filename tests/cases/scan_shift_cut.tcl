# Scan chain cut

# Disconnect the scan input of the middle flip-flop of chain 2
set victim [lindex $scan_flops(2) [expr {[llength $scan_flops(2)] / 2}]]
[$victim findITerm SCD] disconnect
puts "scan: cut chain 2 at the scan input of [string map {\\ {}} [$victim getName]]"
