// Small first-in first-out queue, one clock-gated register per entry.
module ha_top_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [WIDTH-1:0] head,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer_next;
  logic [POINTER_W-1:0] read_pointer_next;
  logic [COUNT_W-1:0] count_up;
  logic [COUNT_W-1:0] count_down;
  logic [WIDTH-1:0] entries [DEPTH];

  // STORAGE
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] value;

    ha_clock_gate u_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(push && write_pointer == POINTER_W'(index)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entries[index] = value;
  end

  // HEAD SELECT
  always_comb begin
    head = '0;
    for (int index = 0; index < DEPTH; index++) begin
      if (read_pointer == POINTER_W'(index)) begin
        head = head | entries[index];
      end
    end
  end

  // POINTERS
  assign write_pointer_next = (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
  assign read_pointer_next = (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;

  assign count_up = count + 1'b1;
  assign count_down = count - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer_next;
      end
      if (pop) begin
        read_pointer <= read_pointer_next;
      end
      if (push && !pop) begin
        count <= count_up;
      end else if (pop && !push) begin
        count <= count_down;
      end
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(rst_n, ha_pkg::RESET_DEPTH) !== 1'b1 || !(push && !pop && count == COUNT_W'(DEPTH)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(rst_n, ha_pkg::RESET_DEPTH) !== 1'b1 || !(pop && count == '0));

endmodule
