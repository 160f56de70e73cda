// Shared sizes, field positions and the slice hash of the home agent.
package ha_pkg;

  // SIZES
  parameter int TRACKER_ENTRIES = 15;       // 12 to 24; 15 brings the slice nearest 24,000 cells
  parameter int SLICES = 8;
  parameter int CLUSTERS = 4;
  parameter int LINE_SLOTS = 32;
  parameter int REQ_CREDITS = 4;            // per slice input queue
  parameter int FILL_CREDITS = 2;           // per slice fill queue
  parameter int CLUSTER_CREDITS = 4;        // recall, acknowledgment and fill queues per cluster

  // RESET
  // The pin reaches a slice unit's reset copy through five registers: two in
  // the synchronizer, two in the top and one in the slice. Until the pin's
  // reset has passed them the copy holds its power-up value, so every check
  // also needs rst_n high RESET_DEPTH cycles earlier, which $past never
  // shows in the first RESET_DEPTH cycles of a run.
  parameter int RESET_DEPTH = 5;            // top units are one register nearer

  // WIDTHS
  parameter int LINE_W = 34;
  parameter int LOCAL_LINE_W = 31;          // la[33:3]
  parameter int TAG_W = 23;
  parameter int SET_W = 8;
  parameter int HOST_TAG_W = 16;
  parameter int ENTRY_W = 5;
  parameter int LINK_DATA_W = 256;
  parameter int FABRIC_DATA_W = 128;

  // REQUEST HEADER FIELDS
  parameter int REQ_WRITE_BIT = 0;
  parameter int REQ_TAG_LSB = 8;
  parameter int REQ_ADDR_LSB = 24;          // byte address 63:24, line address from bit 30

  // RESPONSE HEADER FIELDS
  parameter int RSP_TAG_LSB = 0;
  parameter int RSP_STATUS_LSB = 16;
  parameter int RSP_SNOOP_LSB = 18;
  parameter int RSP_WRITE_BIT = 20;
  parameter int RSP_BEAT_BIT = 21;

  parameter logic [1:0] STATUS_DONE = 2'd0;
  parameter logic [1:0] STATUS_FABRIC_ERROR = 2'd1;

  parameter logic [1:0] SNOOP_NONE = 2'd0;
  parameter logic [1:0] SNOOP_SHARED = 2'd1;
  parameter logic [1:0] SNOOP_RECALLED = 2'd2;

  // RECALL CHANNEL TYPES
  parameter logic [1:0] RECALL_INV = 2'd0;
  parameter logic [1:0] RECALL_SHR = 2'd1;
  parameter logic [1:0] GRANT_S = 2'd2;
  parameter logic [1:0] GRANT_E = 2'd3;

  // FILTER ENTRY
  parameter int ENTRY_PRESENCE_LSB = 23;
  parameter int ENTRY_STATE_LSB = 27;
  parameter int ENTRY_NRU_BIT = 29;
  parameter int ENTRY_PARITY_BIT = 31;

  parameter logic [1:0] STATE_INVALID = 2'd0;
  parameter logic [1:0] STATE_SHARED = 2'd1;
  parameter logic [1:0] STATE_EXCLUSIVE = 2'd2;

  // RING
  parameter logic [3:0] TOP_NODE = 4'd8;
  parameter int FRAME_BYTES = 6;
  parameter int FRAME_WRITE_BIT = 4;
  parameter int FRAME_DONE_BIT = 5;
  parameter int FRAME_ERROR_BIT = 6;

  // SLICE REGISTERS
  parameter logic [7:0] SLICE_ID = 8'h00;
  parameter logic [7:0] SLICE_CONTROL = 8'h01;
  parameter logic [7:0] SLICE_STATUS = 8'h02;
  parameter logic [7:0] SLICE_PARITY_LOG = 8'h03;
  parameter logic [7:0] SLICE_DEBUG_INDEX = 8'h04;
  parameter logic [7:0] SLICE_DEBUG_DATA = 8'h05;
  parameter logic [7:0] SLICE_DEBUG_COMMAND = 8'h06;

  parameter logic [1:0] DEBUG_NONE = 2'd0;
  parameter logic [1:0] DEBUG_READ = 2'd1;
  parameter logic [1:0] DEBUG_WRITE = 2'd2;

  // Slice of a line: la[2:0] xor the fold of la[33:3].
  function automatic logic [2:0] slice_of(input logic [LINE_W-1:0] line);
    logic [2:0] fold;
    fold = {2'b00, line[33]};
    for (int group = 0; group < 10; group++) begin
      fold = fold ^ line[3 + 3*group +: 3];
    end
    return line[2:0] ^ fold;
  endfunction

endpackage
