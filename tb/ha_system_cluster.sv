module ha_system_cluster #(
  parameter int CLUSTER = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  rcl_valid,
  input  logic [3:0]  rcl_type,
  input  logic [67:0] rcl_addr,
  input  logic [5:0]  rcl_slice,
  input  logic [9:0]  rcl_entry,
  output logic [1:0]  rcl_credit,
  output logic [1:0]  ack_valid,
  output logic [5:0]  ack_slice,
  output logic [9:0]  ack_entry,
  input  logic [1:0]  ack_credit,
  output logic [1:0]  fill_valid,
  output logic [1:0]  fill_excl,
  output logic [67:0] fill_addr,
  input  logic [1:0]  fill_credit
);

  import ha_system::*;

  // One cluster model a home agent. Each holds the lines that its agent homes
  // and sends fills only for them, so the two share nothing but the memory
  // and the coherence record.
  for (genvar agent = 0; agent < AGENTS; agent++) begin : agents
    ha_cluster_model #(.CLUSTER(CLUSTER), .AGENT(agent)) u_model (
      .clk         (clk),
      .rst_n       (rst_n),
      .rcl_valid   (rcl_valid[agent]),
      .rcl_type    (rcl_type[2*agent +: 2]),
      .rcl_addr    (rcl_addr[34*agent +: 34]),
      .rcl_slice   (rcl_slice[3*agent +: 3]),
      .rcl_entry   (rcl_entry[5*agent +: 5]),
      .rcl_credit  (rcl_credit[agent]),
      .ack_valid   (ack_valid[agent]),
      .ack_slice   (ack_slice[3*agent +: 3]),
      .ack_entry   (ack_entry[5*agent +: 5]),
      .ack_credit  (ack_credit[agent]),
      .fill_valid  (fill_valid[agent]),
      .fill_excl   (fill_excl[agent]),
      .fill_addr   (fill_addr[34*agent +: 34]),
      .fill_credit (fill_credit[agent])
    );

    always @(negedge clk) begin : status
      end_idle[CLUSTER][agent] = u_model.queue.size() == 0 && u_model.credits_to_return == 0 && u_model.fills_outstanding == 0;
      end_ack_credits[CLUSTER][agent] = u_model.ack_credits;
      end_fill_credits[CLUSTER][agent] = u_model.fill_credits;
      end_first_credit_cycle[CLUSTER][agent] = u_model.first_credit_cycle;
      end_first_fill_cycle[CLUSTER][agent] = u_model.first_fill_cycle;
    end
  end

endmodule
