// ----------------------------------------------------------------------
// svct_tb_cases.svh : directed runs of types, routing, log and registers
// ----------------------------------------------------------------------

  // ------------------------------------------------------------------
  // Directed steps
  // ------------------------------------------------------------------

  // Waits for a header's verdict and holds it to one outcome, on top of
  // what the model allows.
  task automatic expect_verdict(svct_header header, bit fwd, int egress, int cause, string name);
    wait_done(header, 200, name);
    if (!header.done)
      return;
    if (fwd)
      check(header.fwd && header.egress == egress, name,
            $sformatf("expected forward to %0d, got fwd %0d egress %0d cause %0d for %s", egress, header.fwd,
                      header.egress, header.cause, header.describe()));
    else
      check(!header.fwd && header.cause == cause, name,
            $sformatf("expected drop %0d, got fwd %0d egress %0d cause %0d for %s", cause, header.fwd,
                      header.egress, header.cause, header.describe()));
  endtask

  task automatic one_header(int lane, logic [127:0] tlp, int port, bit fwd, int egress, int cause, string name);
    svct_header header;
    header = send(lane, tlp, port);
    expect_verdict(header, fwd, egress, cause, name);
  endtask

  // Request, its completions, then the same request again: it must find
  // its entry retired, and a retire clears it once more.
  task automatic exchange(int lane, logic [127:0] request, logic [127:0] completions[$], string name);
    key_t key;
    int   port;
    key  = request_key(request);
    port = int'(key[29:22]) / 4;
    one_header(lane, request, port, 1'b1, 0, 0, {name, "_request"});
    foreach (completions[position])
      one_header((lane + position + 1) % LANES, completions[position], $urandom() % 48, 1'b1, port, 0,
                 {name, "_completion"});
    one_header(lane, request, port, 1'b1, 0, 0, "r2_retired");
    one_header(lane, make_completion(key, 1'b0, 3'b001, 4, 0, 0), 0, 1'b1, port, 0, "r2_retired");
  endtask

  // ------------------------------------------------------------------
  // Header types and byte counts
  // ------------------------------------------------------------------

  // Fmt and Type pairs outside the class table: locked reads and
  // completions, prefixes, and known types with the wrong format.
  localparam logic [7:0] unsupported_formats [14] = '{
    {3'b000, 5'b00001}, {3'b001, 5'b00001}, {3'b000, 5'b01011}, {3'b010, 5'b01011},
    {3'b100, 5'b00000}, {3'b001, 5'b00010}, {3'b011, 5'b00100}, {3'b000, 5'b01100},
    {3'b001, 5'b01010}, {3'b011, 5'b01010}, {3'b000, 5'b11011}, {3'b110, 5'b00000},
    {3'b000, 5'b00011}, {3'b001, 5'b01110}
  };

  task automatic run_types();
    key_t key;

    start_run(30000);
    configure_switch();

    // memory reads
    key = make_key(8'd4, 8'd1, 14'd1);
    exchange(0, make_request(3'b000, 5'b00000, 1, key, 4'hF, 4'h0), '{make_completion(key, 1, 0, 4, 0, 1)},
             "type_mrd_dw");
    key = make_key(8'd5, 8'd1, 14'd2);
    exchange(1, make_request(3'b001, 5'b00000, 1, key, 4'b0110, 4'h0), '{make_completion(key, 1, 0, 2, 1, 1)},
             "type_mrd_be");
    key = make_key(8'd6, 8'd1, 14'd3);
    exchange(2, make_request(3'b000, 5'b00000, 1, key, 4'h0, 4'h0), '{make_completion(key, 1, 0, 1, 0, 1)},
             "type_mrd_zero");
    key = make_key(8'd7, 8'd1, 14'd4);
    exchange(3, make_request(3'b000, 5'b00000, 2, key, 4'b1100, 4'b0011), '{make_completion(key, 1, 0, 4, 2, 2)},
             "type_mrd_two_be");
    key = make_key(8'd8, 8'd1, 14'd5);
    exchange(0, make_request(3'b000, 5'b00000, 3, key, 4'b1000, 4'b0001), '{make_completion(key, 1, 0, 6, 3, 3)},
             "type_mrd_three_be");
    key = make_key(8'd9, 8'd1, 14'd6);
    exchange(1, make_request(3'b001, 5'b00000, 0, key, 4'hF, 4'hF), '{make_completion(key, 1, 0, 4096, 0, 0)},
             "type_mrd_4096");
    key = make_key(8'd10, 8'd1, 14'd7);
    exchange(2, make_request(3'b001, 5'b00000, 0, key, 4'hF, 4'hF),
             '{make_completion(key, 1, 0, 4096, 0, 512), make_completion(key, 1, 0, 2048, 0, 512)}, "type_split_4096");
    key = make_key(8'd11, 8'd1, 14'd8);
    exchange(3, make_request(3'b000, 5'b00000, 65, key, 4'b1110, 4'b0001),
             '{make_completion(key, 1, 0, 256, 1, 32), make_completion(key, 1, 0, 129, 0, 33)}, "type_split_lower");
    key = make_key(8'd12, 8'd1, 14'd9);
    exchange(0, make_request(3'b000, 5'b00000, 16, key, 4'hF, 4'hF),
             '{make_completion(key, 1, 0, 64, 0, 8), make_completion(key, 1, 0, 32, 32, 8)}, "type_split_even");
    key = make_key(8'd13, 8'd1, 14'd10);
    exchange(1, make_request(3'b000, 5'b00000, 2, key, 4'hF, 4'hF), '{make_completion(key, 1, 0, 8, 0, 4)},
             "type_mrd_over");

    // I/O and configuration
    key = make_key(8'd14, 8'd2, 14'd11);
    exchange(2, make_request(3'b000, 5'b00010, 1, key, 4'hF, 4'h0), '{make_completion(key, 1, 0, 4, 0, 1)},
             "type_io_read");
    key = make_key(8'd15, 8'd2, 14'd12);
    exchange(3, make_request(3'b010, 5'b00010, 1, key, 4'b0011, 4'h0), '{make_completion(key, 0, 0, 4, 0, 0)},
             "type_io_write");
    key = make_key(8'd16, 8'd2, 14'd13);
    exchange(0, make_request(3'b000, 5'b00100, 1, key, 4'hF, 4'h0), '{make_completion(key, 1, 0, 4, 0, 1)},
             "type_cfg0_read");
    key = make_key(8'd17, 8'd2, 14'd14);
    exchange(1, make_request(3'b010, 5'b00101, 1, key, 4'hF, 4'h0), '{make_completion(key, 0, 0, 4, 0, 0)},
             "type_cfg1_write");
    key = make_key(8'd18, 8'd2, 14'd15);
    exchange(2, make_request(3'b010, 5'b00100, 1, key, 4'hF, 4'h0), '{make_completion(key, 0, 0, 4, 0, 0)},
             "type_cfg0_write");

    // AtomicOps
    key = make_key(8'd19, 8'd3, 14'd16);
    exchange(3, make_request(3'b010, 5'b01100, 1, key, 4'hF, 4'h0), '{make_completion(key, 1, 0, 4, 0, 1)},
             "type_fetchadd_32");
    key = make_key(8'd20, 8'd3, 14'd17);
    exchange(0, make_request(3'b011, 5'b01100, 2, key, 4'hF, 4'hF), '{make_completion(key, 1, 0, 8, 0, 2)},
             "type_fetchadd_64");
    key = make_key(8'd21, 8'd3, 14'd18);
    exchange(1, make_request(3'b010, 5'b01101, 1, key, 4'hF, 4'h0), '{make_completion(key, 1, 0, 4, 0, 1)},
             "type_swap");
    key = make_key(8'd22, 8'd3, 14'd19);
    exchange(2, make_request(3'b011, 5'b01110, 2, key, 4'hF, 4'hF), '{make_completion(key, 1, 0, 4, 0, 1)},
             "type_cas_32");
    key = make_key(8'd23, 8'd3, 14'd20);
    exchange(3, make_request(3'b010, 5'b01110, 8, key, 4'hF, 4'hF), '{make_completion(key, 1, 0, 16, 0, 4)},
             "type_cas_128");

    // completion status
    key = make_key(8'd24, 8'd4, 14'd21);
    exchange(0, make_read(key, 64), '{make_completion(key, 0, 3'b001, 64, 0, 0)}, "type_cpl_ur");
    key = make_key(8'd25, 8'd4, 14'd22);
    exchange(1, make_read(key, 64), '{make_completion(key, 0, 3'b100, 4, 0, 0)}, "type_cpl_ca");
    key = make_key(8'd26, 8'd4, 14'd23);
    exchange(2, make_read(key, 64), '{make_completion(key, 1, 3'b001, 64, 0, 16)}, "type_cpld_ur");
    key = make_key(8'd27, 8'd4, 14'd24);
    exchange(3, make_read(key, 64), '{make_completion(key, 0, 3'b000, 64, 0, 0)}, "type_cpl_sc");

    // wrong byte count leaves the entry as it is
    key = make_key(8'd28, 8'd5, 14'd25);
    one_header(0, make_read(key, 64), 7, 1'b1, 0, 0, "type_wrong_count");
    one_header(1, make_completion(key, 1, 0, 60, 0, 15), 0, 1'b0, 0, CAUSE_UNEXPECTED, "type_wrong_count");
    one_header(2, make_completion(key, 1, 0, 64, 0, 16), 0, 1'b1, 7, 0, "type_wrong_count");
    one_header(3, make_completion(key, 1, 0, 64, 0, 16), 0, 1'b0, 0, CAUSE_UNEXPECTED, "type_wrong_count");

    // posted headers
    one_header(0, make_write(8'd32, 8'd0, 64), 8, 1'b1, 0, 0, "type_posted");
    one_header(1, make_write(8'd33, 8'd0, 1), 8, 1'b1, 0, 0, "type_posted");
    for (int route = 0; route < 8; route++) begin
      one_header(route % LANES, with_format(make_write(8'd34, 8'd0, 0), 3'b001, {2'b10, 3'(route)}, 0), 8, 1'b1, 0,
                 0, "type_message");
      one_header(route % LANES, with_format(make_write(8'd35, 8'd0, 2), 3'b011, {2'b10, 3'(route)}, 2), 8, 1'b1, 0,
                 0, "type_message");
    end

    // unsupported headers, each from a port whose range holds its bus
    foreach (unsupported_formats[position])
      one_header(position % LANES, with_format(make_write(8'd36, 8'd0, 1), unsupported_formats[position][7:5],
                                               unsupported_formats[position][4:0], 1), 9, 1'b0, 0,
                 CAUSE_UNSUPPORTED, "type_unsupported");

    audit("types");
  endtask

  // ------------------------------------------------------------------
  // Source check and completion routing
  // ------------------------------------------------------------------

  // A request from a port, then its completion, which must leave for
  // egress, or be dropped with no route when egress is negative.
  task automatic route_pair(int lane, int port, logic [7:0] bus, int tag, int egress, string name);
    key_t key;
    key = make_key(bus, 8'd0, 14'(tag));
    one_header(lane, make_read(key, 64), port, 1'b1, 0, 0, {name, "_request"});
    one_header((lane + 1) % LANES, make_completion(key, 1, 0, 64, 0, 16), 48 + tag % 16, egress >= 0, egress,
               CAUSE_NO_ROUTE, name);
  endtask

  task automatic configure(logic [11:0] address, logic [31:0] data);
    write_register(address, data);
    wait_cycles(8);
  endtask

  task automatic expect_overlap(bit set, string name);
    logic [31:0] data;
    read_register(REG_IRQ_STATUS, data);
    check(data[IRQ_OVERLAP] == set, name, $sformatf("IRQ_STATUS reads %08h, overlap expected %0d", data, set));
  endtask

  task automatic run_routing();
    key_t key;

    start_run(30000);
    configure(REG_UPSTREAM, 32'd5);
    set_range(5, 1, 100);
    set_range(7, 3, 3);
    set_range(8, 10, 20);
    set_range(9, 15, 25);
    set_range(12, 50, 60);
    set_range(13, 30, 30);
    set_range(20, 200, 210);
    configure(12'(REG_RANGE0 + 4 * 47), 32'h0000_7865);

    // host and endpoint requests, upstream port 5 over buses 1 to 100
    route_pair(0, 5, 8'd0, 1, 5, "r1_host_read");
    one_header(1, make_read(make_key(8'd3, 8'd0, 14'd2), 64), 5, 1'b0, 0, CAUSE_SOURCE, "r1_upstream_source");
    route_pair(2, 7, 8'd3, 3, 7, "r1_downstream_first");
    expect_overlap(1'b0, "r1_no_false_overlap");
    one_header(3, make_read(make_key(8'd4, 8'd0, 14'd4), 64), 7, 1'b0, 0, CAUSE_SOURCE, "routing_source");
    one_header(0, make_write(8'd3, 8'd0, 8), 7, 1'b1, 0, 0, "routing_posted");
    one_header(1, make_write(8'd4, 8'd0, 8), 7, 1'b0, 0, CAUSE_SOURCE, "routing_posted_source");
    one_header(2, make_write(8'd0, 8'd0, 8), 5, 1'b1, 0, 0, "routing_posted");
    one_header(3, make_write(8'd50, 8'd0, 8), 5, 1'b0, 0, CAUSE_SOURCE, "routing_posted_source");

    // ports 48 to 63 fail, and their requests never reach the store
    for (int port = 48; port < 64; port++)
      one_header(port % LANES, make_write(8'd3, 8'd0, 8), port, 1'b0, 0, CAUSE_SOURCE, "routing_port_range");
    key = make_key(8'd3, 8'd1, 14'd5);
    one_header(0, make_read(key, 64), 50, 1'b0, 0, CAUSE_SOURCE, "routing_port_range");
    one_header(1, make_completion(key, 1, 0, 64, 0, 16), 0, 1'b0, 0, CAUSE_UNEXPECTED, "routing_port_range");

    // lowest of two downstream ranges, and the overlap bit
    route_pair(2, 8, 8'd12, 6, 8, "routing_egress");
    expect_overlap(1'b0, "r1_no_false_overlap");
    route_pair(3, 9, 8'd17, 7, 8, "r1_overlap_lowest");
    expect_overlap(1'b1, "r1_overlap_bit");
    write_register(REG_IRQ_STATUS, 32'h0000_0002);
    expect_overlap(1'b0, "r1_overlap_bit");

    // a completion with no route still retires its entry
    key = make_key(8'd30, 8'd0, 14'd8);
    one_header(0, make_read(key, 64), 13, 1'b1, 0, 0, "routing_no_route");
    configure(12'(REG_RANGE0 + 4 * 13), 32'h0000_00FF);
    one_header(1, make_completion(key, 1, 0, 64, 0, 16), 0, 1'b0, 0, CAUSE_NO_ROUTE, "routing_no_route");
    one_header(2, make_completion(key, 1, 0, 64, 0, 16), 0, 1'b0, 0, CAUSE_UNEXPECTED, "routing_no_route_retired");
    one_header(3, make_completion(make_key(8'd40, 8'd0, 14'd9), 1, 0, 64, 0, 16), 0, 1'b0, 0, CAUSE_UNEXPECTED,
               "routing_unexpected_first");

    // a downstream range beyond the upstream one, and a bus outside the switch
    route_pair(0, 47, 8'd110, 10, 47, "routing_egress");
    route_pair(1, 5, 8'd220, 11, 5, "r1_host_read");

    // no upstream port: port 5 is downstream and overlaps port 7
    configure(REG_UPSTREAM, 32'd48);
    one_header(2, make_read(make_key(8'd0, 8'd0, 14'd12), 64), 5, 1'b0, 0, CAUSE_SOURCE, "routing_no_upstream");
    route_pair(3, 5, 8'd2, 13, 5, "routing_no_upstream");
    expect_overlap(1'b0, "r1_no_false_overlap");
    route_pair(0, 7, 8'd3, 14, 5, "routing_no_upstream");
    expect_overlap(1'b1, "r1_overlap_bit");
    key = make_key(8'd205, 8'd0, 14'd15);
    one_header(1, make_read(key, 64), 20, 1'b1, 0, 0, "routing_no_upstream");
    configure(12'(REG_RANGE0 + 4 * 20), 32'h0000_00FF);
    one_header(2, make_completion(key, 1, 0, 64, 0, 16), 0, 1'b0, 0, CAUSE_NO_ROUTE, "routing_no_upstream");
    configure(REG_UPSTREAM, 32'd63);
    one_header(3, make_write(8'd2, 8'd0, 8), 5, 1'b1, 0, 0, "routing_no_upstream");

    routing_sweep();
    routing_slots();
    audit("routing");
  endtask

  // Every lane sends 30 completions that find their entries but no route,
  // all for five banks, which read at most 2.5 a cycle against the 4 that
  // the lanes send. Lending serves the lowest lane first and drains it
  // faster, so the burst must be long enough for lane 0 to fill its slots
  // too (with 20 a lane it held at most 11 completions).
  //
  // The bench sees a completion until its verdict transfers, not until its
  // result frees the slot, so slot_burst is a floor and cannot hold a lane
  // to COMPLETION_SLOTS from above.
  int slot_banks [5] = '{1, 4, 7, 10, 13};
  int slot_burst     = 30;

  task automatic routing_slots();
    svct_header requests[$];
    svct_header completions[$];
    int         most_open [LANES];
    key_t       key;

    // requests from port 40 over buses 161 to 164, with no upstream port
    configure(REG_UPSTREAM, 32'd48);
    set_range(40, 161, 164);
    for (int number = 0; number < slot_burst; number++)
      for (int lane = 0; lane < LANES; lane++) begin
        key = key_at(slot_banks[number % 5], 200 + 8 * lane + number / 5, 8'(161 + lane), 8'(number), 2'(lane));
        requests.push_back(send(lane, make_read(key, 64), 40));
        requests[$].key = key;
      end
    foreach (requests[position])
      expect_verdict(requests[position], 1'b1, 0, 0, "slot_setup");

    // completions after port 40 is emptied
    configure(12'(REG_RANGE0 + 4 * 40), 32'h0000_00FF);
    foreach (requests[position])
      completions.push_back(new_header(make_data_completion(requests[position].key, 64, 64, 0), $urandom() % 48));
    foreach (most_open[lane])
      most_open[lane] = 0;
    foreach (completions[position])
      enqueue(position % LANES, completions[position]);
    for (int waited = 0; waited < 400 && count_done(completions) < completions.size(); waited++) begin
      @(posedge clk);
      foreach (most_open[lane])
        if (completions_open[lane] > most_open[lane])
          most_open[lane] = completions_open[lane];
    end
    foreach (completions[position])
      expect_verdict(completions[position], 1'b0, 0, CAUSE_NO_ROUTE, "slot_no_route");

    $display("routing: at most %0d, %0d, %0d and %0d completions in flight on lanes 0 to 3", most_open[0],
             most_open[1], most_open[2], most_open[3]);
    foreach (most_open[lane])
      check(most_open[lane] >= COMPLETION_SLOTS, "slot_burst",
            $sformatf("lane %0d had at most %0d completions in flight", lane, most_open[lane]));
  endtask

  // Every port in turn is the upstream port, with port p over buses 4p+1
  // to 4p+4. On every lane, a completion to the upstream range has no
  // route, one to a bus outside the switch leaves for the upstream port,
  // and one to each port that differs from it in one bit leaves for that
  // port. The requests are inserted under an upstream port two bits away,
  // from which all of them pass the source check.
  task automatic routing_sweep();
    svct_header requests[$];
    svct_header completions[$];
    int         egress[$];
    int         targets[$];
    int         load [int];
    int         other;
    int         bus;
    key_t       key;

    for (int port = 0; port < PORTS; port++)
      set_range(port, 4 * port + 1, 4 * port + 4);

    for (int upstream = 0; upstream < PORTS; upstream++) begin
      other = upstream ^ 3;
      targets.delete();
      targets.push_back(-1);
      targets.push_back(upstream);
      for (int bit_index = 0; bit_index < 6; bit_index++)
        if ((upstream ^ (1 << bit_index)) < PORTS)
          targets.push_back(upstream ^ (1 << bit_index));

      // requests under the other upstream port
      configure(REG_UPSTREAM, 32'(other));
      requests.delete();
      completions.delete();
      egress.delete();
      load.delete();
      foreach (targets[position])
        for (int lane = 0; lane < LANES; lane++) begin
          bus = (targets[position] < 0) ? 250 + lane : 4 * targets[position] + 1 + lane;
          for (int attempt = 0; attempt < 4; attempt++) begin
            key = make_key(8'(bus), 8'(8 * position + lane + 64 * attempt), 14'(upstream));
            if (!load.exists(index_of(key)) || load[index_of(key)] < 2)
              break;
          end
          load[index_of(key)] = load.exists(index_of(key)) ? load[index_of(key)] + 1 : 1;
          requests.push_back(send(lane, make_read(key, 64), (targets[position] < 0) ? other : targets[position]));
          completions.push_back(new_header(make_data_completion(key, 64, 64, 0), $urandom() % 48));
          if (targets[position] < 0)
            egress.push_back(upstream);
          else if (targets[position] == upstream)
            egress.push_back(-1);
          else
            egress.push_back(targets[position]);
        end
      foreach (load[index])
        check(load[index] <= 2, "routing_sweep_setup", $sformatf("three keys in bank %0d set %0d", index % BANKS,
                                                                 index / BANKS));
      foreach (requests[position])
        expect_verdict(requests[position], 1'b1, 0, 0, "routing_sweep_request");

      // completions under this upstream port
      configure(REG_UPSTREAM, 32'(upstream));
      foreach (completions[position])
        enqueue(position % LANES, completions[position]);
      foreach (completions[position])
        expect_verdict(completions[position], egress[position] >= 0, egress[position], CAUSE_NO_ROUTE,
                       "routing_sweep");
    end
  endtask

  // ------------------------------------------------------------------
  // Error log and parity
  // ------------------------------------------------------------------

  task automatic pop_log(bit all_words, string name);
    for (int word = 0; word < (all_words ? 4 : 1); word++)
      check_register(12'(REG_LOG_DATA0 + 4 * word), name);
    write_register(REG_LOG_POP, 32'd1);
  endtask

  // One unexpected completion every 12 cycles keeps the log in order.
  task automatic unexpected_burst(int count, int first);
    for (int number = first; number < first + count; number++) begin
      void'(send(number % LANES, make_completion(make_key(8'(4 + number % 100), 8'hEE, 14'(number)), 1, 0,
                                                 64 + 4 * (number % 8), number % 4, 17 + number % 8),
                 $urandom() % 64));
      wait_cycles(12);
    end
    wait_idle(200, "log_write");
  endtask

  // A miss reaches a full log at edge a + LOG_CYCLES, a being its accept
  // edge, and a pop is taken so that it acts offset edges from there. A pop
  // in that cycle or before it frees the place, so only offset 1 loses the
  // miss. The pop is driven here, because its AXI edge must be exact.
  task automatic full_log_pop(int offset, int number);
    svct_header  miss;
    logic [31:0] lost_before;
    int          arrival;
    int          pop_edge;
    bit          taken;

    if (model.log_entry.size() < LOG_DEPTH)
      unexpected_burst(1, number + 1000);
    read_register(REG_CNT_LOG_OVERFLOW, lost_before);

    // Start the miss on the core edge that puts the pop on an AXI edge.
    axi_edge();
    if ((LOG_CYCLES + offset) % 2 != 0)
      @(posedge clk);
    miss = send(0, make_completion(make_key(8'd90, 8'hEF, 14'(number)), 1, 0, 64, 0, 8), 3);
    for (int waited = 0; waited < 20 && !miss.accepted; waited++)
      @(posedge clk);
    arrival  = miss.accept_edge + LOG_CYCLES;
    pop_edge = arrival + offset - 1;
    check(miss.accepted && pop_edge > cycle + 2 && pop_edge % 2 == 0, "log_full_pop_setup",
          $sformatf("miss accepted at edge %0d leaves no AXI edge at %0d for its pop", miss.accept_edge, pop_edge));
    while (cycle < pop_edge - 2)
      @(posedge clk);
    s_axi_awvalid <= 1'b1;
    s_axi_awaddr  <= REG_LOG_POP;
    s_axi_wvalid  <= 1'b1;
    s_axi_wdata   <= 32'd1;
    s_axi_wstrb   <= 4'hF;
    axi_edge();
    taken = s_axi_awready && s_axi_wready;
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid  <= 1'b0;
    check(taken && cycle == pop_edge, "log_full_pop_setup",
          $sformatf("pop for edge %0d taken %0d at edge %0d", pop_edge, taken, cycle));
    model.register_write(REG_LOG_POP, 32'd1, 4'hF, cycle);
    s_axi_bready <= 1'b1;
    for (int waited = 0; waited < 20 && !(s_axi_bvalid && s_axi_bready); waited++)
      axi_edge();
    s_axi_bready <= 1'b0;
    model.register_write_done(REG_LOG_POP, cycle);
    $display("log: miss accepted at edge %0d reaches the full log at edge %0d, pop acts at edge %0d",
             miss.accept_edge, arrival, pop_edge + 1);

    wait_idle(100, "log_full_pop");
    expect_register(REG_LOG_COUNT, offset <= 0 ? LOG_DEPTH : LOG_DEPTH - 1,
                    $sformatf("log_full_pop_%0s", offset < 0 ? "before" : offset == 0 ? "same" : "after"));
    expect_register(REG_CNT_LOG_OVERFLOW, lost_before + (offset <= 0 ? 0 : 1),
                    $sformatf("log_full_pop_%0s", offset < 0 ? "before" : offset == 0 ? "same" : "after"));
  endtask

  task automatic run_log();
    logic [17:0] fault_residual;
    key_t        key;
    key_t        faulty_key;
    logic [31:0] data;

    if ($value$plusargs("tag_fault_key=%h", fault_residual)) begin
      model.fault_on       = 1'b1;
      model.fault_residual = fault_residual;
    end
    start_run(40000);
    configure_switch();

    // misses and a wrong byte count
    unexpected_burst(10, 0);
    key = make_key(8'd28, 8'd5, 14'd25);
    one_header(0, make_read(key, 64), 7, 1'b1, 0, 0, "log_wrong_count");
    one_header(1, make_completion(key, 1, 0, 32, 0, 8), 0, 1'b0, 0, CAUSE_UNEXPECTED, "log_wrong_count");
    one_header(2, make_completion(key, 1, 0, 64, 0, 16), 0, 1'b1, 7, 0, "log_wrong_count");
    expect_register(REG_LOG_COUNT, 32'd11, "log_count");
    check_register(REG_STATUS, "log_status");
    for (int entry = 0; entry < 3; entry++)
      pop_log(1'b1, "log_contents");
    expect_register(REG_LOG_COUNT, 32'd8, "log_pop");

    // overflow at 128
    unexpected_burst(125, 100);
    expect_register(REG_LOG_COUNT, 32'd128, "log_full");
    expect_register(REG_CNT_LOG_OVERFLOW, 32'd5, "log_overflow");
    check_register(REG_IRQ_STATUS, "log_overflow");

    // pops one cycle before, in and after the cycle of a miss at a full log
    for (int offset = -1; offset <= 1; offset++)
      full_log_pop(offset, 600 + offset);
    for (int entry = 0; entry < 128; entry++)
      pop_log(entry % 8 == 0 || entry > 119, "log_contents");
    expect_register(REG_LOG_COUNT, 32'd0, "log_pop");
    check_register(REG_STATUS, "log_status");

    // parity error from a flipped bit in the tag SRAM
    check(model.fault_on, "log_parity", "fault injection is off: +tag_fault_key not given");
    if (model.fault_on) begin
      faulty_key = key_at(3, 77, fault_residual[17:10], fault_residual[9:2], fault_residual[1:0]);
      one_header(0, make_read(faulty_key, 64), int'(fault_residual[17:10]) / 4, 1'b1, 0, 0, "log_parity");
      wait_cycles(10);
      one_header(1, make_data_completion(faulty_key, 64, 64, 0), 0, 1'b0, 0, CAUSE_PARITY, "log_parity");
      expect_register(REG_CNT_PARITY, 32'd1, "log_parity_count");
      expect_register(REG_LOG_COUNT, 32'd0, "log_parity_not_logged");

      // a request that reads the bad way frees it and takes its place
      key        = key_in(3, 78, 5);
      faulty_key = key_at(3, 78, fault_residual[17:10], fault_residual[9:2], fault_residual[1:0]);
      one_header(2, make_read(key, 64), port_of(key), 1'b1, 0, 0, "log_parity");
      one_header(3, make_read(faulty_key, 64), int'(fault_residual[17:10]) / 4, 1'b1, 0, 0, "log_parity");
      wait_cycles(10);
      one_header(0, make_read(key_in(3, 78, 6), 64), port_of(key_in(3, 78, 6)), 1'b1, 0, 0, "log_parity_freed");
      expect_register(REG_CNT_PARITY, 32'd2, "log_parity_count");
      one_header(1, make_data_completion(faulty_key, 64, 64, 0), 0, 1'b0, 0, CAUSE_UNEXPECTED, "log_parity_freed");
      one_header(2, make_data_completion(key, 64, 64, 0), 0, 1'b1, port_of(key), 0, "log_parity_freed");
      one_header(3, make_data_completion(key_in(3, 78, 6), 64, 64, 0), 0, 1'b1, port_of(key_in(3, 78, 6)), 0,
                 "log_parity_freed");
      check_register(REG_IRQ_STATUS, "log_parity_irq");
    end

    // A pop at every offset from 0 to 15 cycles after an unexpected
    // completion, so that one falls in the cycle of its log write. Both
    // take effect. Five entries stay below them, so that every pop finds
    // the same oldest entry in the log and in the model.
    unexpected_burst(5, 400);
    for (int offset = 0; offset < 16; offset++) begin
      void'(send(offset % LANES, make_data_completion(key_in(offset, 60, 3000 + offset), 64, 64, 0), $urandom() % 48));
      wait_cycles(offset);
      write_register(REG_LOG_POP, 32'd1);
      wait_cycles(24);
    end
    wait_idle(300, "log_pop_beside_write");
    check_register(REG_LOG_COUNT, "log_pop_beside_write");
    model.log_settle(32'h7FFF_FFFF);
    while (model.log_entry.size() > 0)
      pop_log(1'b1, "log_pop_beside_write");
    audit("log");

    log_order_case();
  endtask

  // ------------------------------------------------------------------
  // Log order under a stream of unexpected completions
  // ------------------------------------------------------------------

  // A miss is offered to the log when its result returns, next to its
  // verdict. The lanes take turns at the log, one header a cycle, and each
  // lane holds at most 14 misses in its slots, so a fair choice writes a
  // header within one round of 4 x 14 = 56 turns. Pops hold the log for
  // one cycle each and come at most once in four cycles, which adds 14.
  // A verdict can trail its result by up to the 24 places of the verdict
  // queue. A stored header must therefore not follow a stored header whose
  // verdict came more than 56 + 14 + 24 = 94 cycles after its own, and the
  // check allows 100.
  localparam int LOG_ORDER_BOUND = 100;

  int           log_order_stop = 0;
  int           log_order_pops = 0;
  logic [127:0] log_order_read [$];

  task automatic log_order_read_entry();
    logic [127:0] tlp;
    logic [31:0]  data;
    for (int word = 0; word < 4; word++) begin
      read_register(12'(REG_LOG_DATA0 + 4 * word), data);
      tlp[32*word +: 32] = data;
    end
    write_register(REG_LOG_POP, 32'd1);
    log_order_read.push_back(tlp);
    log_order_pops++;
  endtask

  // Software reads and pops the oldest entry, about once every 46 cycles.
  task automatic log_order_software();
    logic [31:0] count;
    while (cycle < log_order_stop - 40) begin
      read_register(REG_LOG_COUNT, count);
      if (count != 0)
        log_order_read_entry();
    end
  endtask

  // Every lane is offered a miss in every cycle until the stop.
  task automatic log_order_stream(ref svct_header misses[key_t]);
    svct_header header;
    key_t       key;
    int         number;
    number = 0;
    while (cycle < log_order_stop) begin
      for (int lane = 0; lane < LANES; lane++)
        while (other_queue[lane].size() < 2) begin
          key = make_key(8'(4 + number % 188), 8'hA5, 14'(number / 188));
          header = send(lane, make_data_completion(key, 64, 64, 0), $urandom() % 48);
          misses[key] = header;
          number++;
        end
      @(posedge clk);
    end
  endtask

  task automatic log_order_case();
    svct_header  misses [key_t];
    svct_header  header;
    svct_header  latest;
    logic [31:0] count;
    logic [31:0] lost;
    logic [31:0] lost_before;
    key_t        key;
    int          latest_verdict;
    int          late;
    int          worst;
    int          stream_end;
    bit          seen [key_t];

    read_register(REG_LOG_COUNT, count);
    read_register(REG_CNT_LOG_OVERFLOW, lost_before);
    check(count == 0, "log_order_setup", $sformatf("LOG_COUNT reads %0d before the stream", count));

    // stream of about 5,500 cycles with software popping beside it
    log_order_stop = cycle + 5500;
    fork
      log_order_stream(misses);
      log_order_software();
    join
    stream_end = cycle;

    // As the stream ends, the lanes write out their slots to a full log.
    // Twenty pops in a row free places, so that some of those headers are
    // stored and their order can be seen.
    for (int pop = 0; pop < 20; pop++) begin
      write_register(REG_LOG_POP, 32'd1);
      log_order_pops++;
    end
    wait_idle(2000, "log_order_drain");
    while (cycle < stream_end + 400)
      @(posedge clk);

    // every miss stored or counted once
    read_register(REG_LOG_COUNT, count);
    read_register(REG_CNT_LOG_OVERFLOW, lost);
    lost = lost - lost_before;
    $display("log_order: %0d misses, %0d popped, %0d in the log, %0d lost", misses.num(), log_order_pops, count,
             lost);
    check(count > 0 && log_order_pops + int'(count) + int'(lost) == misses.num(), "log_order_count",
          $sformatf("%0d popped, %0d in the log and %0d lost for %0d misses", log_order_pops, count, lost,
                    misses.num()));
    for (int entry = 0; entry < int'(count); entry++)
      log_order_read_entry();
    read_register(REG_LOG_COUNT, count);
    check(count == 0, "log_order_count", $sformatf("LOG_COUNT reads %0d after the log was read out", count));

    // stored entries against the order of their verdicts
    latest         = null;
    latest_verdict = -1;
    late           = 0;
    worst          = 0;
    foreach (log_order_read[position]) begin
      key = completion_key(log_order_read[position]);
      if (!misses.exists(key) || seen.exists(key) || misses[key].tlp != log_order_read[position]) begin
        check(1'b0, "log_order_entry", $sformatf("log entry %0d, header %032h, is no miss or is stored twice",
                                                 position, log_order_read[position]));
        continue;
      end
      seen[key] = 1'b1;
      header    = misses[key];
      if (latest != null && latest_verdict - header.presented_edge > LOG_ORDER_BOUND) begin
        late++;
        if (latest_verdict - header.presented_edge > worst)
          $display("log_order: entry %0d, taken on lane %0d at edge %0d with its verdict at edge %0d, is stored after one taken on lane %0d at edge %0d with its verdict at edge %0d",
                   position, header.lane, header.accept_edge, header.presented_edge, latest.lane,
                   latest.accept_edge, latest_verdict);
      end
      if (latest_verdict - header.presented_edge > worst)
        worst = latest_verdict - header.presented_edge;
      if (header.presented_edge > latest_verdict) begin
        latest         = header;
        latest_verdict = header.presented_edge;
      end
    end
    $display("log_order: %0d entries read, %0d stored more than %0d cycles behind a later verdict, the most by %0d cycles",
             log_order_read.size(), late, LOG_ORDER_BOUND, worst);
    check(late == 0, "log_order_bound",
          $sformatf("%0d of %0d stored headers follow one whose verdict came more than %0d cycles later, by up to %0d",
                    late, log_order_read.size(), LOG_ORDER_BOUND, worst));
    check(log_order_read.size() > 200, "log_order_setup", $sformatf("only %0d entries read",
                                                                      log_order_read.size()));
  endtask

  // ------------------------------------------------------------------
  // Duplicate tags, purge and lane order
  // ------------------------------------------------------------------

  task automatic wait_purge(string name);
    logic [31:0] data;
    int          polls;
    polls = 0;
    do begin
      read_register(REG_STATUS, data);
      polls++;
    end while (data[1] && polls < 50);
    check(!data[1], name, "purge still busy after 50 reads of STATUS");
    check_register(REG_STATUS, name);
  endtask

  task automatic run_duplicate();
    svct_header first;
    svct_header second;
    svct_header third;
    svct_header waiter;
    svct_header copy;
    key_t       key;
    key_t       held [2];

    start_run(30000);
    configure_switch();
    set_wait_limit(60000);

    // against a way
    key = key_in(2, 20, 1);
    one_header(0, make_read(key, 64), port_of(key), 1'b1, 0, 0, "dup_way");
    one_header(1, make_read(key, 64), port_of(key), 1'b0, 0, CAUSE_DUPLICATE, "dup_way");
    one_header(2, make_data_completion(key, 64, 64, 0), 0, 1'b1, port_of(key), 0, "dup_way");

    // against a waiter, a request re-sent while its first copy waits
    held[0] = key_in(4, 30, 2);
    held[1] = key_in(4, 30, 3);
    one_header(0, make_read(held[0], 64), port_of(held[0]), 1'b1, 0, 0, "dup_waiter");
    one_header(1, make_read(held[1], 64), port_of(held[1]), 1'b1, 0, 0, "dup_waiter");
    key    = key_in(4, 30, 4);
    waiter = read_request(0, key);
    wait_cycles(20);
    copy = read_request(2, key);
    expect_verdict(copy, 1'b0, 0, CAUSE_DUPLICATE, "dup_waiter");
    check(!waiter.done, "dup_waiter", "the first copy left the wait buffer with the duplicate");

    // completions and purges match ways only, not waiters
    one_header(3, make_data_completion(key, 64, 64, 0), 0, 1'b0, 0, CAUSE_UNEXPECTED, "waiting_key_unmatched");
    write_register(REG_PURGE, {2'b00, key});
    wait_purge("waiting_key_unmatched");
    check(!waiter.done, "waiting_key_unmatched", "the waiter left for a completion or purge of its own key");
    one_header(3, make_data_completion(held[0], 64, 64, 0), 0, 1'b1, port_of(held[0]), 0, "dup_waiter");
    expect_verdict(waiter, 1'b1, 0, 0, "dup_waiter_release");
    one_header(1, make_read(key, 64), port_of(key), 1'b0, 0, CAUSE_DUPLICATE, "dup_way");
    one_header(2, make_data_completion(held[1], 64, 64, 0), 0, 1'b1, port_of(held[1]), 0, "dup_waiter");
    one_header(3, make_data_completion(key, 64, 64, 0), 0, 1'b1, port_of(key), 0, "dup_waiter");

    // purge of a stale entry releases the waiter behind it
    held[0] = key_in(6, 31, 5);
    held[1] = key_in(6, 31, 6);
    one_header(0, make_read(held[0], 64), port_of(held[0]), 1'b1, 0, 0, "purge");
    one_header(1, make_read(held[1], 64), port_of(held[1]), 1'b1, 0, 0, "purge");
    key    = key_in(6, 31, 7);
    waiter = read_request(1, key);
    wait_cycles(40);
    check(!waiter.done, "purge_release", "request did not wait behind a full set");
    write_register(REG_PURGE, {2'b00, held[0]});
    wait_purge("purge_found");
    expect_verdict(waiter, 1'b1, 0, 0, "purge_release");
    one_header(2, make_data_completion(held[0], 64, 64, 0), 0, 1'b0, 0, CAUSE_UNEXPECTED, "purge_removed");
    write_register(REG_PURGE, {2'b00, key_in(6, 31, 8)});
    wait_purge("purge_not_found");
    one_header(3, make_data_completion(held[1], 64, 64, 0), 0, 1'b1, port_of(held[1]), 0, "purge");
    one_header(0, make_data_completion(key, 64, 64, 0), 0, 1'b1, port_of(key), 0, "purge");

    // two lanes, one set, one free way: the lower lane takes it
    held[0] = key_in(8, 32, 9);
    one_header(0, make_read(held[0], 64), port_of(held[0]), 1'b1, 0, 0, "lane_order_way");
    second = read_request(2, key_in(8, 32, 10));
    first  = read_request(1, key_in(8, 32, 11));
    wait_done(first, 100, "lane_order_way");
    wait_cycles(60);
    check(first.accept_edge == second.accept_edge, "lane_order_setup", "the two requests were not taken together");
    check(first.done && first.fwd && !second.done, "lane_order_way",
          $sformatf("lane 1 %s, lane 2 %s", first.done ? "done" : "waiting", second.done ? "done" : "waiting"));
    one_header(3, make_data_completion(held[0], 64, 64, 0), 0, 1'b1, port_of(held[0]), 0, "lane_order_way");
    expect_verdict(second, 1'b1, 0, 0, "lane_order_way");
    one_header(0, make_data_completion(first.key, 64, 64, 0), 0, 1'b1, port_of(first.key), 0, "lane_order_way");
    one_header(1, make_data_completion(second.key, 64, 64, 0), 0, 1'b1, port_of(second.key), 0, "lane_order_way");

    // Back-to-back operations on bank 0, set 0 with keys A and B of the
    // protocol models need the same-set forward.
    set_range(1, 1, 7);
    first  = send(0, make_read(model_keys[0], 64), 1);
    second = send(1, make_read(model_keys[0], 64), 1);
    expect_verdict(first, 1'b1, 0, 0, "forward_same_set");
    expect_verdict(second, 1'b0, 0, CAUSE_DUPLICATE, "forward_same_set");
    check(first.accept_edge == second.accept_edge, "lane_order_setup", "the two requests were not taken together");
    one_header(2, make_data_completion(model_keys[0], 64, 64, 0), 0, 1'b1, 1, 0, "forward_same_set");
    wait_cycles(6);
    first  = send(0, make_read(model_keys[0], 64), 1);
    second = send(1, make_read(model_keys[1], 64), 1);
    expect_verdict(first, 1'b1, 0, 0, "forward_same_set");
    expect_verdict(second, 1'b1, 0, 0, "forward_same_set");
    wait_cycles(6);
    first  = send(0, make_data_completion(model_keys[0], 64, 64, 0), 0);
    second = send(1, make_data_completion(model_keys[1], 64, 64, 0), 0);
    expect_verdict(first, 1'b1, 1, 0, "forward_same_set");
    expect_verdict(second, 1'b1, 1, 0, "forward_same_set");

    // A third operation in the group takes the first one's word from the
    // write register and the second one's by the forward.
    wait_cycles(6);
    first  = send(0, make_read(model_keys[0], 64), 1);
    second = send(1, make_read(model_keys[1], 64), 1);
    third  = send(2, make_read(model_keys[0], 64), 1);
    expect_verdict(first, 1'b1, 0, 0, "forward_third");
    expect_verdict(second, 1'b1, 0, 0, "forward_third");
    expect_verdict(third, 1'b0, 0, CAUSE_DUPLICATE, "forward_third");
    check(first.accept_edge == third.accept_edge, "lane_order_setup", "the three requests were not taken together");
    wait_cycles(6);
    first  = send(0, make_data_completion(model_keys[0], 64, 64, 0), 0);
    second = send(1, make_data_completion(model_keys[1], 64, 64, 0), 0);
    third  = send(2, make_data_completion(model_keys[0], 64, 64, 0), 0);
    expect_verdict(first, 1'b1, 1, 0, "forward_third");
    expect_verdict(second, 1'b1, 1, 0, "forward_third");
    expect_verdict(third, 1'b0, 0, CAUSE_UNEXPECTED, "forward_third");
    wait_cycles(6);
    first  = send(0, make_read(model_keys[0], 64), 1);
    second = send(1, make_read(model_keys[1], 64), 1);
    third  = send(2, make_read(model_keys[2], 64), 1);
    expect_verdict(first, 1'b1, 0, 0, "forward_third");
    expect_verdict(second, 1'b1, 0, 0, "forward_third");
    wait_cycles(30);
    check(!third.done, "forward_third", "a third request found a free way in a set that the group had filled");
    one_header(3, make_data_completion(model_keys[0], 64, 64, 0), 0, 1'b1, 1, 0, "forward_third");
    expect_verdict(third, 1'b1, 0, 0, "forward_third");
    one_header(0, make_data_completion(model_keys[1], 64, 64, 0), 0, 1'b1, 1, 0, "forward_third");
    one_header(1, make_data_completion(model_keys[2], 64, 64, 0), 0, 1'b1, 1, 0, "forward_third");

    // The completion for A frees its queue entry at the pick, and the one
    // for C, which has no entry, arrives while A is still in the bank. A
    // must not be decided with C's fields. The protocol model's trace has C
    // two cycles after A. Later gaps let C reach the bank on the credit
    // that A returns, which refills A's own entry.
    for (int gap = 2; gap <= 6; gap++) begin
      wait_cycles(6);
      one_header(0, make_read(model_keys[0], 64), 1, 1'b1, 0, 0, "refilled_entry");
      wait_cycles(6);
      first = send(0, make_data_completion(model_keys[0], 64, 64, 0), 0);
      if (gap > 2)
        void'(send(0, make_data_completion(model_keys[3], 64, 64, 0), 0));
      wait_cycles(gap);
      second = send(0, make_data_completion(model_keys[2], 64, 64, 0), 0);
      expect_verdict(first, 1'b1, 1, 0, "refilled_entry");
      expect_verdict(second, 1'b0, 0, CAUSE_UNEXPECTED, "refilled_entry");
      check(second.accept_edge - first.accept_edge == gap, "refilled_entry_setup",
            $sformatf("the completions for A and C were taken %0d edges apart, not %0d",
                      second.accept_edge - first.accept_edge, gap));
      one_header(0, make_read(model_keys[0], 64), 1, 1'b1, 0, 0, "refilled_entry");
      one_header(1, make_data_completion(model_keys[0], 64, 64, 0), 0, 1'b1, 1, 0, "refilled_entry");
    end
    set_range(1, 4, 7);

    // one key on two lanes in one cycle: the lower lane inserts it
    key    = key_in(10, 33, 12);
    second = read_request(3, key);
    first  = read_request(0, key);
    expect_verdict(first, 1'b1, 0, 0, "lane_order_duplicate");
    expect_verdict(second, 1'b0, 0, CAUSE_DUPLICATE, "lane_order_duplicate");
    check(first.accept_edge == second.accept_edge, "lane_order_setup", "the two requests were not taken together");
    one_header(1, make_data_completion(key, 64, 64, 0), 0, 1'b1, port_of(key), 0, "lane_order_duplicate");

    credit_audit("duplicate_audit");
    audit("duplicate");
  endtask

  // ------------------------------------------------------------------
  // Register port
  // ------------------------------------------------------------------

  // A write and a read of one register. Offered together, both must be
  // taken at the first AXI edge and the read must return the new value.
  // With hold_response the write response is left pending, the read is
  // offered after it, and a second write must wait for the response.
  task automatic write_and_read(logic [11:0] address, logic [31:0] data, bit hold_response, string name);
    int          write_edge;
    int          read_edge;
    int          first_edge;
    int          second_edge;
    int          response_edge;
    bit          data_done;
    logic [31:0] read_data;

    write_edge    = -1;
    read_edge     = -1;
    second_edge   = -1;
    response_edge = -1;
    data_done     = 1'b0;
    read_data     = '0;
    axi_edge();
    s_axi_awvalid <= 1'b1;
    s_axi_awaddr  <= address;
    s_axi_wvalid  <= 1'b1;
    s_axi_wdata   <= data;
    s_axi_wstrb   <= 4'hF;
    s_axi_arvalid <= !hold_response;
    s_axi_araddr  <= address;
    s_axi_bready  <= !hold_response;
    s_axi_rready  <= 1'b1;
    first_edge    = cycle + 2;

    for (int waited = 0; waited < 60 && !(response_edge >= 0 && data_done); waited++) begin
      axi_edge();
      if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) begin
        if (write_edge < 0) begin
          write_edge = cycle;
          model.register_write(address, data, 4'hF, cycle);
          s_axi_awvalid <= 1'b0;
          s_axi_wvalid  <= 1'b0;
          if (hold_response) begin
            s_axi_arvalid <= 1'b1;
            s_axi_awvalid <= 1'b1;
            s_axi_wvalid  <= 1'b1;
          end
        end
        else begin
          second_edge = cycle;
          model.register_write(address, data, 4'hF, cycle);
          s_axi_awvalid <= 1'b0;
          s_axi_wvalid  <= 1'b0;
        end
      end
      if (s_axi_arvalid && s_axi_arready) begin
        read_edge = cycle;
        s_axi_arvalid <= 1'b0;
      end
      if (s_axi_bvalid && s_axi_bready && response_edge < 0)
        response_edge = cycle;
      if (s_axi_rvalid && s_axi_rready) begin
        read_data = s_axi_rdata;
        data_done = 1'b1;
        s_axi_bready <= 1'b1;
      end
    end
    s_axi_bready <= 1'b1;
    s_axi_rready <= 1'b0;
    if (hold_response)
      for (int waited = 0; waited < 20 && second_edge < 0; waited++) begin
        axi_edge();
        if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) begin
          second_edge = cycle;
          model.register_write(address, data, 4'hF, cycle);
          s_axi_awvalid <= 1'b0;
          s_axi_wvalid  <= 1'b0;
        end
      end
    for (int waited = 0; waited < 20 && !s_axi_bvalid; waited++)
      axi_edge();
    axi_edge();
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid  <= 1'b0;
    s_axi_bready  <= 1'b0;
    model.register_write_done(address, cycle);

    check(write_edge == first_edge && response_edge >= 0 && data_done, name,
          $sformatf("write offered for edge %0d taken at edge %0d, response at edge %0d", first_edge, write_edge,
                    response_edge));
    if (!hold_response)
      check(read_edge == write_edge, name, $sformatf("write taken at edge %0d, read at edge %0d", write_edge,
                                                     read_edge));
    else
      check(read_edge == write_edge + 2 && read_edge < response_edge && second_edge > response_edge, name,
            $sformatf("write at edge %0d, read at edge %0d, response at edge %0d, second write at edge %0d",
                      write_edge, read_edge, response_edge, second_edge));
    check(read_data == data, name, $sformatf("read of %03h after the write returned %08h, expected %08h", address,
                                             read_data, data));
  endtask


  localparam logic [11:0] unmapped_addresses [11] = '{
    12'h01C, 12'h020, 12'h03C, 12'h058, 12'h07C, 12'h088, 12'h0B4, 12'h0FC, 12'h1C0, 12'h200, 12'hFFC
  };

  task automatic run_axi();
    logic [31:0] data;
    svct_header  header;
    int          count;

    watchdog_cycles = 30000;
    wait_cycles(16);
    core_rst_n <= 1'b1;
    axi_rst_n  <= 1'b1;

    // STATUS shows the sweep while it runs
    read_register(REG_STATUS, data);
    check(data[0] && cycle < core_leave_edge + SWEEP_CYCLES, "axi_sweep_status",
          $sformatf("STATUS reads %08h at edge %0d, %0d edges after the core reset ended", data, cycle,
                    cycle - core_leave_edge));
    while (!(hdr_ready[0] && cycle > core_leave_edge + SWEEP_CYCLES))
      @(posedge clk);

    // reset values
    expect_register(REG_ID, ID_VALUE, "axi_reset_value");
    expect_register(REG_UPSTREAM, 32'd0, "axi_reset_value");
    expect_register(REG_WAIT_LIMIT, 32'h0000_1000, "axi_reset_value");
    expect_register(REG_STATUS, 32'd0, "axi_reset_value");
    expect_register(REG_IRQ_STATUS, 32'd0, "axi_reset_value");
    expect_register(REG_IRQ_ENABLE, 32'd0, "axi_reset_value");
    expect_register(REG_PURGE, 32'd0, "axi_reset_value");
    for (int address = 'h040; address <= 'h054; address += 4)
      expect_register(12'(address), 32'd0, "axi_reset_value");
    for (int address = 'h080; address <= 'h0B0; address += 4)
      expect_register(12'(address), 32'd0, "axi_reset_value");
    for (int port = 0; port < PORTS; port++)
      expect_register(12'(REG_RANGE0 + 4 * port), 32'h0000_00FF, "axi_reset_value");

    // unmapped and read-only addresses ignore writes
    foreach (unmapped_addresses[position]) begin
      write_register(unmapped_addresses[position], 32'hFFFF_FFFF);
      expect_register(unmapped_addresses[position], 32'd0, "axi_unmapped");
    end
    write_register(REG_ID, 32'd0);
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    write_register(REG_LOG_COUNT, 32'hFFFF_FFFF);
    write_register(REG_LOG_DATA0, 32'hFFFF_FFFF);
    write_register(12'h04C, 32'hFFFF_FFFF);
    expect_register(REG_ID, ID_VALUE, "axi_read_only");
    expect_register(REG_STATUS, 32'd0, "axi_read_only");
    expect_register(REG_LOG_COUNT, 32'd0, "axi_read_only");
    expect_register(REG_LOG_DATA0, 32'd0, "axi_read_only");
    expect_register(12'h04C, 32'd0, "axi_read_only");

    // byte strobes on read-write registers
    bready_random = 1'b1;
    write_register(REG_UPSTREAM, 32'hFFFF_FFFF, 4'b0001);
    check_register(REG_UPSTREAM, "axi_strobes");
    write_register(REG_UPSTREAM, 32'h0000_0000, 4'b1110);
    check_register(REG_UPSTREAM, "axi_strobes");
    write_register(REG_UPSTREAM, 32'h0000_0015, 4'b0001);
    check_register(REG_UPSTREAM, "axi_strobes");
    write_register(REG_WAIT_LIMIT, 32'hABCD_1234, 4'b0011);
    check_register(REG_WAIT_LIMIT, "axi_strobes");
    write_register(REG_WAIT_LIMIT, 32'h0000_FF00, 4'b0010);
    check_register(REG_WAIT_LIMIT, "axi_strobes");
    write_register(REG_WAIT_LIMIT, 32'h0000_0000, 4'b1100);
    check_register(REG_WAIT_LIMIT, "axi_strobes");
    write_register(REG_WAIT_LIMIT, 32'h0000_0055, 4'b0001);
    check_register(REG_WAIT_LIMIT, "axi_strobes");
    write_register(REG_IRQ_ENABLE, 32'h0000_000F, 4'b0000);
    check_register(REG_IRQ_ENABLE, "axi_strobes");
    write_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 4'b0001);
    check_register(REG_IRQ_ENABLE, "axi_strobes");
    write_register(REG_IRQ_ENABLE, 32'h0000_0000, 4'b0001);
    for (int port = 0; port < PORTS; port++) begin
      write_register(12'(REG_RANGE0 + 4 * port), {16'hA5A5, 8'(port + 60), 8'(port)});
      check_register(12'(REG_RANGE0 + 4 * port), "axi_range");
      write_register(12'(REG_RANGE0 + 4 * port), 32'h00EE_EE77, 4'(1 << (port % 4)));
      check_register(12'(REG_RANGE0 + 4 * port), "axi_range");
    end
    bready_random = 1'b0;

    // counters count exactly, with events on both phases of the AXI clock
    configure_switch();
    for (int number = 0; number < 16; number++) begin
      axi_edge();
      if (number % 2 == 1)
        @(posedge clk);
      case (number % 3)
        0:       header = send(number % LANES, make_write(8'd4, 8'd0, 8), 1);
        1:       header = send(number % LANES, make_write(8'd100, 8'd0, 8), 1);
        default: header = send(number % LANES, with_format(random_header(), 3'b000, 5'b00001, 1), 1);
      endcase
      wait_done(header, 100, "r5_count_exact");
      check_register(REG_CNT_ACCEPTED, "r5_count_exact");
      check_register(REG_CNT_FORWARDED, "r5_count_exact");
      check_register(12'(REG_CNT_DROP0 + 4 * CAUSE_SOURCE), "r5_count_exact");
      check_register(12'(REG_CNT_DROP0 + 4 * CAUSE_UNSUPPORTED), "r5_count_exact");
    end
    for (int lane = 0; lane < LANES; lane++)
      void'(send(lane, make_write(8'd8, 8'd0, 8), 2));
    wait_idle(100, "r5_count_exact");
    check_register(REG_CNT_ACCEPTED, "r5_count_exact");
    check_register(REG_CNT_FORWARDED, "r5_count_exact");

    // counters clear on a write with any strobe set
    write_register(REG_CNT_ACCEPTED, 32'd0, 4'b0000);
    check_register(REG_CNT_ACCEPTED, "axi_counter_clear");
    write_register(REG_CNT_ACCEPTED, 32'h1234_5678, 4'b1000);
    check_register(REG_CNT_ACCEPTED, "axi_counter_clear");
    for (int address = 'h084; address <= 'h0B0; address += 4)
      if (address != 'h088) begin
        write_register(12'(address), 32'hFFFF_FFFF, 4'b0100);
        check_register(12'(address), "axi_counter_clear");
      end

    // status bits, enables and the interrupt line
    one_header(0, make_data_completion(make_key(8'd12, 8'd3, 14'd3), 64, 64, 0), 0, 1'b0, 0, CAUSE_UNEXPECTED,
               "axi_irq");
    check_register(REG_IRQ_STATUS, "axi_irq");
    axi_edge();
    check(!err_irq, "axi_irq", "err_irq high with no enable set");
    write_register(REG_IRQ_ENABLE, 32'h0000_0008);
    wait_cycles(4);
    check(err_irq, "axi_irq", "err_irq low with the unexpected bit set and enabled");
    write_register(REG_IRQ_STATUS, 32'h0000_0001);
    check_register(REG_IRQ_STATUS, "axi_irq_clear");
    write_register(REG_IRQ_STATUS, 32'h0000_0008, 4'b0000);
    check_register(REG_IRQ_STATUS, "axi_irq_clear");
    write_register(REG_IRQ_STATUS, 32'h0000_0008, 4'b0001);
    check_register(REG_IRQ_STATUS, "axi_irq_clear");
    wait_cycles(4);
    check(!err_irq, "axi_irq", "err_irq high after the status bit was cleared");

    // one pop for each write to LOG_POP
    for (int number = 0; number < 3; number++)
      one_header(number + 1, make_data_completion(make_key(8'd12, 8'd4, 14'(number)), 64, 64, 0), 0, 1'b0, 0,
                 CAUSE_UNEXPECTED, "axi_irq");
    expect_register(REG_LOG_COUNT, 32'd4, "r5_pop_once");
    write_register(REG_LOG_POP, 32'd1, 4'b0000);
    expect_register(REG_LOG_COUNT, 32'd4, "r5_pop_once");
    for (count = 4; count > 0; count--) begin
      for (int word = 0; word < 4; word++)
        check_register(12'(REG_LOG_DATA0 + 4 * word), "r5_pop_once");
      write_register(REG_LOG_POP, 32'd1, 4'b0010);
      expect_register(REG_LOG_COUNT, 32'(count - 1), "r5_pop_once");
    end

    // a write and a read offered together
    write_and_read(REG_WAIT_LIMIT, 32'h0000_2222, 1'b0, "axi_write_first");
    write_and_read(12'(REG_RANGE0 + 4 * 33), 32'h0000_5A21, 1'b0, "axi_write_first");

    // a read while a write response is held, and a second write held back
    write_and_read(REG_WAIT_LIMIT, 32'h0000_3333, 1'b1, "axi_read_beside_write");

    audit("axi");

    axi_split_case();
  endtask

  // ------------------------------------------------------------------
  // Register writes with address and data in different cycles
  // ------------------------------------------------------------------

  // Address and data are first offered gap AXI edges apart, in either
  // order, or together when gap is 0. Each valid stays high until its own
  // transfer, as the master must keep it, so a slave may take a half at
  // once or hold its ready low until both are seen. The write must be
  // taken whole and answered exactly once, after both halves, with OKAY.
  task automatic split_write(logic [11:0] address, logic [31:0] data, bit data_first, int gap, string name);
    int    address_edge;
    int    data_edge;
    int    response_edge;
    int    responses;
    int    last_half;
    string order;

    if (gap == 0)
      order = "together";
    else
      order = $sformatf("%0s %0d AXI cycles ahead", data_first ? "data" : "address", gap);
    address_edge  = -1;
    data_edge     = -1;
    response_edge = -1;
    responses     = 0;

    axi_edge();
    s_axi_awaddr  <= address;
    s_axi_wdata   <= data;
    s_axi_wstrb   <= 4'hF;
    s_axi_bready  <= 1'b1;
    s_axi_awvalid <= (gap == 0 || !data_first);
    s_axi_wvalid  <= (gap == 0 || data_first);

    // 200 AXI edges are 400 core cycles. Once answered, eight more AXI
    // edges are watched for a second response.
    for (int step = 0; step < 200; step++) begin
      axi_edge();
      if (s_axi_awvalid && s_axi_awready) begin
        address_edge = cycle;
        s_axi_awvalid <= 1'b0;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_edge = cycle;
        s_axi_wvalid <= 1'b0;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        responses++;
        if (response_edge < 0)
          response_edge = cycle;
        check(s_axi_bresp == 2'b00, name, $sformatf("write %03h %s: response %0d", address, order, s_axi_bresp));
      end
      if (gap > 0 && step == gap - 1) begin
        if (data_first)
          s_axi_awvalid <= 1'b1;
        else
          s_axi_wvalid  <= 1'b1;
      end
      if (response_edge >= 0 && cycle >= response_edge + 16)
        break;
    end
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid  <= 1'b0;
    s_axi_bready  <= 1'b0;

    last_half = (address_edge > data_edge) ? address_edge : data_edge;
    $display("axi_split: write %08h to %03h, %s: address taken at edge %0d, data at edge %0d, %0d responses, the first at edge %0d",
             data, address, order, address_edge, data_edge, responses, response_edge);
    check(address_edge >= 0 && data_edge >= 0, name,
          $sformatf("write %03h %s: address taken at edge %0d, data at edge %0d", address, order, address_edge,
                    data_edge));
    if (gap == 0)
      check(address_edge == data_edge, name,
            $sformatf("write %03h offered together: address taken at edge %0d, data at edge %0d", address,
                      address_edge, data_edge));
    check(responses == 1 && response_edge > last_half, name,
          $sformatf("write %03h %s: %0d responses within 400 cycles, the first at edge %0d, halves taken by edge %0d",
                    address, order, responses, response_edge, last_half));
    // The model takes the write only once it is answered, so that a lost
    // write fails the checks below and not every later verdict.
    if (address_edge >= 0 && data_edge >= 0 && responses > 0) begin
      model.register_write(address, data, 4'hF, last_half);
      model.register_write_done(address, cycle);
    end
  endtask

  // UPSTREAM and RANGE[9] are written in every order and gap, each time
  // with a new value. A read returns the value, and a posted header then
  // shows that the core uses it: port u as the upstream port passes bus 0,
  // which lies outside its own range, and port 9 passes a bus that only
  // the new range holds.
  task automatic axi_split_case();
    int          upstream;
    int          bus;
    int          step;
    logic [11:0] range_address;
    logic [31:0] range_data;

    configure_switch();
    range_address = 12'(REG_RANGE0 + 4 * 9);

    step = 0;
    for (int gap = 0; gap <= 2; gap++)
      for (int data_first = 0; data_first < 2; data_first++) begin
        if (gap == 0 && data_first == 1)
          continue;

        upstream = 20 + step;
        split_write(REG_UPSTREAM, 32'(upstream), data_first[0], gap, "axi_split_upstream");
        expect_register(REG_UPSTREAM, 32'(upstream), "axi_split_upstream_value");
        one_header(step % LANES, make_write(8'd0, 8'(step), 64), upstream, 1'b1, 0, 0, "axi_split_upstream_used");

        bus        = 200 + step;
        range_data = {16'b0, 8'(bus), 8'(bus)};
        split_write(range_address, range_data, data_first[0], gap, "axi_split_range");
        expect_register(range_address, range_data, "axi_split_range_value");
        one_header(step % LANES, make_write(8'(bus), 8'(step), 64), 9, 1'b1, 0, 0, "axi_split_range_used");
        step++;
      end

    // a write offered together still works after the split ones
    split_write(REG_UPSTREAM, 32'd0, 1'b0, 0, "axi_split_together_after");
    expect_register(REG_UPSTREAM, 32'd0, "axi_split_together_after");
    split_write(range_address, 32'h0000_2724, 1'b0, 0, "axi_split_together_after");
    expect_register(range_address, 32'h0000_2724, "axi_split_together_after");
    audit("axi_split");
  endtask

  // ------------------------------------------------------------------
  // Each reset alone in mid-traffic
  // ------------------------------------------------------------------

  // AXI edges are the even core edges.
  function automatic int next_axi_edge(int edge_number);
    return edge_number + ((edge_number % 2 == 0) ? 2 : 1);
  endfunction

  // First AXI edge at or after the third edge that samples the pin low
  function automatic int last_open_edge(int pin_edge);
    return next_axi_edge(pin_edge + 2);
  endfunction

  // One AXI cycle after the readies rise, which is the first AXI edge
  // after the core leaves reset
  function automatic int first_open_edge(int release_edge);
    return next_axi_edge(release_edge + 5) + 2;
  endfunction

  // Core reset in traffic, with its pin edges placed phase core cycles
  // after an AXI edge. A read of STATUS is offered from inside the reset.
  // Phase 0 releases the pin so that the core leaves reset at an AXI edge,
  // and phase 1 a core edge before one.
  task automatic core_reset_in_traffic(int phase);
    logic [31:0] data;
    int          accept_edge;
    int          pin_edge;
    int          release_edge;
    int          expected;
    bit          answered;

    axi_edge();
    wait_cycles(phase);
    core_rst_n <= 1'b0;
    pin_edge = cycle;
    wait_cycles(12);
    axi_edge();
    s_axi_arvalid <= 1'b1;
    s_axi_araddr  <= REG_STATUS;
    wait_cycles(5 + phase);
    core_rst_n <= 1'b1;
    release_edge = cycle;
    expected     = first_open_edge(release_edge);
    $display("resets: core_rst_n low after edge %0d and high after edge %0d, core in reset after edge %0d",
             pin_edge, release_edge, core_enter_edge);
    accept_edge = -1;
    for (int waited = 0; waited < 40; waited++) begin
      axi_edge();
      if (s_axi_arvalid && s_axi_arready) begin
        accept_edge = cycle;
        s_axi_arvalid <= 1'b0;
        break;
      end
    end
    s_axi_arvalid <= 1'b0;
    check(core_leave_edge == release_edge + 5 && accept_edge == expected, "r9_core_reset_first_access",
          $sformatf("core left reset at edge %0d, read taken at edge %0d, expected %0d", core_leave_edge,
                    accept_edge, expected));
    s_axi_rready <= 1'b1;
    answered = 1'b0;
    for (int waited = 0; waited < 40 && !answered; waited++) begin
      axi_edge();
      if (s_axi_rvalid && s_axi_rready) begin
        answered = 1'b1;
        data     = s_axi_rdata;
      end
    end
    s_axi_rready <= 1'b0;
    check(answered && data === 32'h0000_0001, "r9_core_reset_sweep_status",
          $sformatf("STATUS reads %08h during the sweep, expected 00000001", data));

    // configuration, counters and log cleared
    check_register(REG_UPSTREAM, "r9_core_reset_clears");
    check_register(REG_WAIT_LIMIT, "r9_core_reset_clears");
    check_register(12'(REG_RANGE0 + 4 * 5), "r9_core_reset_clears");
    check_register(REG_LOG_COUNT, "r9_core_reset_clears");
    check_register(REG_CNT_ACCEPTED, "r9_core_reset_clears");
    check_register(REG_IRQ_STATUS, "r9_core_reset_clears");
    configure_switch();
    while (cycle < core_leave_edge + SWEEP_CYCLES + 30)
      @(posedge clk);
    for (int lane = 0; lane < LANES; lane++)
      check(ready_rise_edge[lane] >= 0 && first_accept_edge[lane] == ready_rise_edge[lane],
            "r9_core_reset_first_header",
            $sformatf("lane %0d opened at edge %0d, first header taken at edge %0d", lane, ready_rise_edge[lane],
                      first_accept_edge[lane]));
  endtask

  // Core reset with the pin low for one cycle, so that the core is in
  // reset at one edge only. Requests set aside before it must be lost.
  task automatic core_reset_pulse();
    int pin_edge;

    core_rst_n <= 1'b0;
    pin_edge = cycle;
    @(posedge clk);
    core_rst_n <= 1'b1;
    wait_cycles(8);
    $display("resets: core_rst_n low after edge %0d for one cycle, core in reset after edge %0d", pin_edge,
             core_enter_edge);
    check_register(REG_UPSTREAM, "r9_core_reset_clears");
    check_register(REG_CNT_ACCEPTED, "r9_core_reset_clears");
    configure_switch();
    while (cycle < core_leave_edge + SWEEP_CYCLES + 30)
      @(posedge clk);
    for (int lane = 0; lane < LANES; lane++)
      check(ready_rise_edge[lane] >= 0 && first_accept_edge[lane] == ready_rise_edge[lane],
            "r9_core_reset_first_header",
            $sformatf("lane %0d opened at edge %0d, first header taken at edge %0d", lane, ready_rise_edge[lane],
                      first_accept_edge[lane]));
  endtask

  // A write of WAIT_LIMIT and a read offered together and held until
  // taken. The model sees the write only if it is taken after the core
  // reset that starts at pin_edge has ended.
  task automatic axi_access_pair(logic [31:0] limit, logic [11:0] read_address, int pin_edge,
                                 output int write_edge, output int read_edge, output int write_answer_edge,
                                 output int read_answer_edge, output logic [31:0] read_data);
    bit write_answered;
    bit read_answered;

    s_axi_awvalid <= 1'b1;
    s_axi_awaddr  <= REG_WAIT_LIMIT;
    s_axi_wvalid  <= 1'b1;
    s_axi_wdata   <= limit;
    s_axi_wstrb   <= 4'hF;
    s_axi_arvalid <= 1'b1;
    s_axi_araddr  <= read_address;
    s_axi_bready  <= 1'b1;
    s_axi_rready  <= 1'b1;
    write_edge        = -1;
    read_edge         = -1;
    write_answer_edge = -1;
    read_answer_edge  = -1;
    write_answered    = 1'b0;
    read_answered     = 1'b0;
    read_data         = '0;
    for (int waited = 0; waited < 400 && !(write_answered && read_answered); waited++) begin
      axi_edge();
      if (write_edge >= 0 && !write_answered && s_axi_bvalid) begin
        write_answered    = 1'b1;
        write_answer_edge = cycle;
      end
      if (read_edge >= 0 && !read_answered && s_axi_rvalid) begin
        read_answered    = 1'b1;
        read_answer_edge = cycle;
        read_data        = s_axi_rdata;
      end
      if (write_edge < 0 && s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) begin
        write_edge = cycle;
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid  <= 1'b0;
        if (cycle > pin_edge + 15)
          model.register_write(REG_WAIT_LIMIT, limit, 4'hF, cycle);
      end
      if (read_edge < 0 && s_axi_arvalid && s_axi_arready) begin
        read_edge = cycle;
        s_axi_arvalid <= 1'b0;
      end
    end
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid  <= 1'b0;
    s_axi_arvalid <= 1'b0;
    s_axi_bready  <= 1'b0;
    s_axi_rready  <= 1'b0;
    model.register_write_done(REG_WAIT_LIMIT, cycle);
    check(write_answered && read_answered, "r9_core_reset_race_answer",
          $sformatf("write taken at edge %0d answered %0d, read taken at edge %0d answered %0d", write_edge,
                    write_answered, read_edge, read_answered));
  endtask

  // Core reset with its pin falling phase cycles after an AXI edge, and a
  // write and a read offered delay AXI edges later. Like every AXI input
  // they change only after AXI edges. An access first sampled at or before
  // the last open edge is taken there and reads WAIT_LIMIT, which returns
  // the value written with it because the write acts first and the core is
  // not yet in reset. One sampled later is taken one AXI cycle after the
  // readies rise and reads STATUS during the sweep. When the first pair is
  // taken before the reset, a second pair is offered in the first AXI cycle
  // after the core leaves reset, and is held to the same edge.
  task automatic core_reset_axi_race(int phase, int delay);
    int          base_edge;
    int          pin_edge;
    int          offer_edge;
    int          sample_edge;
    int          last_open;
    int          first_open;
    int          expected;
    int          write_edge;
    int          read_edge;
    int          write_answer;
    int          read_answer;
    int          after_write;
    int          after_read;
    int          after_write_answer;
    int          after_read_answer;
    logic [11:0] read_address;
    logic [31:0] limit;
    logic [31:0] read_data;
    logic [31:0] expected_data;
    logic [31:0] after_status;

    axi_edge();
    base_edge         = cycle + 2;
    pin_edge          = base_edge + phase;
    offer_edge        = base_edge + 2 * delay;
    sample_edge       = next_axi_edge(offer_edge);
    core_assert_edge  = pin_edge;
    core_release_edge = pin_edge + 10;

    // The pin is first sampled low at pin_edge + 1 and high at
    // pin_edge + 11, so the core enters reset at pin_edge + 5 and leaves
    // it at pin_edge + 15.
    last_open     = last_open_edge(pin_edge);
    first_open    = first_open_edge(core_release_edge);
    expected      = sample_edge <= last_open ? sample_edge : first_open;
    read_address  = expected <= last_open ? REG_WAIT_LIMIT : REG_STATUS;
    limit         = 32'h0000_2000 + 32'(16 * phase + delay);
    expected_data = expected <= last_open ? limit : 32'h0000_0001;
    while (cycle < offer_edge)
      @(posedge clk);
    axi_access_pair(limit, read_address, pin_edge, write_edge, read_edge, write_answer, read_answer, read_data);

    // a second pair from the first AXI cycle after the reset ends
    after_write        = -1;
    after_read         = -1;
    after_write_answer = -1;
    after_read_answer  = -1;
    after_status       = '0;
    if (write_edge <= last_open && read_edge <= last_open) begin
      while (cycle < pin_edge + 15 || !axi_edge_now())
        @(posedge clk);
      axi_access_pair(32'h0000_3000 + 32'(16 * phase + delay), REG_STATUS, pin_edge, after_write, after_read,
                      after_write_answer, after_read_answer, after_status);
    end
    while (cycle < pin_edge + 16)
      @(posedge clk);

    $display("resets: pin low after edge %0d, core in reset after edge %0d, out after edge %0d, access offered after edge %0d, taken at %0d and %0d, answered at %0d and %0d, then taken at %0d and %0d, answered at %0d and %0d",
             pin_edge, core_enter_edge, core_leave_edge, offer_edge, write_edge, read_edge, write_answer,
             read_answer, after_write, after_read, after_write_answer, after_read_answer);
    check(core_enter_edge == pin_edge + 5 && core_leave_edge == pin_edge + 15, "r9_core_reset_race_setup",
          $sformatf("core in reset after edge %0d and out after edge %0d for a pin low after edge %0d",
                    core_enter_edge, core_leave_edge, pin_edge));
    check(!((write_edge > core_enter_edge && write_edge <= core_leave_edge) ||
            (read_edge > core_enter_edge && read_edge <= core_leave_edge)), "r9_core_reset_no_transfer",
          $sformatf("transfer taken while the core is in reset (edges %0d to %0d): write at edge %0d, read at edge %0d",
                    core_enter_edge + 1, core_leave_edge, write_edge, read_edge));
    check(write_edge == expected && read_edge == expected, "r9_core_reset_race_accept",
          $sformatf("access first sampled at edge %0d: write taken at edge %0d, read at edge %0d, expected %0d",
                    sample_edge, write_edge, read_edge, expected));
    if (expected > last_open)
      check(read_data === expected_data, "r9_core_reset_sweep_status",
            $sformatf("STATUS reads %08h during the sweep, expected %08h", read_data, expected_data));
    else
      check(read_data === expected_data, "r9_core_reset_last_read",
            $sformatf("WAIT_LIMIT taken with its write at edge %0d reads %08h, expected %08h", read_edge, read_data,
                      expected_data));
    if (expected <= last_open) begin
      check(after_write == first_open && after_read == first_open, "r9_core_reset_first_access",
            $sformatf("core left reset at edge %0d: write taken at edge %0d, read at edge %0d, expected %0d",
                      core_leave_edge, after_write, after_read, first_open));
      check(after_status === 32'h0000_0001, "r9_core_reset_sweep_status",
            $sformatf("STATUS reads %08h during the sweep, expected 00000001", after_status));

      // The responses of a pair taken before the port closed come as many
      // AXI edges after it as those of the pair taken during the sweep.
      check(write_answer - write_edge == after_write_answer - after_write &&
            read_answer - read_edge == after_read_answer - after_read, "r9_core_reset_response",
            $sformatf("write answered %0d and read %0d edges after the pair taken at edge %0d, %0d and %0d after the pair taken at edge %0d",
                      write_answer - write_edge, read_answer - read_edge, write_edge,
                      after_write_answer - after_write, after_read_answer - after_read, after_write));
    end
    check_register(REG_WAIT_LIMIT, "r9_core_reset_race_write");
    configure_switch();
    while (cycle < core_leave_edge + SWEEP_CYCLES + 30)
      @(posedge clk);
  endtask

  task automatic run_resets();
    longint      accepted_before;
    int          accept_edge;
    int          pin_edge;
    bit          answered;

    start_run(40000);
    configure_switch();
    one_header(0, make_data_completion(make_key(8'd12, 8'd9, 14'd1), 64, 64, 0), 0, 1'b0, 0, CAUSE_UNEXPECTED,
               "resets_setup");

    // Bank 9 is blocked by a full set and a full wait buffer, so that
    // every lane holds requests set aside when the first core reset comes.
    for (int number = 0; number < 2; number++)
      void'(read_request(number, key_in(9, 50, number)));
    wait_idle(300, "resets_setup");
    for (int number = 0; number < 4; number++)
      void'(read_request(number, key_in(9, 50, 40 + number)));
    wait_cycles(60);
    for (int lane = 0; lane < LANES; lane++)
      for (int number = 0; number < 4; number++)
        void'(read_request(lane, key_in(9, 100 + 10 * lane + number, 60 + 10 * lane + number)));

    generator_on    = 1'b1;
    request_percent = 25;
    delay_base      = 300;
    delay_spread    = 100;
    wait_cycles(1000);

    // a one-cycle core reset while every lane holds requests set aside,
    // then both phases of a longer one against the AXI clock
    core_reset_pulse();
    wait_cycles(600);
    core_reset_in_traffic(0);
    wait_cycles(600);
    one_header(1, make_data_completion(make_key(8'd12, 8'd9, 14'd2), 64, 64, 0), 0, 1'b0, 0, CAUSE_UNEXPECTED,
               "resets_setup");
    core_reset_in_traffic(1);
    wait_cycles(800);

    // an access against a core reset at every phase and offset
    for (int phase = 0; phase < 2; phase++)
      for (int delay = 0; delay < 3; delay++) begin
        core_reset_axi_race(phase, delay);
        wait_cycles(100);
      end

    // AXI reset with a read response pending: traffic runs on, the
    // response is never given, and a write offered from inside the
    // reset is taken one AXI cycle after the readies rise again.
    axi_edge();
    s_axi_arvalid <= 1'b1;
    s_axi_araddr  <= REG_CNT_ACCEPTED;
    for (int waited = 0; waited < 40; waited++) begin
      axi_edge();
      if (s_axi_arready)
        break;
    end
    s_axi_arvalid <= 1'b0;
    axi_edge();
    axi_edge();
    check(s_axi_rvalid, "r9_axi_reset_setup", "no read response pending before the AXI reset");
    axi_rst_n       <= 1'b0;
    pin_edge        = cycle;
    accepted_before = accepted_total;
    wait_cycles(12);
    axi_edge();
    s_axi_awvalid <= 1'b1;
    s_axi_awaddr  <= REG_IRQ_ENABLE;
    s_axi_wvalid  <= 1'b1;
    s_axi_wdata   <= 32'h0000_0004;
    s_axi_wstrb   <= 4'hF;
    s_axi_bready  <= 1'b1;
    s_axi_rready  <= 1'b1;
    wait_cycles(6);
    check(accepted_total > accepted_before + 20, "r9_axi_reset_traffic",
          $sformatf("%0d headers taken during the AXI reset", accepted_total - accepted_before));
    axi_rst_n <= 1'b1;
    $display("resets: axi_rst_n low after edge %0d and high after edge %0d, AXI port in reset after edge %0d",
             pin_edge, cycle, axi_enter_edge);
    accept_edge = -1;
    for (int waited = 0; waited < 40; waited++) begin
      axi_edge();
      check(!s_axi_rvalid, "r9_axi_reset_abandoned", "read response given after the AXI reset");
      if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) begin
        accept_edge = cycle;
        model.register_write(REG_IRQ_ENABLE, 32'h0000_0004, 4'hF, cycle);
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid  <= 1'b0;
        break;
      end
    end
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid  <= 1'b0;
    check(accept_edge >= 0 && accept_edge == axi_leave_edge + 4, "r9_axi_reset_first_access",
          $sformatf("AXI domain left reset at edge %0d, write taken at edge %0d", axi_leave_edge, accept_edge));
    answered = 1'b0;
    for (int waited = 0; waited < 20; waited++) begin
      axi_edge();
      check(!s_axi_rvalid, "r9_axi_reset_abandoned", "read response given after the AXI reset");
      if (s_axi_bvalid && s_axi_bready)
        answered = 1'b1;
    end
    check(answered, "r9_axi_reset_first_access", "no response to the first write after the AXI reset");
    s_axi_bready <= 1'b0;
    s_axi_rready <= 1'b0;
    model.register_write_done(REG_IRQ_ENABLE, cycle);

    // configuration and counters kept their values
    check_register(REG_UPSTREAM, "r9_axi_reset_keeps");
    check_register(12'(REG_RANGE0 + 4 * 5), "r9_axi_reset_keeps");
    check_register(REG_IRQ_ENABLE, "r9_axi_reset_keeps");
    wait_cycles(300);
    finish_traffic(3000, "resets_drain");
    audit("resets");

    short_reset_case();
  endtask

  // ------------------------------------------------------------------
  // Core reset sampled low at one edge, with the banks busy
  // ------------------------------------------------------------------

  // Traffic runs for traffic_cycles, and core_rst_n is then low for one
  // core cycle, so that the synchronizer samples it low at one edge. After
  // the sweep every one of the 4,096 sets gets two requests with fresh
  // keys, which must all be forwarded. A stale way would make one of them
  // wait, which WAIT_LIMIT at 0xFFFF keeps from timing out.
  task automatic short_reset_probe(int probe, int traffic_cycles);
    svct_header  fills[$];
    key_t        key;
    int          set_count [BANKS];
    int          pin_edge;
    int          store_recent;
    int          accepted_start;
    int          last_accept;
    int          stuck;
    int          bank;
    int          lane;
    string       name;
    logic [31:0] waits;

    name = $sformatf("short_reset_%0d", probe);
    generator_on    = 1'b1;
    requests_on     = 1'b1;
    request_percent = 40;
    delay_base      = 400;
    delay_spread    = 200;
    outstanding_cap = 1500;
    wait_cycles(traffic_cycles - 8);
    store_recent = int'(store_total);
    wait_cycles(8);
    store_recent = int'(store_total) - store_recent;

    core_rst_n <= 1'b0;
    pin_edge = cycle;
    @(posedge clk);
    core_rst_n   <= 1'b1;
    generator_on = 1'b0;
    wait_cycles(8);
    for (int index = 0; index < LANES; index++) begin
      request_queue[index].delete();
      other_queue[index].delete();
    end
    $display("short_reset: probe %0d, core_rst_n low for one cycle after %0d cycles of traffic, %0d headers for the store taken in the last 8 cycles, core in reset after edge %0d",
             probe, traffic_cycles, store_recent, core_enter_edge);
    check(store_recent >= 8 && core_enter_edge == pin_edge + 5, {name, "_setup"},
          $sformatf("%0d headers for the store taken in the 8 cycles before the pin fell after edge %0d, core in reset after edge %0d",
                    store_recent, pin_edge, core_enter_edge));
    configure_switch();
    set_wait_limit(32'h0000_FFFF);
    while (!(cycle > core_leave_edge + SWEEP_CYCLES && hdr_ready[0] && hdr_ready[1] && hdr_ready[2] && hdr_ready[3]))
      @(posedge clk);

    // The first pass takes one way of every set and the second the other.
    // Each lane turns through all 16 banks, four banks from the next lane.
    foreach (set_count[index])
      set_count[index] = 0;
    for (int number = 0; number < BANKS * SETS * WAYS; number++) begin
      lane = number % LANES;
      bank = (number / LANES + 4 * lane) % BANKS;
      key  = key_in(bank, set_count[bank] % SETS, 100 + 2 * probe + set_count[bank] / SETS);
      set_count[bank]++;
      fills.push_back(read_request(lane, key));
    end
    accepted_start = int'(accepted_total);
    for (int waited = 0; waited < 6000 && int'(accepted_total) - accepted_start < fills.size(); waited++)
      @(posedge clk);
    last_accept = cycle;
    wait_cycles(200);

    stuck = 0;
    foreach (fills[position])
      if (!fills[position].done || !fills[position].fwd) begin
        if (stuck < 8)
          $display("short_reset: probe %0d, bank %0d set %0d: %s for %s", probe, index_of(fills[position].key) % BANKS,
                   index_of(fills[position].key) / BANKS, fills[position].done ? "dropped" : "no verdict",
                   fills[position].describe());
        stuck++;
      end
    read_register(REG_CNT_WAITS, waits);
    $display("short_reset: probe %0d, %0d of %0d requests taken, %0d without a forward 200 cycles after the last was taken, CNT_WAITS %0d",
             probe, int'(accepted_total) - accepted_start, fills.size(), stuck, waits);
    check(int'(accepted_total) - accepted_start == fills.size(), {name, "_taken"},
          $sformatf("%0d of %0d requests taken", int'(accepted_total) - accepted_start, fills.size()));
    check(stuck == 0 && waits == 0, {name, "_store_empty"},
          $sformatf("%0d of %0d requests for two ways of every set not forwarded 200 cycles after the last was taken at edge %0d, CNT_WAITS %0d",
                    stuck, fills.size(), last_accept, waits));
  endtask

  // A longer reset between the probes empties the store again.
  task automatic short_reset_case();
    set_wait_limit(32'h0000_FFFF);
    for (int probe = 0; probe < 2; probe++) begin
      if (probe > 0) begin
        core_rst_n <= 1'b0;
        wait_cycles(6);
        core_rst_n <= 1'b1;
        wait_cycles(8);
        configure_switch();
        set_wait_limit(32'h0000_FFFF);
        while (!(cycle > core_leave_edge + SWEEP_CYCLES && hdr_ready[0] && hdr_ready[1] && hdr_ready[2] && hdr_ready[3]))
          @(posedge clk);
      end
      short_reset_probe(probe, 1500 + 501 * probe);
    end
  endtask
