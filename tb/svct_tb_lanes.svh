// ----------------------------------------------------------------------
// svct_tb_lanes.svh : header drivers, verdict monitor and traffic
// ----------------------------------------------------------------------

  // ------------------------------------------------------------------
  // Scoreboard
  // ------------------------------------------------------------------

  svct_model   model = new();
  svct_header  in_flight        [LANES][4096];
  int          in_flight_count  [LANES] = '{default: 0};
  svct_header  request_queue    [LANES][$];
  svct_header  other_queue      [LANES][$];
  svct_header  offered          [LANES];
  int          next_handle      [LANES] = '{default: 0};
  int          offer_percent    [LANES] = '{default: 100};
  int          ready_percent    [LANES] = '{default: 100};
  int          order_counter    = 0;

  // verdict link state of the previous edge
  bit          link_held        [LANES] = '{default: 1'b0};
  logic [11:0] held_handle      [LANES];
  logic        held_fwd         [LANES];
  logic [5:0]  held_egress      [LANES];
  logic [2:0]  held_cause       [LANES];

  // latency of posted, request and completion verdicts
  bit          measure_latency  = 1'b0;
  int          worst_latency    [3] = '{default: -1};

  // counts for the runs
  longint      accepted_total   = 0;
  longint      store_total      = 0;
  int          np_low_cycles    [LANES] = '{default: 0};
  int          ready_low_cycles [LANES] = '{default: 0};
  int          ready_low_slots  [LANES] = '{default: 0};
  int          completions_open [LANES] = '{default: 0};
  int          posted_accepted  [LANES] = '{default: 0};

  // Completions of generated requests wait in the pool until their due
  // edge. Each further part of a split completion waits for the verdict
  // of the part before it, because its Byte Count only matches after that.
  svct_header  completion_pool  [$];
  svct_header  follow_pool      [$];
  bit          busy_keys        [key_t];
  int          sequential_tag   [5] = '{default: 0};

  // traffic generator settings
  bit          generator_on       = 1'b0;
  bit          requests_on        = 1'b1;
  int          request_percent    = 28;
  int          delay_base         = 800;
  int          delay_spread       = 200;
  int          outstanding_cap    = 1100;
  int          split_percent      = 25;
  int          sequential_percent = 20;
  int          backlog            = 3;

  // ------------------------------------------------------------------
  // Reset tracking
  // ------------------------------------------------------------------

  // Copies of the reset pins as the design's synchronizers sample them.
  // At a core edge, core_history[k] is core_rst_n as sampled k + 1 core
  // edges earlier. At an AXI edge, axi_history[k] is axi_rst_n as sampled
  // k + 1 AXI edges earlier. The AXI domain enters and leaves reset at the
  // third AXI edge that samples its pin. The core enters and leaves reset
  // at the fifth core edge, and is in reset from the edge after it enters
  // up to the edge at which it leaves. The lanes close at the third.
  logic [6:0] core_history      = '0;
  logic [2:0] axi_history       = '0;
  int         core_low_edges    = 0;
  int         axi_low_edges     = 0;
  bit         armed             = 1'b0;
  bit         core_in_reset     = 1'b1;
  int         core_enter_edge   = -1;
  int         core_leave_edge   = -1;
  int         axi_enter_edge    = -1;
  int         axi_leave_edge    = -1;
  int         ready_rise_edge   [LANES] = '{default: -1};
  int         first_accept_edge [LANES] = '{default: -1};

  // A random start may give the gated AXI clock an edge at edge 0 or
  // not, so one more low AXI edge is counted before outputs are judged.
  function automatic void reset_watch();
    core_in_reset = !core_history[4];

    if (!core_rst_n)
      core_low_edges++;
    if (!axi_rst_n && axi_edge_now())
      axi_low_edges++;
    if (!armed && core_low_edges >= 4 && axi_low_edges >= 5)
      armed = 1'b1;

    if (core_history[4] && !core_history[3])
      core_enter_edge = cycle;
    if (!core_history[4] && core_history[3]) begin
      core_leave_edge = cycle;
      foreach (ready_rise_edge[lane]) begin
        ready_rise_edge[lane]   = -1;
        first_accept_edge[lane] = -1;
      end
    end
    if (axi_edge_now() && axi_history[2] && !axi_history[1])
      axi_enter_edge = cycle;
    if (axi_edge_now() && !axi_history[2] && axi_history[1])
      axi_leave_edge = cycle;
  endfunction

  // A run may change the core reset pin at set edges while it drives the
  // register port.
  int core_assert_edge  = -1;
  int core_release_edge = -1;

  always @(posedge clk) begin
    if (cycle == core_assert_edge)
      core_rst_n <= 1'b0;
    if (cycle == core_release_edge)
      core_rst_n <= 1'b1;
  end

  always @(posedge clk) begin
    core_history <= {core_history[5:0], core_rst_n};
    if (axi_edge_now())
      axi_history <= {axi_history[1:0], axi_rst_n};
  end

  function automatic bit sweep_running();
    return core_leave_edge >= 0 && cycle <= core_leave_edge + SWEEP_CYCLES;
  endfunction

  // The lane flops fall at the third edge that samples the pin low, so
  // they read low from the fourth, and the core reset holds them low until
  // the sweep that follows it ends.
  function automatic bit lanes_closed();
    return !core_history[2] || !core_history[3] || core_in_reset || sweep_running();
  endfunction

  function automatic void reset_checks();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes_closed()) begin
        check(!hdr_ready[lane] && !hdr_np_ready[lane], "reset_lane_closed",
              $sformatf("lane %0d ready %0d np_ready %0d in reset or sweep", lane, hdr_ready[lane],
                        hdr_np_ready[lane]));
        check(!vrd_valid[lane], "reset_link_idle", $sformatf("lane %0d vrd_valid high in reset or sweep", lane));
      end
      else if (core_leave_edge >= 0 && ready_rise_edge[lane] < 0 && hdr_ready[lane]) begin
        ready_rise_edge[lane] = cycle;
      end
      if (core_leave_edge >= 0 && cycle == core_leave_edge + SWEEP_CYCLES + 24)
        check(ready_rise_edge[lane] >= 0, "sweep_end",
              $sformatf("lane %0d hdr_ready still low %0d cycles after the core reset ended", lane,
                        cycle - core_leave_edge));
    end
  endfunction

  // A core reset loses every header in flight and clears the store.
  function automatic void core_reset_applied();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int handle = 0; handle < 4096; handle++)
        in_flight[lane][handle] = null;
      in_flight_count[lane]  = 0;
      completions_open[lane] = 0;
      link_held[lane]        = 1'b0;
    end
    completion_pool.delete();
    follow_pool.delete();
    busy_keys.delete();
    model.reset();
  endfunction

  // ------------------------------------------------------------------
  // Verdict monitor
  // ------------------------------------------------------------------

  function automatic int latency_class(svct_header header);
    if (header.kind == HDR_COMPLETION)
      return 2;
    if (header.kind == HDR_REQUEST && header.store_request)
      return 1;
    return 0;
  endfunction

  function automatic void verdict_monitor();
    svct_header header;
    string      text;
    int         latency;

    if (lanes_closed())
      return;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!vrd_valid[lane]) begin
        check(!link_held[lane], "verdict_hold", $sformatf("lane %0d withdrew verdict %0d", lane, held_handle[lane]));
        link_held[lane] = 1'b0;
        continue;
      end

      if (link_held[lane])
        check(vrd_handle[lane] == held_handle[lane] && vrd_fwd[lane] == held_fwd[lane] &&
              vrd_egress[lane] == held_egress[lane] && vrd_cause[lane] == held_cause[lane], "verdict_hold",
              $sformatf("lane %0d verdict %0d changed to %0d before it transferred", lane, held_handle[lane],
                        vrd_handle[lane]));
      link_held[lane]   = !vrd_ready[lane];
      held_handle[lane] = vrd_handle[lane];
      held_fwd[lane]    = vrd_fwd[lane];
      held_egress[lane] = vrd_egress[lane];
      held_cause[lane]  = vrd_cause[lane];

      header = in_flight[lane][vrd_handle[lane]];
      if (header == null) begin
        check(1'b0, "verdict_handle", $sformatf("lane %0d verdict for handle %0d that has no header in flight",
                                                 lane, vrd_handle[lane]));
        link_held[lane] = 1'b0;
        continue;
      end
      if (!header.presented) begin
        header.presented      = 1'b1;
        header.presented_edge = cycle - 1;
      end
      if (!vrd_ready[lane])
        continue;

      text = model.verdict(header, vrd_fwd[lane], int'(vrd_egress[lane]), int'(vrd_cause[lane]), cycle);
      check(text == "", "verdict", text);
      in_flight[lane][vrd_handle[lane]] = null;
      in_flight_count[lane]--;
      if (header.kind == HDR_COMPLETION)
        completions_open[lane]--;

      if (measure_latency) begin
        latency = header.presented_edge - header.accept_edge;
        if (latency > worst_latency[latency_class(header)])
          worst_latency[latency_class(header)] = latency;
      end
      on_verdict(header);
    end

    while (model.errors.size() > 0)
      check(1'b0, "model", model.errors.pop_front());
  endfunction

  // ------------------------------------------------------------------
  // Header monitor
  // ------------------------------------------------------------------

  function automatic bit transfers(int lane);
    if (!hdr_valid[lane] || offered[lane] == null || !hdr_ready[lane])
      return 1'b0;
    return offered[lane].kind != HDR_REQUEST || hdr_np_ready[lane];
  endfunction

  function automatic void take_header(int lane);
    svct_header header;
    header = offered[lane];
    check(in_flight[lane][hdr_handle[lane]] == null, "handle_free",
          $sformatf("lane %0d handle %0d reused while in flight", lane, hdr_handle[lane]));
    model.accept(header, lane, int'(hdr_handle[lane]), cycle);
    in_flight[lane][hdr_handle[lane]] = header;
    in_flight_count[lane]++;
    next_handle[lane] = (int'(hdr_handle[lane]) + 1) % 4096;

    if (header.kind == HDR_REQUEST)
      void'(request_queue[lane].pop_front());
    else
      void'(other_queue[lane].pop_front());
    if (header.kind == HDR_POSTED)
      posted_accepted[lane]++;
    if (header.kind == HDR_COMPLETION)
      completions_open[lane]++;
    if (header.kind == HDR_REQUEST || header.kind == HDR_COMPLETION)
      store_total++;
    accepted_total++;
    if (first_accept_edge[lane] < 0)
      first_accept_edge[lane] = cycle;
    offered[lane] = null;
  endfunction

  // Completions and posted headers of an edge go to the model ahead of
  // its requests, which cannot have passed them in the design.
  function automatic void header_monitor();
    // Transfers during a reset are failed by reset_checks and kept out of
    // the model, so that one fault does not cascade.
    if (lanes_closed())
      return;
    for (int lane = 0; lane < LANES; lane++)
      if (transfers(lane) && offered[lane].kind != HDR_REQUEST)
        take_header(lane);
    for (int lane = 0; lane < LANES; lane++)
      if (transfers(lane))
        take_header(lane);

    // A completion gives up its slot when its result returns, which can be
    // before its verdict transfers. Cycles counted here could have had
    // every slot taken, not must.
    for (int lane = 0; lane < LANES; lane++) begin
      if (!hdr_np_ready[lane])
        np_low_cycles[lane]++;
      if (!hdr_ready[lane])
        ready_low_cycles[lane]++;
      if (!hdr_ready[lane] && completions_open[lane] >= COMPLETION_SLOTS)
        ready_low_slots[lane]++;
    end
  endfunction

  // ------------------------------------------------------------------
  // Offers
  // ------------------------------------------------------------------

  // Offers are chosen at the falling edge, once np_ready has settled for
  // the cycle. A request waits at the head while np_ready is low, and
  // posted headers and completions behind it are offered in its place.
  function automatic svct_header pick_offer(int lane);
    svct_header request_head;
    svct_header other_head;
    request_head = (request_queue[lane].size() > 0) ? request_queue[lane][0] : null;
    other_head   = (other_queue[lane].size() > 0) ? other_queue[lane][0] : null;
    if (request_head != null && other_head != null) begin
      if (request_head.order < other_head.order && hdr_np_ready[lane])
        return request_head;
      return other_head;
    end
    if (request_head != null)
      return request_head;
    return other_head;
  endfunction

  function automatic int free_handle(int lane);
    int handle;
    handle = next_handle[lane];
    for (int step = 0; step < 4096; step++) begin
      if (in_flight[lane][handle] == null)
        return handle;
      handle = (handle + 1) % 4096;
    end
    check(1'b0, "handle_free", $sformatf("lane %0d has no free handle", lane));
    return 0;
  endfunction

  function automatic void drive_offers();
    svct_header header;
    for (int lane = 0; lane < LANES; lane++) begin
      header = null;
      if (($urandom() % 100) < offer_percent[lane])
        header = pick_offer(lane);
      offered[lane] = header;
      if (header != null) begin
        hdr_valid[lane]  <= 1'b1;
        hdr_tlp[lane]    <= header.tlp;
        hdr_port[lane]   <= header.port;
        hdr_handle[lane] <= 12'(free_handle(lane));
      end
      else begin
        hdr_valid[lane]  <= 1'b0;
      end
    end
  endfunction

  function automatic void drive_links();
    for (int lane = 0; lane < LANES; lane++)
      vrd_ready[lane] <= (($urandom() % 100) < ready_percent[lane]);
  endfunction

  // ------------------------------------------------------------------
  // Traffic generator
  // ------------------------------------------------------------------

  // Port 0 is upstream with buses 1 to 191 behind it, port p of 1 to 47
  // holds buses 4p to 4p+3, and the host is bus 0.
  function automatic logic [7:0] bus_of_port(int port);
    return (port == 0) ? 8'd0 : 8'(4 * port + ($urandom() % 4));
  endfunction

  function automatic svct_header new_header(logic [127:0] tlp, int port);
    svct_header header;
    header          = new(tlp, 6'(port));
    header.order = order_counter++;
    return header;
  endfunction

  function automatic void enqueue(int lane, svct_header header);
    if (header.kind == HDR_REQUEST)
      request_queue[lane].push_back(header);
    else
      other_queue[lane].push_back(header);
  endfunction

  function automatic svct_header generated_request();
    svct_header header;
    key_t       key;
    int         port;
    int         requester;
    for (int attempt = 0; attempt < 8; attempt++) begin
      if (($urandom() % 100) < sequential_percent) begin
        requester = $urandom() % 5;
        port      = requester;
        key       = make_key((requester == 0) ? 8'd0 : 8'(4 * requester), 8'd0,
                             14'(sequential_tag[requester]));
        sequential_tag[requester] = (sequential_tag[requester] + 1) % 16384;
      end
      else begin
        port = 1 + $urandom() % 47;
        key  = make_key(bus_of_port(port), 8'($urandom()), 14'($urandom()));
      end
      if (!busy_keys.exists(key)) begin
        busy_keys[key]       = 1'b1;
        header               = new_header(make_read(key, 256), port);
        header.key           = key;
        header.auto_complete = 1'b1;
        return header;
      end
    end
    return null;
  endfunction

  function automatic svct_header generated_posted();
    int port;
    port = $urandom() % 48;
    return new_header(make_write(bus_of_port(port), 8'($urandom()), 64), port);
  endfunction

  function automatic svct_header next_completion();
    if (follow_pool.size() > 0 && follow_pool[0].due_edge <= cycle)
      return follow_pool.pop_front();
    if (completion_pool.size() > 0 && completion_pool[0].due_edge <= cycle)
      return completion_pool.pop_front();
    return null;
  endfunction

  // One 256-byte CplD, or a chain of two or four that split the bytes
  function automatic void schedule_completions(svct_header request);
    svct_header first;
    svct_header part;
    svct_header previous;
    int         parts;
    int         port;
    int         choice;
    port   = $urandom() % 48;
    choice = $urandom() % 100;
    parts  = (choice < split_percent / 2) ? 4 : (choice < split_percent) ? 2 : 1;
    first    = null;
    previous = null;
    for (int index = 0; index < parts; index++) begin
      part = new_header(make_data_completion(request.key, 256 - index * (256 / parts), 256 / parts,
                                             (index * (256 / parts)) % 128), port);
      part.auto_complete = 1'b1;
      if (previous == null)
        first = part;
      else
        previous.next_part = part;
      previous = part;
    end
    first.due_edge = cycle + delay_base + ($urandom() % (delay_spread + 1));
    completion_pool.push_back(first);
  endfunction

  function automatic void on_verdict(svct_header header);
    if (!header.auto_complete)
      return;
    if (header.kind == HDR_REQUEST) begin
      if (header.fwd)
        schedule_completions(header);
      else
        busy_keys.delete(header.key);
    end
    else if (header.next_part != null) begin
      header.next_part.due_edge = cycle + 2;
      follow_pool.push_back(header.next_part);
    end
    else begin
      busy_keys.delete(header.key);
    end
  endfunction

  // A lane always holds a posted header or a completion, so that it has
  // something to offer while its request waits for np_ready.
  function automatic svct_header generated_other();
    svct_header header;
    header = next_completion();
    if (header == null)
      header = generated_posted();
    header.order = order_counter++;
    return header;
  endfunction

  function automatic void generate_traffic();
    svct_header header;
    for (int lane = 0; lane < LANES; lane++) begin
      while (request_queue[lane].size() + other_queue[lane].size() < backlog) begin
        header = null;
        if (requests_on && request_queue[lane].size() < 2 && busy_keys.num() < outstanding_cap &&
            ($urandom() % 100) < request_percent)
          header = generated_request();
        if (header == null)
          header = generated_other();
        header.order = order_counter++;
        enqueue(lane, header);
      end
      if (other_queue[lane].size() == 0)
        enqueue(lane, generated_other());
    end
  endfunction

  // ------------------------------------------------------------------
  // Edge process
  // ------------------------------------------------------------------

  always @(posedge clk) begin
    reset_watch();
    if (armed) begin
      reset_checks();
      verdict_monitor();
      header_monitor();
      if (core_enter_edge == cycle)
        core_reset_applied();
    end
    if (generator_on)
      generate_traffic();
    drive_links();
  end

  always @(negedge clk)
    drive_offers();

  // ------------------------------------------------------------------
  // Lane status for the runs
  // ------------------------------------------------------------------

  function automatic int headers_in_flight();
    int total;
    total = 0;
    for (int lane = 0; lane < LANES; lane++)
      total += in_flight_count[lane] + request_queue[lane].size() + other_queue[lane].size();
    return total;
  endfunction

  function automatic bit lanes_idle();
    return headers_in_flight() == 0 && completion_pool.size() == 0 && follow_pool.size() == 0;
  endfunction

  function automatic void list_stuck();
    int shown;
    shown = 0;
    for (int lane = 0; lane < LANES; lane++)
      for (int handle = 0; handle < 4096; handle++)
        if (in_flight[lane][handle] != null && shown < 8) begin
          $display("  waiting: %s", in_flight[lane][handle].describe());
          shown++;
        end
  endfunction

  function automatic void drain_errors();
    while (model.errors.size() > 0)
      check(1'b0, "model", model.errors.pop_front());
  endfunction
