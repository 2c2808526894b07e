// ----------------------------------------------------------------------
// svct_tb_runs.svh : common steps and the traffic runs
// ----------------------------------------------------------------------

  // ------------------------------------------------------------------
  // Common steps
  // ------------------------------------------------------------------

  // Both resets are held from time 0, then released together, and the
  // run starts when the sweep has ended on every lane.
  task automatic start_run(int watchdog);
    int waited;
    watchdog_cycles = watchdog;
    wait_cycles(16);
    core_rst_n <= 1'b1;
    axi_rst_n  <= 1'b1;
    waited = 0;
    while (waited < 400 && !(core_leave_edge >= 0 && cycle > core_leave_edge + SWEEP_CYCLES &&
                             hdr_ready[0] && hdr_ready[1] && hdr_ready[2] && hdr_ready[3])) begin
      @(posedge clk);
      waited++;
    end
    check(hdr_ready[0] && hdr_ready[1] && hdr_ready[2] && hdr_ready[3], "sweep_end",
          "lanes did not open after the first reset");
    wait_cycles(2);
  endtask

  // Requests stop, generated completions drain, and every header gets
  // its verdict.
  task automatic finish_traffic(int limit, string name);
    int waited;
    requests_on = 1'b0;
    waited      = 0;
    while (waited < limit && busy_keys.num() > 0) begin
      @(posedge clk);
      waited++;
    end
    check(busy_keys.num() == 0, name, $sformatf("%0d generated requests not completed after %0d cycles",
                                               busy_keys.num(), limit));
    generator_on = 1'b0;
    wait_idle(2000, name);
  endtask

  // A key in a chosen bank and set. Its bus lies behind port bus / 4 as
  // configure_switch sets the ranges, and number makes the residual key.
  function automatic key_t key_in(int bank, int set, int number);
    return key_at(bank, set, 8'(4 + number % 188), 8'(number / 188), 2'b00);
  endfunction

  function automatic int port_of(key_t key);
    return int'(key[29:22]) / 4;
  endfunction

  function automatic svct_header read_request(int lane, key_t key, int bytes = 64);
    svct_header header;
    header     = send(lane, make_read(key, bytes), port_of(key));
    header.key = key;
    return header;
  endfunction

  function automatic svct_header read_completion(int lane, key_t key, int bytes = 64);
    return send(lane, make_data_completion(key, bytes, bytes, 0), $urandom() % 48);
  endfunction

  // Sends the completion of every forwarded request of the list, including
  // waiters as they are released, until all of them have verdicts.
  task automatic complete_all(svct_header requests[$], int limit, string name);
    int waited;
    bit pending;
    waited = 0;
    do begin
      pending = 1'b0;
      foreach (requests[position]) begin
        if (!requests[position].done) begin
          pending = 1'b1;
        end
        else if (requests[position].fwd && !requests[position].completion_sent) begin
          requests[position].completion_sent = 1'b1;
          void'(read_completion(position % LANES, requests[position].key, requests[position].bytes));
        end
      end
      @(posedge clk);
      waited++;
    end while (pending && waited < limit);
    check(!pending, name, $sformatf("requests without a verdict after %0d cycles", limit));
    wait_idle(2000, name);
  endtask

  // ------------------------------------------------------------------
  // Completion credits and entry pairs
  // ------------------------------------------------------------------

  // Every lane sends two completions for one bank on consecutive edges,
  // all four lanes together. No lane then has both credits of the bank
  // idle to lend, so a lane short of its own two credits must lower
  // hdrN_ready. The eight completions arrive faster than the bank picks
  // them, so both entries of every lane are held at once, with a split
  // data part in one and a last part without data in the other.
  task automatic entry_pairs(int bank, string name);
    svct_header requests [LANES][2];
    svct_header parts [LANES][2];
    svct_header last_parts[$];
    svct_header waiting[$];
    key_t       keys [LANES][2];
    int         low_cycles [LANES];

    for (int lane = 0; lane < LANES; lane++)
      for (int number = 0; number < 2; number++) begin
        keys[lane][number]     = key_in(bank, 240 + 2 * lane + number, 3100 + 8 * lane + 4 * number);
        requests[lane][number] = read_request(lane, keys[lane][number], (number == 0) ? 128 : 4);
      end
    foreach (requests[lane, number])
      expect_verdict(requests[lane][number], 1'b1, 0, 0, {name, "_setup"});
    wait_idle(300, {name, "_setup"});

    // odd lanes put the part without data into their first entry
    foreach (low_cycles[lane])
      low_cycles[lane] = 0;
    for (int lane = 0; lane < LANES; lane++)
      for (int position = 0; position < 2; position++) begin
        if ((position ^ (lane % 2)) == 0)
          parts[lane][position] = send(lane, make_data_completion(keys[lane][0], 128, 64, 0), $urandom() % 48);
        else
          parts[lane][position] = send(lane, make_completion(keys[lane][1], 1'b0, 3'b001, 4, 0, 0),
                                       $urandom() % 48);
        waiting.push_back(parts[lane][position]);
      end
    // Ready is watched past the pair, because a completion taken while
    // its lane has no credit lowers it only once it waits in the lane.
    for (int waited = 0; waited < 16; waited++) begin
      @(posedge clk);
      foreach (low_cycles[lane])
        if (!hdr_ready[lane])
          low_cycles[lane]++;
    end

    for (int lane = 0; lane < LANES; lane++) begin
      check(low_cycles[lane] == 0, {name, "_credits"},
            $sformatf("hdr%0d_ready low in %0d cycles while the lane sent two completions for bank %0d", lane,
                      low_cycles[lane], bank));
      check(parts[lane][1].accepted && parts[lane][1].accept_edge - parts[lane][0].accept_edge == 1
            && parts[lane][0].accept_edge == parts[0][0].accept_edge, {name, "_credits"},
            $sformatf("lane %0d did not take its two completions for bank %0d with the other lanes", lane, bank));
      for (int position = 0; position < 2; position++)
        expect_verdict(parts[lane][position], 1'b1, port_of(keys[lane][(position ^ (lane % 2)) == 0 ? 0 : 1]), 0,
                       {name, "_pairs"});
    end

    for (int lane = 0; lane < LANES; lane++)
      last_parts.push_back(send(lane, make_data_completion(keys[lane][0], 64, 64, 64), $urandom() % 48));
    foreach (last_parts[lane])
      expect_verdict(last_parts[lane], 1'b1, port_of(keys[lane][0]), 0, {name, "_pairs"});
    wait_idle(300, {name, "_pairs"});
  endtask

  // The lender takes a part of the next lane's split completion and then
  // one of its own for the same bank, so its two entries hold results for
  // different lanes. The other two lanes spend a credit of the bank first,
  // which leaves the lender as the only lane with both credits idle.
  task automatic lend_entries(int bank, int lender, string name);
    svct_header requests [LANES];
    svct_header parts[$];
    svct_header own[$];
    int         own_lanes[$];
    key_t       keys [LANES];
    int         borrower;

    borrower = (lender + 1) % LANES;
    for (int lane = 0; lane < LANES; lane++) begin
      keys[lane]     = key_in(bank, 230 + lane, 3200 + 8 * lane);
      requests[lane] = read_request(lane, keys[lane], (lane == borrower) ? 256 : 64);
    end
    foreach (requests[lane])
      expect_verdict(requests[lane], 1'b1, 0, 0, {name, "_setup"});
    wait_idle(300, {name, "_setup"});

    for (int lane = 0; lane < LANES; lane++)
      if (lane != lender && lane != borrower) begin
        own.push_back(send(lane, make_data_completion(keys[lane], 64, 64, 0), $urandom() % 48));
        own_lanes.push_back(lane);
      end
    for (int part = 0; part < 4; part++)
      parts.push_back(send(borrower, make_data_completion(keys[borrower], 64 * (4 - part), 64, 0), $urandom() % 48));
    wait_cycles(3);
    own.push_back(send(lender, make_data_completion(keys[lender], 64, 64, 0), $urandom() % 48));
    own_lanes.push_back(lender);

    foreach (parts[part])
      expect_verdict(parts[part], 1'b1, port_of(keys[borrower]), 0, name);
    foreach (own[position])
      expect_verdict(own[position], 1'b1, port_of(keys[own_lanes[position]]), 0, name);
    wait_idle(300, name);
  endtask

  // Run on a quiet block, after the run's own traffic has drained.
  task automatic credit_audit(string name);
    for (int bank = 0; bank < BANKS; bank++)
      entry_pairs(bank, name);
  endtask

  function automatic void print_figure(string name, real value);
    $display("FIGURE %s %0.3f", name, value);
  endfunction

  // ------------------------------------------------------------------
  // Sustained workload
  // ------------------------------------------------------------------

  task automatic run_workload();
    longint     accepted_start;
    longint     store_start;
    longint     outstanding_sum;
    int         window;
    int         np_low;
    int         ready_low;
    int         slots_low;
    real        rate;

    start_run(40000);
    configure_switch();

    generator_on    = 1'b1;
    request_percent = 40;
    delay_base      = 950;
    delay_spread    = 200;
    outstanding_cap = 1150;
    split_percent   = 40;
    wait_cycles(2500);

    window          = 4000;
    foreach (np_low_cycles[lane]) begin
      np_low_cycles[lane]    = 0;
      ready_low_cycles[lane] = 0;
      ready_low_slots[lane]  = 0;
    end
    accepted_start  = accepted_total;
    store_start     = store_total;
    outstanding_sum = 0;
    for (int step = 0; step < window; step++) begin
      @(posedge clk);
      outstanding_sum += longint'(busy_keys.num());
    end
    rate      = real'(accepted_total - accepted_start) / real'(window);
    np_low    = 0;
    ready_low = 0;
    slots_low = 0;
    foreach (np_low_cycles[lane]) begin
      np_low    += np_low_cycles[lane];
      ready_low += ready_low_cycles[lane];
      slots_low += ready_low_slots[lane];
    end

    // Every lane offers a header in every cycle, and a posted header or a
    // completion whenever np_ready is low, so only a low hdr_ready loses
    // a cycle.
    $display("workload: %0d headers in %0d cycles, %0.1f%% for the tag store, %0.0f requests outstanding",
             accepted_total - accepted_start, window,
             100.0 * real'(store_total - store_start) / real'(accepted_total - accepted_start),
             real'(outstanding_sum) / real'(window));
    $display("workload: hdr_ready low in %0d of %0d lane cycles (%0.2f%%)", ready_low, 4 * window,
             100.0 * real'(ready_low) / real'(4 * window));
    $display("workload: %0d of them with enough completions in flight to take all %0d completion slots",
             slots_low, COMPLETION_SLOTS);
    $display("workload: np_ready low in %0d of %0d lane cycles (%0.1f%%)", np_low, 4 * window,
             100.0 * real'(np_low) / real'(4 * window));
    print_figure("headers_per_cycle", rate);
    check(rate >= 3.8, "workload_rate", $sformatf("%0.3f headers a cycle against a goal of 4.0", rate));
    check(2 * (store_total - store_start) >= accepted_total - accepted_start, "workload_mix",
          "less than half of the headers went to the tag store");
    check(outstanding_sum >= longint'(window) * 900, "workload_mix", "fewer than 900 requests outstanding");

    finish_traffic(3000, "workload_drain");
    show_counters();
    audit("workload");
  endtask

  // ------------------------------------------------------------------
  // Uncontended latency
  // ------------------------------------------------------------------

  // One header at a time, each waiting for its verdict and a quiet bank.
  task automatic latency_one(int lane, logic [127:0] tlp, int port, output svct_header header);
    header = send(lane, tlp, port);
    wait_done(header, 100, "latency_verdict");
    wait_cycles(6);
  endtask

  task automatic run_latency();
    svct_header header;
    svct_header sequential [LANES];
    key_t       key;

    start_run(20000);
    configure_switch();
    measure_latency = 1'b1;

    for (int lane = 0; lane < LANES; lane++) begin
      for (int round = 0; round < 4; round++) begin
        // posted and dropped before the store
        latency_one(lane, make_write(8'(4 * (lane + 1)), 8'(round), 64), lane + 1, header);
        latency_one(lane, make_message(8'(4 * (lane + 1) + 1), 8'(round), round[0]), lane + 1, header);
        latency_one(lane, make_write(8'd7, 8'(round), 16), 40, header);
        latency_one(lane, make_read(make_key(8'd9, 8'(round), 14'(lane)), 64), 50 + lane, header);
        latency_one(lane, with_format(random_header(), 3'b000, 5'b00001, 1), lane, header);

        // request and its completion, one bank after another
        key = key_in((4 * lane + round) % BANKS, 16 * lane + round, 8 * lane + round);
        latency_one(lane, make_read(key, 128), port_of(key), header);
        latency_one(lane, make_data_completion(key, 128, 128, 0), 0, header);

        // completion that finds no entry
        latency_one(lane, make_data_completion(key, 128, 128, 0), 0, header);
      end
    end

    // Four consecutive tags of one requester on the four lanes at once.
    // They fall in four banks, so each of them is uncontended.
    for (int round = 0; round < 4; round++) begin
      for (int lane = 0; lane < LANES; lane++)
        sequential[lane] = read_request(lane, make_key(8'd8, 8'd0, 14'(4 * round + lane)));
      for (int lane = 0; lane < LANES; lane++)
        wait_done(sequential[lane], 100, "r6_sequential_banks");
      for (int lane = 0; lane < LANES; lane++) begin
        check(sequential[lane].accept_edge == sequential[0].accept_edge, "r6_sequential_banks",
              "the four requests were not taken together");
        check(sequential[lane].presented_edge - sequential[lane].accept_edge <= 9, "r6_sequential_banks",
              $sformatf("tag %0d took %0d cycles", 4 * round + lane,
                        sequential[lane].presented_edge - sequential[lane].accept_edge));
      end
      wait_cycles(6);
      for (int lane = 0; lane < LANES; lane++)
        one_header(lane, make_data_completion(sequential[lane].key, 64, 64, 0), 0, 1'b1, 2, 0, "r6_sequential_banks");
      wait_cycles(6);
    end

    $display("latency: posted %0d, request %0d, completion %0d cycles", worst_latency[0], worst_latency[1],
             worst_latency[2]);
    $display("FIGURE latency_posted %0d", worst_latency[0]);
    $display("FIGURE latency_request %0d", worst_latency[1]);
    $display("FIGURE latency_completion %0d", worst_latency[2]);
    check(worst_latency[0] >= 0 && worst_latency[0] <= 5, "latency_posted", "bound of 5 cycles");
    check(worst_latency[1] >= 0 && worst_latency[1] <= 9, "latency_request", "bound of 9 cycles");
    check(worst_latency[2] >= 0 && worst_latency[2] <= 9, "latency_completion", "bound of 9 cycles");
    measure_latency = 1'b0;
    audit("latency");
  endtask

  // ------------------------------------------------------------------
  // Stress at about 4,096 outstanding
  // ------------------------------------------------------------------

  task automatic run_stress();
    logic [31:0] waits;
    logic [31:0] timeouts;
    int          peak;
    int          np_low;

    start_run(40000);
    configure_switch();
    set_wait_limit(100);

    generator_on       = 1'b1;
    request_percent    = 60;
    delay_base         = 4000;
    delay_spread       = 400;
    outstanding_cap    = 4400;
    sequential_percent = 0;
    peak               = 0;
    foreach (np_low_cycles[lane])
      np_low_cycles[lane] = 0;
    for (int step = 0; step < 6000; step++) begin
      @(posedge clk);
      if (busy_keys.num() > peak)
        peak = busy_keys.num();
    end
    np_low = np_low_cycles[0] + np_low_cycles[1] + np_low_cycles[2] + np_low_cycles[3];

    finish_traffic(6000, "stress_drain");
    read_register(REG_CNT_WAITS, waits);
    read_register(12'(REG_CNT_DROP0 + 4 * CAUSE_TIMEOUT), timeouts);
    $display("stress: peak %0d requests outstanding, %0d waits, %0d set-full timeouts, np_ready low %0d lane cycles",
             peak, waits, timeouts, np_low);
    check(peak >= 3800, "stress_load", $sformatf("only %0d requests outstanding at the peak", peak));
    check(waits > 0, "stress_waits", "no request waited");
    check(timeouts > 0, "stress_timeouts", "no waiter timed out");
    check(np_low > 0, "stress_backpressure", "np_ready never fell");
    credit_audit("stress_audit");
    audit("stress");
  endtask

  // ------------------------------------------------------------------
  // Full sets, waiters, release and the wait limit
  // ------------------------------------------------------------------

  function automatic int count_done(svct_header headers[$]);
    int total;
    total = 0;
    foreach (headers[position])
      if (headers[position].done)
        total++;
    return total;
  endfunction

  function automatic int count_accepted(svct_header headers[$]);
    int total;
    total = 0;
    foreach (headers[position])
      if (headers[position].accepted)
        total++;
    return total;
  endfunction

  function automatic void expect_forwarded(svct_header headers[$], string name);
    foreach (headers[position])
      check(headers[position].done && headers[position].fwd, name,
            $sformatf("not forwarded: %s", headers[position].describe()));
  endfunction

  // Keys A to D of the protocol models, with function 0 and Tag[13:12] of 0
  key_t model_keys [4] = '{30'h0040_0801, 30'h0080_0402, 30'h00C0_0C03, 30'h0100_0204};

  task automatic run_setfull();
    svct_header first;
    svct_header second;
    svct_header entries[$];
    svct_header waiters[$];
    svct_header blocked[$];
    svct_header completions[$];
    svct_header first_waiter[$];
    svct_header second_waiter[$];
    svct_header late_release[$];
    svct_header everything[$];
    int         start_posted [LANES];
    int         start_np_low [LANES];
    int         limit;
    int         released;
    int         timed_out;
    bit         sent [32];

    start_run(40000);
    configure_switch();
    set_wait_limit(60000);

    // Keys A to D of the protocol models share bank 0, set 0. C and D meet
    // a wait buffer with one free place in one cycle. C takes it, and D
    // must not join until C leaves.
    write_register(REG_CNT_WAITS, 32'd0);
    set_range(1, 1, 7);
    foreach (model_keys[position])
      check(index_of(model_keys[position]) == 0, "model_keys",
            $sformatf("key %08h of the protocol models is not in bank 0, set 0", model_keys[position]));
    entries.push_back(send(0, make_read(model_keys[0], 64), 1));
    entries.push_back(send(1, make_read(model_keys[1], 64), 1));
    for (int set = 1; set < 4; set++) begin
      entries.push_back(read_request(2, key_in(0, set, 900 + 2 * set)));
      entries.push_back(read_request(3, key_in(0, set, 901 + 2 * set)));
    end
    wait_idle(300, "wait_reservation");
    for (int set = 1; set < 4; set++)
      waiters.push_back(read_request(2, key_in(0, set, 950 + set)));
    wait_cycles(40);
    first  = send(0, make_read(model_keys[2], 64), 1);
    second = send(1, make_read(model_keys[3], 64), 1);
    wait_cycles(60);
    expect_register(REG_CNT_WAITS, 32'd4, "wait_reservation");
    check(!first.done && !second.done, "wait_reservation", "C or D left a full set");
    one_header(2, make_data_completion(model_keys[0], 64, 64, 0), 0, 1'b1, 1, 0, "wait_reservation");
    expect_verdict(first, 1'b1, 0, 0, "wait_reservation");
    wait_cycles(20);
    expect_register(REG_CNT_WAITS, 32'd5, "wait_reservation");
    check(!second.done, "wait_reservation", "D left before B retired");
    one_header(3, make_data_completion(model_keys[1], 64, 64, 0), 0, 1'b1, 1, 0, "wait_reservation");
    expect_verdict(second, 1'b1, 0, 0, "wait_reservation");
    entries    = entries[2:$];
    everything = {entries, waiters};
    everything.push_back(first);
    everything.push_back(second);
    complete_all(everything, 2000, "wait_reservation");
    set_range(1, 4, 7);
    entries.delete();
    waiters.delete();
    everything.delete();

    // two entries in one set of every bank, four waiters each from lane 0
    write_register(REG_CNT_WAITS, 32'd0);
    for (int bank = 0; bank < BANKS; bank++) begin
      entries.push_back(read_request(1 + bank % 3, key_in(bank, 10 + bank, 2 * bank)));
      entries.push_back(read_request(1 + (bank + 1) % 3, key_in(bank, 10 + bank, 2 * bank + 1)));
    end
    wait_idle(500, "setfull_fill");
    expect_forwarded(entries, "setfull_fill");
    for (int way = 0; way < 4; way++)
      for (int bank = 0; bank < BANKS; bank++)
        waiters.push_back(read_request(0, key_in(bank, 10 + bank, 100 + 16 * way + bank)));
    wait_cycles(200);
    check(request_queue[0].size() == 0, "setfull_waiting", "lane 0 did not take its 64 waiters");
    check(count_done(waiters) == 0, "setfull_waiting", $sformatf("%0d of 64 waiters got a verdict",
                                                                 count_done(waiters)));
    expect_register(REG_CNT_WAITS, 32'd64, "setfull_waits");

    // Posted headers pass 64 waiters of lane 0, and requests blocked
    // behind bank 0 on every lane, while completions for eight other banks
    // release their oldest waiters.
    for (int lane = 0; lane < LANES; lane++)
      for (int number = 0; number < 10; number++)
        blocked.push_back(read_request(lane, key_in(0, 200 + 10 * lane + number, 300 + 10 * lane + number)));
    wait_cycles(20);
    generator_on = 1'b1;
    requests_on  = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      start_posted[lane] = posted_accepted[lane];
      start_np_low[lane] = np_low_cycles[lane];
    end
    for (int bank = 8; bank < BANKS; bank++)
      completions.push_back(read_completion(bank % LANES, entries[2 * bank].key));
    wait_cycles(300);
    for (int lane = 0; lane < LANES; lane++) begin
      check(posted_accepted[lane] - start_posted[lane] >= 210, "setfull_posted_pass",
            $sformatf("lane %0d took %0d posted headers in 300 cycles", lane,
                      posted_accepted[lane] - start_posted[lane]));
      check(np_low_cycles[lane] - start_np_low[lane] >= 250, "setfull_np_blocked",
            $sformatf("lane %0d np_ready low in only %0d of 300 cycles", lane, np_low_cycles[lane] - start_np_low[lane]));
    end
    expect_forwarded(completions, "setfull_completion_pass");
    for (int bank = 8; bank < BANKS; bank++) begin
      check(waiters[bank].done && waiters[bank].fwd, "setfull_oldest",
            $sformatf("oldest waiter of bank %0d not released: %s", bank, waiters[bank].describe()));
      for (int way = 1; way < 4; way++)
        check(!waiters[16 * way + bank].done, "setfull_oldest",
              $sformatf("younger waiter released first: %s", waiters[16 * way + bank].describe()));
    end
    check(count_done(blocked) == 0, "setfull_np_blocked", "a request passed a full wait buffer");
    generator_on = 1'b0;
    wait_cycles(20);

    foreach (entries[position])
      if (position < 16 || position % 2 == 1)
        everything.push_back(entries[position]);
    foreach (waiters[position])
      everything.push_back(waiters[position]);
    foreach (blocked[position])
      everything.push_back(blocked[position]);
    complete_all(everything, 6000, "setfull_release");

    // Wait limit at the edge. In 32 sets two waiters stand behind full
    // ways, and one completion lands at offsets of -12 to +19 cycles from
    // the first waiter's limit. Exactly one waiter must take the way.
    limit = 160;
    set_wait_limit(limit);
    entries.delete();
    for (int trial = 0; trial < 32; trial++) begin
      entries.push_back(read_request(2, key_in(trial % BANKS, 120 + trial, 600 + 2 * trial)));
      entries.push_back(read_request(3, key_in(trial % BANKS, 120 + trial, 601 + 2 * trial)));
    end
    wait_idle(500, "setfull_edge");
    for (int trial = 0; trial < 32; trial++) begin
      first_waiter.push_back(read_request(trial % 2, key_in(trial % BANKS, 120 + trial, 700 + trial)));
      wait_cycles(1);
    end
    wait_cycles(20);
    for (int trial = 0; trial < 32; trial++)
      second_waiter.push_back(read_request(trial % 2, key_in(trial % BANKS, 120 + trial, 740 + trial)));

    foreach (sent[trial])
      sent[trial] = 1'b0;
    for (int waited = 0; waited < 3 * limit; waited++) begin
      for (int trial = 0; trial < 32; trial++)
        if (!sent[trial] && first_waiter[trial].accepted &&
            cycle >= first_waiter[trial].accept_edge + limit + trial - 12) begin
          late_release.push_back(read_completion(2 + trial % 2, entries[2 * trial].key));
          sent[trial] = 1'b1;
        end
      @(posedge clk);
    end
    wait_idle(1000, "setfull_edge");

    released  = 0;
    timed_out = 0;
    for (int trial = 0; trial < 32; trial++) begin
      check(first_waiter[trial].done && second_waiter[trial].done &&
            (int'(first_waiter[trial].fwd) + int'(second_waiter[trial].fwd) == 1), "setfull_edge_once",
            $sformatf("trial %0d: first waiter %s, second waiter %s", trial,
                      first_waiter[trial].fwd ? "forwarded" : "dropped",
                      second_waiter[trial].fwd ? "forwarded" : "dropped"));
      if (first_waiter[trial].fwd)
        released++;
      else
        timed_out++;
    end
    for (int trial = 0; trial < 32; trial++) begin
      if (!first_waiter[trial].fwd)
        check(first_waiter[trial].verdict_edge - first_waiter[trial].accept_edge <= limit + 24, "setfull_timeout_time",
              $sformatf("timeout %0d cycles after acceptance against a limit of %0d",
                        first_waiter[trial].verdict_edge - first_waiter[trial].accept_edge, limit));
    end
    $display("setfull: at the wait limit the first waiter was released in %0d trials and timed out in %0d",
             released, timed_out);
    check(released > 0 && timed_out > 0, "setfull_edge_crossed", "the offsets did not cross the wait limit");

    everything.delete();
    for (int trial = 0; trial < 32; trial++) begin
      everything.push_back(entries[2 * trial + 1]);
      everything.push_back(first_waiter[trial]);
      everything.push_back(second_waiter[trial]);
    end
    complete_all(everything, 3000, "setfull_edge_stored");

    setfull_rejoin();
    setfull_three_inserts();
    setfull_join_beside_release();
    audit("setfull");
    setfull_held_stream();
  endtask

  // Two entries in one set of every bank
  task automatic fill_sets(int set, int number, ref svct_header entries[$], input string name);
    for (int bank = 0; bank < BANKS; bank++) begin
      entries.push_back(read_request(1 + bank % 3, key_in(bank, set, number + 2 * bank)));
      entries.push_back(read_request(1 + (bank + 1) % 3, key_in(bank, set, number + 2 * bank + 1)));
    end
    wait_idle(500, name);
    expect_forwarded(entries, name);
  endtask

  // Waiters that join the places of ones that timed out start a new age.
  // In every bank some waiters time out, and requests that arrive
  // together then join their places in consecutive cycles: two after two
  // timeouts, and three beside a fresh waiter after four.
  task automatic setfull_rejoin();
    svct_header entries[$];
    svct_header expired[$];
    svct_header joined[$];

    for (int round = 0; round < 2; round++) begin
      entries.delete();
      expired.delete();
      joined.delete();
      set_wait_limit(40);
      fill_sets(170 + round, 1000 + 200 * round, entries, "setfull_rejoin");
      for (int bank = 0; bank < BANKS; bank++)
        for (int lane = 0; lane < LANES; lane += (round == 0) ? 3 : 1)
          expired.push_back(read_request(lane, key_in(bank, 170 + round, 1040 + 200 * round + 16 * lane + bank)));
      wait_idle(600, "setfull_rejoin");
      foreach (expired[position])
        check(expired[position].done && !expired[position].fwd && expired[position].cause == CAUSE_TIMEOUT,
              "setfull_rejoin", $sformatf("waiter not timed out at a limit of 40: %s",
                                          expired[position].describe()));

      set_wait_limit(60000);
      if (round == 1) begin
        for (int bank = 0; bank < BANKS; bank++)
          joined.push_back(read_request(0, key_in(bank, 171, 1400 + bank)));
        wait_cycles(40);
      end
      for (int bank = 0; bank < BANKS; bank++)
        for (int lane = round; lane < LANES; lane += (round == 0) ? 3 : 1)
          joined.push_back(read_request(lane, key_in(bank, 170 + round, 1120 + 200 * round + 16 * lane + bank)));
      wait_cycles(150);
      check(count_done(joined) == 0, "setfull_rejoin",
            $sformatf("%0d of %0d waiters in the places of timed-out ones left early", count_done(joined),
                      joined.size()));
      complete_all({entries, joined}, 2000, "setfull_rejoin");
    end
  endtask

  // With two waiters in a bank, three inserts for full sets arrive
  // together. Two join and fill the buffer, and the third stays queued
  // until a waiter leaves.
  task automatic setfull_three_inserts();
    svct_header entries[$];
    svct_header waiters[$];
    svct_header arrivals[$];
    svct_header released[$];

    fill_sets(180, 1200, entries, "setfull_three");
    write_register(REG_CNT_WAITS, 32'd0);
    for (int bank = 0; bank < BANKS; bank++) begin
      waiters.push_back(read_request(0, key_in(bank, 180, 1240 + bank)));
      waiters.push_back(read_request(3, key_in(bank, 180, 1260 + bank)));
    end
    wait_cycles(100);
    for (int bank = 0; bank < BANKS; bank++)
      for (int lane = 0; lane < 3; lane++)
        arrivals.push_back(read_request(lane, key_in(bank, 180, 1280 + 3 * bank + lane)));
    wait_cycles(120);
    check(count_done(waiters) + count_done(arrivals) == 0, "setfull_three",
          "a request left a full set with no way freed");
    expect_register(REG_CNT_WAITS, 32'd64, "setfull_three");

    // one entry of every set retires and releases the oldest waiter
    for (int bank = 0; bank < BANKS; bank++) begin
      released.push_back(read_completion(bank % LANES, entries[2 * bank].key));
      entries[2 * bank].completion_sent = 1'b1;
    end
    wait_cycles(120);
    expect_forwarded(released, "setfull_three");
    for (int bank = 0; bank < BANKS; bank++)
      check(waiters[2 * bank].done && waiters[2 * bank].fwd, "setfull_three",
            $sformatf("oldest waiter of bank %0d not released: %s", bank, waiters[2 * bank].describe()));
    expect_register(REG_CNT_WAITS, 32'd80, "setfull_three");
    complete_all({entries, waiters, arrivals}, 3000, "setfull_three");
  endtask

  // A request joins and the next operation of its bank, read one cycle
  // later, frees a way of another set. That way must not take the new
  // waiter. The completion is accepted 1, 2 and 3 cycles after the
  // request, so that the two reach the bank together or one apart.
  task automatic setfull_join_beside_release();
    svct_header entries[$];
    svct_header singles[$];
    svct_header waiters[$];
    svct_header releases[$];

    fill_sets(190, 1400, entries, "setfull_beside");
    for (int offset = 1; offset <= 3; offset++) begin
      singles.delete();
      releases.delete();
      for (int bank = 0; bank < BANKS; bank++)
        singles.push_back(read_request(bank % LANES, key_in(bank, 190 + offset, 1440 + 16 * offset + bank)));
      wait_all(singles, 300, "setfull_beside");
      for (int bank = 0; bank < BANKS; bank++)
        waiters.push_back(read_request(0, key_in(bank, 190, 1520 + 16 * offset + bank)));
      wait_cycles(offset);
      for (int bank = 0; bank < BANKS; bank++)
        releases.push_back(read_completion(1, singles[bank].key));
      wait_cycles(80);
      expect_forwarded(releases, "setfull_beside");
      check(count_done(waiters) == 0, "setfull_beside",
            $sformatf("%0d waiters left a full set for a way freed in another set", count_done(waiters)));
    end
    complete_all({entries, waiters}, 3000, "setfull_beside");
  endtask

  // Lane 0 offers a header every cycle with its link ready in 40% of
  // them: groups of eight reads into full sets, which wait and time out
  // at a limit of 40, then four posted writes. Results of expiring
  // waiters and headers then enter the held lane's verdict queue together.
  task automatic setfull_held_stream();
    svct_header entries[$];
    svct_header stream[$];

    fill_sets(60, 5000, entries, "setfull_stream");
    set_wait_limit(40);
    ready_percent[0] = 40;
    for (int number = 0; number < 2200; number++) begin
      if (number % 12 < 8)
        stream.push_back(read_request(0, key_in(number % BANKS, 60, 5100 + number)));
      else
        stream.push_back(send(0, make_write(8'(4 * 5 + number % 4), 8'(number), 64), 5));
    end
    wait_all(stream, 44000, "setfull_stream");

    ready_percent[0] = 100;
    set_wait_limit(60000);
    complete_all(entries, 1000, "setfull_stream");
  endtask

  // ------------------------------------------------------------------
  // Results of many banks for one lane, and link back-pressure
  // ------------------------------------------------------------------

  // A burst of split completions of one request for one bank on each of
  // one or two lanes, the second starting offset cycles after the first.
  // Each lane has two credits of the bank, and the rest of a burst goes
  // out on credits lent by the other lanes. Every part must be forwarded,
  // which also holds the store to the order of the parts on their lane,
  // because a part taken early finds the wrong byte count. The order of
  // the verdicts on the links is free. With busy_lenders, each lane without
  // a burst sends its own completions for other banks at the same time,
  // one for each bank, so it never borrows.
  task automatic lend_burst(int first_lane, int second_lane, int offset, int parts, int bank, int set,
                            bit busy_lenders, string name);
    svct_header requests[$];
    svct_header lender_requests [LANES][$];
    svct_header bursts [LANES][$];
    svct_header own [LANES][$];
    int         burst_lanes[$];
    int         idle_lanes;
    int         low_cycles [LANES];
    int         sure_parts;
    key_t       key;

    burst_lanes.push_back(first_lane);
    if (second_lane >= 0)
      burst_lanes.push_back(second_lane);
    idle_lanes = LANES - burst_lanes.size();

    foreach (burst_lanes[position]) begin
      key = key_in(bank, set + position, 2000 + 8 * set + position);
      requests.push_back(read_request(burst_lanes[position], key, 64 * parts));
    end
    for (int lane = 0; lane < LANES; lane++)
      if (busy_lenders && lane != first_lane && lane != second_lane)
        for (int part = 0; part < parts; part++) begin
          key = key_in((bank + 1 + part) % BANKS, set, 2100 + 8 * set + lane * parts + part);
          lender_requests[lane].push_back(read_request(lane, key));
        end
    foreach (requests[position])
      expect_verdict(requests[position], 1'b1, 0, 0, {name, "_setup"});
    foreach (lender_requests[lane])
      foreach (lender_requests[lane][position])
        expect_verdict(lender_requests[lane][position], 1'b1, 0, 0, {name, "_setup"});
    wait_idle(300, {name, "_setup"});

    foreach (low_cycles[lane])
      low_cycles[lane] = 0;
    foreach (burst_lanes[position]) begin
      if (position == 1)
        wait_cycles(offset);
      for (int part = 0; part < parts; part++)
        bursts[burst_lanes[position]].push_back(
            send(burst_lanes[position], make_data_completion(requests[position].key, 64 * (parts - part), 64, 0),
                 $urandom() % 48));
      if (position == 0)
        foreach (lender_requests[lane])
          foreach (lender_requests[lane][part])
            own[lane].push_back(read_completion(lane, lender_requests[lane][part].key));
    end
    for (int waited = 0; waited < 400; waited++) begin
      @(posedge clk);
      foreach (low_cycles[lane])
        if (!hdr_ready[lane])
          low_cycles[lane]++;
      if (count_done(bursts[first_lane]) == parts && (second_lane < 0 || count_done(bursts[second_lane]) == parts)
          && count_done({own[0], own[1], own[2], own[3]}) == (LANES - burst_lanes.size()) * (busy_lenders ? parts : 0))
        break;
    end

    foreach (burst_lanes[position])
      foreach (bursts[burst_lanes[position]][part])
        expect_verdict(bursts[burst_lanes[position]][part], 1'b1, port_of(requests[position].key), 0,
                       {name, "_verdict"});
    foreach (own[lane])
      foreach (own[lane][part])
        expect_verdict(own[lane][part], 1'b1, port_of(lender_requests[lane][part].key), 0, {name, "_verdict"});

    // Lanes without a burst never wait for a credit, so lending must leave
    // their hdrN_ready high.
    for (int lane = 0; lane < LANES; lane++)
      if (bursts[lane].size() == 0)
        check(low_cycles[lane] == 0, {name, "_lender_ready"},
              $sformatf("hdr%0d_ready low in %0d cycles while the lane only lent", lane, low_cycles[lane]));

    // The lower burst lane, or the only one, spends its own two credits
    // and then gets a sure offer from each idle lane, so hdrN_ready stays
    // high until all of these parts are taken.
    sure_parts = 2 + idle_lanes;
    if (!busy_lenders && (second_lane < 0 || offset == 0)) begin
      int lower;
      lower = (second_lane >= 0 && second_lane < first_lane) ? second_lane : first_lane;
      check(bursts[lower][sure_parts - 1].accepted
            && bursts[lower][sure_parts - 1].accept_edge - bursts[lower][0].accept_edge == sure_parts - 1,
            {name, "_sure_offers"},
            $sformatf("lane %0d did not take its first %0d parts on consecutive edges", lower, sure_parts));
    end
    $display("%s: hdr_ready low in %0d, %0d, %0d and %0d cycles on lanes 0 to 3", name, low_cycles[0],
             low_cycles[1], low_cycles[2], low_cycles[3]);
  endtask

  // Posted headers take no completion slot and no credit, so with the
  // link held only the verdict queue may close the lane. It takes one
  // header a cycle until the verdicts of VERDICT_HEADERS headers are in
  // flight, and no more while the link stays held.
  //
  // The link then takes a verdict at every edge while the other 23 headers
  // are offered, one a cycle. The place that the link empties at an edge
  // is free at that edge, so the lane takes a header at the same edge and
  // holds 23 at every edge of the stream, counting each header taken at or
  // before the edge whose verdict had not transferred before it. A lane
  // that frees the place one edge late holds 22.
  task automatic verdict_queue_places(int lane);
    svct_header held[$];
    int         taken;
    int         first_verdict;
    int         in_flight;
    int         fewest;
    int         most;

    ready_percent[lane] = 0;
    wait_cycles(2);
    for (int number = 0; number < 2 * VERDICT_HEADERS; number++)
      held.push_back(send(lane, make_write(8'd20, 8'(number), 64), 5));
    wait_cycles(5 * VERDICT_HEADERS);
    taken = count_accepted(held);
    $display("fanin: lane %0d took %0d posted headers with its link held", lane, taken);
    check(taken == VERDICT_HEADERS, "verdict_queue_places",
          $sformatf("lane %0d took %0d posted headers with its link held, expected %0d", lane, taken,
                    VERDICT_HEADERS));
    if (taken >= VERDICT_HEADERS)
      check(held[VERDICT_HEADERS - 1].accept_edge - held[0].accept_edge == VERDICT_HEADERS - 1,
            "verdict_queue_places",
            $sformatf("hdr%0d_ready fell before the first %0d posted headers were taken", lane, VERDICT_HEADERS));
    ready_percent[lane] = 100;
    wait_all(held, 300, "verdict_queue_places");
    expect_forwarded(held, "verdict_queue_places");

    // headers in flight at the first 16 edges of the stream
    first_verdict = held[0].verdict_edge;
    foreach (held[position])
      if (held[position].verdict_edge < first_verdict)
        first_verdict = held[position].verdict_edge;
    fewest = 2 * VERDICT_HEADERS;
    most   = 0;
    for (int edge_number = first_verdict; edge_number < first_verdict + 16; edge_number++) begin
      in_flight = 0;
      foreach (held[position]) begin
        if (held[position].accept_edge <= edge_number)
          in_flight++;
        if (held[position].verdict_edge < edge_number)
          in_flight--;
      end
      fewest = (in_flight < fewest) ? in_flight : fewest;
      most   = (in_flight > most) ? in_flight : most;
    end
    check(fewest == VERDICT_HEADERS && most == VERDICT_HEADERS, "verdict_queue_stream",
          $sformatf("lane %0d held %0d to %0d headers in flight with its link taking every verdict, expected %0d",
                    lane, fewest, most, VERDICT_HEADERS));
  endtask

  task automatic run_fanin();
    svct_header waiter;
    svct_header entries[$];
    svct_header waiters[$];
    svct_header everything[$];
    int         start_low;

    start_run(40000);
    configure_switch();
    set_wait_limit(60000);

    // credit lending
    lend_burst(0, -1, 0, 8, 5, 150, 1'b0, "lend_single");
    lend_burst(0, 1, 0, 8, 5, 152, 1'b0, "lend_pair");
    lend_burst(1, 0, 1, 8, 5, 154, 1'b0, "lend_pair_late");
    lend_burst(0, 2, 0, 8, 5, 156, 1'b0, "lend_apart");
    lend_burst(1, 3, 0, 8, 5, 158, 1'b0, "lend_upper");
    lend_burst(2, 1, 2, 8, 5, 160, 1'b0, "lend_upper_late");
    for (int offset = 0; offset < 6; offset++)
      lend_burst(1, 0, offset, 8, 5, 162 + 2 * offset, 1'b1, $sformatf("lend_busy_%0d", offset));

    // Keys A and B of the protocol models retire in one cycle with the
    // links held, A releasing C, while further completions fill bank 0's
    // result FIFO. Every result must come out exactly once.
    set_range(1, 1, 7);
    for (int set = 101; set < 105; set++) begin
      entries.push_back(read_request(2, key_in(0, set, 2 * set)));
      entries.push_back(read_request(3, key_in(0, set, 2 * set + 1)));
    end
    one_header(0, make_read(model_keys[0], 64), 1, 1'b1, 0, 0, "result_reservation");
    one_header(1, make_read(model_keys[1], 64), 1, 1'b1, 0, 0, "result_reservation");
    wait_idle(300, "result_reservation");
    write_register(REG_CNT_WAITS, 32'd0);
    waiter = send(0, make_read(model_keys[2], 64), 1);
    wait_cycles(30);
    expect_register(REG_CNT_WAITS, 32'd1, "result_reservation");
    foreach (ready_percent[lane])
      ready_percent[lane] = 0;
    void'(send(0, make_data_completion(model_keys[0], 64, 64, 0), 0));
    void'(send(1, make_data_completion(model_keys[1], 64, 64, 0), 0));
    foreach (entries[position])
      void'(read_completion(2 + position % 2, entries[position].key));
    wait_cycles(64);
    foreach (ready_percent[lane])
      ready_percent[lane] = 100;
    expect_verdict(waiter, 1'b1, 0, 0, "result_reservation");
    wait_idle(300, "result_reservation");
    one_header(2, make_data_completion(model_keys[2], 64, 64, 0), 0, 1'b1, 1, 0, "result_reservation");
    set_range(1, 4, 7);
    entries.delete();

    // two waiters of lane 0 behind a full set in every bank
    for (int bank = 0; bank < BANKS; bank++) begin
      entries.push_back(read_request(1 + bank % 3, key_in(bank, 40 + bank, 2 * bank)));
      entries.push_back(read_request(1 + (bank + 1) % 3, key_in(bank, 40 + bank, 2 * bank + 1)));
    end
    wait_idle(500, "fanin_fill");
    for (int way = 0; way < 2; way++)
      for (int bank = 0; bank < BANKS; bank++)
        waiters.push_back(read_request(0, key_in(bank, 40 + bank, 100 + 16 * way + bank)));
    wait_cycles(100);
    check(count_done(waiters) == 0, "fanin_waiting", "a waiter got a verdict before any completion");

    // 32 completions in eight cycles each release a waiter of lane 0,
    // while posted headers keep arriving on lane 0.
    generator_on = 1'b1;
    requests_on  = 1'b0;
    foreach (entries[position])
      void'(read_completion(position % LANES, entries[position].key));
    wait_cycles(200);
    expect_forwarded(waiters, "fanin_release");
    generator_on = 1'b0;
    wait_idle(500, "fanin_release");
    complete_all(waiters, 2000, "fanin_release");

    // posted headers on every lane in turn with its link held
    for (int lane = 0; lane < LANES; lane++)
      verdict_queue_places(lane);

    // random link back-pressure on every lane under generated traffic
    foreach (ready_percent[lane])
      ready_percent[lane] = 50;
    generator_on    = 1'b1;
    requests_on     = 1'b1;
    request_percent = 30;
    delay_base      = 300;
    delay_spread    = 100;
    wait_cycles(1500);

    // lane 0 link held off: the lane must close, and lose nothing
    start_low      = ready_low_cycles[0];
    ready_percent[0] = 0;
    wait_cycles(300);
    check(ready_low_cycles[0] - start_low >= 200, "fanin_link_stall",
          $sformatf("hdr0_ready low in only %0d of 300 cycles with the link held", ready_low_cycles[0] - start_low));
    foreach (ready_percent[lane])
      ready_percent[lane] = 100;
    finish_traffic(3000, "fanin_drain");
    for (int bank = 0; bank < BANKS; bank++)
      for (int lender = 0; lender < LANES; lender++)
        lend_entries(bank, lender, "lend_entries");
    credit_audit("fanin_audit");
    audit("fanin");

    queue_hold_case();
  endtask

  // ------------------------------------------------------------------
  // Verdict queue with its link held, for every class of header
  // ------------------------------------------------------------------

  // Lanes 1 to 3 take one header a cycle each, so their 200 headers need
  // 67 cycles. Credits, slots and the store may hold a lane back under
  // this load, so the last header must be taken within 60 cycles more,
  // and every verdict presented within 60 cycles of its header being
  // taken, against a latency of 9 without contention.
  localparam int QUEUE_HOLD_BOUND = 60;

  // Lane 0 is offered 40 headers of one class, one a cycle, with its link
  // held. Requests that wait in a bank are the only ones without a place,
  // and these find their sets free, so the lane must take exactly 23 and
  // keep hdr0_ready low. After 300 cycles lanes 1 to 3 are offered 100
  // reads with fresh keys and 100 completions of stored entries, which
  // must pass as if lane 0 were idle.
  task automatic queue_hold_round(header_class_t kind, int round, string name);
    svct_header held[$];
    svct_header entries[$];
    svct_header others[$];
    svct_header requests[$];
    svct_header header;
    key_t       key;
    int         base;
    int         taken;
    int         first_offer;
    int         last_accept;
    int         high_cycles;
    int         missing;
    int         late;
    int         worst;

    base = 5000 + 400 * round;

    // entries for the completions of both phases
    for (int number = 0; number < ((kind == HDR_COMPLETION) ? 140 : 100); number++)
      entries.push_back(read_request(1 + number % 3, key_in(number % BANKS, 20 + number / BANKS + 20 * round,
                                                            base + number)));
    wait_all(entries, 500, {name, "_setup"});
    expect_forwarded(entries, {name, "_setup"});

    ready_percent[0] = 0;
    wait_cycles(2);
    for (int number = 0; number < 40; number++) begin
      case (kind)
        HDR_REQUEST: begin
          header = read_request(0, key_in(number % BANKS, 90 + number / BANKS + 20 * round, base + 200 + number));
          requests.push_back(header);
        end
        HDR_COMPLETION: header = read_completion(0, entries[100 + number].key);
        default:        header = send(0, make_write(8'(4 * 5 + number % 4), 8'(number), 64), 5);
      endcase
      held.push_back(header);
    end
    wait_cycles(300);
    taken = count_accepted(held);
    $display("%s: lane 0 took %0d of 40 headers with its link held", name, taken);
    check(taken == VERDICT_HEADERS, {name, "_lane0_taken"},
          $sformatf("lane 0 took %0d headers with its link held, expected %0d", taken, VERDICT_HEADERS));

    // lanes 1 to 3, one read and one completion in turn
    for (int number = 0; number < 200; number++) begin
      if (number % 2 == 0) begin
        key    = key_in(number % BANKS, 150 + number / (2 * BANKS) + 20 * round, base + 300 + number);
        header = read_request(1 + number % 3, key);
        requests.push_back(header);
      end
      else begin
        header = read_completion(1 + number % 3, entries[number / 2].key);
        entries[number / 2].completion_sent = 1'b1;
      end
      others.push_back(header);
    end
    first_offer = cycle;
    high_cycles = 0;
    for (int waited = 0; waited < 400; waited++) begin
      @(posedge clk);
      if (hdr_ready[0])
        high_cycles++;
    end
    check(high_cycles == 0 && count_accepted(held) == taken, {name, "_lane0_closed"},
          $sformatf("hdr0_ready high in %0d of 400 cycles, lane 0 took %0d headers more", high_cycles,
                    count_accepted(held) - taken));

    missing     = 0;
    late        = 0;
    worst       = 0;
    last_accept = first_offer;
    foreach (others[position]) begin
      if (others[position].accepted && others[position].accept_edge > last_accept)
        last_accept = others[position].accept_edge;
      if (!others[position].accepted || !others[position].presented) begin
        missing++;
        continue;
      end
      if (others[position].presented_edge - others[position].accept_edge > worst)
        worst = others[position].presented_edge - others[position].accept_edge;
      if (others[position].presented_edge - others[position].accept_edge > QUEUE_HOLD_BOUND)
        late++;
    end
    $display("%s: lanes 1 to 3 took %0d of 200 headers, the last %0d cycles after the first offer, %0d without a verdict, %0d answered more than %0d cycles after being taken, the latest after %0d",
             name, count_accepted(others), last_accept - first_offer, missing, late, QUEUE_HOLD_BOUND, worst);
    check(count_accepted(others) == 200 && last_accept - first_offer <= 67 + QUEUE_HOLD_BOUND, {name, "_others_taken"},
          $sformatf("the other lanes took %0d of 200 headers, the last %0d cycles after the first offer",
                    count_accepted(others), last_accept - first_offer));
    check(missing == 0 && late == 0, {name, "_others_answered"},
          $sformatf("of the other lanes' 200 headers %0d not taken or without a verdict, %0d answered more than %0d cycles after being taken",
                    missing, late, QUEUE_HOLD_BOUND));

    // the link opens, and every header of lane 0 is answered
    ready_percent[0] = 100;
    wait_all(held, 500, {name, "_release"});
    wait_all(others, 500, {name, "_release"});
    expect_forwarded(held, {name, "_release"});
    expect_forwarded(others, {name, "_release"});
    if (kind == HDR_COMPLETION)
      for (int number = 100; number < 140; number++)
        entries[number].completion_sent = 1'b1;
    complete_all({entries, requests}, 2000, {name, "_drain"});
  endtask

  task automatic queue_hold_case();
    set_wait_limit(200);
    queue_hold_round(HDR_REQUEST, 0, "queue_hold_reads");
    queue_hold_round(HDR_COMPLETION, 1, "queue_hold_completions");
    queue_hold_round(HDR_POSTED, 2, "queue_hold_posted");
    audit("queue_hold");
  endtask

  // ------------------------------------------------------------------
  // Blocked requests on every lane, and sequential tags
  // ------------------------------------------------------------------

  // Held in variables, so that the simulator keeps the loops as loops
  int endpoints     = 47;
  int endpoint_tags = 32;

  task automatic run_npready();
    svct_header entries[$];
    svct_header waiters[$];
    svct_header blocked[$];
    svct_header others[$];
    svct_header completions[$];
    svct_header everything[$];
    svct_header sequential[$];
    svct_header header;
    int         start_posted [LANES];
    int         start_np_low [LANES];
    int         start_ready_low [LANES];
    int         taken;
    key_t       key;

    start_run(40000);
    configure_switch();
    set_wait_limit(60000);

    // bank 9: one full set and a full wait buffer
    entries.push_back(read_request(0, key_in(9, 50, 0)));
    entries.push_back(read_request(1, key_in(9, 50, 1)));
    for (int bank = 0; bank < BANKS; bank++)
      if (bank != 9)
        others.push_back(read_request(bank % LANES, key_in(bank, 70, 10 + bank)));
    wait_idle(300, "npready_fill");
    for (int number = 0; number < 4; number++)
      waiters.push_back(read_request(number % LANES, key_in(9, 50, 40 + number)));
    wait_cycles(100);

    // Every lane blocks on bank 9 while its posted headers and completions
    // for the other banks keep flowing.
    for (int lane = 0; lane < LANES; lane++)
      for (int number = 0; number < 10; number++)
        blocked.push_back(read_request(lane, key_in(9, 100 + 10 * lane + number, 60 + 10 * lane + number)));
    wait_cycles(30);
    generator_on = 1'b1;
    requests_on  = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      start_posted[lane] = posted_accepted[lane];
      start_np_low[lane] = np_low_cycles[lane];
    end
    foreach (others[position])
      completions.push_back(read_completion(position % LANES, others[position].key));
    wait_cycles(300);
    for (int lane = 0; lane < LANES; lane++) begin
      check(np_low_cycles[lane] - start_np_low[lane] >= 250, "npready_blocked",
            $sformatf("lane %0d np_ready low in only %0d of 300 cycles", lane, np_low_cycles[lane] - start_np_low[lane]));
      check(posted_accepted[lane] - start_posted[lane] >= 250, "npready_posted_pass",
            $sformatf("lane %0d took %0d posted headers in 300 cycles", lane, posted_accepted[lane] - start_posted[lane]));
    end
    expect_forwarded(completions, "npready_completion_pass");
    check(count_done(blocked) == 0, "npready_blocked", "a request passed a full wait buffer");

    // Each lane holds one request in the bank's queue on its credit and
    // sets three aside. With posted headers alone hdr_ready stays high.
    for (int lane = 0; lane < LANES; lane++) begin
      taken = 0;
      for (int number = 0; number < 10; number++)
        if (blocked[10 * lane + number].accepted)
          taken++;
      check(taken == 4, "npready_set_aside",
            $sformatf("lane %0d took %0d requests for the blocked bank, expected one on its credit and three set aside",
                      lane, taken));
      start_ready_low[lane] = ready_low_cycles[lane];
    end
    wait_cycles(100);
    for (int lane = 0; lane < LANES; lane++)
      check(ready_low_cycles[lane] == start_ready_low[lane], "npready_ready_held",
            $sformatf("lane %0d hdr_ready low in %0d of 100 cycles with requests set aside and only posted headers",
                      lane, ready_low_cycles[lane] - start_ready_low[lane]));
    generator_on = 1'b0;
    wait_cycles(10);

    // lowering the wait limit expires the waiters at once
    set_wait_limit(16);
    wait_cycles(60);
    foreach (waiters[position])
      check(waiters[position].done && !waiters[position].fwd && waiters[position].cause == CAUSE_TIMEOUT,
            "wait_limit_lowered", $sformatf("waiter not dropped after the limit fell: %s", waiters[position].describe()));
    set_wait_limit(60000);

    everything = {entries, waiters, blocked};
    complete_all(everything, 4000, "npready_release");

    // 47 endpoints on buses 1 to 47 count their tags up from 0. The fold
    // puts each of the 1,504 requests in a set of its own, so none waits.
    set_range(0, 1, 47);
    for (int port = 1; port < PORTS; port++)
      set_range(port, port, port);
    write_register(REG_CNT_WAITS, 32'd0);
    check(shared_sets(1, endpoints, endpoint_tags) == 0, "fold_spread_model",
          "the model's index puts two of the sequential requests in one set");
    for (int tag = 0; tag < endpoint_tags; tag++)
      for (int port = 1; port <= endpoints; port++) begin
        key        = make_key(8'(port), 8'd0, 14'(tag));
        header     = send((port + tag) % LANES, make_read(key, 64), port);
        header.key = key;
        sequential.push_back(header);
      end
    wait_idle(3000, "fold_spread");
    expect_forwarded(sequential, "fold_spread");
    expect_register(REG_CNT_WAITS, 32'd0, "fold_spread_no_wait");
    complete_all(sequential, 3000, "fold_spread");
    audit("npready");
  endtask
