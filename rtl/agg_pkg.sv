// Shared constants of the aggregation engine.
package agg_pkg;

  // lanes per partition, 2 to 4
  localparam int LANES = 4;

  localparam int PARTS = 4;
  localparam int BANKS = 4;
  localparam int SLOTS = 4;
  localparam int LINE_INDEX_BITS = 7;
  localparam int TAG_BITS = 23;
  localparam int CHUNK_EDGES = 64;

  // row modes
  localparam logic [1:0] MODE_SUM = 2'd0;
  localparam logic [1:0] MODE_MAX = 2'd1;
  localparam logic [1:0] MODE_MEAN = 2'd2;

endpackage
