// ----------------------------------------------------------------------
// svct_ref_pkg.sv : transaction-level reference model of svct
// ----------------------------------------------------------------------

package svct_ref_pkg;

  // ------------------------------------------------------------------
  // Sizes, codes and register map
  // ------------------------------------------------------------------

  localparam int LANES            = 4;
  localparam int PORTS            = 48;
  localparam int BANKS            = 16;
  localparam int SETS             = 256;
  localparam int WAYS             = 2;
  localparam int COMPLETION_SLOTS = 12;
  localparam int VERDICT_PLACES   = 24;
  localparam int LOG_DEPTH        = 128;
  localparam int LOG_CYCLES       = 10;
  localparam int SWEEP_CYCLES     = 256;

  // One verdict-queue place is kept for a result that arrives at the edge
  // at which the lane takes a header, so one header fewer is in flight.
  localparam int VERDICT_HEADERS  = VERDICT_PLACES - 1;

  localparam int CAUSE_NONE        = 0;
  localparam int CAUSE_SOURCE      = 1;
  localparam int CAUSE_NO_ROUTE    = 2;
  localparam int CAUSE_UNEXPECTED  = 3;
  localparam int CAUSE_DUPLICATE   = 4;
  localparam int CAUSE_TIMEOUT     = 5;
  localparam int CAUSE_PARITY      = 6;
  localparam int CAUSE_UNSUPPORTED = 7;

  localparam int IRQ_PARITY       = 0;
  localparam int IRQ_OVERLAP      = 1;
  localparam int IRQ_LOG_OVERFLOW = 2;
  localparam int IRQ_UNEXPECTED   = 3;

  localparam logic [11:0] REG_ID               = 12'h000;
  localparam logic [11:0] REG_UPSTREAM         = 12'h004;
  localparam logic [11:0] REG_WAIT_LIMIT       = 12'h008;
  localparam logic [11:0] REG_STATUS           = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS       = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE       = 12'h014;
  localparam logic [11:0] REG_PURGE            = 12'h018;
  localparam logic [11:0] REG_LOG_DATA0        = 12'h040;
  localparam logic [11:0] REG_LOG_COUNT        = 12'h050;
  localparam logic [11:0] REG_LOG_POP          = 12'h054;
  localparam logic [11:0] REG_CNT_ACCEPTED     = 12'h080;
  localparam logic [11:0] REG_CNT_FORWARDED    = 12'h084;
  localparam logic [11:0] REG_CNT_DROP0        = 12'h088;
  localparam logic [11:0] REG_CNT_WAITS        = 12'h0A8;
  localparam logic [11:0] REG_CNT_PARITY       = 12'h0AC;
  localparam logic [11:0] REG_CNT_LOG_OVERFLOW = 12'h0B0;
  localparam logic [11:0] REG_RANGE0           = 12'h100;
  localparam logic [11:0] REG_RANGE_END        = 12'h1C0;

  localparam logic [31:0] ID_VALUE             = 32'h5356_4354;
  localparam logic [15:0] WAIT_LIMIT_RESET     = 16'h1000;

  typedef logic [29:0] key_t;

  typedef enum int {
    HDR_POSTED,
    HDR_REQUEST,
    HDR_COMPLETION,
    HDR_UNSUPPORTED
  } header_class_t;

  typedef enum int {
    STORE_RETIRE,
    STORE_CONSUME
  } store_kind_t;

  // ------------------------------------------------------------------
  // Header fields
  // ------------------------------------------------------------------

  function automatic logic [2:0] fmt_of(logic [127:0] tlp);
    return tlp[7:5];
  endfunction

  function automatic logic [4:0] type_of(logic [127:0] tlp);
    return tlp[4:0];
  endfunction

  // Length in DW, 0 standing for 1,024
  function automatic int length_of(logic [127:0] tlp);
    int length;
    length = int'({tlp[17:16], tlp[31:24]});
    return (length == 0) ? 1024 : length;
  endfunction

  function automatic logic [7:0] request_bus(logic [127:0] tlp);
    return tlp[39:32];
  endfunction

  function automatic logic [7:0] completion_bus(logic [127:0] tlp);
    return tlp[71:64];
  endfunction

  function automatic key_t request_key(logic [127:0] tlp);
    return {tlp[39:32], tlp[47:40], tlp[13:8], tlp[55:48]};
  endfunction

  function automatic key_t completion_key(logic [127:0] tlp);
    return {tlp[71:64], tlp[79:72], tlp[13:8], tlp[87:80]};
  endfunction

  function automatic logic [2:0] status_of(logic [127:0] tlp);
    return tlp[55:53];
  endfunction

  // Byte Count, 0 standing for 4,096
  function automatic int byte_count_of(logic [127:0] tlp);
    int count;
    count = int'({tlp[51:48], tlp[63:56]});
    return (count == 0) ? 4096 : count;
  endfunction

  function automatic int lower_address_of(logic [127:0] tlp);
    return int'(tlp[94:88]);
  endfunction

  function automatic int carried_bytes(logic [127:0] tlp);
    return 4 * length_of(tlp) - (lower_address_of(tlp) % 4);
  endfunction

  // ------------------------------------------------------------------
  // Classes and inserted byte counts
  // ------------------------------------------------------------------

  function automatic header_class_t class_of(logic [127:0] tlp);
    logic [2:0] fmt;
    logic [4:0] kind;
    fmt  = fmt_of(tlp);
    kind = type_of(tlp);

    if (kind == 5'b00000 && (fmt == 3'b000 || fmt == 3'b001))
      return HDR_REQUEST;
    if (kind == 5'b00000 && (fmt == 3'b010 || fmt == 3'b011))
      return HDR_POSTED;
    if (kind == 5'b00010 && (fmt == 3'b000 || fmt == 3'b010))
      return HDR_REQUEST;
    if (kind[4:1] == 4'b0010 && (fmt == 3'b000 || fmt == 3'b010))
      return HDR_REQUEST;
    if ((kind[4:1] == 4'b0110 || kind == 5'b01110) && (fmt == 3'b010 || fmt == 3'b011))
      return HDR_REQUEST;
    if (kind[4:3] == 2'b10 && (fmt == 3'b001 || fmt == 3'b011))
      return HDR_POSTED;
    if (kind == 5'b01010 && (fmt == 3'b000 || fmt == 3'b010))
      return HDR_COMPLETION;
    return HDR_UNSUPPORTED;
  endfunction

  function automatic int lowest_set(logic [3:0] enables);
    for (int bit_index = 0; bit_index < 4; bit_index++)
      if (enables[bit_index])
        return bit_index;
    return 4;
  endfunction

  function automatic int highest_set(logic [3:0] enables);
    for (int bit_index = 3; bit_index >= 0; bit_index--)
      if (enables[bit_index])
        return bit_index;
    return -1;
  endfunction

  // First enabled byte to the last
  function automatic int read_length(logic [127:0] tlp);
    logic [3:0] first_be;
    logic [3:0] last_be;
    int         length;
    first_be = tlp[59:56];
    last_be  = tlp[63:60];
    length   = length_of(tlp);

    if (length == 1) begin
      if (first_be == 4'b0000)
        return 1;
      return highest_set(first_be) - lowest_set(first_be) + 1;
    end
    return 4 * length - lowest_set(first_be) - (3 - highest_set(last_be));
  endfunction

  // Bytes that the completions of a non-posted request will carry, 1 to 4,096
  function automatic int inserted_bytes(logic [127:0] tlp);
    logic [4:0] kind;
    kind = type_of(tlp);

    if (kind == 5'b00000)
      return read_length(tlp);
    if (kind == 5'b00010 || kind[4:1] == 4'b0010)
      return 4;
    if (kind[4:1] == 4'b0110)
      return 4 * length_of(tlp);
    if (kind == 5'b01110)
      return 2 * length_of(tlp);
    return 0;
  endfunction

  function automatic store_kind_t store_kind_of(logic [127:0] tlp);
    if (fmt_of(tlp) == 3'b010 && status_of(tlp) == 3'b000)
      return STORE_CONSUME;
    return STORE_RETIRE;
  endfunction

  // ------------------------------------------------------------------
  // Index, bank, set and residual key
  // ------------------------------------------------------------------

  function automatic logic [11:0] fold_of(logic [17:0] residual);
    logic [7:0]  bus;
    logic [7:0]  devfn;
    logic [1:0]  tag_high;
    logic [11:0] fold;
    bus      = residual[17:10];
    devfn    = residual[9:2];
    tag_high = residual[1:0];

    for (int bit_index = 0; bit_index < 8; bit_index++)
      fold[11 - bit_index] = bus[bit_index];
    fold[11:4] = fold[11:4] ^ {devfn[3:0], devfn[7:4]} ^ {6'b0, tag_high};
    fold[3:0]  = bus[3:0] ^ bus[7:4] ^ devfn[3:0] ^ devfn[7:4];
    return fold;
  endfunction

  function automatic logic [17:0] residual_of(key_t key);
    return key[29:12];
  endfunction

  function automatic int index_of(key_t key);
    logic [11:0] index;
    index = key[11:0] ^ fold_of(key[29:12]);
    return int'(index);
  endfunction

  // Key of a requester that lands in a chosen bank and set
  function automatic key_t key_at(int bank, int set, logic [7:0] bus, logic [7:0] devfn, logic [1:0] tag_high);
    logic [17:0] residual;
    logic [11:0] index;
    residual = {bus, devfn, tag_high};
    index    = 12'(set * BANKS + bank);
    return {residual, index ^ fold_of(residual)};
  endfunction

  function automatic key_t make_key(logic [7:0] bus, logic [7:0] devfn, logic [13:0] tag);
    return {bus, devfn, tag};
  endfunction

  // Requests of buses first_bus to last_bus, each with tags 0 to tags-1
  // and function 0, that land in a set already taken by another of them
  function automatic int shared_sets(int first_bus, int last_bus, int tags);
    bit taken [int];
    int shared;
    shared = 0;
    for (int bus = first_bus; bus <= last_bus; bus++)
      for (int tag = 0; tag < tags; tag++) begin
        if (taken.exists(index_of(make_key(8'(bus), 8'd0, 14'(tag)))))
          shared++;
        taken[index_of(make_key(8'(bus), 8'd0, 14'(tag)))] = 1'b1;
      end
    return shared;
  endfunction

  // ------------------------------------------------------------------
  // Header builders
  // ------------------------------------------------------------------

  // Fields that the block ignores carry random bits.
  function automatic logic [127:0] random_header();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic logic [127:0] with_format(logic [127:0] tlp, logic [2:0] fmt, logic [4:0] kind, int length);
    logic [9:0] field;
    field        = 10'(length % 1024);
    tlp[7:5]     = fmt;
    tlp[4:0]     = kind;
    tlp[17:16]   = field[9:8];
    tlp[31:24]   = field[7:0];
    return tlp;
  endfunction

  function automatic logic [127:0] with_request_id(logic [127:0] tlp, key_t key);
    tlp[39:32] = key[29:22];
    tlp[47:40] = key[21:14];
    tlp[13:8]  = key[13:8];
    tlp[55:48] = key[7:0];
    return tlp;
  endfunction

  function automatic logic [127:0] make_request(logic [2:0] fmt, logic [4:0] kind, int length, key_t key,
                                               logic [3:0] first_be, logic [3:0] last_be);
    logic [127:0] tlp;
    tlp        = with_format(random_header(), fmt, kind, length);
    tlp        = with_request_id(tlp, key);
    tlp[59:56] = first_be;
    tlp[63:60] = last_be;
    return tlp;
  endfunction

  // Memory read of a whole number of DW with every byte enabled
  function automatic logic [127:0] make_read(key_t key, int bytes);
    int length;
    length = bytes / 4;
    return make_request(($urandom() % 2 == 1) ? 3'b001 : 3'b000, 5'b00000, length, key, 4'hF, (length == 1) ? 4'h0 : 4'hF);
  endfunction

  function automatic logic [127:0] make_write(logic [7:0] bus, logic [7:0] devfn, int length);
    logic [127:0] tlp;
    tlp        = with_format(random_header(), ($urandom() % 2 == 1) ? 3'b011 : 3'b010, 5'b00000, length);
    tlp[39:32] = bus;
    tlp[47:40] = devfn;
    return tlp;
  endfunction

  function automatic logic [127:0] make_message(logic [7:0] bus, logic [7:0] devfn, bit with_data);
    logic [127:0] tlp;
    tlp        = with_format(random_header(), with_data ? 3'b011 : 3'b001, {2'b10, 3'($urandom())}, with_data ? 1 : 0);
    tlp[39:32] = bus;
    tlp[47:40] = devfn;
    return tlp;
  endfunction

  function automatic logic [127:0] make_completion(key_t key, bit with_data, logic [2:0] status, int byte_count,
                                                   int lower_address, int length);
    logic [127:0] tlp;
    logic [11:0]  count;
    count       = 12'(byte_count % 4096);
    tlp         = with_format(random_header(), with_data ? 3'b010 : 3'b000, 5'b01010, with_data ? length : 0);
    tlp[13:8]   = key[13:8];
    tlp[55:53]  = status;
    tlp[51:48]  = count[11:8];
    tlp[63:56]  = count[7:0];
    tlp[71:64]  = key[29:22];
    tlp[79:72]  = key[21:14];
    tlp[87:80]  = key[7:0];
    tlp[94:88]  = 7'(lower_address);
    return tlp;
  endfunction

  // Successful CplD carrying bytes, with byte_count still to come before it
  function automatic logic [127:0] make_data_completion(key_t key, int byte_count, int bytes, int lower_address);
    int length;
    length = (bytes + (lower_address % 4) + 3) / 4;
    return make_completion(key, 1'b1, 3'b000, byte_count, lower_address, length);
  endfunction

  // ------------------------------------------------------------------
  // One header, from its offer to its verdict
  // ------------------------------------------------------------------

  class svct_header;

    // stimulus
    logic [127:0]  tlp;
    logic [5:0]    port;
    bit            completion_sent;
    int            order;
    int            due_edge;
    bit            auto_complete;
    svct_header    next_part;

    // acceptance
    int            lane;
    int            handle;
    int            accept_edge;
    header_class_t kind;
    key_t          key;
    int            index;
    int            bytes;
    bit            accepted;

    // allowed outcomes
    bit            forward_ok;
    int            egress_ok[$];
    bit [7:0]      causes_ok;
    bit            store_request;
    bit            counted_unresolved;
    bit            frees_entry;

    // outcome
    bit            presented;
    int            presented_edge;
    bit            done;
    bit            fwd;
    int            egress;
    int            cause;
    int            verdict_edge;

    function new(logic [127:0] tlp_in, logic [5:0] port_in);
      tlp                = tlp_in;
      port               = port_in;
      completion_sent    = 0;
      order              = 0;
      due_edge           = 0;
      auto_complete      = 0;
      next_part          = null;
      lane               = -1;
      handle             = -1;
      accept_edge        = -1;
      kind               = class_of(tlp_in);
      key                = '0;
      index              = 0;
      bytes              = 0;
      accepted           = 0;
      forward_ok         = 0;
      causes_ok          = '0;
      store_request      = 0;
      counted_unresolved = 0;
      frees_entry        = 0;
      presented          = 0;
      presented_edge     = -1;
      done               = 0;
      fwd                = 0;
      egress             = 0;
      cause              = 0;
      verdict_edge       = -1;
    endfunction

    function string describe();
      string text;
      text = $sformatf("lane %0d handle %0d accepted at edge %0d, header %032h from port %0d", lane, handle,
                       accept_edge, tlp, port);
      return text;
    endfunction

    function string allowed();
      string text;
      text = "";
      if (forward_ok) begin
        text = "forward to";
        foreach (egress_ok[position])
          text = {text, $sformatf(" %0d", egress_ok[position])};
      end
      for (int code = 1; code < 8; code++)
        if (causes_ok[code])
          text = {text, $sformatf(" drop %0d", code)};
      return text;
    endfunction

  endclass

  // ------------------------------------------------------------------
  // What the model knows of one key
  // ------------------------------------------------------------------

  class key_record;
    bit         stored;
    int         remaining;
    bit         corrupt;
    int         unresolved;
    int         unresolved_edge;
    int         freeing;
    svct_header copies[$];

    function new();
      stored          = 0;
      remaining       = 0;
      corrupt         = 0;
      unresolved      = 0;
      unresolved_edge = 0;
      freeing         = 0;
    endfunction
  endclass

  // ------------------------------------------------------------------
  // Reference model
  // ------------------------------------------------------------------

  // Requests take effect when their verdict is seen and completions when
  // they are accepted. The model's count of entries in a set therefore
  // never exceeds the design's, and a third entry in a set is a fault.
  // Completions match stored entries only, so one for a key that is still
  // waiting is unexpected. The runs send such a completion only once the
  // request is known to wait.
  class svct_model;

    // configuration, and the one before the last write
    logic [7:0]  sec[PORTS];
    logic [7:0]  sub[PORTS];
    logic [5:0]  upstream;
    logic [15:0] wait_limit;
    logic [3:0]  irq_enable;
    logic [7:0]  old_sec[PORTS];
    logic [7:0]  old_sub[PORTS];
    logic [5:0]  old_upstream;
    int          settle_edge;

    // store
    bit          way_valid[BANKS * SETS][WAYS];
    key_t        way_key[BANKS * SETS][WAYS];
    key_record   keys[key_t];

    // Requests without a verdict and entries freed by completions without
    // one, per set. A request may wait only if entries, these and itself
    // reached three in its lifetime, which busy_edge records.
    int          set_load[BANKS * SETS];
    int          busy_edge[BANKS * SETS];

    // log, and logged headers with the edge at which they reach it
    logic [127:0] log_entry[$];
    bit           log_data_zero;
    logic [127:0] log_waiting[$];
    int           log_arrival[$];

    // counters and status
    longint       accepted;
    longint       forwarded;
    longint       drops[8];
    longint       waits_min;
    longint       waits_max;
    longint       parity_errors;
    longint       log_overflows;
    logic [3:0]   irq_certain;
    logic [3:0]   irq_possible;
    bit           purge_found;

    // fault injection
    bit           fault_on;
    logic [17:0]  fault_residual;

    // faults found by the model, drained by the bench
    string        errors[$];

    function new();
      fault_on       = 0;
      fault_residual = '0;
      reset();
    endfunction

    // ----------------------------------------------------------------
    // Core reset
    // ----------------------------------------------------------------

    function void reset();
      for (int port_index = 0; port_index < PORTS; port_index++) begin
        sec[port_index]     = 8'hFF;
        sub[port_index]     = 8'h00;
        old_sec[port_index] = 8'hFF;
        old_sub[port_index] = 8'h00;
      end
      upstream      = 6'd0;
      old_upstream  = 6'd0;
      wait_limit    = WAIT_LIMIT_RESET;
      irq_enable    = '0;
      settle_edge   = -1;
      foreach (way_valid[index, way])
        way_valid[index][way] = 0;
      foreach (set_load[index]) begin
        set_load[index]  = 0;
        busy_edge[index] = -1;
      end
      keys.delete();
      log_entry.delete();
      log_data_zero = 1;
      log_waiting.delete();
      log_arrival.delete();
      accepted      = 0;
      forwarded     = 0;
      foreach (drops[code])
        drops[code] = 0;
      waits_min     = 0;
      waits_max     = 0;
      parity_errors = 0;
      log_overflows = 0;
      irq_certain   = '0;
      irq_possible  = '0;
      purge_found   = 0;
    endfunction

    function void fail(string text);
      errors.push_back(text);
    endfunction

    function key_record record_of(key_t key);
      if (!keys.exists(key))
        keys[key] = new();
      return keys[key];
    endfunction

    function void raise_irq(int bit_index, bit certain);
      irq_possible[bit_index] = 1'b1;
      if (certain)
        irq_certain[bit_index] = 1'b1;
    endfunction

    // ----------------------------------------------------------------
    // Source check and completion routing
    // ----------------------------------------------------------------

    function bit in_range(int port, logic [7:0] bus, bit old);
      logic [7:0] low;
      logic [7:0] high;
      low  = old ? old_sec[port] : sec[port];
      high = old ? old_sub[port] : sub[port];
      return (low <= bus) && (bus <= high);
    endfunction

    function bit source_ok(int port, logic [7:0] bus, bit old);
      int up;
      up = old ? int'(old_upstream) : int'(upstream);
      if (port >= PORTS)
        return 0;
      if (port == up)
        return !in_range(port, bus, old);
      return in_range(port, bus, old);
    endfunction

    // Egress port, or -1 for no route
    function int route(logic [7:0] bus, bit old, output bit overlap);
      int up;
      int found;
      int holders;
      up      = old ? int'(old_upstream) : int'(upstream);
      found   = -1;
      holders = 0;
      for (int port_index = 0; port_index < PORTS; port_index++) begin
        if (port_index != up && in_range(port_index, bus, old)) begin
          holders++;
          if (found < 0)
            found = port_index;
        end
      end
      overlap = (holders >= 2);
      if (found >= 0)
        return found;
      if (up < PORTS && !in_range(up, bus, old))
        return up;
      return -1;
    endfunction

    function bit unsettled(int edge_number);
      return edge_number <= settle_edge;
    endfunction

    // ----------------------------------------------------------------
    // Store
    // ----------------------------------------------------------------

    // Ways with a parity error are freed by any operation that reads the set.
    function bit sweep_parity(int index);
      bit found;
      found = 0;
      for (int way = 0; way < WAYS; way++) begin
        if (way_valid[index][way] && keys.exists(way_key[index][way]) && keys[way_key[index][way]].corrupt) begin
          keys[way_key[index][way]].stored  = 0;
          keys[way_key[index][way]].corrupt = 0;
          way_valid[index][way] = 0;
          parity_errors++;
          raise_irq(IRQ_PARITY, 1);
          found = 1;
        end
      end
      return found;
    endfunction

    function void free_way(key_t key);
      int index;
      index = index_of(key);
      for (int way = 0; way < WAYS; way++)
        if (way_valid[index][way] && way_key[index][way] == key)
          way_valid[index][way] = 0;
      keys[key].stored  = 0;
      keys[key].corrupt = 0;
    endfunction

    function void store_entry(key_t key, int bytes, string who);
      int index;
      int way;
      index = index_of(key);
      way   = -1;
      for (int way_index = WAYS - 1; way_index >= 0; way_index--)
        if (!way_valid[index][way_index])
          way = way_index;
      if (way < 0) begin
        fail($sformatf("%s: bank %0d set %0d would hold a third entry (keys %08h, %08h and %08h)", who,
                       index % BANKS, index / BANKS, way_key[index][0], way_key[index][1], key));
        return;
      end
      way_valid[index][way] = 1;
      way_key[index][way]   = key;
      keys[key].stored      = 1;
      keys[key].remaining   = bytes;
      keys[key].corrupt     = fault_on && residual_of(key) == fault_residual;
    endfunction

    function int set_entries(int index);
      int count;
      count = 0;
      for (int way = 0; way < WAYS; way++)
        if (way_valid[index][way])
          count++;
      return count;
    endfunction

    function bit is_stored(key_t key);
      return keys.exists(key) && keys[key].stored;
    endfunction

    // ----------------------------------------------------------------
    // Log
    // ----------------------------------------------------------------

    function void log_store(logic [127:0] tlp);
      if (log_entry.size() >= LOG_DEPTH) begin
        log_overflows++;
        raise_irq(IRQ_LOG_OVERFLOW, 1);
        return;
      end
      log_entry.push_back(tlp);
      log_data_zero = 0;
    endfunction

    // A logged header is held until a pop or a read passes the edge at
    // which it reaches the log, so that a pop in that same cycle frees its
    // place first. LOG_CYCLES is the design's figure for a miss that meets
    // no contention, read from the RTL, because no document gives it. Only
    // the log run puts a pop that close to a miss at a full log.
    function void log_write(logic [127:0] tlp, int accept_edge);
      log_waiting.push_back(tlp);
      log_arrival.push_back(accept_edge + LOG_CYCLES);
    endfunction

    function void log_settle(int before_edge);
      while (log_arrival.size() > 0 && log_arrival[0] < before_edge) begin
        log_store(log_waiting.pop_front());
        void'(log_arrival.pop_front());
      end
    endfunction

    function void log_pop(int edge_number);
      log_settle(edge_number + 1);
      if (log_entry.size() > 0)
        void'(log_entry.pop_front());
    endfunction

    // ----------------------------------------------------------------
    // Header accepted at edge_number: its allowed outcomes
    // ----------------------------------------------------------------

    function void accept(svct_header header, int lane, int handle, int edge_number);
      bit both;
      header.lane        = lane;
      header.handle      = handle;
      header.accept_edge = edge_number;
      header.accepted    = 1;
      header.kind        = class_of(header.tlp);
      accepted++;
      both = unsettled(edge_number);

      case (header.kind)
        HDR_UNSUPPORTED: header.causes_ok[CAUSE_UNSUPPORTED] = 1;
        HDR_POSTED:      accept_posted(header, both);
        HDR_REQUEST:     accept_request(header, both, edge_number);
        HDR_COMPLETION:  accept_completion(header, both);
        default:         ;
      endcase
    endfunction

    function void add_source_outcome(svct_header header, bit old, output bit passes);
      passes = source_ok(int'(header.port), request_bus(header.tlp), old);
      if (!passes)
        header.causes_ok[CAUSE_SOURCE] = 1;
    endfunction

    function void add_egress(svct_header header, int egress);
      foreach (header.egress_ok[position])
        if (header.egress_ok[position] == egress)
          return;
      header.egress_ok.push_back(egress);
    endfunction

    function void accept_posted(svct_header header, bit both);
      bit passes_new;
      bit passes_old;
      add_source_outcome(header, 0, passes_new);
      passes_old = passes_new;
      if (both)
        add_source_outcome(header, 1, passes_old);
      if (passes_new || passes_old) begin
        header.forward_ok = 1;
        add_egress(header, 0);
      end
    endfunction

    function void accept_request(svct_header header, bit both, int edge_number);
      bit        passes_new;
      bit        passes_old;
      bit        overtaken;
      key_record record;
      add_source_outcome(header, 0, passes_new);
      passes_old = passes_new;
      if (both)
        add_source_outcome(header, 1, passes_old);
      if (!passes_new && !passes_old)
        return;

      header.store_request = 1;
      header.key           = request_key(header.tlp);
      header.index         = index_of(header.key);
      header.bytes         = inserted_bytes(header.tlp);
      void'(sweep_parity(header.index));
      record = record_of(header.key);

      if (record.stored) begin
        header.causes_ok[CAUSE_DUPLICATE] = 1;
        return;
      end

      // A copy on another lane may still be set aside for want of a
      // credit, so the later copy can reach the bank first.
      if (record.unresolved > 0) begin
        header.causes_ok[CAUSE_DUPLICATE] = 1;
        overtaken = 0;
        foreach (record.copies[position])
          if (record.copies[position].lane != header.lane) begin
            record.copies[position].causes_ok[CAUSE_DUPLICATE] = 1;
            overtaken = 1;
          end
        if (!overtaken && edge_number - record.unresolved_edge + 64 < int'(wait_limit))
          return;
      end
      if (record.freeing > 0)
        header.causes_ok[CAUSE_DUPLICATE] = 1;

      header.forward_ok                 = 1;
      header.causes_ok[CAUSE_TIMEOUT]   = 1;
      add_egress(header, 0);
      header.counted_unresolved         = 1;
      if (record.unresolved == 0)
        record.unresolved_edge = edge_number;
      record.unresolved++;
      record.copies.push_back(header);
      set_load[header.index]++;
      if (set_entries(header.index) + set_load[header.index] >= WAYS + 1)
        busy_edge[header.index] = edge_number;
    endfunction

    function void accept_completion(svct_header header, bit both);
      bit        overlap_new;
      bit        overlap_old;
      int        egress_new;
      int        egress_old;
      bit        parity_seen;
      bit        matched;
      key_record record;

      // route
      egress_new  = route(completion_bus(header.tlp), 0, overlap_new);
      egress_old  = egress_new;
      overlap_old = overlap_new;
      if (both)
        egress_old = route(completion_bus(header.tlp), 1, overlap_old);
      if (overlap_new || overlap_old)
        raise_irq(IRQ_OVERLAP, overlap_new && overlap_old);

      // store
      header.key   = completion_key(header.tlp);
      header.index = index_of(header.key);
      parity_seen  = sweep_parity(header.index);
      record       = record_of(header.key);
      matched      = 0;
      if (record.stored) begin
        if (store_kind_of(header.tlp) == STORE_RETIRE) begin
          matched = 1;
          header.frees_entry = 1;
        end
        else if (record.remaining == byte_count_of(header.tlp)) begin
          matched = 1;
          if (carried_bytes(header.tlp) >= record.remaining)
            header.frees_entry = 1;
          else
            record.remaining -= carried_bytes(header.tlp);
        end
      end

      if (header.frees_entry) begin
        free_way(header.key);
        record.freeing++;
        set_load[header.index]++;
      end

      if (matched) begin
        header.egress_ok.delete();
        if (egress_new >= 0 || egress_old >= 0)
          header.forward_ok = 1;
        if (egress_new >= 0)
          add_egress(header, egress_new);
        if (egress_old >= 0)
          add_egress(header, egress_old);
        if (egress_new < 0 || egress_old < 0)
          header.causes_ok[CAUSE_NO_ROUTE] = 1;
      end
      else if (parity_seen) begin
        header.causes_ok[CAUSE_PARITY] = 1;
      end
      else begin
        header.causes_ok[CAUSE_UNEXPECTED] = 1;
        raise_irq(IRQ_UNEXPECTED, 1);
        log_write(header.tlp, header.accept_edge);
      end
    endfunction

    // ----------------------------------------------------------------
    // Verdict transferred at edge_number: check it, then apply it
    // ----------------------------------------------------------------

    function string verdict(svct_header header, bit fwd, int egress, int cause, int edge_number);
      bit        legal;
      key_record record;
      legal = 0;
      if (fwd) begin
        if (header.forward_ok && cause == CAUSE_NONE)
          foreach (header.egress_ok[position])
            if (header.egress_ok[position] == egress)
              legal = 1;
      end
      else begin
        legal = (cause != CAUSE_NONE) && header.causes_ok[cause] && (egress == 0);
      end
      if (!legal)
        return $sformatf("verdict fwd %0d egress %0d cause %0d, expected%s, for %s", fwd, egress, cause,
                         header.allowed(), header.describe());

      header.done         = 1;
      header.fwd          = fwd;
      header.egress       = egress;
      header.cause        = cause;
      header.verdict_edge = edge_number;
      if (fwd)
        forwarded++;
      else
        drops[cause]++;

      if (header.kind == HDR_COMPLETION && header.frees_entry) begin
        keys[header.key].freeing--;
        set_load[header.index]--;
      end

      if (!header.store_request)
        return "";
      record = record_of(header.key);
      if (header.counted_unresolved) begin
        for (int position = 0; position < record.copies.size(); position++)
          if (record.copies[position] == header) begin
            record.copies.delete(position);
            break;
          end
        record.unresolved--;
        set_load[header.index]--;
        if (busy_edge[header.index] >= header.accept_edge)
          waits_max++;
      end

      if (fwd) begin
        if (record.stored)
          return $sformatf("key %08h forwarded while an entry for it is stored, %s", header.key, header.describe());
        store_entry(header.key, header.bytes, header.describe());
      end
      else if (cause == CAUSE_TIMEOUT) begin
        waits_min++;
        if (busy_edge[header.index] < header.accept_edge)
          return $sformatf("set-full timeout, but bank %0d set %0d never held two other entries, %s",
                           header.index % BANKS, header.index / BANKS, header.describe());
        if (edge_number - header.accept_edge < int'(wait_limit))
          return $sformatf("set-full timeout after %0d cycles against a wait limit of %0d, %s",
                           edge_number - header.accept_edge, wait_limit, header.describe());
      end
      return "";
    endfunction

    // ----------------------------------------------------------------
    // Register writes, at the edge of the write's acceptance
    // ----------------------------------------------------------------

    function logic [31:0] merge_bytes(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobes);
      logic [31:0] result;
      result = old_value;
      for (int byte_index = 0; byte_index < 4; byte_index++)
        if (strobes[byte_index])
          result[8*byte_index +: 8] = data[8*byte_index +: 8];
      return result;
    endfunction

    function void register_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes, int edge_number);
      logic [31:0] merged;

      if (address != REG_LOG_POP)
        log_settle(32'h7FFF_FFFF);

      if (address == REG_UPSTREAM || address == REG_IRQ_ENABLE || address == REG_WAIT_LIMIT ||
          (address >= REG_RANGE0 && address < REG_RANGE_END && address[1:0] == 2'b00)) begin
        old_sec      = sec;
        old_sub      = sub;
        old_upstream = upstream;
        settle_edge  = 32'h7FFF_FFFF;
      end

      case (address)
        REG_UPSTREAM:   upstream   = 6'(merge_bytes({26'b0, upstream}, data, strobes));
        REG_WAIT_LIMIT: wait_limit = 16'(merge_bytes({16'b0, wait_limit}, data, strobes));
        REG_IRQ_ENABLE: irq_enable = 4'(merge_bytes({28'b0, irq_enable}, data, strobes));
        REG_IRQ_STATUS: begin
          if (strobes[0]) begin
            irq_certain  = irq_certain & ~data[3:0];
            irq_possible = irq_possible & ~data[3:0];
          end
        end
        REG_PURGE:      if (strobes != 0) purge(key_t'(data[29:0]));
        REG_LOG_POP:    if (strobes != 0) log_pop(edge_number);
        default: begin
          if (address >= REG_RANGE0 && address < REG_RANGE_END && address[1:0] == 2'b00) begin
            merged = merge_bytes({16'b0, sub[(address - REG_RANGE0) / 4], sec[(address - REG_RANGE0) / 4]},
                                 data, strobes);
            sec[(address - REG_RANGE0) / 4] = merged[7:0];
            sub[(address - REG_RANGE0) / 4] = merged[15:8];
          end
          if (strobes != 0)
            clear_counter(address);
        end
      endcase
    endfunction

    // Headers accepted up to a few edges after the response may still see the old table.
    function void register_write_done(logic [11:0] address, int edge_number);
      if (settle_edge == 32'h7FFF_FFFF)
        settle_edge = edge_number + 4;
    endfunction

    function void clear_counter(logic [11:0] address);
      case (address)
        REG_CNT_ACCEPTED:     accepted = 0;
        REG_CNT_FORWARDED:    forwarded = 0;
        REG_CNT_WAITS:        begin waits_min = 0; waits_max = 0; end
        REG_CNT_PARITY:       parity_errors = 0;
        REG_CNT_LOG_OVERFLOW: log_overflows = 0;
        default:
          if (address > REG_CNT_DROP0 && address < REG_CNT_WAITS && address[1:0] == 2'b00)
            drops[(address - REG_CNT_DROP0) / 4] = 0;
      endcase
    endfunction

    function void purge(key_t key);
      int index;
      index = index_of(key);
      void'(sweep_parity(index));
      purge_found = is_stored(key);
      if (purge_found)
        free_way(key);
    endfunction

    // ----------------------------------------------------------------
    // Register reads while the block is quiet
    // ----------------------------------------------------------------

    function bit is_counter(logic [11:0] address);
      return (address >= REG_CNT_ACCEPTED && address <= REG_CNT_LOG_OVERFLOW && address != REG_CNT_DROP0 &&
              address[1:0] == 2'b00);
    endfunction

    function void counter_bounds(logic [11:0] address, output longint low, output longint high);
      case (address)
        REG_CNT_ACCEPTED:     begin low = accepted;      high = accepted;      end
        REG_CNT_FORWARDED:    begin low = forwarded;     high = forwarded;     end
        REG_CNT_WAITS:        begin low = waits_min;     high = waits_max;     end
        REG_CNT_PARITY:       begin low = parity_errors; high = parity_errors; end
        REG_CNT_LOG_OVERFLOW: begin low = log_overflows; high = log_overflows; end
        default: begin
          low  = drops[(address - REG_CNT_DROP0) / 4];
          high = low;
        end
      endcase
      low  = low % 64'h1_0000_0000;
      high = high % 64'h1_0000_0000;
    endfunction

    function bit is_mapped(logic [11:0] address);
      if (address[1:0] != 2'b00)
        return 0;
      if (address <= REG_PURGE)
        return 1;
      if (address >= REG_LOG_DATA0 && address <= REG_LOG_POP)
        return 1;
      if (is_counter(address))
        return 1;
      return address >= REG_RANGE0 && address < REG_RANGE_END;
    endfunction

    // Returns an empty string when data is a value that the block may show.
    function string check_read(logic [11:0] address, logic [31:0] data);
      logic [31:0] expected;
      longint      low;
      longint      high;
      logic [3:0]  irq_bits;
      int          word;

      log_settle(32'h7FFF_FFFF);

      if (!is_mapped(address)) begin
        expected = '0;
      end
      else if (is_counter(address)) begin
        counter_bounds(address, low, high);
        if (longint'(data) < low || longint'(data) > high)
          return $sformatf("register %03h reads %0d, expected %0d to %0d", address, data, low, high);
        return "";
      end
      else if (address == REG_IRQ_STATUS) begin
        irq_bits = data[3:0];
        if ((irq_bits & irq_certain) != irq_certain || (irq_bits & ~irq_possible) != 0 || data[31:4] != 0)
          return $sformatf("IRQ_STATUS reads %08h, expected bits %h set and none outside %h", data,
                           irq_certain, irq_possible);
        return "";
      end
      else if (address >= REG_LOG_DATA0 && address < REG_LOG_COUNT) begin
        word = (int'(address) - int'(REG_LOG_DATA0)) / 4;
        if (log_entry.size() > 0)
          expected = log_entry[0][32*word +: 32];
        else if (log_data_zero)
          expected = '0;
        else
          return "";
      end
      else if (address >= REG_RANGE0) begin
        expected = {16'b0, sub[(address - REG_RANGE0) / 4], sec[(address - REG_RANGE0) / 4]};
      end
      else begin
        case (address)
          REG_ID:         expected = ID_VALUE;
          REG_UPSTREAM:   expected = {26'b0, upstream};
          REG_WAIT_LIMIT: expected = {16'b0, wait_limit};
          REG_STATUS:     expected = {28'b0, log_entry.size() > 0, purge_found, 1'b0, 1'b0};
          REG_IRQ_ENABLE: expected = {28'b0, irq_enable};
          REG_LOG_COUNT:  expected = 32'(log_entry.size());
          default:        return "";
        endcase
      end
      if (data !== expected)
        return $sformatf("register %03h reads %08h, expected %08h", address, data, expected);
      return "";
    endfunction

    function bit irq_line_certain();
      log_settle(32'h7FFF_FFFF);
      return (irq_certain & irq_enable) != 0;
    endfunction

    function bit irq_line_possible();
      log_settle(32'h7FFF_FFFF);
      return (irq_possible & irq_enable) != 0;
    endfunction

  endclass

  // ------------------------------------------------------------------
  // One register access
  // ------------------------------------------------------------------

  class axi_access;
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobes;
    logic [31:0] read_data;
    bit          done;
    bit          abandoned;

    function new(bit write_in, logic [11:0] address_in, logic [31:0] data_in, logic [3:0] strobes_in);
      write     = write_in;
      address   = address_in;
      data      = data_in;
      strobes   = strobes_in;
      read_data = '0;
      done      = 0;
      abandoned = 0;
    endfunction
  endclass

endpackage
