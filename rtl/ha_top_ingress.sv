// Host request ingress from the link to the request bus.
module ha_top_ingress
  import ha_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic all_init,

  // LINK
  input  logic link_req_valid,
  output logic link_req_ready,
  input  logic [95:0] link_req_hdr,
  input  logic [LINK_DATA_W-1:0] link_req_data,

  // REQUEST BUS
  output logic [SLICES-1:0] req_valid,
  output logic req_beat,
  output logic req_write,
  output logic [HOST_TAG_W-1:0] req_tag,
  output logic [LOCAL_LINE_W-1:0] req_line,
  output logic [LINK_DATA_W-1:0] req_data,
  input  logic [SLICES-1:0] req_credit
);

  localparam int QUEUE_DEPTH = 2;
  localparam int BEAT_W = 1 + HOST_TAG_W + LINE_W + LINK_DATA_W;
  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);
  localparam int CREDIT_W = $clog2(REQ_CREDITS + 1);

  // LINK QUEUE
  logic push;
  logic pop;
  logic [BEAT_W-1:0] head;
  logic [COUNT_W-1:0] count;
  logic full_next;

  assign push = link_req_valid && link_req_ready;

  ha_top_fifo #(
    .WIDTH(BEAT_W),
    .DEPTH(QUEUE_DEPTH)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(push),
    .push_data({link_req_hdr[REQ_WRITE_BIT], link_req_hdr[REQ_TAG_LSB +: HOST_TAG_W],
                link_req_hdr[REQ_ADDR_LSB + 6 +: LINE_W], link_req_data}),
    .pop(pop),
    .head(head),
    .count(count)
  );

  assign full_next = !pop && (count == COUNT_W'(QUEUE_DEPTH)
                              || (push && count == COUNT_W'(QUEUE_DEPTH - 1)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_req_ready <= 1'b0;
    end else begin
      link_req_ready <= all_init && !full_next;
    end
  end

  // HEAD OF THE QUEUE
  logic head_valid;
  logic head_write;
  logic [HOST_TAG_W-1:0] head_tag;
  logic [LINE_W-1:0] head_line;
  logic [LINK_DATA_W-1:0] head_data;
  logic [SLICES-1:0] head_slice;
  logic expect_data;                  // the head is the second beat of a write
  logic [SLICES-1:0] data_slice;      // slice of that write

  assign head_valid = count != '0;
  assign {head_write, head_tag, head_line, head_data} = head;

  always_comb begin
    head_slice = '0;
    head_slice[slice_of(head_line)] = 1'b1;
  end

  // REQUEST CREDITS
  logic [SLICES-1:0][CREDIT_W-1:0] credit;
  logic [SLICES-1:0] has_credit;
  logic send_header;
  logic send_data;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_credit
    assign has_credit[slice] = credit[slice] != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[slice] <= CREDIT_W'(REQ_CREDITS);
      end else begin
        credit[slice] <= credit[slice] + CREDIT_W'(req_credit[slice])
                         - CREDIT_W'(send_header && head_slice[slice]);
      end
    end

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      $past(rst_n, RESET_DEPTH) !== 1'b1 || !(req_credit[slice] && credit[slice] == CREDIT_W'(REQ_CREDITS)));
  end

  // A header waits for a credit of its slice and holds everything behind it.
  assign send_header = head_valid && !expect_data && |(head_slice & has_credit);
  assign send_data = head_valid && expect_data;
  assign pop = send_header || send_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_data <= 1'b0;
      data_slice <= '0;
    end else if (send_header) begin
      expect_data <= head_write;
      data_slice <= head_slice;
    end else if (send_data) begin
      expect_data <= 1'b0;
    end
  end

  // REQUEST BUS
  // The shared fields follow the head of the queue in every cycle and the
  // valids say when they hold a beat, so they need no load enable. A write's
  // header fields may change under its data beat, which the slice ignores.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
    end else if (send_header) begin
      req_valid <= head_slice;
    end else if (send_data) begin
      req_valid <= data_slice;
    end else begin
      req_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    req_beat <= expect_data;
    req_write <= head_write;
    req_tag <= head_tag;
    req_line <= head_line[LINE_W-1:3];
    req_data <= head_data;
  end

endmodule
