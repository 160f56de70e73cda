// A small hierarchy whose top register is clocked 12 buffers after the slices' clock pins.
module home_agent (clk, ring_clk, data, result);
  input clk;
  input ring_clk;
  input data;
  output [2:0] result;
  wire trunk;
  wire [12:0] delayed;

  BUFx4_ASAP7_75t_L trunk_buffer (.A(clk), .Y(trunk));
  assign delayed[0] = trunk;
  BUFx2_ASAP7_75t_L skew_buffer_0 (.A(delayed[0]), .Y(delayed[1]));
  BUFx2_ASAP7_75t_L skew_buffer_1 (.A(delayed[1]), .Y(delayed[2]));
  BUFx2_ASAP7_75t_L skew_buffer_2 (.A(delayed[2]), .Y(delayed[3]));
  BUFx2_ASAP7_75t_L skew_buffer_3 (.A(delayed[3]), .Y(delayed[4]));
  BUFx2_ASAP7_75t_L skew_buffer_4 (.A(delayed[4]), .Y(delayed[5]));
  BUFx2_ASAP7_75t_L skew_buffer_5 (.A(delayed[5]), .Y(delayed[6]));
  BUFx2_ASAP7_75t_L skew_buffer_6 (.A(delayed[6]), .Y(delayed[7]));
  BUFx2_ASAP7_75t_L skew_buffer_7 (.A(delayed[7]), .Y(delayed[8]));
  BUFx2_ASAP7_75t_L skew_buffer_8 (.A(delayed[8]), .Y(delayed[9]));
  BUFx2_ASAP7_75t_L skew_buffer_9 (.A(delayed[9]), .Y(delayed[10]));
  BUFx2_ASAP7_75t_L skew_buffer_10 (.A(delayed[10]), .Y(delayed[11]));
  BUFx2_ASAP7_75t_L skew_buffer_11 (.A(delayed[11]), .Y(delayed[12]));

  DFFHQNx1_ASAP7_75t_L late_register (.CLK(delayed[12]), .D(data), .QN(result[2]));
  ha_slice u_slice0 (.clk(trunk), .ring_clk(ring_clk), .data_in(data), .data_out(result[0]));
  ha_slice u_slice1 (.clk(trunk), .ring_clk(ring_clk), .data_in(data), .data_out(result[1]));
endmodule
