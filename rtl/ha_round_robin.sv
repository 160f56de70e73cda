// Index of the first request above the last one served, else of the lowest.
module ha_round_robin
  import ha_pkg::*;
#(
  parameter int WIDTH = 8,
  localparam int INDEX_W = (WIDTH > 1) ? $clog2(WIDTH) : 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic advance,                     // the pick is served this cycle
  output logic found,
  output logic [INDEX_W-1:0] index
);

  logic [WIDTH-1:0] priority_mask;          // requests above the last one served
  logic masked_found;
  logic [INDEX_W-1:0] masked_index;
  logic [INDEX_W-1:0] plain_index;

  // PICK
  ha_first_one #(.WIDTH(WIDTH)) u_masked_first (.request(request & priority_mask), .found(masked_found), .index(masked_index));
  ha_first_one #(.WIDTH(WIDTH)) u_plain_first (.request(request), .found(found), .index(plain_index));

  assign index = masked_found ? masked_index : plain_index;

  // PRIORITY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (advance) begin
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        priority_mask[bit_index] <= bit_index > int'(index);
      end
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(rst_n, RESET_DEPTH) !== 1'b1 || !advance || request[index]);

endmodule
