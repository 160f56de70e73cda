// One registered two-to-one step of the response tree, steered by the beat valids.
module ha_top_merge_stage #(
  parameter int WIDTH = 288
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [1:0] in_valid,
  input  logic [1:0][WIDTH-1:0] in_beat,
  output logic out_valid,
  output logic [WIDTH-1:0] out_beat
);

  logic beat_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= |in_valid;
    end
  end

  ha_clock_gate u_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(|in_valid),
    .scan_en(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    out_beat <= in_valid[0] ? in_beat[0] : in_beat[1];
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(rst_n, ha_pkg::RESET_DEPTH) !== 1'b1 || !(&in_valid));

endmodule
