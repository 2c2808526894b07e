// ----------------------------------------------------------------------
// svct_pkg.sv : sizes, header fields, codes and internal types
// ----------------------------------------------------------------------

package svct_pkg;

  // ------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------

  localparam int NUM_LANES      = 4;
  localparam int NUM_PORTS      = 48;
  localparam int NUM_BANKS      = 16;
  localparam int INDEX_BITS     = 12;
  localparam int BANK_BITS      = 4;
  localparam int SET_BITS       = 8;
  localparam int RESIDUAL_BITS  = 18;
  localparam int BYTES_BITS     = 12;
  localparam int HANDLE_BITS    = 12;
  localparam int PORT_BITS      = 6;
  localparam int LANE_BITS      = 2;
  localparam int CPL_SLOTS      = 14;
  localparam int SLOT_BITS      = 4;

  // Queue entries of every bank that each lane owns, held by the lane as
  // its credits.
  localparam int LANE_INSERT_CREDITS   = 1;
  localparam int LANE_COMPLETE_CREDITS = 3;

  localparam int LOG_DEPTH      = 128;
  localparam int SCAN_CHAINS    = 44;
  localparam int SWEEP_CYCLES   = 256;

  // ------------------------------------------------------------------
  // Header fields, byte k of the header at hdr_tlp[8k+7:8k]
  // ------------------------------------------------------------------

  localparam int F_TYPE_LO      = 0;     // byte 0, Fmt[2:0] Type[4:0]
  localparam int F_TAG_HI_LO    = 8;     // byte 1 [5:0], Tag[13:8]
  localparam int F_LEN_HI_LO    = 16;    // byte 2 [1:0], Length[9:8]
  localparam int F_LEN_LO_LO    = 24;    // byte 3, Length[7:0]

  // requests
  localparam int F_REQ_RID_LO   = 32;    // bytes 4-5, bus at byte 4
  localparam int F_REQ_TAG_LO   = 48;    // byte 6, Tag[7:0]
  localparam int F_REQ_BE_LO    = 56;    // byte 7, Last BE [7:4], First BE [3:0]

  // completions
  localparam int F_CPL_STAT_LO  = 53;    // byte 6 [7:5], status
  localparam int F_CPL_BC_HI_LO = 48;    // byte 6 [3:0], Byte Count[11:8]
  localparam int F_CPL_BC_LO_LO = 56;    // byte 7, Byte Count[7:0]
  localparam int F_CPL_RID_LO   = 64;    // bytes 8-9, bus at byte 8
  localparam int F_CPL_TAG_LO   = 80;    // byte 10, Tag[7:0]
  localparam int F_CPL_LA_LO    = 88;    // byte 11 [6:0], Lower Address

  // ------------------------------------------------------------------
  // Verdict causes
  // ------------------------------------------------------------------

  typedef enum logic [2:0] {
    CAUSE_NONE        = 3'd0,
    CAUSE_SOURCE      = 3'd1,
    CAUSE_NO_ROUTE    = 3'd2,
    CAUSE_UNEXPECTED  = 3'd3,
    CAUSE_DUPLICATE   = 3'd4,
    CAUSE_TIMEOUT     = 3'd5,
    CAUSE_PARITY      = 3'd6,
    CAUSE_UNSUPPORTED = 3'd7
  } cause_t;

  // ------------------------------------------------------------------
  // Tag-store operations, lane to bank
  // ------------------------------------------------------------------

  typedef enum logic [1:0] {
    OP_INSERT    = 2'd0,     // non-posted request
    OP_RETIRE    = 2'd1,     // completion without data or not successful
    OP_CONSUME   = 2'd2,     // successful completion with data
    OP_PURGE     = 2'd3      // register command, retires one key
  } op_kind_t;

  typedef struct packed {
    op_kind_t                 kind;
    logic [LANE_BITS-1:0]     lane;
    logic [HANDLE_BITS-1:0]   handle;
    logic [SLOT_BITS-1:0]     slot;       // completion slot of the lane
    logic [SET_BITS-1:0]      set;
    logic [RESIDUAL_BITS-1:0] residual;
    logic [BYTES_BITS-1:0]    bytes;      // insert: count to store; consume: Byte Count field
    logic [12:0]              carried;    // consume: bytes that this completion carries
  } store_op_t;

  // ------------------------------------------------------------------
  // Tag-store results, bank to lane
  // ------------------------------------------------------------------

  typedef struct packed {
    logic [LANE_BITS-1:0]     lane;
    logic [HANDLE_BITS-1:0]   handle;
    logic [SLOT_BITS-1:0]     slot;
    logic                     completion; // slot is valid, verdict takes the slot's egress
    logic                     waiter;     // a released or expired waiter, with no place reserved
    cause_t                   cause;
  } store_result_t;

  // ------------------------------------------------------------------
  // Tag-store entry and word
  // ------------------------------------------------------------------

  typedef struct packed {
    logic                     valid;
    logic [RESIDUAL_BITS-1:0] residual;
    logic [BYTES_BITS-1:0]    remaining;  // 0 stands for 4,096
    logic                     parity;     // even over the whole entry
  } entry_t;

endpackage
