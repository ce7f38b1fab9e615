package xbar_pkg;

  // ports, partitions and banks
  localparam int PORTS = 6;
  localparam int PARTS = 4;
  localparam int BANKS_PER_PART = 4;
  localparam int BANKS = PARTS * BANKS_PER_PART;

  // beat and address fields
  localparam int DATA_BITS = 128;
  localparam int ADDR_BITS = 12;
  localparam int ROW_BITS = 8;
  localparam int TAG_BITS = 8;
  localparam int LEN_BITS = 3;
  localparam int HDR_BITS = 24;

  // slots in each partition
  localparam int SLOTS_DEDICATED = 2;
  localparam int SLOTS_SHARED = 4;

  // reorder buffer and tag queue of a port station
  localparam int ROB_DEPTH = 128;
  localparam int ROB_BITS = 7;
  localparam int TAGQ_DEPTH = 32;

  // arbiter weights
  localparam int WEIGHT_BITS = 4;

endpackage
