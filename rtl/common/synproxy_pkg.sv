// Shared types, formats and register map of the proxy
package synproxy_pkg;

  // Ports and links
  localparam int PORTS = 8;
  localparam int LINKS = 4;
  localparam int PORT_W = 3;

  // Link L has client port L and server port L + 4, so a port's twin is port ^ 4.
  function automatic logic [PORT_W-1:0] twin_port(input logic [PORT_W-1:0] port);
    return port ^ 3'd4;
  endfunction

  function automatic logic is_server_port(input logic [PORT_W-1:0] port);
    return port[2];
  endfunction

  // Lane word
  // One 16-bit word a core cycle per port. data[15:8] is the earlier byte on
  // the wire. A frame runs from destination MAC to the last payload byte; the
  // preamble and the FCS are not carried. On the last word, odd marks that
  // only data[15:8] is valid and good marks a frame whose FCS and RX_ER were
  // clean. good is ignored on other words.
  typedef struct packed {
    logic        sof;
    logic        eof;
    logic        odd;
    logic        good;
    logic [15:0] data;
  } lane_t;

  localparam int LANE_W = $bits(lane_t);

  // Canonical tuple
  // Always client first, whichever port the segment arrived on. IPv4 addresses
  // sit in the low 32 bits of the address fields and the upper bits are zero.
  typedef struct packed {
    logic [127:0] client_addr;
    logic [127:0] server_addr;
    logic [15:0]  client_port;
    logic [15:0]  server_port;
  } tuple_t;

  localparam int TUPLE_W = $bits(tuple_t);

  // Splice table geometry
  // IPv4: 128K buckets of 16 words. Dual-stack: 64K buckets of 32 words.
  localparam int BUCKET_W = 17;
  localparam int TAG_W = 7;
  localparam int WAYS = 5;
  localparam int STASH_ENTRIES = 16;
  localparam int SPLICE_ADDR_W = 21;

  // Bucket header word (64 data bits under SECDED(72,64))
  // Way w occupies bits [12*w +: 12] as {valid, tag[6:0], age[1:0], close[1:0]}.
  // Bits [63:60] are zero.
  typedef struct packed {
    logic             valid;
    logic [TAG_W-1:0] tag;
    logic [1:0]       age;
    logic [1:0]       close;
  } way_header_t;

  // Close state bits
  localparam logic [1:0] CLOSE_OPEN = 2'b00;
  localparam int CLOSE_CLIENT_FIN = 0;
  localparam int CLOSE_SERVER_FIN = 1;

  // Second bucket from the first and the tag. The mix is never zero, so the
  // two buckets differ, and applying it twice returns the first bucket.
  function automatic logic [BUCKET_W-1:0] alternate_bucket(input logic [BUCKET_W-1:0] bucket,
                                                           input logic [TAG_W-1:0] tag);
    return bucket ^ {tag, ~tag, tag[6:4]};
  endfunction

  // Lookup engine requests
  // Requesters 0 to 7 are the port parsers, 8 to 11 the link controllers.
  localparam int REQUESTERS = 12;
  localparam int REQUESTER_W = 4;

  typedef enum logic [2:0] {
    OP_LOOKUP        = 3'd0,  // read offset
    OP_LOOKUP_FIN    = 3'd1,  // read offset, set the FIN bit of the sending side
    OP_LOOKUP_RST    = 3'd2,  // read offset, set the server close bit, and the client's too from a client
    OP_INSERT        = 3'd3,  // add a flow, or overwrite its offset if present
    OP_DELETE        = 3'd4
  } splice_op_t;

  typedef struct packed {
    splice_op_t          op;
    logic                from_server;    // sending side, for OP_LOOKUP_FIN and OP_LOOKUP_RST
    logic [BUCKET_W-1:0] bucket;         // first bucket
    logic [TAG_W-1:0]    tag;
    tuple_t              tuple;
    logic [31:0]         offset;         // OP_INSERT only
  } splice_request_t;

  typedef enum logic [1:0] {
    STATUS_MISS    = 2'd0,
    STATUS_HIT     = 2'd1,
    STATUS_REFUSED = 2'd2,  // insert found both buckets and the stash full
    STATUS_ERROR   = 2'd3   // uncorrectable ECC or an sram reset retired it
  } splice_status_t;

  typedef struct packed {
    splice_status_t status;
    logic [31:0]    offset;
    logic [1:0]     close;  // close state after the operation
  } splice_response_t;

  // SRAM controller requests
  // A request reads or writes one or two consecutive words. Read data returns
  // in request order, both words of a pair in one response beat.
  typedef struct packed {
    logic                     write;
    logic                     pair;     // two words at address and address + 1
    logic [SPLICE_ADDR_W-1:0] address;
    logic [143:0]             data;     // word 0 in [71:0], word 1 in [143:72]
  } sram_request_t;

  typedef struct packed {
    logic         error;     // retired by an sram reset, data invalid
    logic [143:0] data;
  } sram_response_t;

  // Hold buffer
  // 16K cells of 128 words of the hold SRAM. A link controller asks the hold manager to admit a
  // frame, which takes its cells, and then hands it chain operations in the order of its
  // pending-table pipeline.
  localparam int CELL_W = 14;
  localparam int HOLD_CELLS = 1 << CELL_W;
  localparam int HOLD_FRAME_MAX = 1532;    // longest stored frame, three cells
  localparam int HOLD_PAYLOAD_MAX = 140;   // latest payload offset of a held frame

  typedef logic [CELL_W-1:0] cell_t;

  typedef struct packed {
    logic [1:0]  cells;    // 1 to 3
    logic [10:0] length;   // stored bytes
  } hold_admit_t;

  typedef enum logic [1:0] {
    HOLD_ADMITTED      = 2'd0,
    HOLD_REFUSED_RATE  = 2'd1,
    HOLD_REFUSED_QUOTA = 2'd2,
    HOLD_REFUSED_CELLS = 2'd3
  } hold_admission_t;

  typedef struct packed {
    hold_admission_t  result;
    logic [2:0][CELL_W-1:0] cell_list;  // cell k in [k], taken in chain order
  } hold_grant_t;

  typedef enum logic [2:0] {
    CHAIN_APPEND = 3'd0,  // link the taken cells behind the tail and write the frame
    CHAIN_RETURN = 3'd1,  // give back cells whose append found no context
    CHAIN_FREE   = 3'd2,  // the whole chain joins the free list
    CHAIN_REPLAY = 3'd3,  // replay the head frame of the chain
    CHAIN_POP    = 3'd4   // the replayed head frame leaves the chain
  } chain_kind_t;

  typedef struct packed {
    chain_kind_t            kind;
    logic [10:0]            context_index;
    cell_t                  tail;
    logic [4:0]             count;           // cells of the chain before the operation
    logic [1:0]             cells;           // cells taken, appended or returned
    logic [2:0][CELL_W-1:0] cell_list;
    logic [10:0]            length;          // append: stored bytes
    logic [7:0]             payload_offset;  // append: bytes before the TCP payload
    logic [6:0]             tcp_offset;      // append: bytes before the TCP header
    logic [31:0]            offset;          // replay: Δ
  } chain_op_t;

  // Cells a stored frame of this many bytes takes: its header word and the frame, 128 words a cell
  function automatic logic [1:0] hold_cells_of(input logic [10:0] length);
    logic [9:0] words;
    words = 10'd1 + 10'((length + 11'd3) >> 2);
    return words <= 10'd128 ? 2'd1 : words <= 10'd256 ? 2'd2 : 2'd3;
  endfunction

  // Segment summary
  // A TCP segment that the port parser hands to its link controller instead of
  // forwarding it. MAC addresses and the VLAN tag are as received.
  typedef enum logic [2:0] {
    SEGMENT_CLIENT_SYN     = 3'd0,  // SYN without ACK from the client
    SEGMENT_CLIENT_MISS    = 3'd1,  // any other client segment that missed the splice table
    SEGMENT_SERVER_SYNACK  = 3'd2,  // SYN+ACK from the server that missed
    SEGMENT_SERVER_RST     = 3'd3,  // RST from the server that missed
    SEGMENT_CLIENT_REOPEN  = 3'd4,  // client ACK that hit a closed entry
    SEGMENT_SERVER_SYNACK_HIT = 3'd5,  // SYN+ACK from the server that hit, with the hit's offset
    SEGMENT_CLIENT_HIT     = 3'd6   // client segment that hit while the link holds data
  } segment_kind_t;

  typedef struct packed {
    segment_kind_t kind;
    logic [47:0]   destination_mac;
    logic [47:0]   source_mac;
    logic          vlan_valid;
    logic [15:0]   vlan_tci;
    logic          ipv6;
    tuple_t        tuple;
    logic [31:0]   sequence_number;
    logic [31:0]   acknowledgment_number;
    logic [7:0]    flags;           // TCP flags byte, CWR to FIN
    logic [15:0]   window;
    logic          mss_valid;
    logic [15:0]   mss;
    logic [15:0]   payload_length;
    logic [7:0]    payload_offset;  // bytes from the destination MAC to the TCP payload
    logic [6:0]    tcp_offset;      // bytes from the destination MAC to the TCP header
    logic          tcp_offset_overflow;  // the TCP header starts at byte 128 or later
    logic [BUCKET_W-1:0] bucket;    // first bucket and tag of the tuple
    logic [TAG_W-1:0]    tag;
    logic [31:0]   tuple_hash;      // full CRC-32C of the canonical tuple
    logic [31:0]   offset;          // Δ of the hit, SEGMENT_SERVER_SYNACK_HIT only
  } segment_t;

  localparam logic [7:0] TCP_FIN = 8'h01;
  localparam logic [7:0] TCP_SYN = 8'h02;
  localparam logic [7:0] TCP_RST = 8'h04;
  localparam logic [7:0] TCP_PSH = 8'h08;
  localparam logic [7:0] TCP_ACK = 8'h10;

  // A client segment waits in its parser for the link controller's verdict when it is a reopen
  // candidate, when it hit while the link holds data, or when it missed and may be held.
  function automatic logic segment_wants_verdict(input segment_kind_t kind, input logic [7:0] flags,
                                                 input logic [15:0] payload_length);
    return kind == SEGMENT_CLIENT_REOPEN || kind == SEGMENT_CLIENT_HIT ||
           (kind == SEGMENT_CLIENT_MISS && payload_length != 16'd0 && (flags & (TCP_SYN | TCP_FIN | TCP_RST)) == 8'd0);
  endfunction

  // Cookie layout
  // ISN = {slot[1:0], key_id, mss_index[1:0], hash[26:0]}
  typedef struct packed {
    logic [1:0]  slot;
    logic        key_id;
    logic [1:0]  mss_index;
    logic [26:0] hash;
  } cookie_t;

  // Timer values in ticks (1 ms at the default tick)
  localparam int SYN_RETRY_1_TICKS  = 1000;
  localparam int SYN_RETRY_2_TICKS  = 2000;
  localparam int SYN_RETRY_3_TICKS  = 4000;
  localparam int SYN_GIVE_UP_TICKS  = 8000;
  localparam int COOKIE_SLOT_TICKS  = 64000;
  localparam int KEY_HOLD_OFF_TICKS = 150000;
  localparam int SLOT_IN_USE_TICKS  = 2 * COOKIE_SLOT_TICKS;
  localparam int DEFAULT_TICK_CYCLES = 90000;

  // Aging of the splice table, after reset
  localparam int SWEEP_TICKS_DEFAULT     = 2000;
  localparam int AGE_STEP_CLOSED_DEFAULT = 1;
  localparam int AGE_STEP_SERVER_DEFAULT = 16;
  localparam int AGE_STEP_OPEN_DEFAULT   = 2048;

  // Outcome of slot counter writes and the slot timelines, from the timebase to the host registers
  typedef struct packed {
    logic       refused;   // a write refused, one cycle
    logic       accepted;  // a write accepted, one cycle
    logic       epoch;     // epoch of the live timeline
    logic [1:0] in_use;    // retired and live timeline in use
  } slot_report_t;

  typedef struct packed {
    logic [15:0] sweep_ticks;     // at least 1
    logic [17:0] sweep_buckets;   // 1 to the table's bucket count
    logic [15:0] step_closed;     // sweeps an age step, each at least 1
    logic [15:0] step_server;
    logic [15:0] step_open;
  } aging_config_t;

  // Host register map (32-bit registers at 16-bit word addresses)
  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_VERSION       = 16'h0001;
  localparam logic [15:0] REG_CONTROL       = 16'h0002;
  localparam logic [15:0] REG_STATUS        = 16'h0003;
  localparam logic [15:0] REG_TICK_CYCLES   = 16'h0004;
  localparam logic [15:0] REG_SCRATCH       = 16'h0005;
  localparam logic [15:0] REG_IRQ_STATUS    = 16'h0006;
  localparam logic [15:0] REG_IRQ_ENABLE    = 16'h0007;
  localparam logic [15:0] REG_KEY_0         = 16'h0010;  // key bits [31:0], then 1 to 3 upward
  localparam logic [15:0] REG_KEY_COMMIT    = 16'h0014;
  localparam logic [15:0] REG_KEY_STATUS    = 16'h0015;
  localparam logic [15:0] REG_TIME_TICKS    = 16'h0016;
  localparam logic [15:0] REG_SLOT_COUNTER  = 16'h0017;
  localparam logic [15:0] REG_SLOT_STATUS   = 16'h0018;
  localparam logic [15:0] REG_SWEEP_TICKS   = 16'h0020;  // aging registers, 0x0020 to 0x0027
  localparam logic [15:0] REG_SWEEP_BUCKETS = 16'h0021;
  localparam logic [15:0] REG_AGE_STEP_CLOSED = 16'h0022;
  localparam logic [15:0] REG_AGE_STEP_SERVER = 16'h0023;
  localparam logic [15:0] REG_AGE_STEP_OPEN = 16'h0024;
  localparam logic [15:0] REG_HOLD_BASE     = 16'h0028;  // hold-buffer registers, 0x0028 to 0x002F
  localparam logic [15:0] REG_HOLD_RATE     = 16'h0028;  // [15:0] bucket gain a cycle, 1/256 byte
  localparam logic [15:0] REG_HOLD_BURST    = 16'h0029;  // [16:0] bucket size in bytes
  localparam logic [15:0] REG_HOLD_TIMEOUT  = 16'h002A;  // [1:0] SYN retransmission that frees a chain
  localparam logic [15:0] REG_HOLD_FREE_CELLS = 16'h002B;  // [14:0] cells on the free list
  localparam logic [15:0] REG_HOLD_TOKENS   = 16'h002C;  // [16:0] whole bytes in the bucket
  localparam logic [15:0] REG_LINK_BASE     = 16'h0100;  // link L at 0x0100 + 0x10 * L
  localparam logic [15:0] REG_COUNTER_BASE  = 16'h1000;  // counter n at 0x1000 + 2n (low), + 1 (high)

  // Per-link registers, offsets from the link base
  localparam logic [3:0] LINK_MSS_01        = 4'h0;  // MSS table entries 0 and 1, entry 0 in [15:0]
  localparam logic [3:0] LINK_MSS_23        = 4'h1;
  localparam logic [3:0] LINK_WINDOW        = 4'h2;  // [15:0] SYN-ACK window, [31:16] server SYN window
  localparam logic [3:0] LINK_POLICY        = 4'h3;  // [0] proxy enable, [1] pass unchecked TCP
  localparam logic [3:0] LINK_HOLD_LIMITS   = 4'h4;  // [13:0] link cell quota, [19:16] flow cell limit
  localparam logic [3:0] LINK_HOLD_CELLS    = 4'h5;  // [14:0] cells in use, [16] the link holds data

  localparam int ID_VALUE = 32'h4552_4855;  // "ERHU"

  // Link configuration as seen by the core
  typedef struct packed {
    logic [3:0][15:0] mss_table;
    logic [15:0]      synack_window;
    logic [15:0]      syn_window;
    logic             proxy_enable;
    logic             pass_unchecked_tcp;
    logic [13:0]      cell_quota;
    logic [3:0]       flow_cell_limit;
  } link_config_t;

  // Counter events
  // Units raise one-cycle pulses in core. Counter n is 48 bits wide; port P
  // owns counters 16P to 16P + 15, link L owns 128 + 32L onward, the lookup
  // engine owns 256 onward and the hold-buffer manager 272 onward. A counter
  // whose event is tied low reads zero and costs no logic.
  localparam int PORT_COUNTERS = 16;
  localparam int LINK_COUNTERS = 32;
  localparam int LOOKUP_COUNTERS = 16;
  localparam int HOLD_COUNTERS = 16;
  localparam int LINK_COUNTER_BASE = PORTS * PORT_COUNTERS;
  localparam int LOOKUP_COUNTER_BASE = LINK_COUNTER_BASE + LINKS * LINK_COUNTERS;
  localparam int HOLD_COUNTER_BASE = LOOKUP_COUNTER_BASE + LOOKUP_COUNTERS;
  localparam int COUNTERS = HOLD_COUNTER_BASE + HOLD_COUNTERS;

  // Port counters
  localparam int PC_RX_FRAMES        = 0;   // MAC
  localparam int PC_RX_FCS_ERRORS    = 1;
  localparam int PC_RX_OVERFLOWS     = 2;
  localparam int PC_TX_FRAMES        = 3;
  localparam int PC_TX_UNDERRUNS     = 4;
  localparam int PC_TX_GAP_SHORTENED = 5;
  localparam int PC_BRIDGED          = 6;   // parser
  localparam int PC_SPLICED          = 7;
  localparam int PC_CONSUMED         = 8;
  localparam int PC_BAD_FORWARDED    = 9;
  localparam int PC_SEGMENT_DROPS    = 10;
  localparam int PC_LOOKUP_ERRORS    = 11;
  localparam int PC_EGRESS_DROPS     = 12;  // egress arbiter
  localparam int PC_LOCAL_SENT       = 13;
  localparam int PC_RUNT_DROPS       = 14;  // parser
  localparam int PC_UNCHECKED_TCP    = 15;

  // Link counters
  localparam int LC_SYN_RECEIVED     = 0;
  localparam int LC_SYNACK_SENT      = 1;
  localparam int LC_SYNACK_DROPS     = 2;
  localparam int LC_ACK_VALID        = 3;
  localparam int LC_ACK_INVALID      = 4;
  localparam int LC_CONTEXT_OPENED   = 5;
  localparam int LC_CONTEXT_BUSY     = 6;
  localparam int LC_SERVER_SYNACK    = 7;
  localparam int LC_SERVER_RST       = 8;
  localparam int LC_SYN_RETRIES      = 9;
  localparam int LC_GIVE_UPS         = 10;
  localparam int LC_INSERT_REFUSED   = 11;
  localparam int LC_CLIENT_RST       = 12;
  localparam int LC_DATA_REFUSED     = 13;
  localparam int LC_SEGMENT_DROPS    = 14;
  localparam int LC_REOPENED         = 15;
  localparam int LC_CONTEXT_TAKEN    = 16;
  localparam int LC_SYNACK_REPEATED  = 17;
  localparam int LC_ICMP_REWRITTEN   = 18;
  localparam int LC_DATA_HELD        = 19;
  localparam int LC_REPLAY_SEGMENTS  = 20;
  localparam int LC_HOLD_REFUSED_RATE  = 21;
  localparam int LC_HOLD_REFUSED_QUOTA = 22;
  localparam int LC_HOLD_REFUSED_FLOW  = 23;
  localparam int LC_HOLD_REFUSED_CELLS = 24;
  localparam int LC_HOLD_TIMEOUTS    = 25;

  // Lookup engine counters
  localparam int KC_LOOKUPS          = 0;
  localparam int KC_HITS             = 1;
  localparam int KC_INSERTS          = 2;
  localparam int KC_INSERT_REFUSED   = 3;
  localparam int KC_RELOCATIONS      = 4;
  localparam int KC_STASH_INSERTS    = 5;
  localparam int KC_ECC_CORRECTED    = 6;
  localparam int KC_ERRORS           = 7;
  localparam int KC_AGED_IDLE        = 8;
  localparam int KC_AGED_CLOSED      = 9;
  localparam int KC_SWEEPS           = 10;

  // Hold manager counters
  localparam int HC_FRAMES_WRITTEN   = 0;
  localparam int HC_FRAMES_REPLAYED  = 1;
  localparam int HC_CELLS_TAKEN      = 2;
  localparam int HC_CELLS_FREED      = 3;
  localparam int HC_SRAM_ERRORS      = 4;
  localparam int HC_CHAINS_LOST      = 5;

endpackage
