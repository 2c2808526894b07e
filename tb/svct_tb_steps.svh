// ----------------------------------------------------------------------
// svct_tb_steps.svh : steps that the runs are written in
// ----------------------------------------------------------------------

  // ------------------------------------------------------------------
  // Waiting
  // ------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic axi_edge();
    do
      @(posedge clk);
    while (!axi_edge_now());
  endtask

  task automatic wait_done(svct_header header, int limit, string name);
    int waited;
    waited = 0;
    while (!header.done && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(header.done, name, $sformatf("no verdict within %0d cycles for %s", limit, header.describe()));
  endtask

  task automatic wait_all(svct_header headers[$], int limit, string name);
    int waited;
    int pending;
    waited = 0;
    do begin
      pending = 0;
      foreach (headers[position])
        if (!headers[position].done)
          pending++;
      if (pending > 0)
        @(posedge clk);
      waited++;
    end while (pending > 0 && waited < limit);
    check(pending == 0, name, $sformatf("%0d of %0d headers without a verdict after %0d cycles", pending,
                                        headers.size(), limit));
  endtask

  task automatic wait_idle(int limit, string name);
    int waited;
    waited = 0;
    while (!lanes_idle() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(lanes_idle(), name, $sformatf("%0d headers still without a verdict after %0d cycles",
                                        headers_in_flight(), limit));
    if (!lanes_idle())
      list_stuck();
  endtask

  // ------------------------------------------------------------------
  // Headers
  // ------------------------------------------------------------------

  function automatic svct_header send(int lane, logic [127:0] tlp, int port);
    svct_header header;
    header = new_header(tlp, port);
    enqueue(lane, header);
    return header;
  endfunction

  // ------------------------------------------------------------------
  // Register accesses
  // ------------------------------------------------------------------

  task automatic register_access(axi_access access);
    axi_requests.push_back(access);
    while (!access.done)
      @(posedge clk);
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobes = 4'hF);
    axi_access access;
    access = new(1'b1, address, data, strobes);
    register_access(access);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    axi_access access;
    access = new(1'b0, address, '0, '0);
    register_access(access);
    data = access.read_data;
  endtask

  // Reads a register and holds it to what the model allows.
  task automatic check_register(logic [11:0] address, string name);
    axi_access access;
    string     text;
    access = new(1'b0, address, '0, '0);
    register_access(access);
    text = model.check_read(address, access.read_data);
    if (!access.abandoned)
      check(text == "", name, text);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    read_register(address, data);
    check(data === expected, name, $sformatf("register %03h reads %08h, expected %08h", address, data, expected));
  endtask

  // ------------------------------------------------------------------
  // Configuration
  // ------------------------------------------------------------------

  task automatic set_range(int port, int secondary, int subordinate);
    write_register(12'(REG_RANGE0 + 4 * port), {16'b0, 8'(subordinate), 8'(secondary)});
  endtask

  // Port 0 is upstream over buses 1 to 191, and port p holds buses 4p to
  // 4p+3, as the traffic generator assumes.
  task automatic configure_switch();
    write_register(REG_UPSTREAM, 32'd0);
    set_range(0, 1, 191);
    for (int port = 1; port < PORTS; port++)
      set_range(port, 4 * port, 4 * port + 3);
  endtask

  task automatic set_wait_limit(int limit);
    write_register(REG_WAIT_LIMIT, 32'(limit));
  endtask

  // ------------------------------------------------------------------
  // Audit of counters and status while the block is quiet
  // ------------------------------------------------------------------

  task automatic audit(string name);
    logic [31:0] data;
    check_register(REG_CNT_ACCEPTED, {name, "_counters"});
    check_register(REG_CNT_FORWARDED, {name, "_counters"});
    for (int code = 1; code < 8; code++)
      check_register(12'(REG_CNT_DROP0 + 4 * code), {name, "_counters"});
    check_register(REG_CNT_WAITS, {name, "_counters"});
    check_register(REG_CNT_PARITY, {name, "_counters"});
    check_register(REG_CNT_LOG_OVERFLOW, {name, "_counters"});
    check_register(REG_IRQ_STATUS, {name, "_status"});
    check_register(REG_STATUS, {name, "_status"});
    check_register(REG_LOG_COUNT, {name, "_status"});
    for (int word = 0; word < 4; word++)
      check_register(12'(REG_LOG_DATA0 + 4 * word), {name, "_status"});
    axi_edge();
    if (model.irq_line_certain())
      check(err_irq, {name, "_status"}, "err_irq low with an enabled status bit set");
    if (!model.irq_line_possible())
      check(!err_irq, {name, "_status"}, "err_irq high with no enabled status bit set");
  endtask

  task automatic show_counters();
    logic [31:0] accepted;
    logic [31:0] waits;
    logic [31:0] timeouts;
    read_register(REG_CNT_ACCEPTED, accepted);
    read_register(REG_CNT_WAITS, waits);
    read_register(12'(REG_CNT_DROP0 + 4 * CAUSE_TIMEOUT), timeouts);
    $display("counters: accepted %0d, waits %0d, set-full timeouts %0d", accepted, waits, timeouts);
  endtask
