  // cycle trace of one lane around an overrun: +trace_lane=L +trace_from=C +trace_to=C
  int trace_from = -1;
  int trace_to = -1;
  int trace_lane = 0;

  initial begin
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    void'($value$plusargs("trace_lane=%d", trace_lane));
  end

  always @(posedge ck) begin
    if (|overflow_set) $display("OVERFLOW cycle %0d lanes %b", cycle, overflow_set);
  end

  for (genvar lane = 0; lane < 20; lane++) begin : g_trace
    always @(posedge ck) begin
      #10;
      if (lane == trace_lane && cycle >= trace_from && cycle <= trace_to) begin
        $display("TRACE cycle %0d lane %0d rck %0.1f ps before ck, write %0d, synchronized %0d, read %0d, shown %b%b, popped %b%b, fifo %0d, release %b%b, overrun %b, ready %b, waited %b, lap %b, lane sees %0d over %0d",
                 cycle, lane, $realtime - 10.0 - lane_time[lane],
                 g_lane[lane].u_lane_receiver.write_pointer, g_lane[lane].u_lane_receiver.write_pointer_core,
                 g_lane[lane].u_lane_receiver.read_pointer, word_valid[lane], second_valid[lane],
                 word_pop[lane], second_pop[lane], u_deskew.g_lane[lane].occupancy,
                 u_deskew.release_now[1], u_deskew.release_now[0], lane_overrun[lane], ctl_rd_ready,
                 g_lane[lane].u_lane_receiver.popped_waited[3], lane_lap[lane],
                 g_lane[lane].u_lane_receiver.write_pointer_late, g_lane[lane].u_lane_receiver.read_pointer_lane);
      end
    end
  end
