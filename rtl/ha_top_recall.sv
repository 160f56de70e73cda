// Recall crossbar from the slices to the cluster recall channels.
module ha_top_recall
  import ha_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // SLICES
  input  logic [SLICES-1:0] rcl_valid,
  output logic [SLICES-1:0] rcl_ready,
  input  logic [SLICES-1:0][1:0] rcl_type,
  input  logic [SLICES-1:0][CLUSTERS-1:0] rcl_dest,
  input  logic [SLICES-1:0][LINE_W-1:0] rcl_line,
  input  logic [SLICES-1:0][ENTRY_W-1:0] rcl_entry,

  // CLUSTERS
  output logic [CLUSTERS-1:0] cl_rcl_valid,
  output logic [CLUSTERS-1:0][1:0] cl_rcl_type,
  output logic [CLUSTERS-1:0][LINE_W-1:0] cl_rcl_addr,
  output logic [CLUSTERS-1:0][2:0] cl_rcl_slice,
  output logic [CLUSTERS-1:0][ENTRY_W-1:0] cl_rcl_entry,
  input  logic [CLUSTERS-1:0] cl_rcl_credit
);

  localparam int MESSAGE_W = 2 + LINE_W + ENTRY_W;
  localparam int CREDIT_W = $clog2(CLUSTER_CREDITS + 1);

  // ROTATION
  // Place p of the request state holds slice (p + k) mod 8 while the lead
  // is k. The state moves down one place every cycle as the lead moves on,
  // so the wavefront always sees its leading diagonal in place 0 and needs
  // no multiplexer in front of it. Each use of the lead has its own one-hot
  // copy to hold down fanout.
  localparam int LEAD_LOAD = 0;
  localparam int LEAD_DEST = 1;
  localparam int LEAD_READY = 2;
  localparam int LEAD_WINNER = 3;

  logic [3:0][SLICES-1:0] lead;
  logic [SLICES-1:0] place_valid;
  logic [SLICES-1:0][CLUSTERS-1:0] place_pending;
  logic [SLICES-1:0][CLUSTERS-1:0] request;
  logic [SLICES-1:0][CLUSTERS-1:0] grant;
  logic [SLICES-1:0][CLUSTERS-1:0] grant_q;
  logic [SLICES-1:0][CLUSTERS-1:0] pending_after;
  logic [SLICES-1:0] done;
  logic [SLICES-1:0] finished;        // done, by slice
  logic [CLUSTERS-1:0] has_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead <= {4{SLICES'(1)}};
    end else begin
      for (int copy = 0; copy < 4; copy++) begin
        lead[copy] <= {lead[copy][SLICES-2:0], lead[copy][SLICES-1]};
      end
    end
  end

  // HELD MESSAGES
  // Each slice's message is copied at the north edge and kept there until
  // every destination has taken it. rcl_ready then pulses for one cycle, and
  // the copy is not loaded again in that cycle because the slice still shows
  // the message just finished.
  logic [SLICES-1:0] held_valid;
  logic [SLICES-1:0] load;
  logic [SLICES-1:0][MESSAGE_W-1:0] held_message;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_held
    logic message_clk;
    logic [MESSAGE_W-1:0] message;

    assign load[slice] = rcl_valid[slice] && !held_valid[slice] && !rcl_ready[slice];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_valid[slice] <= 1'b0;
        rcl_ready[slice] <= 1'b0;
      end else begin
        held_valid[slice] <= load[slice] || (held_valid[slice] && !finished[slice]);
        rcl_ready[slice] <= finished[slice];
      end
    end

    ha_clock_gate u_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(load[slice]),
      .scan_en(scan_en),
      .gated_clk(message_clk)
    );

    always_ff @(posedge message_clk) begin
      message <= {rcl_type[slice], rcl_line[slice], rcl_entry[slice]};
    end

    assign held_message[slice] = message;
  end

  always_comb begin
    finished = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int shift = 0; shift < SLICES; shift++) begin
        if (lead[LEAD_READY][shift]) begin
          finished[slice] = finished[slice] | done[(slice + SLICES - shift) % SLICES];
        end
      end
    end
  end

  // ARBITER
  for (genvar place = 0; place < SLICES; place++) begin : g_request
    assign request[place] = place_valid[place] ? place_pending[place] & has_credit : '0;
    assign pending_after[place] = place_pending[place] & ~grant[place];
    assign done[place] = place_valid[place] && pending_after[place] == '0;
  end

  ha_top_wavefront #(
    .ROWS(SLICES),
    .COLUMNS(CLUSTERS)
  ) u_wavefront (
    .request(request),
    .grant(grant)
  );

  // REQUEST STATE
  // A place takes over the state of the place above it, or the message of
  // the slice that moves into it when that slice loads one.
  logic [SLICES-1:0] load_next;
  logic [SLICES-1:0][CLUSTERS-1:0] dest_next;

  always_comb begin
    load_next = '0;
    dest_next = '0;
    for (int place = 0; place < SLICES; place++) begin
      for (int shift = 0; shift < SLICES; shift++) begin
        if (lead[LEAD_LOAD][shift]) begin
          load_next[place] = load_next[place] | load[(place + shift + 1) % SLICES];
        end
        if (lead[LEAD_DEST][shift]) begin
          dest_next[place] = dest_next[place] | rcl_dest[(place + shift + 1) % SLICES];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid <= '0;
      place_pending <= '0;
      grant_q <= '0;
    end else begin
      for (int place = 0; place < SLICES; place++) begin
        if (load_next[place]) begin
          place_valid[place] <= 1'b1;
          place_pending[place] <= dest_next[place];
        end else begin
          place_valid[place] <= place_valid[(place + 1) % SLICES] && !done[(place + 1) % SLICES];
          place_pending[place] <= pending_after[(place + 1) % SLICES];
        end
      end
      grant_q <= grant;
    end
  end

  // CLUSTER CHANNELS
  // The grants are registered in rotated order and mapped back to slices in
  // the next cycle, when the lead has moved on by one. The held copy is still
  // in place then, because a slice is loaded again no sooner than two cycles
  // after its last grant.
  logic [CLUSTERS-1:0] credit_returned;

  for (genvar cluster = 0; cluster < CLUSTERS; cluster++) begin : g_cluster
    logic taken;
    logic [SLICES-1:0] winner;
    logic [MESSAGE_W-1:0] message;
    logic [2:0] source;
    logic [CREDIT_W-1:0] credit;

    always_comb begin
      winner = '0;
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int shift = 0; shift < SLICES; shift++) begin
          if (lead[LEAD_WINNER][shift]) begin
            winner[slice] = winner[slice] | grant_q[(slice + SLICES + 1 - shift) % SLICES][cluster];
          end
        end
      end
    end

    always_comb begin
      taken = 1'b0;
      for (int place = 0; place < SLICES; place++) begin
        taken = taken | grant_q[place][cluster];
      end
    end

    // The credit spent by last cycle's grant is counted before it leaves
    // the counter.
    assign has_credit[cluster] = credit != '0 && !(taken && credit == CREDIT_W'(1));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cl_rcl_valid[cluster] <= 1'b0;
        credit_returned[cluster] <= 1'b0;
        credit <= CREDIT_W'(CLUSTER_CREDITS);
      end else begin
        cl_rcl_valid[cluster] <= taken;
        credit_returned[cluster] <= cl_rcl_credit[cluster];
        credit <= credit + CREDIT_W'(credit_returned[cluster]) - CREDIT_W'(taken);
      end
    end

    always_comb begin
      message = '0;
      source = '0;
      for (int slice = 0; slice < SLICES; slice++) begin
        if (winner[slice]) begin
          message = message | held_message[slice];
          source = source | 3'(slice);
        end
      end
    end

    always_ff @(posedge clk) begin
      {cl_rcl_type[cluster], cl_rcl_addr[cluster], cl_rcl_entry[cluster]} <= message;
      cl_rcl_slice[cluster] <= source;
    end

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      $past(rst_n, RESET_DEPTH) !== 1'b1 || !(credit_returned[cluster] && credit == CREDIT_W'(CLUSTER_CREDITS)));
  end

endmodule
