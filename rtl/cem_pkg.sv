// ESTEEM-CEM shared definitions
package cem_pkg;

  // sizes
  localparam int SLICES = 4;
  localparam int CIRCUITS_MAX = 16;
  localparam int WINDOW = 8;
  localparam int PACKET_WORDS = 18;
  localparam int PAYLOAD_WORDS = 16;

  // dispatch bus, one per path and slice
  typedef struct packed {
    logic        valid;
    logic        first;
    logic        last;
    logic        bad;
    logic [3:0]  circuit;
    logic [31:0] data;
  } dispatch_t;

  // core-clock register bus into a slice
  typedef struct packed {
    logic        req;
    logic        we;
    logic [5:0]  addr;
    logic [31:0] wdata;
  } rb_request_t;

  typedef struct packed {
    logic        ack;
    logic [31:0] rdata;
  } rb_reply_t;

  // merge event from a slice
  typedef struct packed {
    logic        valid;
    logic        path;
    logic        anchor;
    logic [3:0]  circuit;
    logic [15:0] seq;
  } event_t;

  // playout word from a slice
  typedef struct packed {
    logic        valid;
    logic        last;
    logic [3:0]  circuit;
    logic [31:0] data;
  } playout_t;

  // feedthrough bundles of the outer slice
  typedef struct packed {
    dispatch_t   pa;
    dispatch_t   pb;
    rb_request_t rb;
    logic        po_ready;
  } outward_t;

  typedef struct packed {
    event_t    ev;
    playout_t  po;
    rb_reply_t rb;
  } inward_t;

  localparam int FTO_WIDTH = $bits(outward_t);
  localparam int FTI_WIDTH = $bits(inward_t);

  // register map, word addresses
  localparam logic [9:0] MAP_BASE   = 10'h000;
  localparam logic [9:0] LOOP_BASE  = 10'h100;
  localparam logic [9:0] TOP_BASE   = 10'h200;
  localparam logic [9:0] SLICE_BASE = 10'h300;

endpackage
