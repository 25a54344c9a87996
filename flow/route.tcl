# Kootenay-SRS detailed route

read_db build/flow/grt.odb

# Detailed route on M2 to M7; M8 and M9 carry only power
set_routing_layers -signal M2-M7 -clock M4-M7
set route_args {-droute_end_iter 64 -output_drc build/flow/route_drc.rpt -output_maze build/flow/route_maze.log -verbose 1}

# First twelve iterations, with the violation report after each, and a
# database of their result; then the rest, if any violation is left.
detailed_route -droute_end_iter 12 -output_drc build/flow/route_drc_first.rpt \
  -drc_report_iter_step 1 -verbose 1
write_db build/flow/route_first.odb
proc count_violations {path} {
  set f [open $path]
  set n [regexp -all -line {^\s*violation type:} [read $f]]
  close $f
  return $n
}
set left [count_violations build/flow/route_drc_first.rpt]
puts "detailed route: $left violations after the first twelve iterations"
if {$left > 0} {
  detailed_route {*}$route_args
}

# Antennas, each repair followed by another route
for {set round 1} {$round <= 3} {incr round} {
  if {![repair_antennas]} break
  detailed_route {*}$route_args
}
check_antennas -report_file build/flow/route_antennas.rpt

write_db build/flow/route.odb
