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
  input  logic [NUM_BANKS-1:0]               insert_room,
  input  logic [NUM_BANKS-1:0]               complete_room,
  output logic                               op_valid,
  output store_op_t                          op,
  output logic [BANK_BITS-1:0]               op_bank,

  // verdict unit
  output logic                               lane_verdict_valid,
  output logic [HANDLE_BITS-1:0]             lane_verdict_handle,
  output cause_t                             lane_verdict_cause,
  output logic [1:0]                         in_flight,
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

  // ------------------------------------------------------------------
  // Lane register and skid
  // ------------------------------------------------------------------

  typedef struct packed {
    logic [127:0]           tlp;
    logic [PORT_BITS-1:0]   port;
    logic [HANDLE_BITS-1:0] handle;
    header_class_t          class_code;
  } lane_entry_t;

  logic          ready_q;
  logic          np_ready_q;
  lane_entry_t   pin_entry;
  logic          accept;

  assign pin_entry.tlp        = hdr_tlp;
  assign pin_entry.port       = hdr_port;
  assign pin_entry.handle     = hdr_handle;
  assign pin_entry.class_code = classify(hdr_tlp[7:0]);

  assign accept = hdr_valid && ready_q && (np_ready_q || pin_entry.class_code != CLASS_REQUEST);

  logic          e0_valid;
  lane_entry_t   e0;
  logic          skid_valid;
  lane_entry_t   skid;

  logic          e0_valid_next;
  lane_entry_t   e0_next;
  logic          skid_valid_next;

  logic          e1_valid;
  logic          e1_advance;
  logic          e0_open;

  assign e0_open = !e0_valid || e1_advance;

  // The lane register takes the skid entry first to keep lane order.
  assign e0_next = skid_valid ? skid : pin_entry;

  always_comb begin
    e0_valid_next   = e0_valid;
    skid_valid_next = skid_valid;
    if (e0_open) begin
      e0_valid_next   = skid_valid || accept;
      skid_valid_next = skid_valid && accept;
    end else begin
      skid_valid_next = skid_valid || accept;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      e0_valid   <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      e0_valid   <= e0_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (e0_open)
      e0 <= e0_next;
    if (accept)
      skid <= pin_entry;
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

  // key fold, index, bank and set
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
  logic [3:0]           free_count;

  always_comb begin
    free_slot = '0;
    for (int s = CPL_SLOTS - 1; s >= 0; s--)
      if (!slot_busy[s])
        free_slot = SLOT_BITS'(s);
  end

  assign slot_allocate = e0_valid && e1_advance && e0_completion;

  always_comb begin
    slot_busy_next = slot_busy & ~slot_release;
    if (slot_allocate)
      slot_busy_next[free_slot] = 1'b1;
  end

  // Slots released in this cycle are counted free only in the next, which
  // keeps the result crossbar off the path to the ready flops.
  always_comb begin
    free_count = '0;
    for (int s = 0; s < CPL_SLOTS; s++)
      free_count = free_count + 4'(!slot_busy[s]);
    free_count = free_count - 4'(slot_allocate);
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

  header_class_t          e1_class;
  logic [HANDLE_BITS-1:0] e1_handle;
  op_kind_t               e1_kind;
  logic [SLOT_BITS-1:0]   e1_slot;
  logic [BANK_BITS-1:0]   e1_bank;
  logic [SET_BITS-1:0]    e1_set;
  logic [RESIDUAL_BITS-1:0] e1_residual;
  logic [BYTES_BITS-1:0]  e1_bytes;
  logic [12:0]            e1_carried;

  always_ff @(posedge clk) begin
    if (core_reset)
      e1_valid <= 1'b0;
    else if (e1_advance)
      e1_valid <= e0_valid;
  end

  always_ff @(posedge clk) begin
    if (e1_advance) begin
      e1_class    <= e0.class_code;
      e1_handle   <= e0.handle;
      e1_kind     <= e0_kind;
      e1_slot     <= free_slot;
      e1_bank     <= index[BANK_BITS-1:0];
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
  // Issue and set-aside
  // ------------------------------------------------------------------

  store_op_t            e1_op;
  logic                 e1_completion;
  logic                 e1_request;
  logic                 e1_complete_issue;
  logic                 e1_insert_issue;
  logic                 e1_set_aside;

  logic                 aside_valid;
  logic                 aside_valid_next;
  store_op_t            aside_op;
  logic [BANK_BITS-1:0] aside_bank;
  logic                 aside_issue;

  assign e1_op.kind     = e1_kind;
  assign e1_op.lane     = LANE_BITS'(LANE);
  assign e1_op.handle   = e1_handle;
  assign e1_op.slot     = e1_slot;
  assign e1_op.set      = e1_set;
  assign e1_op.residual = e1_residual;
  assign e1_op.bytes    = e1_bytes;
  assign e1_op.carried  = e1_carried;

  assign e1_completion     = e1_valid && e1_class == CLASS_COMPLETION;
  assign e1_request        = e1_valid && e1_class == CLASS_REQUEST && source_ok;
  assign e1_complete_issue = e1_completion && complete_room[e1_bank];
  assign e1_insert_issue   = e1_request && insert_room[e1_bank];
  assign e1_set_aside      = e1_request && !insert_room[e1_bank];
  assign e1_advance        = !e1_completion || complete_room[e1_bank];

  // A completion in the decode register takes the lane's operation slot
  // before the set-aside request, so completions never wait on requests.
  assign aside_issue = aside_valid && insert_room[aside_bank] && !e1_complete_issue && !e1_insert_issue;

  assign op_valid = e1_complete_issue || e1_insert_issue || aside_issue;
  assign op       = aside_issue ? aside_op : e1_op;
  assign op_bank  = aside_issue ? aside_bank : e1_bank;

  assign aside_valid_next = (aside_valid && !aside_issue) || e1_set_aside;

  always_ff @(posedge clk) begin
    if (core_reset)
      aside_valid <= 1'b0;
    else
      aside_valid <= aside_valid_next;
  end

  always_ff @(posedge clk) begin
    if (e1_set_aside) begin
      aside_op   <= e1_op;
      aside_bank <= e1_bank;
    end
  end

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

  assign overlap_event = e1_complete_issue && overlap;

  // ------------------------------------------------------------------
  // Flow control
  // ------------------------------------------------------------------

  logic e1_valid_next;
  logic request_next;
  logic [1:0] completions_next;
  logic ready_next;
  logic np_ready_next;

  assign e1_valid_next = e1_advance ? e0_valid : e1_valid;

  // The count for the verdict queue assumes a header arrives whenever the
  // lane is ready, which keeps the header pins off the queue's room path.
  logic skid_claim;
  logic e0_claim;

  assign skid_claim = skid_valid || (ready_q && !e0_open);
  assign e0_claim   = e0_open ? skid_valid || ready_q : e0_valid;
  assign in_flight  = 2'(skid_claim) + 2'(e0_claim) + 2'(e1_valid_next);

  header_class_t skid_class_next;
  header_class_t e0_class_next;

  assign skid_class_next = accept ? pin_entry.class_code : skid.class_code;
  assign e0_class_next   = e0_open ? e0_next.class_code : e0.class_code;

  // A held decode register holds a completion, never a request.
  assign request_next = (e1_advance && e0_valid && e0.class_code == CLASS_REQUEST)
                     || (skid_valid_next && skid_class_next == CLASS_REQUEST)
                     || (e0_valid_next && e0_class_next == CLASS_REQUEST);

  assign completions_next = 2'(skid_valid_next && skid_class_next == CLASS_COMPLETION)
                          + 2'(e0_valid_next && e0_class_next == CLASS_COMPLETION);

  // One request at a time is allowed between the pins and the bank queue,
  // because the lane can set only one aside and the bank's room is known
  // only at issue.
  assign ready_next    = !sweep_busy && !skid_valid_next && verdict_room && free_count > 4'(completions_next);
  assign np_ready_next = ready_next && !aside_valid_next && !request_next;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready_q    <= 1'b0;
      np_ready_q <= 1'b0;
    end else begin
      ready_q    <= ready_next;
      np_ready_q <= np_ready_next;
    end
  end

  assign hdr_ready    = ready_q;
  assign hdr_np_ready = np_ready_q;

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(accept && skid_valid && !e0_open));
      assert (!(e1_set_aside && aside_valid));
      assert (!(slot_allocate && slot_busy[free_slot]));
    end
  end

endmodule
