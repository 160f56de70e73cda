module ha_system_link #(
  parameter int AGENT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [95:0]  req_hdr,
  output logic [255:0] req_data,
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [31:0]  rsp_hdr,
  input  logic [255:0] rsp_data
);

  import ha_pkg::*;
  import ha_tb_pkg::*;
  import ha_ref::*;
  import ha_system::*;

  ha_tb_tests::link_item_t item;
  logic [95:0] header;
  int phase;                                // 0 none, 1 header beat, 2 second write beat
  int wait_cycles;
  bit presenting;                           // a beat is offered and not yet taken

  initial begin
    req_valid = 0;
    req_hdr = 0;
    req_data = 0;
    rsp_ready = 0;
    phase = 0;
    wait_cycles = 0;
    presenting = 0;
  end

  // REQUESTS
  // Presented in queue order, each beat held until it is taken
  always @(posedge clk) begin : request
    if (!rst_n) begin
      phase = 0;
      wait_cycles = 0;
      presenting = 0;
      req_valid <= 0;
    end else begin
      if (req_valid && req_ready) begin
        presenting = 0;
        if (phase == 1) begin
          item.request.accept_cycle = cycle;
          if (item.request.write) begin
            phase = 2;
            wait_cycles = item.beat_gap;
          end else begin
            coherence.at_agent(AGENT, item.request.line, "host read");
            reference.accept(item.request);
            phase = 0;
          end
        end else if (phase == 2) begin
          coherence.at_agent(AGENT, item.request.line, "host write");
          reference.accept(item.request);
          phase = 0;
        end
      end

      if (phase == 0 && link_queue[AGENT].size() > 0) begin
        item = link_queue[AGENT].pop_front();
        phase = 1;
        wait_cycles = item.gap;
        header = {$urandom, $urandom, $urandom};
        header[0] = item.request.write;
        header[23:8] = item.request.tag;
        header[63:24] = {item.request.line, 6'($urandom)};
      end

      if (phase != 0 && wait_cycles > 0 && !presenting) begin
        wait_cycles--;
        req_valid <= 0;
        req_hdr <= {$urandom, $urandom, $urandom};
        req_data <= {8{$urandom}};
      end else if (phase == 1) begin
        req_valid <= 1;
        presenting = 1;
        req_hdr <= header;
        req_data <= item.request.write ? item.request.data[255:0] : {8{$urandom}};
      end else if (phase == 2) begin
        req_valid <= 1;
        if (!presenting) req_hdr <= {$urandom, $urandom, $urandom};
        presenting = 1;
        req_data <= item.request.data[511:256];
      end else begin
        req_valid <= 0;
      end
    end
    link_busy[AGENT] = phase != 0 || link_queue[AGENT].size() > 0;
  end

  // RESPONSES
  // Each link answers only the tags that it carried, which have bit 15 equal
  // to its agent, and the second beat of a read is the next beat it takes.
  bit second_due;
  logic [15:0] second_tag;

  always @(posedge clk) begin : response
    if (!rst_n) begin
      second_due = 0;
    end else begin
      if (second_due && rsp_ready)
        if (!check(rsp_valid))
          error($sformatf("agent %0d tag %h: no second read beat in a cycle with link_rsp_ready", AGENT, second_tag));
      if (rsp_valid && rsp_ready) begin
        if (!check(rsp_hdr[15] == AGENT[0]))
          error($sformatf("agent %0d: response with tag %h of the other link", AGENT, rsp_hdr[15:0]));
        reference.response_beat(rsp_hdr, rsp_data, second_due ? 1 : 0, second_tag);
        if (second_due) second_due = 0;
        else if (!rsp_hdr[20] && !rsp_hdr[21]) begin
          second_due = 1;
          second_tag = rsp_hdr[15:0];
        end
      end
    end
    rsp_ready <= rsp_ready_percent >= 100 || chance(rsp_ready_percent);
  end

endmodule
