// Types shared by the cookie engine, pending table and frame builders of a link
package cookie_common_pkg;

  // Cookie engine operations
  typedef enum logic [1:0] {
    COOKIE_ISSUE     = 2'd0,  // new cookie for a client SYN
    COOKIE_VALIDATE  = 2'd1,  // check the cookie of a client ACK
    COOKIE_RECOMPUTE = 2'd2   // cookie ISN of a pending context
  } cookie_op_t;

  // Pending context state
  typedef enum logic [1:0] {
    CONTEXT_FREE         = 2'd0,
    CONTEXT_SYN_SENT     = 2'd1,
    CONTEXT_ESTABLISHING = 2'd2,  // Δ written, insert outstanding
    CONTEXT_REPLAY       = 2'd3   // insert answered, held data being replayed
  } context_state_t;

  // Frames built by the link controller
  typedef enum logic [2:0] {
    FRAME_SYNACK     = 3'd0,
    FRAME_RST_CLIENT = 3'd1,
    FRAME_SYN        = 3'd2,
    FRAME_ACK        = 3'd3,
    FRAME_RST_SERVER = 3'd4
  } frame_kind_t;

  // Fields in the order of the frame on the wire, as sent to the server. A frame to the client
  // (SYN-ACK, RST to the client) gives them the same way, and the builder swaps each pair. An
  // IPv4 address sits in the low 32 bits, and only a dual-stack builder reads ipv6.
  typedef struct packed {
    frame_kind_t  kind;
    logic [47:0]  destination_mac;
    logic [47:0]  source_mac;
    logic         vlan_valid;
    logic [15:0]  vlan_tci;
    logic         ipv6;
    logic [127:0] source_addr;
    logic [127:0] destination_addr;
    logic [15:0]  source_port;
    logic [15:0]  destination_port;
    logic [31:0]  sequence_number;
    logic [31:0]  acknowledgment_number;
    logic [1:0]   mss_index;
  } frame_request_t;

  // Neighbour table entry
  typedef struct packed {
    logic [47:0] destination_mac;
    logic [47:0] source_mac;
    logic        vlan_valid;
    logic [15:0] vlan_tci;
  } neighbour_t;

endpackage
