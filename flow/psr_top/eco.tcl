# Top ECO settings

set late_clock_gates {}

# Stop each detailed route of the ECO after ten passes. The short between a clock leg and the partition's
# obstruction beside its clock pin otherwise holds every pass to the end.
set route_iterations 10
