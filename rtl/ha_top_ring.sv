// Top ring node (node 8) and the ring exit register.
module ha_top_ring
  import ha_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_rst_n,

  // STATUS FROM THE CORE
  input  logic [SLICES-1:0] init_done,
  input  logic core_running,

  // RING
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic node_out_valid,
  output logic [7:0] node_out_data,
  input  logic chain_out_valid,
  input  logic [7:0] chain_out_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [2:0] LAST_BYTE = 3'(FRAME_BYTES - 1);

  // STATUS SYNCHRONIZERS
  // Every bit is quasi-static and read on its own, so plain two-flop
  // synchronizers are enough. They are kept out of the ring reset, so that a
  // STATUS read in the first frame after a ring reset sees the core as it is.
  logic [SLICES-1:0] init_done_sync;
  logic core_running_sync;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_init_sync
    ha_sync u_sync (
      .clk(ring_clk),
      .rst_n(1'b1),
      .async_in(init_done[slice]),
      .sync_out(init_done_sync[slice])
    );
  end

  ha_sync u_running_sync (
    .clk(ring_clk),
    .rst_n(1'b1),
    .async_in(core_running),
    .sync_out(core_running_sync)
  );

  // INPUT DELAY
  // A frame may start in the first ring cycle after the reset pin is
  // released, while the synchronized reset is still held for a few cycles.
  // The node therefore runs without reset. It keeps nothing from one frame
  // to the next, and it fills from ring_in_valid, which is low during reset.
  // Two extra stages bring the first byte into slice 0's node one ring cycle
  // after that node leaves reset, even when the reset synchronizer takes the
  // release one edge late.
  logic [1:0] delay_valid;
  logic [1:0][7:0] delay_data;

  always_ff @(posedge ring_clk) begin
    delay_valid <= {delay_valid[0], ring_in_valid};
    delay_data <= {delay_data[0], ring_in_data};
  end

  // INPUT AND HOLD STAGES
  logic in_valid;
  logic [7:0] in_data;
  logic [2:0] in_position;            // byte number within the frame
  logic [2:0] position_next;
  logic hold_valid;
  logic [7:0] hold_data;
  logic [2:0] hold_position;

  assign position_next = (in_valid && in_position != LAST_BYTE) ? in_position + 3'd1 : 3'd0;

  always_ff @(posedge ring_clk) begin
    in_valid <= delay_valid[1];
    in_data <= delay_data[1];
    in_position <= delay_valid[1] ? position_next : 3'd0;
    hold_valid <= in_valid;
    hold_data <= in_data;
    hold_position <= in_position;
  end

  // ACCESS DECISION
  // Byte 0 is held until byte 1 brings the register address.
  logic header;
  logic addressed;
  logic readable;
  logic read_hit;
  logic refused;
  logic reply_active;
  logic reply_id;                     // the reply is ID, otherwise STATUS
  logic [SLICES:0] reply_status;
  logic [31:0] reply_word;

  assign header = hold_valid && hold_position == 3'd0 && in_valid && in_position == 3'd1;
  assign addressed = header && hold_data[3:0] == TOP_NODE;
  assign readable = in_data == ADDRESS_ID || in_data == ADDRESS_STATUS;
  assign read_hit = addressed && !hold_data[FRAME_WRITE_BIT] && readable;
  assign refused = addressed && !read_hit;

  always_ff @(posedge ring_clk) begin
    if (header) begin
      reply_active <= read_hit;
      reply_id <= in_data == ADDRESS_ID;
      reply_status <= {core_running_sync, init_done_sync};
    end
  end

  assign reply_word = reply_id ? 32'(TOP_NODE) : 32'(reply_status);

  // OUTPUT STAGE
  logic [7:0] out_byte;

  always_comb begin
    out_byte = hold_data;
    if (header) begin
      out_byte[FRAME_DONE_BIT] = hold_data[FRAME_DONE_BIT] || read_hit;
      out_byte[FRAME_ERROR_BIT] = hold_data[FRAME_ERROR_BIT] || refused;
    end else if (reply_active) begin
      case (hold_position)
        3'd2: out_byte = reply_word[7:0];
        3'd3: out_byte = reply_word[15:8];
        3'd4: out_byte = reply_word[23:16];
        3'd5: out_byte = reply_word[31:24];
        default: out_byte = hold_data;
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    node_out_valid <= hold_valid;
    node_out_data <= out_byte;
  end

  // RING EXIT
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= chain_out_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= chain_out_data;
  end

endmodule
