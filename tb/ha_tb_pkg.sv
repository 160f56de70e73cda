package ha_tb_pkg;

  import ha_pkg::*;

  // CLOCKS AND RESET PINS
  logic core_clock = 0;
  logic ring_clock = 0;
  logic core_reset_n = 0;
  logic ring_reset_n = 0;
  real period_ns = 1.111;

  // RUN STATE
  longint cycle = 0;                        // the core cycle whose values the bench samples at the next clk edge
  longint ring_cycle = 0;
  int checks = 0;
  int errors = 0;
  int error_limit = 20;
  bit stop_request = 0;                     // set after too many errors; the bench ends the run

  function automatic void error(string message);
    errors++;
    $display("BENCH ERROR cycle %0d: %s", cycle, message);
    if (errors >= error_limit) stop_request = 1;
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Count a check and pass its outcome on, so that the caller builds its
  // message only on failure: if (!check(condition)) error(...).
  function automatic bit check(bit condition);
    checks++;
    return condition;
  endfunction

  // LINE ADDRESSES
  function automatic logic [2:0] fold_of(logic [33:0] line);
    return slice_of({line[33:3], 3'b000});
  endfunction

  // A line with the given slice, set and tag; la[2:0] is chosen so that the hash lands on the slice.
  function automatic logic [33:0] line_at(int slice, int set, logic [22:0] tag);
    logic [33:0] line;
    line = {tag, set[7:0], 3'b000};
    line[2:0] = slice[2:0] ^ fold_of(line);
    return line;
  endfunction

  // Two home agents split the lines by la[11], the lowest tag bit, so that
  // each of them uses every slice and set.
  int home_agents = 1;

  function automatic int home_of(logic [33:0] line);
    return home_agents > 1 ? int'(line[11]) : 0;
  endfunction

  function automatic int set_of(logic [33:0] line);
    return int'(line[10:3]);
  endfunction

  function automatic logic [22:0] tag_of(logic [33:0] line);
    return line[33:11];
  endfunction

  // DATA PATTERNS
  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] x;
    x = value ^ 32'h9e37_79b9;
    x = x ^ (x >> 16);
    x = x * 32'h7feb_352d;
    x = x ^ (x >> 15);
    x = x * 32'h846c_a68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Memory content of a line that no write has touched.
  function automatic logic [511:0] initial_line(logic [33:0] line);
    logic [511:0] data;
    for (int word = 0; word < 16; word++) begin
      data[32*word +: 32] = mix(line[31:0] ^ {line[33:32], 26'd0, word[3:0]} ^ 32'h5a00_0000);
    end
    return data;
  endfunction

  // The fabric's read data when it reports an error on the access.
  function automatic logic [511:0] error_mask(logic [33:0] line);
    logic [511:0] mask;
    for (int word = 0; word < 16; word++) begin
      mask[32*word +: 32] = mix(line[31:0] + 32'h1000 * word) | 32'h1;
    end
    return mask;
  endfunction

  function automatic logic [511:0] random_line_data();
    logic [511:0] data;
    for (int word = 0; word < 16; word++) data[32*word +: 32] = $urandom;
    return data;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  // MODEL SETTINGS
  // Fabric
  int fabric_ready_percent = 100;           // chance that mf_req_ready is offered in a cycle
  int fabric_gap_percent = 0;               // chance of an idle cycle before each read beat after the first
  int fabric_error_percent = 0;
  int fabric_write_latency_min = 30;
  int fabric_write_latency_max = 30;
  int fabric_read_latency_min = 96;         // read acceptance to its last beat
  int fabric_read_latency_max = 96;
  bit fabric_error_line[logic [33:0]];      // the next access to each listed line gets an error
  int fabric_error_beat[logic [33:0]];      // read beat that carries it, random where not listed
  int fabric_write_delay[logic [33:0]];     // write response latency for listed lines

  // Clusters
  int recall_delay_min = 2;
  int recall_delay_max = 12;
  int grant_delay_min = 1;
  int grant_delay_max = 3;
  int fill_percent = 0;                     // chance of a random fill per cycle per cluster
  int fill_excl_percent = 50;
  int drop_percent = 0;                     // chance per cycle of silently dropping a copy
  int drop_exclusive_percent = 0;           // share of those drops that take an exclusive copy
  int write_percent = 0;                    // chance per cycle of writing an exclusive copy
  int max_fills_outstanding = 4;
  int fill_set_limit = 0;                   // random fills outstanding in one set, over all clusters; 0 for no limit
  int fills_in_set[int];                    // random fills outstanding, by slice and set
  int cluster_slow[4] = '{default: 0};     // extra cycles before each cluster handles a message
  bit recall_queue_hold[4] = '{default: 0}; // the cluster takes nothing from its recall queue, so returns no credit
  int recall_delay_line[logic [33:0]];
  bit strict_recalls = 0;                   // with no silent drops, a recall must find its line held      // cycles from a recall of a listed line to its acknowledgment
  logic [33:0] fill_pool[$];                // lines for random fills

  // Directed fills, sent in order once a credit is held and not before the given cycle
  typedef struct {
    logic [33:0] line;
    bit excl;
    longint not_before;
  } fill_command_t;
  fill_command_t fill_commands[4][$];
  longint fill_sent_cycle[logic [35:0]];    // {cluster, line}: cycle the last fill was on the port

  // Directed actions on a cluster's copies: write an exclusive copy, or
  // write back and drop a copy without a message
  typedef struct {
    logic [33:0] line;
    bit drop;
  } cluster_action_t;
  cluster_action_t cluster_actions[4][$];
  int refill_after_ack[logic [35:0]];       // {cluster, line}: ask for the line again this many cycles after acknowledging its RECALL_INV

  // Model status, renewed every cycle
  bit cluster_idle[4];
  int cluster_ack_credits[4];
  int cluster_fill_credits[4];
  longint cluster_first_credit_cycle[4];    // first fill credit since the last core reset
  longint cluster_first_fill_cycle[4];      // first fill on the port since the last core reset
  int cluster_ack_credit_pulses[4];         // credit pulses and messages since the last core reset
  int cluster_fill_credit_pulses[4];
  int cluster_acks_sent[4];
  int cluster_fills_sent[4];
  longint cluster_rcl_credit_cycles[4][$];  // cycles with cl_rcl_credit high
  bit fabric_idle[8];
  int fabric_write_beats[8];                // beats of the write in progress
  longint recall_queue_full_cycles = 0;     // cluster cycles with a full recall queue
  longint fill_credit_empty_cycles = 0;     // cluster cycles without a fill credit
  bit record_fabric_reads = 0;
  longint fabric_read_cycles[8][$];         // acceptance cycle of every read while recording

  // Host link
  int link_gap_percent = 0;                 // chance of an idle cycle before a request
  int link_beat_gap_percent = 0;            // chance of an idle cycle between a write's beats
  int rsp_ready_percent = 100;
  int rsp_stall_cycles = 0;                 // when set, link_rsp_ready is held low this long now and then
  bit record_link_beats = 0;
  longint link_beat_cycles[$];              // cycle and header of every response beat taken while recording
  logic [31:0] link_beat_headers[$];

endpackage
