// Response queue: completed lines in order, armed one at a time for the top.
module ha_response
  import ha_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // COMPLETIONS FROM THE TRACKER
  input  logic complete_valid,
  input  logic [4:0] complete_slot,
  input  logic complete_error,
  input  logic describe_valid,
  input  logic [4:0] describe_slot,
  input  logic [HOST_TAG_W-1:0] describe_tag,
  input  logic describe_write,
  input  logic snoop_valid,
  input  logic [4:0] snoop_slot,
  input  logic [1:0] snoop_value,
  output logic slot_release,
  output logic [4:0] slot_release_number,

  // LINE BUFFER READS
  output logic buffer_read,
  output logic [5:0] buffer_read_row,
  input  logic [LINK_DATA_W-1:0] buffer_read_data,

  // TOP
  output logic rsp_avail,
  output logic rsp_two,
  input  logic rsp_grant,
  output logic rsp_valid,
  output logic [31:0] rsp_hdr,
  output logic [LINK_DATA_W-1:0] rsp_data
);

  // SLOT DESCRIPTORS
  logic [LINE_SLOTS-1:0][HOST_TAG_W-1:0] slot_tag;
  logic [LINE_SLOTS-1:0] slot_write;
  logic [LINE_SLOTS-1:0][1:0] slot_snoop;
  logic [LINE_SLOTS-1:0] slot_error;

  for (genvar number = 0; number < LINE_SLOTS; number++) begin : g_slot
    logic describe_load;
    logic describe_clk;

    assign describe_load = describe_valid && describe_slot == 5'(number);

    ha_clock_gate u_describe_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(describe_load),
      .scan_en(scan_en),
      .gated_clk(describe_clk)
    );

    logic [HOST_TAG_W-1:0] tag_field;
    logic write_field;

    always_ff @(posedge describe_clk) begin
      tag_field <= describe_tag;
      write_field <= describe_write;
    end

    assign slot_tag[number] = tag_field;
    assign slot_write[number] = write_field;

    always_ff @(posedge clk) begin
      if (snoop_valid && snoop_slot == 5'(number)) begin
        slot_snoop[number] <= snoop_value;
      end
      if (complete_valid && complete_slot == 5'(number)) begin
        slot_error[number] <= complete_error;
      end
    end
  end

  // ORDER OF COMPLETION
  logic [LINE_SLOTS-1:0][4:0] order;
  logic [5:0] order_tail;
  logic [5:0] order_head;
  logic order_pop;
  logic [4:0] head_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_tail <= '0;
      order_head <= '0;
    end else begin
      order_tail <= order_tail + 6'(complete_valid);
      order_head <= order_head + 6'(order_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (complete_valid) begin
      order[order_tail[4:0]] <= complete_slot;
    end
  end

  assign head_slot = order[order_head[4:0]];

  // FETCH
  // A line is fetched in three cycles: row 0 is read, then row 1 is read
  // while row 0 goes to the output register, then row 1 goes to the second
  // beat register. The next line is popped as soon as the grant of the
  // current one is seen, or at once when no line is offered.
  logic grant_seen;
  logic offered;                            // copy of rsp_avail for use inside
  logic fetch_first;
  logic fetch_second;
  logic [4:0] fetch_slot;
  logic fetch_two;
  logic [LINK_DATA_W-1:0] second_data;

  assign order_pop = order_tail != order_head && (!offered || grant_seen);
  assign buffer_read = order_pop || (fetch_first && fetch_two);
  assign buffer_read_row = fetch_first ? {fetch_slot, 1'b1} : {head_slot, 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_first <= 1'b0;
      fetch_second <= 1'b0;
    end else begin
      fetch_first <= order_pop;
      fetch_second <= fetch_first;
    end
  end

  always_ff @(posedge clk) begin
    if (order_pop) begin
      fetch_slot <= head_slot;
      fetch_two <= !slot_write[head_slot];
    end
  end

  logic second_clk;

  ha_clock_gate u_second_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(fetch_second && fetch_two),
    .scan_en(scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_data <= buffer_read_data;
  end

  // OFFER AND GRANT
  // rsp_avail is raised in the cycle after the pop and held until the grant
  // is seen, while the line may still be in the fetch. A grant needs the
  // offer seen one cycle earlier, so it comes with beat 0 already in rsp_data
  // and the second beat in its register one cycle before it is driven.
  logic offer_next;
  logic second_beat;
  logic [31:0] line_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_seen <= 1'b0;
    end else begin
      grant_seen <= rsp_grant;
    end
  end

  assign offer_next = order_pop || (offered && !grant_seen);
  assign second_beat = grant_seen && fetch_two;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_avail <= 1'b0;
      offered <= 1'b0;
      rsp_two <= 1'b0;
      rsp_valid <= 1'b0;
      slot_release <= 1'b0;
    end else begin
      rsp_avail <= offer_next;
      offered <= offer_next;
      if (order_pop) begin
        rsp_two <= !slot_write[head_slot];
      end
      rsp_valid <= rsp_grant || second_beat;
      slot_release <= grant_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_seen) begin
      slot_release_number <= fetch_slot;
    end
  end

  always_comb begin
    line_header = '0;
    line_header[RSP_TAG_LSB +: HOST_TAG_W] = slot_tag[fetch_slot];
    line_header[RSP_STATUS_LSB +: 2] = slot_error[fetch_slot] ? STATUS_FABRIC_ERROR : STATUS_DONE;
    line_header[RSP_SNOOP_LSB +: 2] = slot_snoop[fetch_slot];
    line_header[RSP_WRITE_BIT] = slot_write[fetch_slot];
  end

  logic output_load;
  logic output_clk;

  assign output_load = fetch_first || second_beat;

  ha_clock_gate u_output_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(output_load),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (second_beat) begin
      rsp_data <= second_data;
      rsp_hdr[RSP_BEAT_BIT] <= 1'b1;
    end else begin
      rsp_data <= fetch_two ? buffer_read_data : '0;
      rsp_hdr <= line_header;
    end
  end

  // CHECKS
  // A grant finds its line offered and past the first fetch cycle, and
  // never follows another grant in the next cycle.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(rst_n, RESET_DEPTH) !== 1'b1 || !rsp_grant || (offered && !fetch_first && !grant_seen));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(rst_n, RESET_DEPTH) !== 1'b1 || !(grant_seen && fetch_first));

endmodule
