// ----------------------------------------------------------------------
// svct_bank.sv : one tag bank with its queues and pipeline
// ----------------------------------------------------------------------

module svct_bank
  import svct_pkg::*;
(
  input  logic                     clk,
  input  logic                     core_reset,

  // operations from the request crossbar repeater
  input  store_op_t                lane_op [NUM_LANES],
  input  logic [BYTES_BITS-1:0]    lane_remaining [NUM_LANES],
  input  logic [NUM_LANES-1:0]     lane_full,
  input  logic [NUM_LANES-1:0]     insert_valid,
  input  logic [NUM_LANES-1:0]     complete_valid,
  output logic [NUM_LANES-1:0]     insert_credit,
  output logic [NUM_LANES-1:0]     complete_credit,

  // purge, held by the request crossbar until its decision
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
  input  logic [15:0]              wait_limit,
  input  logic                     sweep_busy,
  input  logic [SET_BITS-1:0]      sweep_address,

  // events
  output logic                     wait_event,
  output logic [LANE_BITS-1:0]     wait_lane,
  output logic [1:0]               parity_events
);

  // ------------------------------------------------------------------
  // Sizes and local types
  // ------------------------------------------------------------------

  // Each lane owns LANE_INSERT_CREDITS and LANE_COMPLETE_CREDITS entries
  // of this bank's queues (svct_pkg).
  localparam int REQUEST_DEPTH  = NUM_LANES * LANE_INSERT_CREDITS;
  localparam int REQUEST_BITS   = $clog2(REQUEST_DEPTH);
  localparam int REQUEST_PAIRS  = REQUEST_DEPTH * (REQUEST_DEPTH - 1) / 2;
  localparam int COMPLETE_DEPTH = NUM_LANES * LANE_COMPLETE_CREDITS;
  localparam int COMPLETE_PAIRS = COMPLETE_DEPTH * (COMPLETE_DEPTH - 1) / 2;
  localparam int AHEAD_BITS     = $clog2(COMPLETE_DEPTH + 1);
  localparam int WAITERS        = 4;
  localparam int WAITER_BITS    = 2;
  localparam int WAITER_PAIRS   = WAITERS * (WAITERS - 1) / 2;
  localparam int TIME_BITS      = 16;
  localparam int IN_FLIGHT      = 3;
  localparam int RESULT_DEPTH   = IN_FLIGHT;
  localparam int COUNT_BITS     = $clog2(RESULT_DEPTH + IN_FLIGHT);
  localparam int TAG_BITS       = SLOT_BITS > REQUEST_BITS ? SLOT_BITS : REQUEST_BITS;

  typedef struct packed {
    logic [HANDLE_BITS-1:0]   handle;
    logic [SET_BITS-1:0]      set;
    logic [RESIDUAL_BITS-1:0] residual;
    logic [BYTES_BITS-1:0]    bytes;
  } request_t;

  // A consume keeps its Byte Count, the count that would remain after it
  // and whether it frees the entry, worked out by the request crossbar.
  // The lane is that of the completion, which differs from the lane that
  // owns the entry when the credit was lent.
  typedef struct packed {
    logic                     consume;
    logic [LANE_BITS-1:0]     lane;
    logic [SLOT_BITS-1:0]     slot;
    logic [SET_BITS-1:0]      set;
    logic [RESIDUAL_BITS-1:0] residual;
    logic [BYTES_BITS-1:0]    bytes;
    logic [BYTES_BITS-1:0]    remaining;
    logic                     full;
  } complete_t;

  typedef struct packed {
    logic [SET_BITS-1:0]      set;
    logic [RESIDUAL_BITS-1:0] residual;
    logic [BYTES_BITS-1:0]    bytes;
    logic                     parity;
    logic [LANE_BITS-1:0]     lane;
    logic [HANDLE_BITS-1:0]   handle;
    logic [TIME_BITS-1:0]     age;
  } waiter_t;

  // An operation's own result. The tag is the slot of a completion or the
  // entry of a request, which keeps its handle until the result leaves.
  typedef struct packed {
    logic                     completion;
    logic [LANE_BITS-1:0]     lane;
    logic [TAG_BITS-1:0]      tag;
    cause_t                   cause;
  } primary_t;

  // A waiter keeps its entry until the result of its leaving is taken.
  typedef struct packed {
    logic [WAITER_BITS-1:0]   index;
    logic [LANE_BITS-1:0]     lane;
    logic                     timeout;
  } leave_t;

  // ------------------------------------------------------------------
  // Functions
  // ------------------------------------------------------------------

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

  function automatic logic [REQUEST_DEPTH-1:0] earliest_request(
    input logic [REQUEST_DEPTH-1:0] candidate,
    input logic [REQUEST_PAIRS-1:0] order
  );
    logic [REQUEST_DEPTH-1:0] pick;
    for (int i = 0; i < REQUEST_DEPTH; i++) begin
      pick[i] = candidate[i];
      for (int j = 0; j < REQUEST_DEPTH; j++) begin
        if (j < i && candidate[j] && order[pair_index(j, i, REQUEST_DEPTH)]) begin
          pick[i] = 1'b0;
        end
        if (j > i && candidate[j] && !order[pair_index(i, j, REQUEST_DEPTH)]) begin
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

  function automatic logic [RESULT_DEPTH-1:0] next_position(input logic [RESULT_DEPTH-1:0] position);
    return {position[RESULT_DEPTH-2:0], position[RESULT_DEPTH-1]};
  endfunction

  function automatic logic [COUNT_BITS-1:0] count_held(input logic [RESULT_DEPTH-1:0] bits);
    logic [COUNT_BITS-1:0] total;
    total = '0;
    for (int i = 0; i < RESULT_DEPTH; i++) begin
      total = total + COUNT_BITS'(bits[i]);
    end
    return total;
  endfunction

  // added as a tree of pairs, which keeps the count shallow
  function automatic logic [AHEAD_BITS-1:0] count_ones(input logic [COMPLETE_DEPTH-1:0] bits);
    logic [AHEAD_BITS-1:0] partial [COMPLETE_DEPTH];
    for (int i = 0; i < COMPLETE_DEPTH; i++) begin
      partial[i] = AHEAD_BITS'(bits[i]);
    end
    for (int step = 1; step < COMPLETE_DEPTH; step = step * 2) begin
      for (int i = 0; i + step < COMPLETE_DEPTH; i = i + 2 * step) begin
        partial[i] = partial[i] + partial[i+step];
      end
    end
    return partial[0];
  endfunction

  // ------------------------------------------------------------------
  // Declarations
  // ------------------------------------------------------------------

  // request queue
  request_t                      request_entry [REQUEST_DEPTH];
  logic [REQUEST_DEPTH-1:0]      request_held;
  logic [REQUEST_DEPTH-1:0]      request_done;
  logic [REQUEST_DEPTH-1:0]      request_write;
  logic [REQUEST_DEPTH-1:0]      request_joined;
  logic [REQUEST_DEPTH-1:0]      request_taken;
  logic [REQUEST_DEPTH-1:0]      request_candidate;
  logic [REQUEST_DEPTH-1:0]      request_oldest;
  logic [REQUEST_PAIRS-1:0]      request_order;
  logic [AHEAD_BITS-1:0]         request_ahead [REQUEST_DEPTH];
  logic [REQUEST_DEPTH-1:0]      request_clear;

  // completion queue
  complete_t                     complete_entry [COMPLETE_DEPTH];
  logic [COMPLETE_DEPTH-1:0]     complete_held;
  logic [COMPLETE_DEPTH-1:0]     complete_write;
  logic [COMPLETE_DEPTH-1:0]     complete_release;
  logic [COMPLETE_DEPTH-1:0]     complete_waiting;
  logic [COMPLETE_DEPTH-1:0]     complete_candidate;
  logic [COMPLETE_DEPTH-1:0]     complete_oldest;
  logic [COMPLETE_PAIRS-1:0]     complete_order;
  logic [AHEAD_BITS-1:0]         complete_count;

  // pick stage
  logic                          pick_valid;
  logic                          pick_purge;
  logic [REQUEST_DEPTH-1:0]      pick_request;
  logic [COMPLETE_DEPTH-1:0]     pick_complete;
  logic [SET_BITS-1:0]           pick_set;
  logic                          pick_insert;
  logic                          pick_completion;
  logic [WAITERS-1:0]            waiter_free;
  logic                          wait_room;
  logic [COUNT_BITS-1:0]         primary_count;
  logic [COUNT_BITS-1:0]         leave_count;
  logic [COUNT_BITS-1:0]         flight_count;
  logic                          free_one;
  logic                          free_two;
  logic                          free_three;
  logic                          result_room;
  logic                          pick_allowed;
  logic                          take_purge;
  logic                          take_request;
  logic                          take_complete;
  logic                          take_queue;
  logic                          bypass_request;
  logic                          bypass_complete;
  logic [NUM_LANES-1:0]          bypass_lane;
  logic [REQUEST_DEPTH-1:0]      bypass_request_entry;
  logic [COMPLETE_DEPTH-1:0]     bypass_complete_entry;
  logic [REQUEST_DEPTH-1:0]      next_request;
  logic [COMPLETE_DEPTH-1:0]     next_complete;
  logic                          pick;
  logic [SET_BITS-1:0]           request_set;
  logic [SET_BITS-1:0]           complete_set;
  logic [SET_BITS-1:0]           bypass_set;
  logic [SET_BITS-1:0]           next_set;

  // read stage
  logic                          read_valid;
  logic                          read_forward;
  logic                          read_forward_write;
  logic                          read_purge;
  logic [REQUEST_DEPTH-1:0]      read_request;
  logic [COMPLETE_DEPTH-1:0]     read_complete;
  logic [SET_BITS-1:0]           read_set;
  logic [RESIDUAL_BITS-1:0]      read_residual;
  logic [BYTES_BITS-1:0]         read_bytes;
  logic [BYTES_BITS-1:0]         read_remaining;
  logic [SLOT_BITS-1:0]          read_slot;
  logic [LANE_BITS-1:0]          read_lane;
  logic                          read_consume;
  logic                          read_full;
  logic [63:0]                   sram_read_data;
  entry_t                        sram_entry [2];
  entry_t                        write_entry [2];
  logic [1:0]                    sram_hit;
  logic [1:0]                    forward_hit;
  logic [1:0]                    write_hit;
  logic                          same_own;
  logic                          same_released;
  logic [1:0]                    same_kept;
  logic [WAITERS-1:0]            same_waiter;
  logic [WAITERS-1:0]            same_waiter_set;

  // merge stage
  logic                          merge_valid;
  logic [63:0]                   merge_word;
  logic [1:0]                    merge_hit;
  logic [1:0]                    merge_parity_bad;
  logic [BYTES_BITS-1:0]         merge_bytes;
  logic [WAITERS-1:0]            merge_same_set;
  logic [WAITERS-1:0]            merge_match;
  logic                          merge_insert;
  logic                          merge_completion;
  logic                          merge_purge;
  logic                          merge_consume;
  logic                          merge_full;
  logic                          merge_place_parity;
  logic                          merge_residual_parity;
  logic [REQUEST_DEPTH-1:0]      merge_request;
  logic [COMPLETE_DEPTH-1:0]     merge_complete;
  logic [SET_BITS-1:0]           op_set;
  logic [RESIDUAL_BITS-1:0]      op_residual;
  logic [BYTES_BITS-1:0]         op_remaining;
  logic [HANDLE_BITS-1:0]        op_handle;
  logic [SLOT_BITS-1:0]          op_slot;
  logic [REQUEST_BITS-1:0]       op_entry;
  logic [LANE_BITS-1:0]          op_lane;
  logic [LANE_BITS-1:0]          op_complete_lane;
  entry_t                        way_entry [2];
  logic [1:0]                    way_valid;
  logic [1:0]                    way_hit;
  logic [1:0]                    way_count;
  logic                          hit_any;
  logic                          hit_way;
  logic                          count_match;
  logic                          is_insert;
  logic                          is_complete;
  logic                          is_retire;
  logic                          is_consume;
  logic                          is_purge;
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
  logic [WAITERS-1:0]            waiter_expired;
  logic [WAITERS-1:0]            claimable;
  logic [WAITERS-1:0]            claim;
  logic [WAITERS-1:0]            joined_now;
  logic [WAITERS-1:0]            expired_now;
  logic [WAITERS-1:0]            join_slot;
  logic [WAITERS-1:0]            leave;
  logic [WAITERS-1:0]            check_slot;
  logic [TIME_BITS-1:0]          check_age;
  logic [WAITERS-1:0]            age_carry;
  logic                          timeout_go;
  waiter_t                       released;

  // result FIFO
  primary_t                      primary_queue [RESULT_DEPTH];
  logic [RESULT_DEPTH-1:0]       primary_held;
  logic [RESULT_DEPTH-1:0]       primary_read;
  logic [RESULT_DEPTH-1:0]       primary_write;
  logic                          primary_push;
  logic                          primary_pop;
  primary_t                      primary_result;
  primary_t                      primary_head;
  leave_t                        leave_queue [RESULT_DEPTH];
  logic [RESULT_DEPTH-1:0]       leave_held;
  logic [RESULT_DEPTH-1:0]       leave_read;
  logic [RESULT_DEPTH-1:0]       leave_write;
  logic                          leave_push;
  logic                          leave_pop;
  leave_t                        leave_result;
  leave_t                        leave_head;
  logic [WAITER_BITS-1:0]        leave_index;

  // memory port
  logic                          write_valid;
  logic [SET_BITS-1:0]           write_set;
  logic [63:0]                   write_word;
  logic                          sram_enable;
  logic                          sram_write;
  logic [SET_BITS-1:0]           sram_address;

  // ------------------------------------------------------------------
  // Request queue
  // ------------------------------------------------------------------

  // A lane sends an operation only with a credit, so one of its own
  // entries is always free. The lowest free one is written.
  always_comb begin
    request_write = '0;
    for (int l = 0; l < NUM_LANES; l++) begin
      for (int c = LANE_INSERT_CREDITS - 1; c >= 0; c--) begin
        if (insert_valid[l] && !request_held[l*LANE_INSERT_CREDITS+c]) begin
          for (int k = 0; k < LANE_INSERT_CREDITS; k++) begin
            request_write[l*LANE_INSERT_CREDITS+k] = k == c;
          end
        end
      end
    end
  end

  // Entries are written straight from the repeater, whose wires leave
  // little of the cycle.
  always_ff @(posedge clk) begin
    for (int r = 0; r < REQUEST_DEPTH; r++) begin
      if (request_write[r]) begin
        request_entry[r].handle   <= lane_op[r/LANE_INSERT_CREDITS].handle;
        request_entry[r].set      <= lane_op[r/LANE_INSERT_CREDITS].set;
        request_entry[r].residual <= lane_op[r/LANE_INSERT_CREDITS].residual;
        request_entry[r].bytes    <= lane_op[r/LANE_INSERT_CREDITS].bytes;
      end
    end
  end

  // A request that joins the wait buffer leaves its entry at once. Any
  // other keeps it until its result is taken. An entry counts as done from
  // the cycle after its pick, so that it is read once.
  always_comb begin
    for (int r = 0; r < REQUEST_DEPTH; r++) begin
      request_joined[r] = joining && merge_request[r];
      request_taken[r]  = primary_pop && !primary_head.completion && primary_head.tag == TAG_BITS'(r);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      request_held <= '0;
      request_done <= '0;
    end else begin
      request_held <= (request_held & ~request_joined & ~request_taken) | request_write;
      request_done <= (request_done & ~request_joined & ~request_taken) | pick_request;
    end
  end

  // arrival order, lower lanes first within a cycle
  always_ff @(posedge clk) begin
    for (int i = 0; i < REQUEST_DEPTH; i++) begin
      for (int j = i + 1; j < REQUEST_DEPTH; j++) begin
        if (request_write[j]) begin
          request_order[pair_index(i, j, REQUEST_DEPTH)] <= 1'b1;
        end else if (request_write[i]) begin
          request_order[pair_index(i, j, REQUEST_DEPTH)] <= 1'b0;
        end
      end
    end
  end

  // Each request counts the completions queued ahead of it, and one that
  // arrives in the same cycle counts as later. Completions are read oldest
  // first, so each completion in the pick stage is one of them while the
  // count is above zero. The count drops in the cycle after the pick, and
  // the request is clear already in that cycle.
  assign complete_waiting = complete_held & ~pick_complete;
  assign complete_count   = count_ones(complete_waiting);
  assign pick_completion  = |pick_complete;

  always_ff @(posedge clk) begin
    for (int r = 0; r < REQUEST_DEPTH; r++) begin
      if (core_reset) begin
        request_ahead[r] <= '0;
      end else if (request_write[r]) begin
        request_ahead[r] <= complete_count;
      end else if (pick_completion && request_ahead[r] != '0) begin
        request_ahead[r] <= request_ahead[r] - 1'b1;
      end
    end
  end

  always_comb begin
    for (int r = 0; r < REQUEST_DEPTH; r++) begin
      request_clear[r] = request_ahead[r] == '0 || (request_ahead[r] == AHEAD_BITS'(1) && pick_completion);
    end
  end

  // ------------------------------------------------------------------
  // Completion queue
  // ------------------------------------------------------------------

  always_comb begin
    complete_write = '0;
    for (int l = 0; l < NUM_LANES; l++) begin
      for (int c = LANE_COMPLETE_CREDITS - 1; c >= 0; c--) begin
        if (complete_valid[l] && !complete_held[l*LANE_COMPLETE_CREDITS+c]) begin
          for (int k = 0; k < LANE_COMPLETE_CREDITS; k++) begin
            complete_write[l*LANE_COMPLETE_CREDITS+k] = k == c;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < COMPLETE_DEPTH; e++) begin
      if (complete_write[e]) begin
        complete_entry[e].consume   <= lane_op[e/LANE_COMPLETE_CREDITS].kind == OP_CONSUME;
        complete_entry[e].lane      <= lane_op[e/LANE_COMPLETE_CREDITS].lane;
        complete_entry[e].slot      <= lane_op[e/LANE_COMPLETE_CREDITS].slot;
        complete_entry[e].set       <= lane_op[e/LANE_COMPLETE_CREDITS].set;
        complete_entry[e].residual  <= lane_op[e/LANE_COMPLETE_CREDITS].residual;
        complete_entry[e].bytes     <= lane_op[e/LANE_COMPLETE_CREDITS].bytes;
        complete_entry[e].remaining <= lane_remaining[e/LANE_COMPLETE_CREDITS];
        complete_entry[e].full      <= lane_full[e/LANE_COMPLETE_CREDITS];
      end
    end
  end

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

  // An entry is freed as its operation leaves the pick stage, and the read
  // and merge stages carry the fields that they need. The lane can refill
  // the entry while the operation is still in the merge stage.
  assign complete_release = pick_complete;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      complete_held <= '0;
    end else begin
      complete_held <= (complete_held & ~complete_release) | complete_write;
    end
  end

  // ------------------------------------------------------------------
  // Credits
  // ------------------------------------------------------------------

  // A completion credit is registered from the pick choice, beside the
  // pick register, so it reaches the lane as its operation enters the pick
  // stage. The lane can send on it no sooner than the entry is freed.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      insert_credit   <= '0;
      complete_credit <= '0;
    end else begin
      for (int l = 0; l < NUM_LANES; l++) begin
        insert_credit[l] <= |((request_joined | request_taken)
                              >> (l * LANE_INSERT_CREDITS)
                              & REQUEST_DEPTH'((1 << LANE_INSERT_CREDITS) - 1));
        complete_credit[l] <= |(next_complete
                                >> (l * LANE_COMPLETE_CREDITS)
                                & COMPLETE_DEPTH'((1 << LANE_COMPLETE_CREDITS) - 1));
      end
    end
  end

  // ------------------------------------------------------------------
  // Pick stage: choose the next read
  // ------------------------------------------------------------------

  // Reads start only when the merge stage is empty, so the operations
  // still queued that are in flight sit in the pick and read stages.
  assign request_candidate  = request_held & ~request_done & ~pick_request;
  assign complete_candidate = complete_held & ~pick_complete;
  assign request_oldest     = earliest_request(request_candidate, request_order);
  assign complete_oldest    = earliest_complete(complete_candidate, complete_order);

  // An insert may join the wait buffer, so it needs a free waiter of its
  // own and one for every insert already in flight, two at most.
  assign waiter_free = ~(waiter_valid | waiter_leaving);
  assign pick_insert = |pick_request;

  always_comb begin
    free_one   = |waiter_free;
    free_two   = 1'b0;
    free_three = 1'b0;
    for (int i = 0; i < WAITERS; i++) begin
      for (int j = i + 1; j < WAITERS; j++) begin
        free_two = free_two || (waiter_free[i] && waiter_free[j]);
        for (int k = j + 1; k < WAITERS; k++) begin
          free_three = free_three || (waiter_free[i] && waiter_free[j] && waiter_free[k]);
        end
      end
    end
    if (pick_insert && |read_request) begin
      wait_room = free_three;
    end else if (pick_insert || |read_request) begin
      wait_room = free_two;
    end else begin
      wait_room = free_one;
    end
  end

  // Every operation in flight may push one result of its own and release
  // one waiter.
  assign primary_count = count_held(primary_held);
  assign leave_count   = count_held(leave_held);
  assign flight_count  = COUNT_BITS'(pick_valid) + COUNT_BITS'(read_valid);
  assign result_room   = primary_count + flight_count < COUNT_BITS'(RESULT_DEPTH)
                         && leave_count + flight_count < COUNT_BITS'(RESULT_DEPTH);

  // A read may not fall on the edge of a write-back. The merge stage
  // writes back at the second edge after, so reads start in groups of up
  // to three, one a cycle, and then the port waits for their write-backs.
  assign pick_allowed = !sweep_busy && !merge_valid && result_room && !timeout_go;

  // A purge is rare and goes first. A completion waits for the requests
  // that arrived before it, unless they cannot be read. An older request
  // never has more completions ahead of it than a younger one, so any
  // clear request means that the oldest is clear.
  assign take_purge    = purge_request && !pick_purge && !read_purge;
  assign take_request  = !take_purge && |request_candidate && wait_room
                         && (|(request_candidate & request_clear) || !(|complete_candidate));
  assign take_complete = !take_purge && !take_request && |complete_candidate;

  // true when any of the three is, without waiting for them
  assign take_queue = (purge_request && !pick_purge && !read_purge) || |complete_candidate
                      || (|request_candidate && wait_room);

  // An idle bank reads an operation in the cycle after the repeater,
  // straight from the lane buses, as it is written into the queue.
  assign bypass_request  = !take_queue && |insert_valid && wait_room;
  assign bypass_complete = !take_queue && !bypass_request && |complete_valid;

  always_comb begin
    bypass_lane = '0;
    for (int l = NUM_LANES - 1; l >= 0; l--) begin
      if (bypass_request ? insert_valid[l] : complete_valid[l]) begin
        bypass_lane    = '0;
        bypass_lane[l] = 1'b1;
      end
    end
  end

  // the lowest free entry of the lane, as the queue write takes it
  always_comb begin
    bypass_request_entry  = '0;
    bypass_complete_entry = '0;
    for (int l = 0; l < NUM_LANES; l++) begin
      for (int c = LANE_INSERT_CREDITS - 1; c >= 0; c--) begin
        if (!request_held[l*LANE_INSERT_CREDITS+c]) begin
          for (int k = 0; k < LANE_INSERT_CREDITS; k++) begin
            bypass_request_entry[l*LANE_INSERT_CREDITS+k] = bypass_lane[l] && k == c;
          end
        end
      end
      for (int c = LANE_COMPLETE_CREDITS - 1; c >= 0; c--) begin
        if (!complete_held[l*LANE_COMPLETE_CREDITS+c]) begin
          for (int k = 0; k < LANE_COMPLETE_CREDITS; k++) begin
            bypass_complete_entry[l*LANE_COMPLETE_CREDITS+k] = bypass_lane[l] && k == c;
          end
        end
      end
    end
  end

  assign pick = pick_allowed && (take_queue || bypass_request || bypass_complete);

  always_comb begin
    if (!pick_allowed) begin
      next_request = '0;
    end else if (take_request) begin
      next_request = request_oldest;
    end else if (bypass_request) begin
      next_request = bypass_request_entry;
    end else begin
      next_request = '0;
    end
    if (!pick_allowed) begin
      next_complete = '0;
    end else if (take_complete) begin
      next_complete = complete_oldest;
    end else if (bypass_complete) begin
      next_complete = bypass_complete_entry;
    end else begin
      next_complete = '0;
    end
  end

  // Each queue offers the set of its oldest entry, and the late choice
  // between them comes last.
  always_comb begin
    request_set  = '0;
    complete_set = '0;
    bypass_set   = '0;
    for (int r = 0; r < REQUEST_DEPTH; r++) begin
      request_set = request_set | (request_oldest[r] ? request_entry[r].set : '0);
    end
    for (int e = 0; e < COMPLETE_DEPTH; e++) begin
      complete_set = complete_set | (complete_oldest[e] ? complete_entry[e].set : '0);
    end
    for (int l = 0; l < NUM_LANES; l++) begin
      bypass_set = bypass_set | (bypass_lane[l] ? lane_op[l].set : '0);
    end
    next_set = (take_purge ? purge_set : '0) | (take_request ? request_set : '0)
               | (take_complete ? complete_set : '0) | (!take_queue ? bypass_set : '0);
  end

  // The memory address comes from this register, so the macro's pins
  // see no logic but the port multiplexer. The stages hold their
  // operation's entry one-hot, which keeps decoders off the paths.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      pick_valid    <= 1'b0;
      pick_purge    <= 1'b0;
      pick_request  <= '0;
      pick_complete <= '0;
    end else begin
      pick_valid    <= pick;
      pick_purge    <= pick_allowed && take_purge;
      pick_request  <= next_request;
      pick_complete <= next_complete;
    end
  end

  always_ff @(posedge clk) begin
    pick_set <= next_set;
  end

  // The operation in the read stage merges while the one picked reads, so
  // a read of the same set takes the merged word. The one in the merge
  // stage then waits in the write register, whose word a read of its set
  // takes otherwise.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_valid         <= 1'b0;
      read_forward       <= 1'b0;
      read_forward_write <= 1'b0;
      read_purge         <= 1'b0;
      read_request       <= '0;
      read_complete      <= '0;
      merge_valid        <= 1'b0;
      merge_purge        <= 1'b0;
      merge_request      <= '0;
      merge_complete     <= '0;
    end else begin
      read_valid         <= pick_valid;
      read_forward       <= pick_valid && read_valid && pick_set == read_set;
      read_forward_write <= pick_valid && merge_valid && pick_set == op_set;
      read_purge         <= pick_purge;
      read_request       <= pick_request;
      read_complete      <= pick_complete;
      merge_valid        <= read_valid;
      merge_purge        <= read_purge;
      merge_request      <= read_request;
      merge_complete     <= read_complete;
    end
  end

  // ------------------------------------------------------------------
  // Read stage: two-way compare and same-set forward
  // ------------------------------------------------------------------

  always_comb begin
    read_set      = read_purge ? purge_set : '0;
    read_residual = read_purge ? purge_residual : '0;
    read_bytes     = '0;
    read_remaining = '0;
    read_slot      = '0;
    read_lane      = '0;
    read_consume   = 1'b0;
    read_full      = 1'b0;
    for (int r = 0; r < REQUEST_DEPTH; r++) begin
      read_set      = read_set | (read_request[r] ? request_entry[r].set : '0);
      read_residual = read_residual | (read_request[r] ? request_entry[r].residual : '0);
      read_bytes    = read_bytes | (read_request[r] ? request_entry[r].bytes : '0);
    end
    for (int e = 0; e < COMPLETE_DEPTH; e++) begin
      read_set       = read_set | (read_complete[e] ? complete_entry[e].set : '0);
      read_residual  = read_residual | (read_complete[e] ? complete_entry[e].residual : '0);
      read_bytes     = read_bytes | (read_complete[e] ? complete_entry[e].bytes : '0);
      read_remaining = read_remaining | (read_complete[e] ? complete_entry[e].remaining : '0);
      read_slot      = read_slot | (read_complete[e] ? complete_entry[e].slot : '0);
      read_lane      = read_lane | (read_complete[e] ? complete_entry[e].lane : '0);
      read_consume   = read_consume | (read_complete[e] && complete_entry[e].consume);
      read_full      = read_full | (read_complete[e] && complete_entry[e].full);
    end
  end

  assign sram_entry[0]  = sram_read_data[31:0];
  assign sram_entry[1]  = sram_read_data[63:32];
  assign write_entry[0] = write_word[31:0];
  assign write_entry[1] = write_word[63:32];

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      sram_hit[w]  = sram_entry[w].valid && sram_entry[w].residual == read_residual;
      write_hit[w] = write_entry[w].valid && write_entry[w].residual == read_residual;
    end
  end

  // The operation ahead writes this set later, so its merged word takes
  // the place of the stale SRAM word. Its keys are compared here one by
  // one, which leaves only the merge decision at the end of the path.
  always_comb begin
    same_own = op_residual == read_residual;
    for (int w = 0; w < 2; w++) begin
      same_kept[w] = way_entry[w].residual == read_residual;
    end
    for (int i = 0; i < WAITERS; i++) begin
      same_waiter[i]     = waiter[i].residual == read_residual;
      same_waiter_set[i] = waiter[i].set == read_set;
    end
    same_released = |(claim & same_waiter);
    for (int w = 0; w < 2; w++) begin
      forward_hit[w] = (way_write_own[w] && same_own) || (way_write_released[w] && same_released)
                       || (way_keep[w] && same_kept[w]);
    end
  end

  // Parity is a short tree beside the compare, and a forwarded word was
  // built by a merge ahead, so it is not checked again.
  always_ff @(posedge clk) begin
    if (read_forward) begin
      merge_word <= merged_word;
      merge_hit  <= forward_hit;
    end else if (read_forward_write) begin
      merge_word <= write_word;
      merge_hit  <= write_hit;
    end else begin
      merge_word <= sram_read_data;
      merge_hit  <= sram_hit;
    end
    for (int w = 0; w < 2; w++) begin
      merge_parity_bad[w] <= !read_forward && !read_forward_write && sram_entry[w].valid && ^sram_entry[w];
    end
  end

  // The kind of operation and the parity of its new entry are prepared
  // here, which keeps them out of the merge decision.
  always_ff @(posedge clk) begin
    op_set                <= read_set;
    op_residual           <= read_residual;
    op_remaining          <= read_remaining;
    op_slot               <= read_slot;
    op_complete_lane      <= read_lane;
    merge_bytes           <= read_bytes;
    merge_insert          <= |read_request;
    merge_completion      <= |read_complete;
    merge_consume         <= read_consume;
    merge_full            <= read_full;
    merge_place_parity    <= ^{1'b1, read_residual, read_bytes};
    merge_residual_parity <= ^{1'b1, read_residual};
  end

  // Waiters of this set, as the decision ahead leaves them. A waiter that
  // joins there holds the key of that operation.
  assign joined_now = joining ? join_slot : '0;

  always_ff @(posedge clk) begin
    for (int i = 0; i < WAITERS; i++) begin
      if (joined_now[i]) begin
        merge_same_set[i] <= read_forward;
        merge_match[i]    <= read_forward && same_own;
      end else begin
        merge_same_set[i] <= waiter_valid[i] && !leave[i] && same_waiter_set[i];
        merge_match[i]    <= waiter_valid[i] && !leave[i] && same_waiter_set[i] && same_waiter[i];
      end
    end
  end

  // ------------------------------------------------------------------
  // Merge stage: decide, push results, update waiters
  // ------------------------------------------------------------------

  assign is_insert      = merge_valid && merge_insert;
  assign is_complete    = merge_valid && merge_completion;
  assign is_purge       = merge_valid && merge_purge;
  assign is_consume     = is_complete && merge_consume;
  assign is_retire      = is_complete && !merge_consume;

  // A request keeps its entry, so its handle is still read from there.
  always_comb begin
    op_handle = '0;
    op_entry  = '0;
    op_lane   = '0;
    for (int r = 0; r < REQUEST_DEPTH; r++) begin
      op_handle = op_handle | (merge_request[r] ? request_entry[r].handle : '0);
      op_entry  = op_entry | (merge_request[r] ? REQUEST_BITS'(r) : '0);
      op_lane   = op_lane | (merge_request[r] ? LANE_BITS'(r / LANE_INSERT_CREDITS) : '0);
    end
    op_lane = op_lane | op_complete_lane;
  end

  assign way_entry[0] = merge_word[31:0];
  assign way_entry[1] = merge_word[63:32];

  // a way with bad parity counts as free
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      way_valid[w] = merge_valid && way_entry[w].valid && !merge_parity_bad[w];
      way_hit[w]   = merge_hit[w] && !merge_parity_bad[w];
      way_count[w] = way_entry[w].remaining == merge_bytes;
    end
  end

  assign hit_any     = |way_hit;
  assign hit_way     = !way_hit[0];
  assign count_match = hit_way ? way_count[1] : way_count[0];

  assign claimable = merge_same_set & ~waiter_expired;
  assign claim     = earliest_waiter(claimable, waiter_order);

  assign duplicate = is_insert && (hit_any || |merge_match);
  assign place     = is_insert && !duplicate && !(&way_valid);
  assign place_way = way_valid[0];
  assign joining   = is_insert && !duplicate && &way_valid;

  assign free_hit = hit_any && (is_retire || is_purge || (is_consume && count_match && merge_full));
  assign shrink   = hit_any && is_consume && count_match && !merge_full;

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

  always_comb begin
    own_entry.valid    = 1'b1;
    own_entry.residual = op_residual;
    if (place) begin
      own_entry.remaining = merge_bytes;
      own_entry.parity    = merge_place_parity;
    end else begin
      own_entry.remaining = op_remaining;
      own_entry.parity    = merge_residual_parity ^ ^op_remaining;
    end
    released_entry.valid     = 1'b1;
    released_entry.residual  = released.residual;
    released_entry.remaining = released.bytes;
    released_entry.parity    = released.parity;
  end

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
    primary_result.lane       = op_lane;
    primary_result.tag        = is_complete ? TAG_BITS'(op_slot) : TAG_BITS'(op_entry);
    if (is_insert) begin
      primary_result.cause = duplicate ? CAUSE_DUPLICATE : CAUSE_NONE;
    end else if (hit_any) begin
      primary_result.cause = (is_consume && !count_match) ? CAUSE_UNEXPECTED : CAUSE_NONE;
    end else begin
      primary_result.cause = |merge_parity_bad ? CAUSE_PARITY : CAUSE_UNEXPECTED;
    end
  end

  // events
  assign purge_done    = is_purge;
  assign purge_found   = is_purge && hit_any;

  // Both counts are added over the sixteen banks, so each bank registers
  // its own first.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      wait_event    <= 1'b0;
      parity_events <= '0;
    end else begin
      wait_event    <= joining;
      parity_events <= merge_valid ? {&merge_parity_bad, ^merge_parity_bad} : '0;
    end
  end

  always_ff @(posedge clk) begin
    wait_lane <= op_lane;
  end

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
  //
  // Each waiter counts its own age in core cycles from its join, and the
  // count stops at its top value. A join starts it at one, because the
  // compare takes the count one cycle before the decision that uses it.
  // The carry into the upper byte is registered a cycle ahead, so that
  // no path holds more than an 8-bit increment.
  //
  // One process writes every field, since the waiter array is one variable.
  always_ff @(posedge clk) begin
    for (int i = 0; i < WAITERS; i++) begin
      if (is_insert && join_slot[i]) begin
        waiter[i].set      <= op_set;
        waiter[i].residual <= op_residual;
        waiter[i].bytes    <= merge_bytes;
        waiter[i].parity   <= merge_place_parity;
        waiter[i].lane     <= op_lane;
        waiter[i].handle   <= op_handle;
      end
    end

    for (int i = 0; i < WAITERS; i++) begin
      if (is_insert && join_slot[i]) begin
        waiter[i].age <= TIME_BITS'(1);
        age_carry[i]  <= 1'b0;
      end else if (!(&waiter[i].age[TIME_BITS-1:8] && age_carry[i])) begin
        waiter[i].age[7:0] <= waiter[i].age[7:0] + 1'b1;
        age_carry[i]       <= waiter[i].age[7:0] == 8'hfe;
        if (age_carry[i]) begin
          waiter[i].age[TIME_BITS-1:8] <= waiter[i].age[TIME_BITS-1:8] + 1'b1;
        end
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

  // a release in a decision, or a timeout in a cycle without one
  assign expired_now = waiter_expired & waiter_valid;
  assign timeout_go  = !merge_valid && |expired_now && leave_count + flight_count < COUNT_BITS'(RESULT_DEPTH);
  assign leave       = releasing ? claim : timeout_go ? expired_now : '0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      waiter_valid   <= '0;
      waiter_leaving <= '0;
    end else begin
      waiter_valid   <= (waiter_valid & ~leave) | joined_now;
      waiter_leaving <= (waiter_leaving & ~(leave_pop ? WAITERS'(1) << leave_index : '0)) | leave;
    end
  end

  // Only the oldest waiter can reach the limit first, since all share it,
  // so one compare serves the buffer. The oldest is registered and then
  // its mark, which the decision in the cycle after uses. The mark stays
  // until the waiter leaves. A waiter that becomes the oldest is judged
  // from the third decision after.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      check_slot <= '0;
    end else begin
      check_slot <= earliest_waiter(waiter_valid, waiter_order) & ~waiter_expired;
    end
  end

  always_comb begin
    check_age = '0;
    for (int i = 0; i < WAITERS; i++) begin
      check_age = check_age | (check_slot[i] ? waiter[i].age : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      waiter_expired <= '0;
    end else begin
      for (int i = 0; i < WAITERS; i++) begin
        if (is_insert && join_slot[i]) begin
          waiter_expired[i] <= 1'b0;
        end else if (check_slot[i] && check_age >= wait_limit) begin
          waiter_expired[i] <= 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Result FIFO
  // ------------------------------------------------------------------

  // The FIFO is two sets of entries, one for the operations' own results
  // and one for waiters that leave, so that each entry has one source.
  // Each holds the results of the operations that can be in flight. A
  // lane takes its verdicts in any order.
  assign leave_push           = releasing || timeout_go;
  assign leave_result.timeout = timeout_go;

  always_comb begin
    leave_result.index = '0;
    leave_result.lane  = '0;
    for (int i = 0; i < WAITERS; i++) begin
      leave_result.index = leave_result.index | (leave[i] ? WAITER_BITS'(i) : '0);
      leave_result.lane  = leave_result.lane | (leave[i] ? waiter[i].lane : '0);
    end
  end

  // The entries in use follow the read position, so the next one to
  // write lies as many positions further on.
  always_comb begin
    primary_write = primary_read;
    leave_write   = leave_read;
    for (int i = 0; i < RESULT_DEPTH; i++) begin
      if (primary_held[i]) begin
        primary_write = next_position(primary_write);
      end
      if (leave_held[i]) begin
        leave_write = next_position(leave_write);
      end
    end
  end

  // The next free entry of each FIFO is written in every cycle, and the
  // late push decisions only mark it held.
  always_ff @(posedge clk) begin
    for (int i = 0; i < RESULT_DEPTH; i++) begin
      if (primary_write[i] && !primary_held[i]) begin
        primary_queue[i] <= primary_result;
      end
      if (leave_write[i] && !leave_held[i]) begin
        leave_queue[i] <= leave_result;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      primary_held <= '0;
      primary_read <= RESULT_DEPTH'(1);
      leave_held   <= '0;
      leave_read   <= RESULT_DEPTH'(1);
    end else begin
      primary_held <= (primary_held & ~(primary_pop ? primary_read : '0)) | (primary_push ? primary_write : '0);
      leave_held   <= (leave_held & ~(leave_pop ? leave_read : '0)) | (leave_push ? leave_write : '0);
      if (primary_pop) begin
        primary_read <= next_position(primary_read);
      end
      if (leave_pop) begin
        leave_read <= next_position(leave_read);
      end
    end
  end

  // own results first
  always_comb begin
    primary_head = '0;
    leave_head   = '0;
    for (int i = 0; i < RESULT_DEPTH; i++) begin
      primary_head = primary_head | (primary_read[i] ? primary_queue[i] : '0);
      leave_head   = leave_head | (leave_read[i] ? leave_queue[i] : '0);
    end
  end

  assign leave_index  = leave_head.index;
  assign result_valid = |primary_held || |leave_held;
  assign primary_pop  = result_pop && |primary_held;
  assign leave_pop    = result_pop && !(|primary_held);

  // A completion result carries its slot, also in the low handle bits.
  always_comb begin
    if (|primary_held) begin
      result.lane       = primary_head.lane;
      result.handle     = primary_head.completion ? HANDLE_BITS'(primary_head.tag)
                                                  : request_entry[primary_head.tag[REQUEST_BITS-1:0]].handle;
      result.completion = primary_head.completion;
      result.cause      = primary_head.cause;
    end else begin
      result.lane       = leave_head.lane;
      result.handle     = waiter[leave_index].handle;
      result.completion = 1'b0;
      result.cause      = leave_head.timeout ? CAUSE_TIMEOUT : CAUSE_NONE;
    end
    result.slot   = result.handle[SLOT_BITS-1:0];
    result.waiter = !(|primary_held);
  end

  // ------------------------------------------------------------------
  // Memory port
  // ------------------------------------------------------------------

  // The merged word is registered before it is written, so the macro's
  // data pins are driven straight from flops. Without an operation in the
  // merge stage the merged word is zero, which is what the sweep writes.
  // The valid bits are cleared at the reset edge and through the sweep as
  // well, because an operation caught in the merge stage by a reset of one
  // cycle would otherwise be swept into set 0.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_word <= merged_word;
    if (core_reset || sweep_busy) begin
      write_word[31] <= 1'b0;
      write_word[63] <= 1'b0;
    end
    write_set <= op_set;
  end

  assign sram_enable  = sweep_busy || write_valid || pick_valid;
  assign sram_write   = sweep_busy || write_valid;
  assign sram_address = sweep_busy ? sweep_address : write_valid ? write_set : pick_set;

  svct_sram_256x64 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (write_word),
    .read_data  (sram_read_data)
  );

endmodule
