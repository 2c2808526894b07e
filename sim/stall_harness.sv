// ----------------------------------------------------------------------
// stall_harness.sv : testbench wrapper counting lane stall causes
// ----------------------------------------------------------------------

module stall_harness;
  import svct_pkg::*;

  svct_tb tb ();

  typedef enum int {
    CAUSE_RESET,
    CAUSE_QUEUE,
    CAUSE_SLOTS,
    CAUSE_NO_CREDIT,
    CAUSE_NO_SPARE,
    CAUSE_LEND,
    CAUSE_OTHER,
    CAUSES
  } stall_cause_t;

  localparam string CAUSE_NAMES [CAUSES] = '{
    "reset", "queue", "slots", "credit_none", "credit_unlent", "credit_offer", "other"
  };

  // ------------------------------------------------------------------
  // Cause of each falling ready
  // ------------------------------------------------------------------

  // Each lane's ready flop loads ready_next, so the reason that it is low
  // in a cycle is read one edge earlier, before the flops update. The
  // testbench counts a low ready at the edge after that, so the cause is
  // carried two edges before it is matched with the count.
  stall_cause_t cause_now   [NUM_LANES];
  stall_cause_t cause_q     [NUM_LANES];
  stall_cause_t cause_count [NUM_LANES];
  bit           several_now [NUM_LANES];
  bit           several_q   [NUM_LANES];
  bit           several_count [NUM_LANES];

  // Idle completion credits of a bank, counted over every lane
  function automatic int idle_credits(int bank);
    int total;
    total = 0;
    total += int'(tb.dut.g_lane[0].u_ingress.complete_count[bank]);
    total += int'(tb.dut.g_lane[1].u_ingress.complete_count[bank]);
    total += int'(tb.dut.g_lane[2].u_ingress.complete_count[bank]);
    total += int'(tb.dut.g_lane[3].u_ingress.complete_count[bank]);
    return total;
  endfunction

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    always @(posedge tb.clk) begin
      int           reasons;
      int           bank;
      logic         credit_wait;
      logic         lendable;
      stall_cause_t cause;

      credit_wait = tb.dut.g_lane[lane].u_ingress.e1_stuck_after;
      bank        = tb.dut.g_lane[lane].u_ingress.e1_advance ? int'(tb.dut.g_lane[lane].u_ingress.e0.bank)
                                                             : int'(tb.dut.g_lane[lane].u_ingress.e1_bank);
      lendable    = 1'b0;
      for (int peer = 0; peer < NUM_LANES; peer++)
        if (peer != lane && tb.dut.g_lane[lane].u_ingress.peer_spare[peer][bank])
          lendable = 1'b1;

      reasons = int'(tb.dut.core_reset || tb.dut.core_reset_early || tb.dut.sweep_busy)
                + int'(!tb.dut.g_lane[lane].u_ingress.verdict_room)
                + int'(!tb.dut.g_lane[lane].u_ingress.slot_ok)
                + int'(credit_wait);

      if (tb.dut.core_reset || tb.dut.core_reset_early || tb.dut.sweep_busy)
        cause = CAUSE_RESET;
      else if (!tb.dut.g_lane[lane].u_ingress.verdict_room)
        cause = CAUSE_QUEUE;
      else if (!tb.dut.g_lane[lane].u_ingress.slot_ok)
        cause = CAUSE_SLOTS;
      else if (credit_wait && idle_credits(bank) == 0)
        cause = CAUSE_NO_CREDIT;
      else if (credit_wait && !lendable)
        cause = CAUSE_NO_SPARE;
      else if (credit_wait)
        cause = CAUSE_LEND;
      else
        cause = CAUSE_OTHER;

      cause_count[lane]   <= cause_q[lane];
      several_count[lane] <= several_q[lane];
      cause_q[lane]       <= cause;
      several_q[lane]     <= reasons > 1;
    end
  end

  // ------------------------------------------------------------------
  // Counts inside the measured window
  // ------------------------------------------------------------------

  // The testbench clears its low-ready counts as the window opens, and the
  // window closes when the generator stops taking new requests. Every rise
  // of its count is given the cause read for that cycle, so the totals
  // match the testbench's own.
  int  counts      [NUM_LANES][CAUSES];
  int  several     [NUM_LANES];
  int  seen        [NUM_LANES];
  int  previous    [NUM_LANES];
  bit  window_open;
  bit  window_done;
  bit  broken;
  int  window_cycle;
  int  force_cycle;

  initial begin
    foreach (counts[lane, cause])
      counts[lane][cause] = 0;
    foreach (previous[lane]) begin
      previous[lane] = 0;
      seen[lane]     = 0;
      several[lane]  = 0;
    end
    window_open  = 1'b0;
    window_done  = 1'b0;
    broken       = 1'b0;
    window_cycle = 0;
    if (!$value$plusargs("stall_force_queue=%d", force_cycle))
      force_cycle = -1;
  end

  always @(negedge tb.clk) begin
    int value;
    int rise;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      value = tb.ready_low_cycles[lane];
      if (value < previous[lane]) begin
        window_open = 1'b1;
        foreach (counts[lane, cause])
          counts[lane][cause] = 0;
        seen[lane]    = 0;
        several[lane] = 0;
        rise          = value;
      end else begin
        rise = value - previous[lane];
      end
      previous[lane] = value;
      if (rise > 1) begin
        $display("stalls: ERROR lane %0d count rose by %0d in one cycle", lane, rise);
        broken = 1'b1;
      end
      if (!window_done && rise == 1) begin
        counts[lane][cause_count[lane]]++;
        seen[lane]++;
        if (several_count[lane])
          several[lane]++;
      end
    end
    if (window_open && !window_done && !tb.requests_on)
      window_done = 1'b1;
    if (window_open && !window_done)
      window_cycle++;
  end

  // ------------------------------------------------------------------
  // Forced stall
  // ------------------------------------------------------------------

  // For the monitor's own check, lane 0 is told for one cycle that its
  // verdict queue has no room, which must show as one queue stall.
  always @(negedge tb.clk) begin
    if (window_open && window_cycle == force_cycle)
      force tb.dut.g_lane[0].verdict_room = 1'b0;
    else if (window_open && window_cycle == force_cycle + 1)
      release tb.dut.g_lane[0].verdict_room;
  end

  // ------------------------------------------------------------------
  // Report
  // ------------------------------------------------------------------

  final begin
    string line;
    if (!window_open || !window_done)
      $display("stalls: ERROR measured window not seen");
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      line = $sformatf("stalls: lane %0d low %0d", lane, seen[lane]);
      for (int cause = 0; cause < CAUSES; cause++)
        line = {line, $sformatf(" %s %0d", CAUSE_NAMES[cause], counts[lane][cause])};
      line = {line, $sformatf(" several %0d", several[lane])};
      $display("%s", line);
    end
    if (broken)
      $display("stalls: ERROR counts not matched");
    $display("stalls: window %0d cycles", window_cycle);
  end

endmodule
