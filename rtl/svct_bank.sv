// ----------------------------------------------------------------------
// svct_bank.sv : one tag bank with its queues and pipeline
// ----------------------------------------------------------------------

module svct_bank
  import svct_pkg::*;
(
  input  logic                     clk,
  input  logic                     core_reset,

  // operations from the request crossbar
  input  store_op_t                lane_op [NUM_LANES],
  input  logic [NUM_LANES-1:0]     insert_valid,
  input  logic [NUM_LANES-1:0]     complete_valid,
  output logic                     insert_space,
  output logic                     complete_space,

  // purge, held by the request crossbar until its write-back
  input  logic                     purge_request,
  input  logic [SET_BITS-1:0]      purge_set,
  input  logic [RESIDUAL_BITS-1:0] purge_residual,
  output logic                     purge_done,
  output logic                     purge_found,

  // result FIFO head
  output logic                     result_valid,
  output store_result_t            result,
  input  logic                     result_pop,

  // shared by all banks
  input  logic [15:0]              now,
  input  logic [15:0]              wait_limit,
  input  logic                     sweep_busy,
  input  logic [SET_BITS-1:0]      sweep_address,

  // events
  output logic                     wait_event,
  output logic [1:0]               parity_events
);

  // ------------------------------------------------------------------
  // Sizes and local types
  // ------------------------------------------------------------------

  localparam int WAITERS         = 4;
  localparam int WAITER_BITS     = 2;
  localparam int WAITER_PAIRS    = WAITERS * (WAITERS - 1) / 2;
  localparam int COMPLETE_DEPTH  = 2 * NUM_LANES;
  localparam int COMPLETE_BITS   = 3;
  localparam int COMPLETE_PAIRS  = COMPLETE_DEPTH * (COMPLETE_DEPTH - 1) / 2;
  localparam int TIME_BITS       = 16;

  // Pipeline sources: 0000 none, 0001 the purge, 01ll the request of
  // lane ll, 1eee completion entry eee. An operation stays in its queue
  // entry until its write-back, and the stages hold only its source.
  localparam logic [3:0] SOURCE_NONE  = 4'b0000;
  localparam logic [3:0] SOURCE_PURGE = 4'b0001;

  typedef struct packed {
    logic [HANDLE_BITS-1:0]   handle;
    logic [SET_BITS-1:0]      set;
    logic [RESIDUAL_BITS-1:0] residual;
    logic [BYTES_BITS-1:0]    bytes;
  } request_t;

  // A completion carries 1 to 4,096 bytes, so 4,096 is kept as 0.
  typedef struct packed {
    logic                     consume;
    logic [SLOT_BITS-1:0]     slot;
    logic [SET_BITS-1:0]      set;
    logic [RESIDUAL_BITS-1:0] residual;
    logic [BYTES_BITS-1:0]    bytes;
    logic [BYTES_BITS-1:0]    carried;
  } complete_t;

  typedef struct packed {
    logic [SET_BITS-1:0]      set;
    logic [RESIDUAL_BITS-1:0] residual;
    logic [BYTES_BITS-1:0]    bytes;
    logic [LANE_BITS-1:0]     lane;
    logic [HANDLE_BITS-1:0]   handle;
    logic [TIME_BITS-1:0]     arrival;
  } waiter_t;

  typedef struct packed {
    logic [HANDLE_BITS-1:0]   handle;
    logic [SLOT_BITS-1:0]     slot;
    logic [SET_BITS-1:0]      set;
    logic [RESIDUAL_BITS-1:0] residual;
    logic [BYTES_BITS-1:0]    bytes;
    logic [BYTES_BITS-1:0]    carried;
    logic                     consume;
  } operation_t;

  // An operation's own result. A request keeps its queue entry until the
  // result leaves, so the handle is read from there.
  typedef struct packed {
    logic                     completion;
    logic [LANE_BITS-1:0]     lane;
    logic [SLOT_BITS-1:0]     slot;
    cause_t                   cause;
  } primary_t;

  // A waiter keeps its entry until the result of its leaving is taken.
  typedef struct packed {
    logic [WAITER_BITS-1:0]   index;
    logic                     timeout;
  } leave_t;

  function automatic entry_t make_entry(
    input logic [RESIDUAL_BITS-1:0] residual,
    input logic [BYTES_BITS-1:0]    remaining
  );
    entry_t entry;
    entry.valid     = 1'b1;
    entry.residual  = residual;
    entry.remaining = remaining;
    entry.parity    = ^{1'b1, residual, remaining};
    return entry;
  endfunction

  // Arrival order is kept as one bit per pair of entries, set when the
  // lower-numbered entry of the pair came first.
  function automatic int pair_index(input int first, input int second, input int size);
    return first * size - first * (first + 1) / 2 + second - first - 1;
  endfunction

  function automatic logic [WAITERS-1:0] earliest_waiter(
    input logic [WAITERS-1:0]      candidate,
    input logic [WAITER_PAIRS-1:0] order
  );
    logic [WAITERS-1:0] pick;
    for (int i = 0; i < WAITERS; i++) begin
      pick[i] = candidate[i];
      for (int j = 0; j < WAITERS; j++) begin
        if (j < i && candidate[j] && order[pair_index(j, i, WAITERS)]) begin
          pick[i] = 1'b0;
        end
        if (j > i && candidate[j] && !order[pair_index(i, j, WAITERS)]) begin
          pick[i] = 1'b0;
        end
      end
    end
    return pick;
  endfunction

  function automatic logic [COMPLETE_DEPTH-1:0] earliest_complete(
    input logic [COMPLETE_DEPTH-1:0] candidate,
    input logic [COMPLETE_PAIRS-1:0] order
  );
    logic [COMPLETE_DEPTH-1:0] pick;
    for (int i = 0; i < COMPLETE_DEPTH; i++) begin
      pick[i] = candidate[i];
      for (int j = 0; j < COMPLETE_DEPTH; j++) begin
        if (j < i && candidate[j] && order[pair_index(j, i, COMPLETE_DEPTH)]) begin
          pick[i] = 1'b0;
        end
        if (j > i && candidate[j] && !order[pair_index(i, j, COMPLETE_DEPTH)]) begin
          pick[i] = 1'b0;
        end
      end
    end
    return pick;
  endfunction

  function automatic logic [3:0] count_ones(input logic [COMPLETE_DEPTH-1:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < COMPLETE_DEPTH; i++) begin
      total = total + 4'(bits[i]);
    end
    return total;
  endfunction

  // ------------------------------------------------------------------
  // Declarations
  // ------------------------------------------------------------------

  // request queue, one entry per lane
  request_t                      request_entry [NUM_LANES];
  logic [NUM_LANES-1:0]          request_held;
  logic [NUM_LANES-1:0]          request_done;
  logic [NUM_LANES-1:0]          request_joined;
  logic [NUM_LANES-1:0]          request_answered;
  logic [NUM_LANES-1:0]          request_taken;
  logic [NUM_LANES-1:0]          request_candidate;
  logic [LANE_BITS-1:0]          request_index;

  // completion queue, entries 2l and 2l+1 belonging to lane l
  complete_t                     complete_entry [COMPLETE_DEPTH];
  logic [COMPLETE_DEPTH-1:0]     complete_held;
  logic [COMPLETE_DEPTH-1:0]     complete_write;
  logic [COMPLETE_DEPTH-1:0]     complete_release;
  logic [COMPLETE_DEPTH-1:0]     complete_after;
  logic [COMPLETE_PAIRS-1:0]     complete_order;
  logic [COMPLETE_DEPTH-1:0]     complete_candidate;
  logic [COMPLETE_DEPTH-1:0]     complete_pick;
  logic [COMPLETE_DEPTH-1:0]     complete_left;
  logic [COMPLETE_BITS-1:0]      complete_index;
  logic [3:0]                    complete_ahead;
  logic [NUM_LANES-1:0]          lane_room;

  // issue
  logic                          purge_ready;
  logic                          request_ready;
  logic                          complete_ready;
  logic                          take_purge;
  logic                          take_complete;
  logic                          take_request;
  logic [WAITERS-1:0]            waiter_free;
  logic                          wait_room;
  logic [1:0]                    primary_count;
  logic [1:0]                    leave_count;
  logic                          primary_room;
  logic                          leave_room;
  logic                          issue_room;
  logic                          issue;
  logic [3:0]                    issue_source;
  logic [3:0]                    fetch_source;
  operation_t                    fetch_op;

  // read stage
  logic [3:0]                    read_source;
  logic                          read_valid;
  logic [SET_BITS-1:0]           read_set;
  logic [RESIDUAL_BITS-1:0]      read_residual;
  logic                          read_forward;
  logic [63:0]                   sram_read_data;
  entry_t                        sram_entry [2];
  logic [1:0]                    hit_next;

  // merge stage
  logic [3:0]                    merge_source;
  logic                          merge_valid;
  logic [63:0]                   merge_word;
  logic [1:0]                    merge_hit;
  logic                          merge_forward;
  entry_t                        way_entry [2];
  logic [1:0]                    parity_bad;
  logic [1:0]                    way_valid;
  logic [1:0]                    way_hit;
  logic                          hit_any;
  logic                          hit_way;
  logic                          count_match;
  logic                          is_insert;
  logic                          is_complete;
  logic                          is_retire;
  logic                          is_consume;
  logic                          is_purge;
  logic [BYTES_BITS:0]           expected_bytes;
  logic [BYTES_BITS:0]           carried_bytes;
  logic [BYTES_BITS+1:0]         consume_difference;
  logic                          consume_full;
  logic                          duplicate;
  logic                          place;
  logic                          place_way;
  logic                          joining;
  logic                          free_hit;
  logic                          shrink;
  logic [1:0]                    after_valid;
  logic [1:0]                    freed;
  logic                          releasing;
  logic                          release_way;
  logic [1:0]                    way_write_own;
  logic [1:0]                    way_write_released;
  logic [1:0]                    way_keep;
  entry_t                        own_entry;
  entry_t                        released_entry;
  entry_t                        merged_entry [2];
  logic [63:0]                   merged_word;

  // wait buffer
  waiter_t                       waiter [WAITERS];
  logic [WAITERS-1:0]            waiter_valid;
  logic [WAITERS-1:0]            waiter_leaving;
  logic [WAITER_PAIRS-1:0]       waiter_order;
  logic                          waiter_expired;
  logic                          oldest_expired;
  logic [WAITERS-1:0]            waiter_same_set;
  logic [WAITERS-1:0]            waiter_match;
  logic [WAITERS-1:0]            claimable;
  logic [WAITERS-1:0]            claim;
  logic [WAITERS-1:0]            oldest;
  logic [WAITERS-1:0]            join_slot;
  logic [WAITERS-1:0]            leave;
  waiter_t                       released;
  logic [TIME_BITS-1:0]          oldest_arrival;
  logic [TIME_BITS-1:0]          oldest_age;
  logic                          timeout_go;

  // result FIFO
  primary_t                      primary_queue [2];
  logic [1:0]                    primary_held;
  logic                          primary_read;
  logic                          primary_write;
  logic                          primary_push;
  logic                          primary_pop;
  primary_t                      primary_result;
  primary_t                      primary_head;
  leave_t                        leave_queue [2];
  logic [1:0]                    leave_held;
  logic                          leave_read;
  logic                          leave_write;
  logic                          leave_push;
  logic                          leave_pop;
  leave_t                        leave_result;
  leave_t                        leave_head;
  logic [WAITER_BITS-1:0]        leave_index;

  // memory port
  logic                          sram_enable;
  logic                          sram_write;
  logic [SET_BITS-1:0]           sram_address;

  // ------------------------------------------------------------------
  // Request queue
  // ------------------------------------------------------------------

  // Entries are written straight from the lane buses, because the lane
  // registers are far away and leave little of the cycle.
  always_ff @(posedge clk) begin
    for (int l = 0; l < NUM_LANES; l++) begin
      if (insert_valid[l]) begin
        request_entry[l].handle   <= lane_op[l].handle;
        request_entry[l].set      <= lane_op[l].set;
        request_entry[l].residual <= lane_op[l].residual;
        request_entry[l].bytes    <= lane_op[l].bytes;
      end
    end
  end

  // A request that joins the wait buffer leaves its entry at once. Any
  // other keeps it until its result is taken.
  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      request_joined[l]   = joining && merge_source[1:0] == LANE_BITS'(l);
      request_answered[l] = primary_push && is_insert && merge_source[1:0] == LANE_BITS'(l);
      request_taken[l]    = primary_pop && !primary_head.completion && primary_head.lane == LANE_BITS'(l);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      request_held <= '0;
      request_done <= '0;
    end else begin
      request_held <= (request_held & ~request_joined & ~request_taken) | insert_valid;
      request_done <= (request_done & ~request_taken) | request_answered;
    end
  end

  // The queue takes operations only when it is empty, so lane order is
  // arrival order. An entry left by a join counts as free a cycle later,
  // which keeps the merge out of this path.
  assign insert_space = !(|(request_held & ~request_taken)) && !(|insert_valid);

  // ------------------------------------------------------------------
  // Completion queue
  // ------------------------------------------------------------------

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      complete_write[2*l]   = complete_valid[l] && !complete_held[2*l];
      complete_write[2*l+1] = complete_valid[l] && complete_held[2*l];
    end
    for (int e = 0; e < COMPLETE_DEPTH; e++) begin
      complete_release[e] = merge_source == {1'b1, COMPLETE_BITS'(e)};
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < COMPLETE_DEPTH; e++) begin
      if (complete_write[e]) begin
        complete_entry[e].consume  <= lane_op[e/2].kind == OP_CONSUME;
        complete_entry[e].slot     <= lane_op[e/2].slot;
        complete_entry[e].set      <= lane_op[e/2].set;
        complete_entry[e].residual <= lane_op[e/2].residual;
        complete_entry[e].bytes    <= lane_op[e/2].bytes;
        complete_entry[e].carried  <= lane_op[e/2].carried[BYTES_BITS-1:0];
      end
    end
  end

  // arrival order, lower lanes first within a cycle
  always_ff @(posedge clk) begin
    for (int i = 0; i < COMPLETE_DEPTH; i++) begin
      for (int j = i + 1; j < COMPLETE_DEPTH; j++) begin
        if (complete_write[j]) begin
          complete_order[pair_index(i, j, COMPLETE_DEPTH)] <= 1'b1;
        end else if (complete_write[i]) begin
          complete_order[pair_index(i, j, COMPLETE_DEPTH)] <= 1'b0;
        end
      end
    end
  end

  assign complete_after = (complete_held & ~complete_release) | complete_write;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      complete_held <= '0;
    end else begin
      complete_held <= complete_after;
    end
  end

  // every lane keeps at least one free entry
  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      lane_room[l] = !(complete_after[2*l] && complete_after[2*l+1]);
    end
  end

  assign complete_space = &lane_room;

  // ------------------------------------------------------------------
  // Issue
  // ------------------------------------------------------------------

  assign read_valid  = read_source != SOURCE_NONE;
  assign merge_valid = merge_source != SOURCE_NONE;

  // operations in flight are still held in their queues
  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      request_candidate[l] = request_held[l] && !request_done[l]
                             && read_source != {2'b01, LANE_BITS'(l)}
                             && merge_source != {2'b01, LANE_BITS'(l)};
    end
    for (int e = 0; e < COMPLETE_DEPTH; e++) begin
      complete_candidate[e] = complete_held[e] && read_source != {1'b1, COMPLETE_BITS'(e)}
                              && !complete_release[e];
    end
  end

  always_comb begin
    request_index = '0;
    for (int l = NUM_LANES - 1; l >= 0; l--) begin
      if (request_candidate[l]) begin
        request_index = LANE_BITS'(l);
      end
    end
  end

  assign complete_pick = earliest_complete(complete_candidate, complete_order);

  always_comb begin
    complete_index = '0;
    for (int e = 0; e < COMPLETE_DEPTH; e++) begin
      complete_index = complete_index | (complete_pick[e] ? COMPLETE_BITS'(e) : '0);
    end
  end

  // An insert may join the wait buffer, so it needs a free waiter of its
  // own and one for an insert in the read stage.
  assign waiter_free = ~(waiter_valid | waiter_leaving);
  assign wait_room   = read_source[3:2] == 2'b01 ? |(waiter_free & (waiter_free - 1'b1))
                                                 : |waiter_free;

  assign purge_ready    = purge_request && read_source != SOURCE_PURGE;
  assign request_ready  = |request_candidate && wait_room;
  assign complete_ready = |complete_candidate;

  // A purge is rare and goes first. A completion waits for the requests
  // that arrived before it, unless they cannot issue.
  assign take_purge    = purge_ready;
  assign take_complete = !purge_ready && complete_ready && (complete_ahead != '0 || !request_ready);
  assign take_request  = !purge_ready && !take_complete && request_ready;

  // Every operation in flight may push one result of its own and release
  // one waiter. A timeout takes a cycle with no write-back.
  assign primary_count = 2'(primary_held[0]) + 2'(primary_held[1]);
  assign leave_count   = 2'(leave_held[0]) + 2'(leave_held[1]);
  assign primary_room  = primary_count + 2'(read_valid) < 2'd2;
  assign leave_room    = leave_count + 2'(read_valid) < 2'd2;
  assign timeout_go    = !merge_valid && oldest_expired && leave_room;
  assign issue_room    = primary_room && leave_room && !timeout_go;

  // the write-back of the merge stage owns the port
  assign issue = !sweep_busy && !merge_valid && issue_room && (take_purge || take_complete || take_request);

  always_comb begin
    if (take_purge) begin
      issue_source = SOURCE_PURGE;
    end else if (take_complete) begin
      issue_source = {1'b1, complete_index};
    end else begin
      issue_source = {2'b01, request_index};
    end
  end

  // Completions still queued ahead of the request batch. One that arrives
  // in the same cycle as the batch counts as later, which keeps the lane
  // buses out of the count.
  assign complete_left = complete_candidate & ~(issue && take_complete ? complete_pick : '0);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      complete_ahead <= '0;
    end else if (|insert_valid) begin
      complete_ahead <= count_ones(complete_left);
    end else if (issue && take_complete && complete_ahead != '0) begin
      complete_ahead <= complete_ahead - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_source  <= SOURCE_NONE;
      merge_source <= SOURCE_NONE;
    end else begin
      read_source  <= issue ? issue_source : SOURCE_NONE;
      merge_source <= read_source;
    end
  end

  // ------------------------------------------------------------------
  // Operation fields
  // ------------------------------------------------------------------

  // No operation issues while the merge stage holds one, so a single
  // multiplexer serves the write-back and, in the other cycles, the
  // operation being issued.
  assign fetch_source = merge_valid ? merge_source : issue_source;

  always_comb begin
    fetch_op = '0;
    if (fetch_source[3]) begin
      fetch_op.slot     = complete_entry[fetch_source[2:0]].slot;
      fetch_op.set      = complete_entry[fetch_source[2:0]].set;
      fetch_op.residual = complete_entry[fetch_source[2:0]].residual;
      fetch_op.bytes    = complete_entry[fetch_source[2:0]].bytes;
      fetch_op.carried  = complete_entry[fetch_source[2:0]].carried;
      fetch_op.consume  = complete_entry[fetch_source[2:0]].consume;
    end else if (fetch_source[2]) begin
      fetch_op.handle   = request_entry[fetch_source[1:0]].handle;
      fetch_op.set      = request_entry[fetch_source[1:0]].set;
      fetch_op.residual = request_entry[fetch_source[1:0]].residual;
      fetch_op.bytes    = request_entry[fetch_source[1:0]].bytes;
    end else begin
      fetch_op.set      = purge_set;
      fetch_op.residual = purge_residual;
    end
  end

  // ------------------------------------------------------------------
  // Read stage: two-way compare and same-set forward
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    read_set      <= fetch_op.set;
    read_residual <= fetch_op.residual;
  end

  // The operation ahead writes this set at the end of the cycle, so its
  // merged word takes the place of the stale SRAM word.
  assign read_forward = merge_valid && read_set == fetch_op.set;

  assign sram_entry[0] = sram_read_data[31:0];
  assign sram_entry[1] = sram_read_data[63:32];

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      if (read_forward) begin
        hit_next[w] = merged_entry[w].valid && merged_entry[w].residual == read_residual;
      end else begin
        hit_next[w] = sram_entry[w].valid && sram_entry[w].residual == read_residual;
      end
    end
  end

  always_ff @(posedge clk) begin
    merge_word    <= read_forward ? merged_word : sram_read_data;
    merge_hit     <= hit_next;
    merge_forward <= read_forward;
  end

  // ------------------------------------------------------------------
  // Merge stage: decide, write back, push results
  // ------------------------------------------------------------------

  assign is_insert   = merge_source[3:2] == 2'b01;
  assign is_complete = merge_source[3];
  assign is_purge    = merge_source == SOURCE_PURGE;
  assign is_consume  = is_complete && fetch_op.consume;
  assign is_retire   = is_complete && !fetch_op.consume;

  assign way_entry[0] = merge_word[31:0];
  assign way_entry[1] = merge_word[63:32];

  // A way with bad parity counts as free. A forwarded word was built by
  // the merge ahead and is not checked again.
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      parity_bad[w] = !merge_forward && way_entry[w].valid && ^way_entry[w];
      way_valid[w]  = merge_valid && way_entry[w].valid && !parity_bad[w];
      way_hit[w]    = merge_hit[w] && !parity_bad[w];
    end
  end

  assign hit_any     = |way_hit;
  assign hit_way     = !way_hit[0];
  assign count_match = way_entry[hit_way].remaining == fetch_op.bytes;

  // consume arithmetic, 0 standing for 4,096 in both counts
  assign expected_bytes     = {fetch_op.bytes == '0, fetch_op.bytes};
  assign carried_bytes      = {fetch_op.carried == '0, fetch_op.carried};
  assign consume_difference = {1'b0, expected_bytes} - {1'b0, carried_bytes};
  assign consume_full       = consume_difference[BYTES_BITS+1] || consume_difference[BYTES_BITS:0] == '0;

  // waiters of this set, as the write-back ahead left them
  always_comb begin
    for (int i = 0; i < WAITERS; i++) begin
      waiter_same_set[i] = waiter_valid[i] && waiter[i].set == fetch_op.set;
      waiter_match[i]    = waiter_same_set[i] && waiter[i].residual == fetch_op.residual;
      claimable[i]       = waiter_same_set[i] && !(oldest[i] && oldest_expired);
    end
  end

  assign claim = earliest_waiter(claimable, waiter_order);

  assign duplicate = is_insert && (hit_any || |waiter_match);
  assign place     = is_insert && !duplicate && !(&way_valid);
  assign place_way = way_valid[0];
  assign joining   = is_insert && !duplicate && &way_valid;

  assign free_hit = hit_any && (is_retire || is_purge || (is_consume && count_match && consume_full));
  assign shrink   = hit_any && is_consume && count_match && !consume_full;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      after_valid[w] = (way_valid[w] && !(free_hit && hit_way == 1'(w))) || (place && place_way == 1'(w));
      freed[w]       = merge_valid && way_entry[w].valid && !after_valid[w];
    end
  end

  // at most one waiter per operation, into the lower freed way
  assign releasing   = |freed && |claimable;
  assign release_way = !freed[0];

  always_comb begin
    released = '0;
    for (int i = 0; i < WAITERS; i++) begin
      released = released | (claim[i] ? waiter[i] : '0);
    end
  end

  // new entries
  assign own_entry      = make_entry(fetch_op.residual, place ? fetch_op.bytes : consume_difference[BYTES_BITS-1:0]);
  assign released_entry = make_entry(released.residual, released.bytes);

  // the sources of each way are exclusive, and a freed way is written as zero
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      way_write_own[w]      = (place && place_way == 1'(w)) || (shrink && hit_way == 1'(w));
      way_write_released[w] = releasing && release_way == 1'(w);
      way_keep[w]           = after_valid[w] && !way_write_own[w];
      if (way_write_own[w]) begin
        merged_entry[w] = own_entry;
      end else if (way_write_released[w]) begin
        merged_entry[w] = released_entry;
      end else if (way_keep[w]) begin
        merged_entry[w] = way_entry[w];
      end else begin
        merged_entry[w] = '0;
      end
    end
  end

  assign merged_word = {merged_entry[1], merged_entry[0]};

  // own result
  assign primary_push = merge_valid && !is_purge && !joining;

  always_comb begin
    primary_result.completion = is_complete;
    primary_result.lane       = is_complete ? merge_source[2:1] : merge_source[1:0];
    primary_result.slot       = fetch_op.slot;
    if (is_insert) begin
      primary_result.cause = duplicate ? CAUSE_DUPLICATE : CAUSE_NONE;
    end else if (hit_any) begin
      primary_result.cause = (is_consume && !count_match) ? CAUSE_UNEXPECTED : CAUSE_NONE;
    end else begin
      primary_result.cause = |parity_bad ? CAUSE_PARITY : CAUSE_UNEXPECTED;
    end
  end

  // events
  assign purge_done    = is_purge;
  assign purge_found   = is_purge && hit_any;
  assign wait_event    = joining;
  assign parity_events = merge_valid ? {&parity_bad, ^parity_bad} : '0;

  // ------------------------------------------------------------------
  // Wait buffer
  // ------------------------------------------------------------------

  // lowest free waiter
  always_comb begin
    join_slot = '0;
    for (int i = WAITERS - 1; i >= 0; i--) begin
      if (waiter_free[i]) begin
        join_slot    = '0;
        join_slot[i] = 1'b1;
      end
    end
  end

  // Every insert writes the free waiter, and only a join marks it valid,
  // which keeps the late join decision off the write enables.
  always_ff @(posedge clk) begin
    for (int i = 0; i < WAITERS; i++) begin
      if (is_insert && join_slot[i]) begin
        waiter[i].set      <= fetch_op.set;
        waiter[i].residual <= fetch_op.residual;
        waiter[i].bytes    <= fetch_op.bytes;
        waiter[i].lane     <= merge_source[1:0];
        waiter[i].handle   <= fetch_op.handle;
        waiter[i].arrival  <= now;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WAITERS; i++) begin
      for (int j = i + 1; j < WAITERS; j++) begin
        if (is_insert && join_slot[j]) begin
          waiter_order[pair_index(i, j, WAITERS)] <= 1'b1;
        end else if (is_insert && join_slot[i]) begin
          waiter_order[pair_index(i, j, WAITERS)] <= 1'b0;
        end
      end
    end
  end

  // a release in a write-back, or a timeout of the oldest waiter
  assign leave = releasing ? claim : timeout_go ? oldest : '0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      waiter_valid   <= '0;
      waiter_leaving <= '0;
    end else begin
      waiter_valid   <= (waiter_valid & ~leave) | (joining ? join_slot : '0);
      waiter_leaving <= (waiter_leaving & ~(leave_pop ? WAITERS'(1) << leave_index : '0)) | leave;
    end
  end

  // Only the oldest waiter can time out, since all share one limit. Its age
  // is judged in the cycle, because a waiter that has just become the
  // oldest must not be claimed past its limit. A register holds the
  // verdict, so that a timeout held back for long cannot see the age wrap.
  assign oldest = earliest_waiter(waiter_valid, waiter_order);

  always_comb begin
    oldest_arrival = '0;
    for (int i = 0; i < WAITERS; i++) begin
      oldest_arrival = oldest_arrival | (oldest[i] ? waiter[i].arrival : '0);
    end
  end

  assign oldest_age     = now - oldest_arrival;
  assign oldest_expired = |waiter_valid && (waiter_expired || oldest_age >= wait_limit);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      waiter_expired <= 1'b0;
    end else begin
      waiter_expired <= oldest_expired && !(|(leave & oldest));
    end
  end

  // ------------------------------------------------------------------
  // Result FIFO
  // ------------------------------------------------------------------

  // The FIFO is two pairs of entries, one for the operations' own results
  // and one for waiters that leave, so that each entry has one source. A
  // lane takes its verdicts in any order.
  assign leave_push           = releasing || timeout_go;
  assign leave_result.timeout = timeout_go;

  always_comb begin
    leave_result.index = '0;
    for (int i = 0; i < WAITERS; i++) begin
      leave_result.index = leave_result.index | (leave[i] ? WAITER_BITS'(i) : '0);
    end
  end

  assign primary_write = primary_read ^ primary_held[primary_read];
  assign leave_write   = leave_read ^ leave_held[leave_read];

  // The next free entry of each pair is written in every cycle, and the
  // late push decisions only mark it held.
  always_ff @(posedge clk) begin
    if (!(&primary_held)) begin
      primary_queue[primary_write] <= primary_result;
    end
    if (!(&leave_held)) begin
      leave_queue[leave_write] <= leave_result;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      primary_held <= '0;
      primary_read <= 1'b0;
      leave_held   <= '0;
      leave_read   <= 1'b0;
    end else begin
      primary_held <= (primary_held & ~(primary_pop ? 2'(1) << primary_read : 2'(0)))
                    | (primary_push ? 2'(1) << primary_write : 2'(0));
      primary_read <= primary_read ^ primary_pop;
      leave_held   <= (leave_held & ~(leave_pop ? 2'(1) << leave_read : 2'(0)))
                    | (leave_push ? 2'(1) << leave_write : 2'(0));
      leave_read   <= leave_read ^ leave_pop;
    end
  end

  // own results first
  assign primary_head = primary_queue[primary_read];
  assign leave_head   = leave_queue[leave_read];
  assign leave_index  = leave_head.index;
  assign result_valid = |primary_held || |leave_held;
  assign primary_pop  = result_pop && |primary_held;
  assign leave_pop    = result_pop && !(|primary_held);

  // A completion result carries its slot, also in the low handle bits.
  always_comb begin
    if (|primary_held) begin
      result.lane       = primary_head.lane;
      result.handle     = primary_head.completion ? HANDLE_BITS'(primary_head.slot)
                                                  : request_entry[primary_head.lane].handle;
      result.completion = primary_head.completion;
      result.cause      = primary_head.cause;
    end else begin
      result.lane       = waiter[leave_index].lane;
      result.handle     = waiter[leave_index].handle;
      result.completion = 1'b0;
      result.cause      = leave_head.timeout ? CAUSE_TIMEOUT : CAUSE_NONE;
    end
    result.slot = result.handle[SLOT_BITS-1:0];
  end

  // ------------------------------------------------------------------
  // Memory port
  // ------------------------------------------------------------------

  // A merge with no operation writes zeros, which is the sweep's word.
  assign sram_enable  = sweep_busy || merge_valid || issue;
  assign sram_write   = sweep_busy || merge_valid;
  assign sram_address = sweep_busy ? sweep_address : fetch_op.set;

  svct_sram_256x64 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (merged_word),
    .read_data  (sram_read_data)
  );

endmodule
