// Cluster fills routed by the line hash to their slices.
module ha_top_fill
  import ha_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic all_init,

  // CLUSTERS
  input  logic [CLUSTERS-1:0] cl_fill_valid,
  input  logic [CLUSTERS-1:0] cl_fill_excl,
  input  logic [CLUSTERS-1:0][LINE_W-1:0] cl_fill_addr,
  output logic [CLUSTERS-1:0] cl_fill_credit,

  // SLICES
  output logic [SLICES-1:0] fill_valid,
  output logic [SLICES-1:0][1:0] fill_cluster,
  output logic [SLICES-1:0] fill_excl,
  output logic [SLICES-1:0][LOCAL_LINE_W-1:0] fill_line,
  input  logic [SLICES-1:0] fill_credit
);

  localparam int COUNT_W = $clog2(CLUSTER_CREDITS + 1);
  localparam int CREDIT_W = $clog2(FILL_CREDITS + 1);

  // CLUSTER QUEUES
  logic [CLUSTERS-1:0] head_valid;
  logic [CLUSTERS-1:0] head_excl;
  logic [CLUSTERS-1:0][LINE_W-1:0] head_line;
  logic [CLUSTERS-1:0][2:0] head_slice;
  logic [CLUSTERS-1:0] pop;
  logic [SLICES-1:0][CLUSTERS-1:0] pick;

  for (genvar cluster = 0; cluster < CLUSTERS; cluster++) begin : g_cluster
    logic [COUNT_W-1:0] count;

    ha_top_fifo #(
      .WIDTH(1 + LINE_W),
      .DEPTH(CLUSTER_CREDITS)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(cl_fill_valid[cluster]),
      .push_data({cl_fill_excl[cluster], cl_fill_addr[cluster]}),
      .pop(pop[cluster]),
      .head({head_excl[cluster], head_line[cluster]}),
      .count(count)
    );

    assign head_valid[cluster] = count != '0;
    assign head_slice[cluster] = slice_of(head_line[cluster]);

    always_comb begin
      pop[cluster] = 1'b0;
      for (int slice = 0; slice < SLICES; slice++) begin
        pop[cluster] = pop[cluster] | pick[slice][cluster];
      end
    end

    ha_top_credit_return #(
      .CREDITS(CLUSTER_CREDITS)
    ) u_credit (
      .clk(clk),
      .rst_n(rst_n),
      .all_init(all_init),
      .freed(pop[cluster]),
      .credit(cl_fill_credit[cluster])
    );
  end

  // SLICE PORTS
  // One fill a slice a cycle while the slice has a fill credit, the
  // clusters taken in turn.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic [CLUSTERS-1:0] request;
    logic [CREDIT_W-1:0] credit;
    logic [1:0] cluster_number;
    logic excl;
    logic [LINE_W-1:0] line;

    for (genvar cluster = 0; cluster < CLUSTERS; cluster++) begin : g_request
      assign request[cluster] = head_valid[cluster] && head_slice[cluster] == 3'(slice)
                                && credit != '0;
    end

    ha_top_round_robin #(
      .WIDTH(CLUSTERS)
    ) u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(request),
      .advance(1'b1),
      .grant(pick[slice])
    );

    always_comb begin
      cluster_number = '0;
      excl = 1'b0;
      line = '0;
      for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
        if (pick[slice][cluster]) begin
          cluster_number = cluster_number | 2'(cluster);
          excl = excl | head_excl[cluster];
          line = line | head_line[cluster];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_valid[slice] <= 1'b0;
        credit <= CREDIT_W'(FILL_CREDITS);
      end else begin
        fill_valid[slice] <= |pick[slice];
        credit <= credit + CREDIT_W'(fill_credit[slice]) - CREDIT_W'(|pick[slice]);
      end
    end

    always_ff @(posedge clk) begin
      fill_cluster[slice] <= cluster_number;
      fill_excl[slice] <= excl;
      fill_line[slice] <= line[LINE_W-1:3];
    end

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      $past(rst_n, RESET_DEPTH) !== 1'b1 || !(fill_credit[slice] && credit == CREDIT_W'(FILL_CREDITS)));
  end

endmodule
