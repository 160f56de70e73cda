module ha_slice (clk, req_valid, rsp_valid);
  input clk;
  input req_valid;
  output rsp_valid;

  DFFHQNx1_ASAP7_75t_L holder (.CLK(clk), .D(req_valid), .QN(rsp_valid));
endmodule
