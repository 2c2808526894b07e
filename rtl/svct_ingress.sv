// ----------------------------------------------------------------------
// svct_ingress.sv : one header lane, decode to tag-store operation
// ----------------------------------------------------------------------

module svct_ingress
  import svct_pkg::*;
#(
  parameter int LANE = 0
)
(
  input  logic                               clk,
  input  logic                               core_reset,
  input  logic                               core_reset_early,
  input  logic                               sweep_busy,

  // header lane
  input  logic                               hdr_valid,
  output logic                               hdr_ready,
  output logic                               hdr_np_ready,
  input  logic [127:0]                       hdr_tlp,
  input  logic [PORT_BITS-1:0]               hdr_port,
  input  logic [HANDLE_BITS-1:0]             hdr_handle,

  // range table
  input  logic [NUM_PORTS-1:0][7:0]          secondary,
  input  logic [NUM_PORTS-1:0][7:0]          subordinate,
  input  logic [PORT_BITS-1:0]               upstream,

  // tag store
  input  logic [NUM_BANKS-1:0]               insert_credit,
  input  logic [NUM_BANKS-1:0]               complete_credit,
  output logic                               op_valid,
  output store_op_t                          op,
  output logic [BANK_BITS-1:0]               op_bank,

  // completion credits lent between lanes
  output logic                               lend_offer,
  output logic [LANE_BITS-1:0]               lend_lender,
  output store_op_t                          lend_op,
  output logic [BANK_BITS-1:0]               lend_bank,
  output logic [NUM_BANKS-1:0]               lend_spare,
  output logic                               lend_busy,
  output logic                               lend_may_borrow,
  input  logic [NUM_LANES-1:0]               peer_offer,
  input  logic [LANE_BITS-1:0]               peer_lender [NUM_LANES],
  input  store_op_t                          peer_op [NUM_LANES],
  input  logic [BANK_BITS-1:0]               peer_bank [NUM_LANES],
  input  logic [NUM_BANKS-1:0]               peer_spare [NUM_LANES],
  input  logic [NUM_LANES-1:0]               peer_busy,
  input  logic [NUM_LANES-1:0]               peer_may_borrow,

  // verdict unit
  output logic                               lane_verdict_valid,
  output logic [HANDLE_BITS-1:0]             lane_verdict_handle,
  output cause_t                             lane_verdict_cause,
  input  logic                               verdict_room,
  output logic [CPL_SLOTS-1:0][127:0]        slot_header,
  output logic [CPL_SLOTS-1:0][HANDLE_BITS-1:0] slot_handle,
  output logic [CPL_SLOTS-1:0][PORT_BITS-1:0] slot_egress,
  output logic [CPL_SLOTS-1:0]               slot_routed,
  input  logic [CPL_SLOTS-1:0]               slot_release,

  // events
  output logic                               accepted,
  output logic                               overlap_event
);

  // ------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------

  // Entries of every bank's queues that belong to this lane are its
  // credits, LANE_INSERT_CREDITS and LANE_COMPLETE_CREDITS (svct_pkg).
  localparam int INSERT_COUNT_BITS     = $clog2(LANE_INSERT_CREDITS + 1);
  localparam int COMPLETE_COUNT_BITS   = $clog2(LANE_COMPLETE_CREDITS + 1);
  localparam int LEND_KEEP             = 1;
  localparam int ASIDE_PLACES          = 3;
  localparam int ASIDE_PAIRS           = ASIDE_PLACES * (ASIDE_PLACES - 1) / 2;

  // ------------------------------------------------------------------
  // Header classes
  // ------------------------------------------------------------------

  typedef enum logic [1:0] {
    CLASS_POSTED      = 2'd0,
    CLASS_REQUEST     = 2'd1,
    CLASS_COMPLETION  = 2'd2,
    CLASS_UNSUPPORTED = 2'd3
  } header_class_t;

  function automatic header_class_t classify(input logic [7:0] first_byte);
    logic [2:0] fmt;
    logic [4:0] kind;
    fmt  = first_byte[7:5];
    kind = first_byte[4:0];
    if (kind == 5'b00000 && (fmt == 3'b000 || fmt == 3'b001))
      return CLASS_REQUEST;
    else if ((kind == 5'b00010 || kind[4:1] == 4'b0010) && (fmt == 3'b000 || fmt == 3'b010))
      return CLASS_REQUEST;
    else if ((kind[4:1] == 4'b0110 || kind == 5'b01110) && (fmt == 3'b010 || fmt == 3'b011))
      return CLASS_REQUEST;
    else if (kind == 5'b00000 && (fmt == 3'b010 || fmt == 3'b011))
      return CLASS_POSTED;
    else if (kind[4:3] == 2'b10 && (fmt == 3'b001 || fmt == 3'b011))
      return CLASS_POSTED;
    else if (kind == 5'b01010 && (fmt == 3'b000 || fmt == 3'b010))
      return CLASS_COMPLETION;
    else
      return CLASS_UNSUPPORTED;
  endfunction

  // low index bits of the key fold, which name the bank
  function automatic logic [BANK_BITS-1:0] bank_of(input logic [7:0] bus, input logic [7:0] devfn,
                                                   input logic [BANK_BITS-1:0] tag);
    return tag ^ bus[3:0] ^ bus[7:4] ^ devfn[3:0] ^ devfn[7:4];
  endfunction

  // Arrival order of the set-aside places, one bit a pair, set when the
  // lower-numbered place of the pair came first
  function automatic int pair_index(input int first, input int second);
    return first * ASIDE_PLACES - first * (first + 1) / 2 + second - first - 1;
  endfunction

  function automatic logic [ASIDE_PLACES-1:0] earliest(
    input logic [ASIDE_PLACES-1:0] candidate,
    input logic [ASIDE_PAIRS-1:0]  order
  );
    logic [ASIDE_PLACES-1:0] pick;
    for (int i = 0; i < ASIDE_PLACES; i++) begin
      pick[i] = candidate[i];
      for (int j = 0; j < ASIDE_PLACES; j++) begin
        if (j < i && candidate[j] && order[pair_index(j, i)])
          pick[i] = 1'b0;
        if (j > i && candidate[j] && !order[pair_index(i, j)])
          pick[i] = 1'b0;
      end
    end
    return pick;
  endfunction

  // ------------------------------------------------------------------
  // Lane register
  // ------------------------------------------------------------------

  typedef struct packed {
    logic [127:0]           tlp;
    logic [PORT_BITS-1:0]   port;
    logic [HANDLE_BITS-1:0] handle;
    header_class_t          class_code;
    logic [BANK_BITS-1:0]   bank;
  } lane_entry_t;

  logic          ready_q;
  logic          np_ready_q;
  lane_entry_t   pin_entry;
  logic          accept;
  logic          e0_valid;
  lane_entry_t   e0;
  logic          e0_open;
  logic          e0_advance;
  logic          e1_advance;

  assign pin_entry.tlp        = hdr_tlp;
  assign pin_entry.port       = hdr_port;
  assign pin_entry.handle     = hdr_handle;
  assign pin_entry.class_code = classify(hdr_tlp[7:0]);

  // The bank is taken from the pins for both layouts, so that the credit
  // of a header's bank is known as soon as it enters the lane register.
  logic [BANK_BITS-1:0] pin_request_bank;
  logic [BANK_BITS-1:0] pin_completion_bank;

  assign pin_request_bank    = bank_of(hdr_tlp[F_REQ_RID_LO +: 8], hdr_tlp[F_REQ_RID_LO+8 +: 8],
                                       hdr_tlp[F_REQ_TAG_LO +: BANK_BITS]);
  assign pin_completion_bank = bank_of(hdr_tlp[F_CPL_RID_LO +: 8], hdr_tlp[F_CPL_RID_LO+8 +: 8],
                                       hdr_tlp[F_CPL_TAG_LO +: BANK_BITS]);
  assign pin_entry.bank      = pin_entry.class_code == CLASS_COMPLETION ? pin_completion_bank : pin_request_bank;

  assign accept = hdr_valid && ready_q && (np_ready_q || pin_entry.class_code != CLASS_REQUEST);

  // The ready flop is low whenever the lane register could be held, so a
  // header that transfers always finds it open.
  assign e0_open = !e0_valid || e0_advance;

  always_ff @(posedge clk) begin
    if (core_reset)
      e0_valid <= 1'b0;
    else if (e0_open)
      e0_valid <= accept;
  end

  always_ff @(posedge clk) begin
    if (e0_open)
      e0 <= pin_entry;
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      accepted <= 1'b0;
    else
      accepted <= accept;
  end

  // ------------------------------------------------------------------
  // Decode of the lane register
  // ------------------------------------------------------------------

  logic [2:0]   e0_fmt;
  logic [4:0]   e0_type;
  logic         e0_completion;
  logic [7:0]   key_bus;
  logic [7:0]   key_devfn;
  logic [13:0]  key_tag;
  logic [10:0]  length;
  logic [12:0]  length_bytes;
  logic [3:0]   first_be;
  logic [3:0]   last_be;
  logic [1:0]   first_low;
  logic [1:0]   first_high;
  logic [1:0]   last_clear;
  logic [11:0]  read_bytes;
  logic [11:0]  insert_bytes;
  logic [11:0]  byte_count;
  logic [12:0]  carried;
  logic [2:0]   status;
  op_kind_t     e0_kind;
  logic [11:0]  fold;
  logic [11:0]  index;

  assign e0_fmt        = e0.tlp[F_TYPE_LO+5 +: 3];
  assign e0_type       = e0.tlp[F_TYPE_LO +: 5];
  assign e0_completion = e0.class_code == CLASS_COMPLETION;

  assign key_bus   = e0_completion ? e0.tlp[F_CPL_RID_LO +: 8]     : e0.tlp[F_REQ_RID_LO +: 8];
  assign key_devfn = e0_completion ? e0.tlp[F_CPL_RID_LO+8 +: 8]   : e0.tlp[F_REQ_RID_LO+8 +: 8];
  assign key_tag   = {e0.tlp[F_TAG_HI_LO +: 6],
                      e0_completion ? e0.tlp[F_CPL_TAG_LO +: 8] : e0.tlp[F_REQ_TAG_LO +: 8]};

  // length in DW, 0 standing for 1,024
  assign length       = {e0.tlp[F_LEN_HI_LO +: 2], e0.tlp[F_LEN_LO_LO +: 8]} == 10'd0
                        ? 11'd1024
                        : {1'b0, e0.tlp[F_LEN_HI_LO +: 2], e0.tlp[F_LEN_LO_LO +: 8]};
  assign length_bytes = {length, 2'b00};

  // memory read length
  assign first_be = e0.tlp[F_REQ_BE_LO +: 4];
  assign last_be  = e0.tlp[F_REQ_BE_LO+4 +: 4];

  always_comb begin
    first_low = first_be[0] ? 2'd0 : first_be[1] ? 2'd1 : first_be[2] ? 2'd2 : first_be[3] ? 2'd3 : 2'd0;
    first_high = first_be[3] ? 2'd3 : first_be[2] ? 2'd2 : first_be[1] ? 2'd1 : 2'd0;
    last_clear = last_be[3] ? 2'd0 : last_be[2] ? 2'd1 : last_be[1] ? 2'd2 : last_be[0] ? 2'd3 : 2'd0;
  end

  // A read of 4,096 bytes wraps to 0, which is how the entry stores it.
  always_comb begin
    if (length == 11'd1)
      read_bytes = first_be == 4'd0 ? 12'd1 : 12'(first_high - first_low) + 12'd1;
    else
      read_bytes = length_bytes[11:0] - 12'(first_low) - 12'(last_clear);
  end

  // byte count of a non-posted request
  always_comb begin
    if (e0_type == 5'b00000)
      insert_bytes = read_bytes;
    else if (e0_type == 5'b01110)
      insert_bytes = {length, 1'b0};
    else if (e0_type[4:1] == 4'b0110)
      insert_bytes = length_bytes[11:0];
    else
      insert_bytes = 12'd4;
  end

  // completion fields
  assign status     = e0.tlp[F_CPL_STAT_LO +: 3];
  assign byte_count = {e0.tlp[F_CPL_BC_HI_LO +: 4], e0.tlp[F_CPL_BC_LO_LO +: 8]};
  assign carried    = length_bytes - 13'(e0.tlp[F_CPL_LA_LO +: 2]);

  always_comb begin
    if (!e0_completion)
      e0_kind = OP_INSERT;
    else if (e0_fmt == 3'b010 && status == 3'b000)
      e0_kind = OP_CONSUME;
    else
      e0_kind = OP_RETIRE;
  end

  // key fold, index and set
  logic [7:0] bus_reversed;

  always_comb begin
    for (int b = 0; b < 8; b++)
      bus_reversed[b] = key_bus[7-b];
  end

  assign fold[11:4] = bus_reversed ^ {key_devfn[3:0], key_devfn[7:4]} ^ {6'b0, key_tag[13:12]};
  assign fold[3:0]  = key_bus[3:0] ^ key_bus[7:4] ^ key_devfn[3:0] ^ key_devfn[7:4];

  assign index = key_tag[11:0] ^ fold;

  // ------------------------------------------------------------------
  // Range compares
  // ------------------------------------------------------------------

  logic                 source_ok;
  logic                 routed;
  logic [PORT_BITS-1:0] egress;
  logic                 overlap;

  svct_route u_route (
    .clk         (clk),
    .load        (e1_advance),
    .bus         (key_bus),
    .port        (e0.port),
    .secondary   (secondary),
    .subordinate (subordinate),
    .upstream    (upstream),
    .source_ok   (source_ok),
    .routed      (routed),
    .egress      (egress),
    .overlap     (overlap)
  );

  // ------------------------------------------------------------------
  // Completion slots
  // ------------------------------------------------------------------

  logic [CPL_SLOTS-1:0] slot_busy;
  logic [CPL_SLOTS-1:0] slot_busy_next;
  logic [SLOT_BITS-1:0] free_slot;
  logic                 slot_allocate;
  logic                 slot_free;

  always_comb begin
    free_slot = '0;
    for (int s = CPL_SLOTS - 1; s >= 0; s--)
      if (!slot_busy[s])
        free_slot = SLOT_BITS'(s);
  end

  // A completion waits in the lane register while every slot is taken.
  assign slot_free     = !(&slot_busy);
  assign e0_advance    = e1_advance && (slot_free || !e0_completion);
  assign slot_allocate = e0_valid && e0_advance && e0_completion;

  always_comb begin
    slot_busy_next = slot_busy & ~slot_release;
    if (slot_allocate)
      slot_busy_next[free_slot] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      slot_busy <= '0;
    else
      slot_busy <= slot_busy_next;
  end

  always_ff @(posedge clk) begin
    if (slot_allocate) begin
      slot_header[free_slot] <= e0.tlp;
      slot_handle[free_slot] <= e0.handle;
    end
  end

  // ------------------------------------------------------------------
  // Decode register
  // ------------------------------------------------------------------

  // A completion that found its credit in the lane register was sent from
  // there and passes the decode register only for its egress.
  logic                     e1_valid;
  header_class_t            e1_class;
  logic                     e1_sent;
  logic [HANDLE_BITS-1:0]   e1_handle;
  op_kind_t                 e1_kind;
  logic [SLOT_BITS-1:0]     e1_slot;
  logic [BANK_BITS-1:0]     e1_bank;
  logic [SET_BITS-1:0]      e1_set;
  logic [RESIDUAL_BITS-1:0] e1_residual;
  logic [BYTES_BITS-1:0]    e1_bytes;
  logic [12:0]              e1_carried;
  logic                     early_go;

  always_ff @(posedge clk) begin
    if (core_reset)
      e1_valid <= 1'b0;
    else if (e1_advance)
      e1_valid <= e0_valid && e0_advance;
  end

  always_ff @(posedge clk) begin
    if (e1_advance) begin
      e1_class    <= e0.class_code;
      e1_sent     <= early_go || offer_sure_open;
      e1_handle   <= e0.handle;
      e1_kind     <= e0_kind;
      e1_slot     <= free_slot;
      e1_bank     <= e0.bank;
      e1_set      <= index[INDEX_BITS-1:BANK_BITS];
      e1_residual <= {key_bus, key_devfn, key_tag[13:12]};
      e1_bytes    <= e0_completion ? byte_count : insert_bytes;
      e1_carried  <= carried;
    end
  end

  always_ff @(posedge clk) begin
    if (e1_valid && e1_class == CLASS_COMPLETION) begin
      slot_egress[e1_slot] <= egress;
      slot_routed[e1_slot] <= routed;
    end
  end

  // ------------------------------------------------------------------
  // Credits
  // ------------------------------------------------------------------

  // A credit is spent at the edge at which the operation register loads,
  // so the issue choice reads the counts straight from flops.
  logic [NUM_BANKS-1:0][INSERT_COUNT_BITS-1:0]   insert_count;
  logic [NUM_BANKS-1:0][COMPLETE_COUNT_BITS-1:0] complete_count;
  logic [NUM_BANKS-1:0]                          insert_free;
  logic [NUM_BANKS-1:0]                          complete_free;
  logic [NUM_BANKS-1:0]                          insert_spend;
  logic [NUM_BANKS-1:0]                          complete_spend;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      insert_free[b]   = insert_count[b] != '0;
      complete_free[b] = complete_count[b] != '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (core_reset) begin
        insert_count[b]   <= INSERT_COUNT_BITS'(LANE_INSERT_CREDITS);
        complete_count[b] <= COMPLETE_COUNT_BITS'(LANE_COMPLETE_CREDITS);
      end else begin
        if (insert_credit[b] && !insert_spend[b])
          insert_count[b] <= insert_count[b] + 1'b1;
        else if (insert_spend[b] && !insert_credit[b])
          insert_count[b] <= insert_count[b] - 1'b1;
        if (complete_credit[b] && !complete_spend[b])
          complete_count[b] <= complete_count[b] + 1'b1;
        else if (complete_spend[b] && !complete_credit[b])
          complete_count[b] <= complete_count[b] - 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Credits lent between lanes
  // ------------------------------------------------------------------

  // A completion that enters the decode register without a credit, or
  // still waits there, is offered to a lane that holds at least two idle
  // credits of its bank. That lane sends it from its own operation
  // register in the next cycle, so the entry and its returning credit are
  // the lender's. Every lane works out from the same flops whether the
  // offer is taken, so no answer returns.
  //
  // An offer is sure from the start when the lender has no completion in
  // its lane or decode register, no other offer to it is pending and no
  // lower lane may borrow. The completion then counts as sent when it
  // enters the decode register, and the lane does not lower ready for it.
  logic [NUM_LANES-1:0]     lender_asked;
  logic [NUM_LANES-1:0]     lender_free;
  logic                     first_borrower;
  logic                     offer_next;
  logic                     offer_sure_open;
  logic                     offer_sure_next;
  logic                     offer_q;
  logic                     offer_sure_q;
  logic [LANE_BITS-1:0]     offer_lender_q;
  logic                     lend_won;
  logic                     lend_sure;
  logic                     lent;
  logic [NUM_LANES-1:0]     lend_request;
  logic [NUM_LANES-1:0]     lend_pick;
  logic                     lend_go;
  store_op_t                lend_chosen;
  logic [BANK_BITS-1:0]     lend_chosen_bank;
  logic                     complete_go;
  logic                     e1_waiting;
  logic                     e0_stuck_after;
  logic                     e1_stuck_after;

  // The spare flags are registered from the next credit counts, so every
  // lend wire between lanes leaves from a flop. A lane lends while it
  // holds two idle credits of the bank, because it may spend one of them
  // itself in the cycle between the flag and the lend.
  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (core_reset)
        lend_spare[b] <= 1'b1;
      else
        lend_spare[b] <= (complete_credit[b] && !complete_spend[b]
                          && complete_count[b] >= COMPLETE_COUNT_BITS'(LEND_KEEP))
                         || (complete_credit[b] == complete_spend[b]
                             && complete_count[b] >= COMPLETE_COUNT_BITS'(LEND_KEEP + 1))
                         || complete_count[b] >= COMPLETE_COUNT_BITS'(LEND_KEEP + 2);
    end
  end

  // lender side, lowest borrowing lane first
  always_comb begin
    for (int p = 0; p < NUM_LANES; p++)
      lend_request[p] = p != LANE && peer_offer[p] && peer_lender[p] == LANE_BITS'(LANE);
  end

  always_comb begin
    lend_pick = '0;
    for (int p = NUM_LANES - 1; p >= 0; p--)
      if (lend_request[p]) begin
        lend_pick    = '0;
        lend_pick[p] = 1'b1;
      end
  end

  always_comb begin
    lend_chosen      = '0;
    lend_chosen_bank = '0;
    for (int p = 0; p < NUM_LANES; p++) begin
      lend_chosen      = lend_chosen | (lend_pick[p] ? peer_op[p] : '0);
      lend_chosen_bank = lend_chosen_bank | (lend_pick[p] ? peer_bank[p] : '0);
    end
  end

  // A completion waiting in the decode register keeps the register.
  assign lend_go   = |lend_request && !complete_go;
  assign lend_busy = complete_go;

  // A completion in the lane register that has a credit goes early, unless
  // a waiting completion or a lend takes the operation register.
  assign lend_may_borrow = (e0_valid && e0_completion && !complete_free[e0.bank]) || e1_waiting;

  // Borrower side, lenders in turn from the next lane up. A completion
  // that stays in the decode register is offered again every other cycle.
  // The offer is formed for both banks that it can be for, and e1_advance
  // picks one last, because it arrives late.
  function automatic logic [LANE_BITS-1:0] next_lender(input logic [NUM_LANES-1:0] candidate);
    logic [LANE_BITS-1:0] lender;
    lender = '0;
    for (int k = NUM_LANES - 1; k >= 1; k--)
      if (candidate[(LANE + k) % NUM_LANES])
        lender = LANE_BITS'((LANE + k) % NUM_LANES);
    return lender;
  endfunction

  logic [NUM_LANES-1:0] open_ok;
  logic [NUM_LANES-1:0] open_sure;
  logic [NUM_LANES-1:0] held_ok;
  logic [NUM_LANES-1:0] held_sure;
  logic [LANE_BITS-1:0] open_lender;
  logic [LANE_BITS-1:0] held_lender;
  logic                 open_offer;
  logic                 held_offer;

  always_comb begin
    first_borrower = 1'b1;
    for (int k = 0; k < LANE; k++)
      if (peer_may_borrow[k])
        first_borrower = 1'b0;
  end

  // Lends asked of each lane are worked out here from the offer flops,
  // so that no lend signal crosses two lanes in one cycle.
  always_comb begin
    for (int m = 0; m < NUM_LANES; m++) begin
      lender_asked[m] = 1'b0;
      for (int p = 0; p < NUM_LANES; p++)
        if (p != m && peer_offer[p] && peer_lender[p] == LANE_BITS'(m))
          lender_asked[m] = 1'b1;
    end
  end

  always_comb begin
    for (int m = 0; m < NUM_LANES; m++) begin
      lender_free[m] = m != LANE && !peer_may_borrow[m] && !lender_asked[m] && first_borrower;
      open_ok[m]     = m != LANE && peer_spare[m][e0.bank];
      held_ok[m]     = m != LANE && peer_spare[m][e1_bank];
    end
  end

  assign open_sure   = open_ok & lender_free;
  assign held_sure   = held_ok & lender_free;
  assign open_lender = |open_sure ? next_lender(open_sure) : next_lender(open_ok);
  assign held_lender = |held_sure ? next_lender(held_sure) : next_lender(held_ok);
  assign open_offer  = e0_stuck_after && |open_ok;
  assign held_offer  = !offer_q && !complete_credit[e1_bank] && |held_ok;

  assign offer_next      = e1_advance ? open_offer : held_offer;
  assign offer_sure_open = open_offer && |open_sure;
  assign offer_sure_next = e1_advance && offer_sure_open;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      offer_q        <= 1'b0;
      offer_sure_q   <= 1'b0;
      offer_lender_q <= '0;
    end else begin
      offer_q        <= offer_next;
      offer_sure_q   <= offer_sure_next;
      offer_lender_q <= e1_advance ? open_lender : held_lender;
    end
  end

  always_comb begin
    lend_won = !peer_busy[offer_lender_q];
    for (int p = 0; p < LANE; p++)
      if (peer_offer[p] && peer_lender[p] == offer_lender_q)
        lend_won = 1'b0;
  end

  // a sure offer has already left the decode register
  assign lend_sure = offer_q && !offer_sure_q && lend_won;

  always_ff @(posedge clk) begin
    if (core_reset)
      lent <= 1'b0;
    else
      lent <= lend_sure;
  end

  assign lend_offer       = offer_q;
  assign lend_lender      = offer_lender_q;
  assign lend_bank        = e1_bank;
  assign lend_op.kind     = e1_kind;
  assign lend_op.lane     = LANE_BITS'(LANE);
  assign lend_op.handle   = e1_handle;
  assign lend_op.slot     = e1_slot;
  assign lend_op.set      = e1_set;
  assign lend_op.residual = e1_residual;
  assign lend_op.bytes    = e1_bytes;
  assign lend_op.carried  = e1_carried;

  // ------------------------------------------------------------------
  // Issue choice
  // ------------------------------------------------------------------

  typedef struct packed {
    logic [HANDLE_BITS-1:0]   handle;
    logic [SET_BITS-1:0]      set;
    logic [RESIDUAL_BITS-1:0] residual;
    logic [BYTES_BITS-1:0]    bytes;
    logic [BANK_BITS-1:0]     bank;
  } aside_t;

  aside_t                   aside [ASIDE_PLACES];
  logic [ASIDE_PLACES-1:0]  aside_valid;
  logic [ASIDE_PAIRS-1:0]   aside_order;
  logic [ASIDE_PLACES-1:0]  aside_ready;
  logic [ASIDE_PLACES-1:0]  aside_pick;
  logic [ASIDE_PLACES-1:0]  aside_place;
  aside_t                   aside_chosen;

  logic                     e1_completion;
  logic                     e1_request;
  logic                     e1_request_class;
  logic                     insert_claim;
  logic                     insert_go;
  logic                     aside_go;
  logic                     aside_write;
  logic                     e1_set_aside;

  always_comb begin
    for (int i = 0; i < ASIDE_PLACES; i++)
      aside_ready[i] = aside_valid[i] && insert_free[aside[i].bank];
  end

  assign aside_pick = earliest(aside_ready, aside_order);

  always_comb begin
    aside_chosen = '0;
    for (int i = 0; i < ASIDE_PLACES; i++)
      if (aside_pick[i])
        aside_chosen = aside_chosen | aside[i];
  end

  // Order of issue: a completion waiting in the decode register, a
  // completion in the lane register, the oldest ready set-aside request,
  // and the request in the decode register. A completion needs no source
  // check, so one whose credit is free goes from the lane register a cycle
  // early. A request that does not go at once is set aside, so only a
  // completion without a credit holds the lane.
  //
  // The source check ends late in the cycle, so a request in the decode
  // register claims the operation register whether it passes or not, and
  // the check only decides whether the operation is valid and the place
  // taken. The register stays empty for that cycle when a request fails.
  assign e1_completion    = e1_valid && e1_class == CLASS_COMPLETION;
  assign e1_waiting       = e1_completion && !e1_sent && !lent;
  assign e1_request_class = e1_valid && e1_class == CLASS_REQUEST;
  assign e1_request       = e1_request_class && source_ok;
  assign e1_advance       = !e1_waiting || complete_free[e1_bank];

  assign complete_go   = e1_waiting && complete_free[e1_bank];
  assign early_go      = e0_valid && e0_completion && e0_advance && complete_free[e0.bank] && !complete_go && !lend_go;
  assign aside_go      = |aside_ready && !complete_go && !early_go && !lend_go;
  assign insert_claim  = e1_request_class && insert_free[e1_bank] && !(|aside_ready) && !complete_go && !early_go
                         && !lend_go;
  assign insert_go     = insert_claim && source_ok;
  assign aside_write   = e1_request_class;
  assign e1_set_aside  = e1_request && !insert_claim;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      insert_spend[b]   = (insert_go && e1_bank == BANK_BITS'(b))
                          || (aside_go && aside_chosen.bank == BANK_BITS'(b));
      complete_spend[b] = (complete_go && e1_bank == BANK_BITS'(b))
                          || (early_go && e0.bank == BANK_BITS'(b))
                          || (lend_go && lend_chosen_bank == BANK_BITS'(b));
    end
  end

  // ------------------------------------------------------------------
  // Set-aside requests
  // ------------------------------------------------------------------

  // The flow control keeps a place free for every request in the lane,
  // so a place left by this cycle's issue is not needed here.
  always_comb begin
    aside_place = '0;
    for (int i = ASIDE_PLACES - 1; i >= 0; i--)
      if (!aside_valid[i])
        aside_place = ASIDE_PLACES'(1) << i;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ASIDE_PLACES; i++) begin
      if (core_reset)
        aside_valid[i] <= 1'b0;
      else if (e1_set_aside && aside_place[i])
        aside_valid[i] <= 1'b1;
      else if (aside_go && aside_pick[i])
        aside_valid[i] <= 1'b0;
    end
  end

  // The first free place is written whenever the decode register holds a
  // request, and taken only when the request is set aside.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ASIDE_PLACES; i++) begin
      if (aside_write && aside_place[i]) begin
        aside[i].handle   <= e1_handle;
        aside[i].set      <= e1_set;
        aside[i].residual <= e1_residual;
        aside[i].bytes    <= e1_bytes;
        aside[i].bank     <= e1_bank;
      end
    end
  end

  // A new request is later than every place already taken.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ASIDE_PLACES; i++) begin
      for (int j = i + 1; j < ASIDE_PLACES; j++) begin
        if (aside_write && aside_place[j])
          aside_order[pair_index(i, j)] <= 1'b1;
        else if (aside_write && aside_place[i])
          aside_order[pair_index(i, j)] <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Operation register
  // ------------------------------------------------------------------

  op_kind_t                 op_kind;
  logic [LANE_BITS-1:0]     op_lane;
  logic [HANDLE_BITS-1:0]   op_handle;
  logic [SLOT_BITS-1:0]     op_slot;
  logic [SET_BITS-1:0]      op_set;
  logic [RESIDUAL_BITS-1:0] op_residual;
  logic [BYTES_BITS-1:0]    op_bytes;
  logic [12:0]              op_carried;

  always_ff @(posedge clk) begin
    if (core_reset)
      op_valid <= 1'b0;
    else
      op_valid <= complete_go || insert_go || early_go || aside_go || lend_go;
  end

  // The fields load in every cycle and count only with op_valid, so the
  // late issue choice meets just a multiplexer in front of each flop.
  always_ff @(posedge clk) begin
    if (lend_go) begin
      op_kind     <= lend_chosen.kind;
      op_lane     <= lend_chosen.lane;
      op_handle   <= lend_chosen.handle;
      op_set      <= lend_chosen.set;
      op_residual <= lend_chosen.residual;
      op_bytes    <= lend_chosen.bytes;
      op_bank     <= lend_chosen_bank;
    end else if (early_go) begin
      op_kind     <= e0_kind;
      op_lane     <= LANE_BITS'(LANE);
      op_handle   <= e0.handle;
      op_set      <= index[INDEX_BITS-1:BANK_BITS];
      op_residual <= {key_bus, key_devfn, key_tag[13:12]};
      op_bytes    <= byte_count;
      op_bank     <= e0.bank;
    end else if (aside_go) begin
      op_kind     <= OP_INSERT;
      op_lane     <= LANE_BITS'(LANE);
      op_handle   <= aside_chosen.handle;
      op_set      <= aside_chosen.set;
      op_residual <= aside_chosen.residual;
      op_bytes    <= aside_chosen.bytes;
      op_bank     <= aside_chosen.bank;
    end else begin
      op_kind     <= e1_kind;
      op_lane     <= LANE_BITS'(LANE);
      op_handle   <= e1_handle;
      op_set      <= e1_set;
      op_residual <= e1_residual;
      op_bytes    <= e1_bytes;
      op_bank     <= e1_bank;
    end
  end

  // slot and carried count matter to completions only
  always_ff @(posedge clk) begin
    if (lend_go) begin
      op_slot    <= lend_chosen.slot;
      op_carried <= lend_chosen.carried;
    end else if (early_go) begin
      op_slot    <= free_slot;
      op_carried <= carried;
    end else begin
      op_slot    <= e1_slot;
      op_carried <= e1_carried;
    end
  end

  assign op.kind     = op_kind;
  assign op.lane     = op_lane;
  assign op.handle   = op_handle;
  assign op.slot     = op_slot;
  assign op.set      = op_set;
  assign op.residual = op_residual;
  assign op.bytes    = op_bytes;
  assign op.carried  = op_carried;

  // ------------------------------------------------------------------
  // Verdicts given by the lane
  // ------------------------------------------------------------------

  assign lane_verdict_valid  = e1_valid && !e1_completion && !e1_request;
  assign lane_verdict_handle = e1_handle;

  always_comb begin
    if (e1_class == CLASS_UNSUPPORTED)
      lane_verdict_cause = CAUSE_UNSUPPORTED;
    else if (!source_ok)
      lane_verdict_cause = CAUSE_SOURCE;
    else
      lane_verdict_cause = CAUSE_NONE;
  end

  // once for each completion, as it leaves the decode register
  assign overlap_event = e1_completion && e1_advance && overlap;

  // ------------------------------------------------------------------
  // Flow control
  // ------------------------------------------------------------------

  // The next states below are formed for either outcome of the advance
  // signals and selected by them last, because those signals also enable
  // some 300 flops and arrive late behind their buffers.
  header_class_t pin_class;
  logic          pin_taken;

  assign pin_class = pin_entry.class_code;
  assign pin_taken = hdr_valid && ready_q;

  // A completion that will find no credit in the next cycle lowers ready.
  // One that stays in the decode register waits for a returning credit.
  // One from the lane register waits when it did not go early and its
  // bank is left without a credit.
  assign e0_stuck_after = e0_valid && e0_completion && slot_free && !complete_credit[e0.bank]
                          && (!complete_free[e0.bank]
                              || (complete_count[e0.bank] == COMPLETE_COUNT_BITS'(1)
                                  && ((complete_go && e1_bank == e0.bank) || (lend_go && lend_chosen_bank == e0.bank))));
  assign e1_stuck_after = e1_advance ? e0_stuck_after && !offer_sure_open : !complete_credit[e1_bank] && !lend_sure;

  // A completion left in the lane register needs a slot at the next edge.
  // One that arrives then is held there if it finds none, and ready falls
  // in time for it. Slots released in this cycle count as free.
  logic [SLOT_BITS:0] slots_left;
  logic       slot_ok_open;
  logic       slot_ok_held;
  logic       slot_ok;

  always_comb begin
    slots_left = '0;
    for (int s = 0; s < CPL_SLOTS; s++)
      slots_left = slots_left + (SLOT_BITS+1)'(!slot_busy[s] || slot_release[s]);
  end

  assign slot_ok_open = slots_left > (SLOT_BITS+1)'(e0_valid && e0_completion) || !(pin_taken && pin_class == CLASS_COMPLETION);
  assign slot_ok_held = slots_left != '0 || !e0_completion;
  assign slot_ok      = e0_open ? slot_ok_open : slot_ok_held;

  // Every request in the lane may yet be set aside, so one more is taken
  // only while a place is left for it. The request in the decode register
  // is counted as set aside whenever its credit is not free or a
  // completion may go first, even if it fails the source check, and places
  // that empty now count a cycle late.
  logic       e1_may_aside;
  logic [2:0] requests_after;
  logic       ready_next;
  logic       np_ready_next;

  assign e1_may_aside   = e1_request_class && !(insert_free[e1_bank] && !(|aside_ready) && !(e0_valid && e0_completion)
                                              && !(|lend_request));
  assign requests_after = 3'(aside_valid[0]) + 3'(aside_valid[1]) + 3'(aside_valid[2]) + 3'(e1_may_aside)
                          + 3'(e0_valid && e0.class_code == CLASS_REQUEST)
                          + 3'(pin_taken && np_ready_q && pin_class == CLASS_REQUEST);

  assign ready_next    = !sweep_busy && verdict_room && !e1_stuck_after && slot_ok;
  assign np_ready_next = ready_next && requests_after < 3'(ASIDE_PLACES);

  // The early reset closes the lane two core edges before the core enters
  // reset, so no header is taken into a pipeline that is being cleared.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready_q    <= 1'b0;
      np_ready_q <= 1'b0;
    end else begin
      ready_q    <= ready_next && !core_reset_early;
      np_ready_q <= np_ready_next && !core_reset_early;
    end
  end

  assign hdr_ready    = ready_q;
  assign hdr_np_ready = np_ready_q;

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

`ifndef SYNTHESIS
  // The state is random until the first reset, so the checks wait for one.
  // A plain always block sets the flag, because the initial block also
  // writes it, and always_ff allows no second writer.
  bit checks_armed;

  initial
    checks_armed = 1'b0;

  always @(posedge clk) begin
    if (core_reset)
      checks_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !core_reset) begin
      assert (!(accept && !e0_open));
      assert (!e0_valid || e0.bank == index[BANK_BITS-1:0]);
      assert (!(e1_set_aside && &aside_valid));
      assert (!(slot_allocate && slot_busy[free_slot]));
      assert (32'(complete_go) + 32'(insert_go) + 32'(early_go) + 32'(aside_go) + 32'(lend_go) <= 1);
      assert (!(lend_go && !complete_free[lend_chosen_bank]));
      assert (!(offer_q && !offer_sure_q && (!e1_waiting || complete_free[e1_bank])));
      assert (!(offer_sure_q && !(e1_completion && e1_sent)));
      assert (!(offer_sure_q && !lend_won));
      for (int b = 0; b < NUM_BANKS; b++) begin
        assert (!(insert_credit[b] && !insert_spend[b]
                  && insert_count[b] == INSERT_COUNT_BITS'(LANE_INSERT_CREDITS)));
        assert (!(complete_credit[b] && !complete_spend[b]
                  && complete_count[b] == COMPLETE_COUNT_BITS'(LANE_COMPLETE_CREDITS)));
      end
    end
  end
`endif

endmodule
