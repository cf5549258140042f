# lane clock duty cycle, read after func.sdc
# Interface allows each rck a duty cycle of 45% to 55%, so its falling edge may come up to
# 47.6 ps either side of the 476 ps that the clock's waveform gives. The scan lockup latches that
# end each lane's chain segment open on that edge, and their paths into the next segment are timed
# in func, so the edge is moved early for hold and late for setup. Rising edges are unchanged.
set duty_error 47.6
for {set lane 0} {$lane < 20} {incr lane} {
  set_clock_latency -source -fall -early [expr {-$duty_error}] [get_clocks rck$lane]
  set_clock_latency -source -fall -late $duty_error [get_clocks rck$lane]
}
