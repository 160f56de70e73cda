// Credit pulses to one cluster, the initial ones and one for each freed place.
module ha_top_credit_return #(
  parameter int CREDITS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic all_init,
  input  logic freed,
  output logic credit
);

  localparam int OWED_W = $clog2(CREDITS + 1);

  logic [OWED_W-1:0] owed;            // credits not yet returned
  logic send;

  // A place is freed only after the cluster has had credits, so only after
  // the clear walk. Its credit then leaves at once and owed stays as it is,
  // which keeps the late freed signal out of any adder.
  assign send = all_init && (owed != '0 || freed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= OWED_W'(CREDITS);
      credit <= 1'b0;
    end else begin
      if (all_init && !freed && owed != '0) begin
        owed <= owed - 1'b1;
      end
      credit <= send;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(rst_n, ha_pkg::RESET_DEPTH) !== 1'b1 || !(freed && !all_init));

endmodule
