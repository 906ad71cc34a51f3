// Self-checking top-level testbench of bulkhead_ipf, replaying the generated cases in tests/cases.
module bulkhead_ipf_tb;

  // SCRIPT OPERATIONS
  localparam int OP_END = 0;
  localparam int OP_WAIT = 1;
  localparam int OP_PACKET = 2;
  localparam int OP_OBSERVE = 3;
  localparam int OP_MISS = 4;
  localparam int OP_FILL = 5;
  localparam int OP_RESET = 6;
  localparam int OP_PHASE = 7;
  localparam int OP_DRAIN = 8;
  localparam int OP_CHECK = 9;
  localparam int OP_WAIT_REQUEST = 10;
  localparam int OP_L2_HOLD = 11;
  localparam int OP_L2_KIND = 12;
  localparam int OP_L2_DOUBLE = 13;
  localparam int OP_L2_RESERVED = 14;
  localparam int OP_CREDITS = 15;
  localparam int OP_STREAM = 16;
  localparam int OP_MISS_TRAFFIC = 17;
  localparam int OP_MEASURE = 18;
  localparam int OP_BATCH = 19;
  localparam int OP_NOISE = 20;
  localparam int OP_WAIT_STREAMS = 21;
  localparam int OP_RESET_ON_REQUEST = 22;
  localparam int OP_FILTER_FIGURES = 23;
  localparam int OP_PAYLOAD = 24;
  localparam int OP_FORBID = 25;
  localparam int OP_L2_STALL = 26;
  localparam int OP_HEADER = 254;

  localparam int SCRIPT_SIZE = 8192;
  localparam int IMAGE_SIZE = 4096;
  localparam int EXPECT_SIZE = 16384;
  localparam int FILTER_WINDOW = 16;
  localparam int FILL_LATENCY_BOUND = 10;
  localparam int MAX_ERRORS = 20;

  // CLOCK AND RESET
  real period_ns = 1.111;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // DUT PORTS
  logic         fill_valid = 1'b0;
  logic [1:0]   fill_kind = '0;
  logic [47:6]  fill_addr = '0;
  logic [511:0] fill_data = '0;
  logic         miss_valid = 1'b0;
  logic [1:0]   miss_core = '0;
  logic [47:0]  miss_addr = '0;
  logic [3:0]   obs_valid = '0;
  logic [9:0]   obs_pc_hash [4];
  logic [1:0]   obs_size [4];
  logic [47:0]  obs_addr [4];
  logic [63:0]  obs_value [4];
  logic [1:0]   req_valid;
  logic [47:6]  req_addr [2];
  logic [1:0]   req_data;
  logic [1:0]   req_credit = '0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  bulkhead_ipf dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .fill_valid   (fill_valid),
    .fill_kind    (fill_kind),
    .fill_addr    (fill_addr),
    .fill_data    (fill_data),
    .miss_valid   (miss_valid),
    .miss_core    (miss_core),
    .miss_addr    (miss_addr),
    .obs0_valid   (obs_valid[0]),
    .obs0_pc_hash (obs_pc_hash[0]),
    .obs0_size    (obs_size[0]),
    .obs0_addr    (obs_addr[0]),
    .obs0_value   (obs_value[0]),
    .obs1_valid   (obs_valid[1]),
    .obs1_pc_hash (obs_pc_hash[1]),
    .obs1_size    (obs_size[1]),
    .obs1_addr    (obs_addr[1]),
    .obs1_value   (obs_value[1]),
    .obs2_valid   (obs_valid[2]),
    .obs2_pc_hash (obs_pc_hash[2]),
    .obs2_size    (obs_size[2]),
    .obs2_addr    (obs_addr[2]),
    .obs2_value   (obs_value[2]),
    .obs3_valid   (obs_valid[3]),
    .obs3_pc_hash (obs_pc_hash[3]),
    .obs3_size    (obs_size[3]),
    .obs3_addr    (obs_addr[3]),
    .obs3_value   (obs_value[3]),
    .req0_valid   (req_valid[0]),
    .req0_addr    (req_addr[0]),
    .req0_data    (req_data[0]),
    .req0_credit  (req_credit[0]),
    .req1_valid   (req_valid[1]),
    .req1_addr    (req_addr[1]),
    .req1_data    (req_data[1]),
    .req1_credit  (req_credit[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CASE FILES
  logic [767:0] script [SCRIPT_SIZE];
  logic [575:0] image_records [IMAGE_SIZE];
  logic [191:0] expect_records [EXPECT_SIZE];
  logic [511:0] image [longint unsigned];
  string        test_name = "";
  string        case_dir = "";
  int           seed = 0;
  int           image_count = 0;
  int           expect_count = 0;
  longint       cycle_limit = 0;

  // EXPECTED REQUESTS, keyed by {phase, kind, line}
  int           expect_min [longint unsigned];
  int           expect_max [longint unsigned];
  int           seen_count [longint unsigned];
  longint       parent_of [longint unsigned];
  bit           latency_parent [longint unsigned];
  bit           latency_bound [longint unsigned];
  bit           latency_reported [longint unsigned];
  bit           requested [longint unsigned];

  function automatic longint unsigned request_key(int phase, int kind, logic [41:0] line);
    return {13'd0, phase[7:0], kind[0], line};
  endfunction

  // BENCH STATE
  longint       edge_count = 0;
  int           errors = 0;
  int           reset_left = 0;
  bit           reset_l2 = 1'b0;
  int           phase = 0;
  int           next_phase = 0;
  bit           phase_switch = 1'b0;
  int           pc = 1;
  longint       resume_edge = 0;
  int           blocked = 0;
  longint       block_start = 0;
  logic [767:0] block_record = '0;
  bit           finished = 1'b0;
  longint       last_request_edge = 0;
  logic [63:0]  noise = 64'h9e37_79b9_7f4a_7c15;
  bit           noise_on = 1'b0;
  bit           trace = 1'b0;
  bit           full_grant = 1'b0;

  // L2 MODEL
  typedef struct packed {
    longint     due;
    logic [41:0] line;
    logic [1:0] kind;
    logic       junk;
    logic       measure;
  } fill_t;

  fill_t        fills [$];
  longint       credit_due [2][$];
  int           credits_total [2] = '{16, 16};
  int           credit_delay = 8;
  int           data_latency = 30;
  int           latency_spread = 0;
  int           credits_held [2] = '{0, 0};
  int           credits_pending [2] = '{0, 0};
  int           credit_view [2] = '{0, 0};
  bit           l2_stalled [2] = '{0, 0};   // port's L2 holds its requests and returns no credit
  int           batch = 1;
  bit           bursting = 1'b0;
  longint       hold_delay [longint unsigned];
  int           kind_override [longint unsigned];
  longint       double_gap [longint unsigned];
  longint       reserved_lead [longint unsigned];

  // RECENT LEAF LINES, for the exact filter rule
  logic [41:0]  recent [2][$];
  bit           issued_leaf [2][longint unsigned];
  int           leaf_repeats = 0;
  int           leaf_requests = 0;
  bit           filter_figures = 1'b0;

  // FORBIDDEN LINES, each a phase, a kind mask (bit 0 leaf, bit 1 index line) and a line range, end excluded
  int           forbid_phase [$];
  logic [1:0]   forbid_kinds [$];
  logic [41:0]  forbid_low [$];
  logic [41:0]  forbid_high [$];
  int           forbidden_count = 0;

  // FILL TO FIRST PREFETCH
  longint       open_fill [longint unsigned];
  logic [1:0]   open_starved [longint unsigned];
  int           latency_max = -1;
  int           latency_count = 0;
  int           latency_starved = 0;
  bit           fills_driven = 1'b0;

  // THROUGHPUT WINDOW
  bit           measure_armed = 1'b0;
  longint       measure_skip = 0;
  longint       measure_length = 0;
  longint       measure_start = -1;
  int           measure_requests = 0;

  // OBSERVE STREAMS
  bit           stream_on [4] = '{0, 0, 0, 0};
  logic [9:0]   stream_pc [4];
  logic [47:0]  stream_addr [4];
  longint       stream_stride [4];
  int           stream_left [4];
  int           stream_gap [4];
  int           stream_wait [4];
  logic [1:0]   stream_size [4];
  bit           stream_pace [4];
  bit           stream_first [4];
  longint       stream_low [4];
  longint       stream_high [4];
  longint       stream_reached [4];

  // BACKGROUND MISSES
  int           miss_period = 0;
  int           miss_wait = 0;
  logic [1:0]   miss_next_core = '0;

  // NEXT CYCLE'S INPUTS
  logic         next_fill_valid;
  logic [1:0]   next_fill_kind;
  logic [47:6]  next_fill_addr;
  logic [511:0] next_fill_data;
  logic         next_miss_valid;
  logic [1:0]   next_miss_core;
  logic [47:0]  next_miss_addr;
  logic [3:0]   next_obs_valid;
  logic [9:0]   next_obs_pc_hash [4];
  logic [1:0]   next_obs_size [4];
  logic [47:0]  next_obs_addr [4];
  logic [63:0]  next_obs_value [4];
  logic [1:0]   next_credit;

  initial begin
    for (int i = 0; i < 4; i++) begin
      obs_pc_hash[i] = '0;
      obs_size[i] = '0;
      obs_addr[i] = '0;
      obs_value[i] = '0;
      stream_pc[i] = '0;
      stream_addr[i] = '0;
      stream_stride[i] = 0;
      stream_left[i] = 0;
      stream_gap[i] = 0;
      stream_wait[i] = 0;
      stream_size[i] = '0;
      stream_pace[i] = 1'b0;
      stream_first[i] = 1'b0;
      stream_low[i] = 0;
      stream_high[i] = 0;
      stream_reached[i] = 0;
    end
  end

  // REPORTING
  function automatic void fail(string message);
    errors++;
    if (errors > MAX_ERRORS) return;
    $display("BENCH FAIL edge %0d phase %0d: %s", edge_count, phase, message);
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      finished = 1'b1;
    end
  endfunction

  function automatic string kind_name(int kind);
    return kind == 1 ? "index line" : "leaf";
  endfunction

  // RECORD FIELDS
  function automatic int op_of(logic [767:0] r);
    return int'(r[7:0]);
  endfunction

  function automatic int a_of(logic [767:0] r);
    return int'(r[15:8]);
  endfunction

  function automatic longint n_of(logic [767:0] r);
    return longint'(r[47:16]);
  endfunction

  function automatic logic [63:0] x_of(logic [767:0] r);
    return r[111:48];
  endfunction

  function automatic logic [63:0] y_of(logic [767:0] r);
    return r[175:112];
  endfunction

  function automatic logic [63:0] z_of(logic [767:0] r);
    return r[239:176];
  endfunction

  function automatic logic [15:0] w_of(logic [767:0] r);
    return r[255:240];
  endfunction

  function automatic logic [511:0] data_of(logic [767:0] r);
    return r[767:256];
  endfunction

  // CASE LOADING
  task automatic load_case();
    logic [767:0] header;
    logic [41:0] line;
    longint unsigned key;
    int kind;
    int record_phase;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test given");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    // The L2 of the earlier contract, which grants its whole queue after a reset of the block alone, to see
    // the queue check fail
    full_grant = $test$plusargs("l2_full_grant");
    void'($value$plusargs("period_ns=%f", period_ns));
    case_dir = seed != 0 ? $sformatf("tests/cases/%s_%0d", test_name, seed) : $sformatf("tests/cases/%s", test_name);

    for (int i = 0; i < SCRIPT_SIZE; i++) script[i] = '0;
    $readmemh({case_dir, "/script.hex"}, script);
    header = script[0];
    if (op_of(header) != OP_HEADER) begin
      $display("BENCH FAIL %s/script.hex has no header", case_dir);
      $finish;
    end
    image_count = int'(n_of(header));
    expect_count = int'(x_of(header));
    cycle_limit = longint'(y_of(header));
    if (image_count > IMAGE_SIZE || expect_count > EXPECT_SIZE || cycle_limit <= 0) begin
      $display("BENCH FAIL %s: header out of range", case_dir);
      $finish;
    end

    if (image_count > 0) $readmemh({case_dir, "/image.hex"}, image_records);
    for (int i = 0; i < image_count; i++) begin
      line = image_records[i][553:512];
      image[longint'(line)] = image_records[i][511:0];
    end

    if (expect_count > 0) $readmemh({case_dir, "/expect.hex"}, expect_records);
    for (int i = 0; i < expect_count; i++) begin
      line = expect_records[i][41:0];
      kind = int'(expect_records[i][55:48]);
      record_phase = int'(expect_records[i][63:56]);
      if (kind >= 2 && kind <= 4) begin
        latency_parent[longint'(line)] = 1'b1;
        if (kind >= 3) latency_bound[longint'(line)] = 1'b1;
        if (kind == 4) latency_reported[longint'(line)] = 1'b1;
        continue;
      end
      key = request_key(record_phase, kind, line);
      expect_min[key] = int'(expect_records[i][79:64]);
      expect_max[key] = int'(expect_records[i][95:80]);
      seen_count[key] = 0;
      if (expect_records[i][138]) parent_of[key] = longint'(expect_records[i][137:96]);
    end
    $display("case %s: %0d image lines, %0d expected entries, limit %0d cycles", case_dir, image_count, expect_count, cycle_limit);
  endtask

  function automatic logic [511:0] image_line(logic [41:0] line);
    if (image.exists(longint'(line))) return image[longint'(line)];
    return '0;
  endfunction

  function automatic logic [63:0] image_value(logic [47:0] addr, logic [1:0] size);
    logic [1023:0] pair;
    logic [5:0] offset;
    pair = {image_line(addr[47:6] + 42'd1), image_line(addr[47:6])};
    offset = addr[5:0];
    if (size == 2'd3) return pair[offset * 8 +: 64];
    return {32'd0, pair[offset * 8 +: 32]};
  endfunction

  // REQUEST CHECKS
  task automatic take_request(int port, logic [41:0] line, int kind);
    longint unsigned key;
    longint unsigned parent_key;
    longint parent;
    int latency;
    bit forbidden;
    key = request_key(phase, kind, line);
    last_request_edge = edge_count;
    if (trace) $display("TRACE %0d request port %0d %s %h", edge_count, port, kind_name(kind), {line, 6'd0});
    requested[request_key(0, kind, line)] = 1'b1;
    if (line[0] != port[0]) fail($sformatf("%s %h on port %0d, but its bit 6 selects port %0d", kind_name(kind), {line, 6'd0}, port, line[0]));
    if (credit_view[port] <= 0) fail($sformatf("port %0d issued %h with no credit", port, {line, 6'd0}));
    // Lines that a rule of the interface keeps from the ports in this phase. The first one is reported, and
    // the rest are counted at the phase check, so that later phases still get their share of the errors.
    forbidden = 1'b0;
    foreach (forbid_phase[i]) begin
      if (forbid_phase[i] == phase && forbid_kinds[i][kind] && line >= forbid_low[i] && line < forbid_high[i]) forbidden = 1'b1;
    end
    if (forbidden) begin
      forbidden_count++;
      if (forbidden_count == 1) fail($sformatf("%s %h on port %0d, where phase %0d allows none", kind_name(kind), {line, 6'd0}, port, phase));
    end
    if (!expect_max.exists(key)) begin
      if (!forbidden) fail($sformatf("unexpected %s request %h on port %0d", kind_name(kind), {line, 6'd0}, port));
    end else begin
      seen_count[key]++;
      if (seen_count[key] > expect_max[key]) fail($sformatf("%s %h requested %0d times, at most %0d expected", kind_name(kind), {line, 6'd0}, seen_count[key], expect_max[key]));
    end

    // Exact filter window
    if (kind == 0) begin
      leaf_requests++;
      foreach (recent[port][i]) begin
        if (recent[port][i] == line) fail($sformatf("leaf %h left port %0d again while among its last %0d leaf lines", {line, 6'd0}, port, FILTER_WINDOW));
      end
      recent[port].push_back(line);
      if (recent[port].size() > FILTER_WINDOW) void'(recent[port].pop_front());
      if (issued_leaf[port].exists(longint'(line))) leaf_repeats++;
      issued_leaf[port][longint'(line)] = 1'b1;
    end

    // Fill to first prefetch
    parent_key = request_key(phase, kind, line);
    if (parent_of.exists(parent_key)) begin
      parent = parent_of[parent_key];
      if (open_fill.exists(parent)) begin
        latency = int'(edge_count - open_fill[parent] - 1);
        if (open_starved[parent][port]) begin
          latency_starved++;
          if (latency_bound.exists(parent)) fail($sformatf("fill of %h must be timed, but port %0d ran out of credits", {parent[41:0], 6'd0}, port));
        end else begin
          latency_count++;
          if (latency > latency_max) latency_max = latency;
          if (latency_bound.exists(parent) && latency > FILL_LATENCY_BOUND && latency_reported.exists(parent)) begin
            // A reported fill that misses the bound is printed and goes into the figure, but does not fail
            // the run. A failing run would stop the mutant and gate-level checks, and sign-off's goal on
            // fill_to_prefetch_cycles judges the bound.
            $display("bounded fill of %h: first request at edge %0d, over the bound of %0d (judged by the goal)", {parent[41:0], 6'd0}, latency, FILL_LATENCY_BOUND);
          end else if (latency_bound.exists(parent)) begin
            $display("bounded fill of %h: first request at edge %0d", {parent[41:0], 6'd0}, latency);
            if (latency > FILL_LATENCY_BOUND) fail($sformatf("first request after the fill of %h at edge %0d, later than %0d", {parent[41:0], 6'd0}, latency, FILL_LATENCY_BOUND));
          end
        end
        open_fill.delete(parent);
        open_starved.delete(parent);
      end
    end

    // Stream pacing
    if (kind == 1) begin
      for (int s = 0; s < 4; s++) begin
        if (stream_on[s] && longint'(line) >= stream_low[s] && longint'(line) < stream_high[s] && longint'(line) > stream_reached[s]) stream_reached[s] = longint'(line);
      end
    end

    // Throughput window
    if (measure_armed && measure_start < 0) measure_start = edge_count + measure_skip;
    if (measure_start >= 0 && edge_count >= measure_start && edge_count < measure_start + measure_length) measure_requests++;

    // L2 takes the request. Its queue holds credits_total requests, so one more means the block was given
    // credits that the L2 does not have.
    credits_held[port]++;
    if (credits_held[port] > credits_total[port]) fail($sformatf("L2 queue of port %0d overflows: %0d requests held, room for %0d", port, credits_held[port], credits_total[port]));
    credit_due[port].push_back(edge_count + credit_delay);
    if (kind == 1) schedule_fill(line);
  endtask

  // The L2 merges a request for a line that it is still fetching, so one fill answers both: the block must
  // serve every tracker entry of that line from it.
  task automatic schedule_fill(logic [41:0] line);
    fill_t entry;
    longint unsigned key;
    key = longint'(line);
    foreach (fills[i]) begin
      if (fills[i].line == line && !fills[i].junk) return;
    end
    entry.due = edge_count + data_latency + (latency_spread > 0 ? longint'(noise[15:0]) % latency_spread : 0);
    entry.line = line;
    entry.kind = 2'd1;
    entry.junk = 1'b0;
    entry.measure = 1'b1;
    if (hold_delay.exists(key)) begin
      entry.due = edge_count + hold_delay[key];
      entry.measure = 1'b0;
      hold_delay.delete(key);
    end
    if (kind_override.exists(key)) begin
      entry.kind = 2'(kind_override[key]);
      kind_override.delete(key);
    end
    if (reserved_lead.exists(key)) begin
      fill_t early;
      early = entry;
      early.due = entry.due - reserved_lead[key];
      early.kind = 2'd3;
      early.junk = 1'b1;
      early.measure = 1'b0;
      fills.push_back(early);
      reserved_lead.delete(key);
    end
    fills.push_back(entry);
    if (double_gap.exists(key)) begin
      fill_t again;
      again = entry;
      again.due = entry.due + double_gap[key];
      again.measure = 1'b0;
      fills.push_back(again);
      double_gap.delete(key);
    end
  endtask

  // COMPLETENESS
  task automatic check_phase(int checked);
    int missing = 0;
    int lines = 0;
    int extra = 0;
    for (int i = 0; i < expect_count; i++) begin
      longint unsigned key;
      int kind;
      if (int'(expect_records[i][63:56]) != checked || expect_records[i][55:48] == 8'd2) continue;
      kind = int'(expect_records[i][55:48]);
      key = request_key(checked, kind, expect_records[i][41:0]);
      lines++;
      if (seen_count[key] < expect_min[key]) begin
        missing++;
        if (missing <= 8) fail($sformatf("%s %h requested %0d times in phase %0d, at least %0d expected", kind_name(kind), {expect_records[i][41:0], 6'd0}, seen_count[key], checked, expect_min[key]));
      end
      extra += expect_max[key] - seen_count[key];
    end
    if (missing > 8) fail($sformatf("%0d expected lines missing in phase %0d", missing, checked));
    if (forbidden_count > 1) fail($sformatf("%0d requests in all in lines that phase %0d forbids", forbidden_count, checked));
    forbidden_count = 0;
    $display("phase %0d checked: %0d expected lines, %0d missing, %0d allowed repeats not issued", checked, lines, missing, extra);
  endtask

  // SCRIPT
  task automatic run_script();
    logic [767:0] r;
    int op;
    if (finished) return;
    if (blocked != 0) begin
      if (!unblocked()) return;
      blocked = 0;
    end
    if (edge_count < resume_edge) return;
    forever begin
      if (pc >= SCRIPT_SIZE) begin
        fail("script runs past its end");
        finished = 1'b1;
        return;
      end
      r = script[pc];
      pc++;
      op = op_of(r);
      case (op)
        OP_END: begin
          finished = 1'b1;
          return;
        end
        OP_WAIT: begin
          resume_edge = edge_count + n_of(r);
          return;
        end
        OP_PACKET: begin
          if (trace) $display("TRACE %0d packet %h", edge_count, data_of(r)[271:0]);
          next_fill_valid = 1'b1;
          next_fill_kind = 2'd2;
          next_fill_addr = noise[41:0];
          next_fill_data = data_of(r);
        end
        OP_OBSERVE: begin
          if (trace) $display("TRACE %0d observe port %0d pc %h size %0d addr %h value %h", edge_count, a_of(r), w_of(r)[9:0], n_of(r), x_of(r)[47:0], y_of(r));
          next_obs_valid[a_of(r)] = 1'b1;
          next_obs_pc_hash[a_of(r)] = w_of(r)[9:0];
          next_obs_size[a_of(r)] = 2'(n_of(r));
          next_obs_addr[a_of(r)] = x_of(r)[47:0];
          next_obs_value[a_of(r)] = y_of(r);
        end
        // A core drives the fields of a load that did not retire, with its valid bit low
        OP_PAYLOAD: begin
          if (trace) $display("TRACE %0d payload port %0d pc %h size %0d addr %h, valid low", edge_count, a_of(r), w_of(r)[9:0], n_of(r), x_of(r)[47:0]);
          next_obs_pc_hash[a_of(r)] = w_of(r)[9:0];
          next_obs_size[a_of(r)] = 2'(n_of(r));
          next_obs_addr[a_of(r)] = x_of(r)[47:0];
          next_obs_value[a_of(r)] = y_of(r);
        end
        OP_MISS: begin
          if (trace) $display("TRACE %0d miss core %0d %h", edge_count, a_of(r), x_of(r)[47:0]);
          next_miss_valid = 1'b1;
          next_miss_core = 2'(a_of(r));
          next_miss_addr = x_of(r)[47:0];
        end
        OP_FILL: begin
          next_fill_valid = 1'b1;
          next_fill_kind = 2'(a_of(r));
          next_fill_addr = x_of(r)[41:0];
          next_fill_data = data_of(r);
        end
        OP_RESET: begin
          reset_left = int'(n_of(r));
          reset_l2 = a_of(r)[0];
          next_phase = int'(w_of(r));
          phase_switch = 1'b1;
        end
        OP_RESET_ON_REQUEST: begin
          if (req_valid == '0) begin
            blocked = op;
            block_start = edge_count;
            block_record = r;
            pc--;
            return;
          end
          reset_left = int'(n_of(r));
          reset_l2 = a_of(r)[0];
          next_phase = int'(w_of(r));
          phase_switch = 1'b1;
        end
        OP_PHASE: phase = a_of(r);
        OP_DRAIN, OP_WAIT_REQUEST, OP_WAIT_STREAMS: begin
          blocked = op;
          block_start = edge_count;
          block_record = r;
          return;
        end
        OP_CHECK: check_phase(a_of(r));
        OP_L2_HOLD: hold_delay[longint'(x_of(r))] = n_of(r);
        OP_L2_KIND: kind_override[longint'(x_of(r))] = a_of(r);
        OP_L2_DOUBLE: double_gap[longint'(x_of(r))] = n_of(r);
        OP_L2_RESERVED: reserved_lead[longint'(x_of(r))] = n_of(r);
        OP_L2_STALL: l2_stalled[a_of(r)] = n_of(r) != 0;
        OP_CREDITS: begin
          // A second figure in w gives port 1 its own credits
          credits_total[0] = int'(n_of(r));
          credits_total[1] = w_of(r) != '0 ? int'(w_of(r)) : credits_total[0];
          credit_delay = int'(x_of(r));
          data_latency = int'(y_of(r));
          latency_spread = int'(z_of(r));
          if (credits_total[0] > 31 || credits_total[1] > 31) fail("case grants more than 31 credits");
        end
        OP_STREAM: begin
          int s;
          s = a_of(r);
          stream_on[s] = 1'b1;
          stream_pc[s] = w_of(r)[9:0];
          stream_left[s] = int'(n_of(r));
          stream_addr[s] = x_of(r)[47:0];
          stream_stride[s] = longint'(y_of(r));
          stream_gap[s] = int'(z_of(r)[15:0]);
          stream_size[s] = z_of(r)[17:16];
          stream_pace[s] = z_of(r)[24];
          stream_wait[s] = 0;
          stream_first[s] = 1'b1;
          stream_low[s] = longint'(data_of(r)[63:0]);
          stream_high[s] = longint'(data_of(r)[127:64]);
          stream_reached[s] = 0;
        end
        OP_MISS_TRAFFIC: begin
          miss_period = int'(n_of(r));
          miss_wait = 0;
        end
        OP_MEASURE: begin
          measure_armed = 1'b1;
          measure_skip = n_of(r);
          measure_length = longint'(x_of(r));
          measure_start = -1;
          measure_requests = 0;
        end
        OP_BATCH: batch = int'(n_of(r));
        OP_NOISE: noise_on = a_of(r)[0];
        OP_FILTER_FIGURES: filter_figures = 1'b1;
        OP_FORBID: begin
          forbid_phase.push_back(int'(n_of(r)));
          forbid_kinds.push_back(2'(a_of(r)));
          forbid_low.push_back(x_of(r)[41:0]);
          forbid_high.push_back(y_of(r)[41:0]);
        end
        default: begin
          fail($sformatf("unknown script operation %0d at record %0d", op, pc - 1));
          finished = 1'b1;
          return;
        end
      endcase
    end
  endtask

  function automatic bit unblocked();
    longint limit;
    bit idle;
    limit = n_of(block_record);
    case (blocked)
      OP_DRAIN: begin
        idle = fills.size() == 0 && edge_count - (last_request_edge > block_start ? last_request_edge : block_start) >= limit;
        for (int s = 0; s < 4; s++) if (stream_on[s]) idle = 1'b0;
        return idle;
      end
      OP_WAIT_REQUEST: begin
        if (requested.exists(request_key(0, a_of(block_record), x_of(block_record)[41:0]))) return 1'b1;
        if (edge_count - block_start > limit) begin
          fail($sformatf("no %s request for %h within %0d cycles", kind_name(a_of(block_record)), {x_of(block_record)[41:0], 6'd0}, limit));
          return 1'b1;
        end
        return 1'b0;
      end
      OP_WAIT_STREAMS: begin
        for (int s = 0; s < 4; s++) if (stream_on[s]) return 1'b0;
        return 1'b1;
      end
      OP_RESET_ON_REQUEST: begin
        if (req_valid != '0) return 1'b1;
        if (edge_count - block_start > 4000) begin
          fail("no request presented to reset on");
          return 1'b1;
        end
        return 1'b0;
      end
      default: return 1'b1;
    endcase
  endfunction

  // BACKGROUND TRAFFIC
  task automatic run_streams();
    for (int s = 0; s < 4; s++) begin
      if (!stream_on[s] || next_obs_valid[s]) continue;
      if (stream_wait[s] > 0) begin
        stream_wait[s]--;
        continue;
      end
      if (stream_pace[s] && !stream_first[s] && longint'(stream_addr[s][47:6]) >= stream_reached[s]) continue;
      next_obs_valid[s] = 1'b1;
      next_obs_pc_hash[s] = stream_pc[s];
      next_obs_size[s] = stream_size[s];
      next_obs_addr[s] = stream_addr[s];
      next_obs_value[s] = image_value(stream_addr[s], stream_size[s]);
      stream_first[s] = 1'b0;
      stream_addr[s] = stream_addr[s] + 48'(stream_stride[s]);
      stream_wait[s] = stream_gap[s] - 1;
      stream_left[s]--;
      if (stream_left[s] == 0) stream_on[s] = 1'b0;
    end
    if (miss_period > 0 && !next_miss_valid) begin
      if (miss_wait > 0) begin
        miss_wait--;
      end else begin
        next_miss_valid = 1'b1;
        next_miss_core = miss_next_core;
        next_miss_addr = {noise[47:6], 6'd0};
        miss_next_core = miss_next_core + 2'd1;
        miss_wait = miss_period - 1;
      end
    end
  endtask

  // L2 FILL RETURNS
  task automatic run_fills();
    int pick;
    int due_count;
    longint oldest;
    if (next_fill_valid) return;
    pick = -1;
    due_count = 0;
    oldest = edge_count;
    foreach (fills[i]) begin
      if (fills[i].due <= edge_count) begin
        due_count++;
        if (pick < 0 || fills[i].due < fills[pick].due) pick = i;
        if (fills[i].due < oldest) oldest = fills[i].due;
      end
    end
    if (pick < 0) begin
      bursting = 1'b0;
      return;
    end
    if (!bursting && due_count < batch && edge_count - oldest < 12) return;
    bursting = 1'b1;
    next_fill_valid = 1'b1;
    next_fill_kind = fills[pick].kind;
    next_fill_addr = fills[pick].line;
    next_fill_data = fills[pick].junk ? {8{noise}} : image_line(fills[pick].line);
    fills_driven = 1'b1;
    if (trace) $display("TRACE %0d fill kind %0d %h", edge_count, fills[pick].kind, {fills[pick].line, 6'd0});
    if (fills[pick].measure && fills[pick].kind != 2'd3 && latency_parent.exists(longint'(fills[pick].line))) begin
      open_fill[longint'(fills[pick].line)] = edge_count;
      open_starved[longint'(fills[pick].line)] = 2'b00;
    end
    fills.delete(pick);
  endtask

  // CREDIT RETURNS
  task automatic run_credits(bit released, bit drive);
    for (int p = 0; p < 2; p++) begin
      // A stalled L2 keeps its credits due, and returns them one a cycle once it drains again
      while (!l2_stalled[p] && credit_due[p].size() > 0 && credit_due[p][0] <= edge_count) begin
        void'(credit_due[p].pop_front());
        credits_held[p]--;
        credits_pending[p]++;
      end
      if (released) credits_pending[p] = full_grant ? credits_total[p] : credits_total[p] - credits_held[p];
      next_credit[p] = 1'b0;
      if (drive && credits_pending[p] > 0) begin
        next_credit[p] = 1'b1;
        credits_pending[p]--;
      end
    end
  endtask

  // ONE CLOCK EDGE
  // The bench works at the falling edge, between two rising edges: the outputs are settled, and what it drives
  // is sampled at the coming rising edge, which edge_count numbers.
  task automatic step();
    bit reset_before;
    bit reset_now;
    bit transfer [2];
    edge_count++;
    reset_before = !rst_n;

    // Inputs for this edge
    noise = {noise[62:0], noise[63] ^ noise[62] ^ noise[60] ^ noise[59]};
    next_fill_valid = 1'b0;
    next_fill_kind = noise_on ? noise[1:0] : 2'd0;
    next_fill_addr = noise_on ? noise[41:0] : '0;
    next_fill_data = noise_on ? {8{noise}} : '0;
    next_miss_valid = 1'b0;
    next_miss_core = noise_on ? noise[3:2] : 2'd0;
    next_miss_addr = noise_on ? noise[47:0] : '0;
    next_obs_valid = '0;
    for (int i = 0; i < 4; i++) begin
      next_obs_pc_hash[i] = noise_on ? noise[9 + i +: 10] : '0;
      next_obs_size[i] = noise_on ? noise[i +: 2] : '0;
      next_obs_addr[i] = noise_on ? noise[i +: 48] : '0;
      next_obs_value[i] = noise_on ? {noise[31:0], noise[63:32]} : '0;
    end
    run_script();
    reset_now = reset_left > 0;
    if (reset_now) reset_left--;

    // Requests transferred at this edge, from the output registers loaded at the one before
    for (int p = 0; p < 2; p++) begin
      transfer[p] = 1'b0;
      if ($isunknown(req_valid[p])) fail($sformatf("req%0d_valid is unknown", p));
      if (req_valid[p] && reset_before) fail($sformatf("req%0d_valid high after a reset edge", p));
      if (req_valid[p] && !reset_before) begin
        if ($isunknown({req_addr[p], req_data[p]})) fail($sformatf("req%0d address or data bit unknown", p));
        transfer[p] = 1'b1;
        take_request(p, req_addr[p], int'(req_data[p]));
      end
    end

    // Reset of the block, and of the L2 model with it when asked
    if (reset_now && !reset_before && !reset_l2) $display("block reset alone at edge %0d, the L2 holding %0d and %0d requests", edge_count, credits_held[0], credits_held[1]);
    if (reset_now) begin
      recent[0].delete();
      recent[1].delete();
      foreach (open_fill[k]) begin
        if (latency_bound.exists(k)) fail($sformatf("no request traced back to the fill of %h before the reset", {k[41:0], 6'd0}));
      end
      open_fill.delete();
      open_starved.delete();
      if (phase_switch) begin
        phase = next_phase;
        phase_switch = 1'b0;
      end
      if (reset_l2) begin
        fills.delete();
        for (int p = 0; p < 2; p++) begin
          credit_due[p].delete();
          credits_held[p] = 0;
          credits_pending[p] = 0;
        end
        reset_l2 = 1'b0;
      end
    end

    if (edge_count > cycle_limit) begin
      fail($sformatf("watchdog: case still running after %0d cycles", cycle_limit));
      finished = 1'b1;
    end

    run_streams();
    run_fills();
    run_credits(reset_before && !reset_now, !reset_before && !reset_now);

    // The counter as the block must see it after this edge
    for (int p = 0; p < 2; p++) begin
      credit_view[p] = credit_view[p] - (transfer[p] ? 1 : 0) + (next_credit[p] ? 1 : 0);
      if (reset_now) credit_view[p] = 0;
    end
    for (int p = 0; p < 2; p++) begin
      if (credit_view[p] <= 0) begin
        foreach (open_fill[k]) open_starved[k][p] = 1'b1;
      end
    end

    fill_valid = next_fill_valid;
    fill_kind = next_fill_kind;
    fill_addr = next_fill_addr;
    fill_data = next_fill_data;
    miss_valid = next_miss_valid;
    miss_core = next_miss_core;
    miss_addr = next_miss_addr;
    obs_valid = next_obs_valid;
    for (int i = 0; i < 4; i++) begin
      obs_pc_hash[i] = next_obs_pc_hash[i];
      obs_size[i] = next_obs_size[i];
      obs_addr[i] = next_obs_addr[i];
      obs_value[i] = next_obs_value[i];
    end
    req_credit = next_credit;
    rst_n = !reset_now;
  endtask

  // FIGURES AND VERDICT
  task automatic finish_run();
    if (measure_armed) begin
      if (measure_start < 0 || edge_count < measure_start + measure_length) begin
        fail("throughput window not complete");
      end else begin
        $display("FIGURE requests_per_kcycle %0d", measure_requests * 1000 / measure_length);
      end
    end
    foreach (open_fill[k]) begin
      if (latency_bound.exists(k)) fail($sformatf("no request traced back to the fill of %h", {k[41:0], 6'd0}));
    end
    // The bound holds only where the port has a credit, so a fill whose port ran dry is not timed
    if (latency_count > 0) $display("FIGURE fill_to_prefetch_cycles %0d", latency_max);
    else if (latency_starved > 0) $display("fill to prefetch latency not timed: all %0d timed fills met a port without credit", latency_starved);
    else if (fills_driven) fail("fills were driven but no request could be traced back to one");
    if (filter_figures) begin
      int produced;
      produced = 0;
      for (int i = 0; i < expect_count; i++) begin
        if (expect_records[i][55:48] == 8'd0) produced += int'(expect_records[i][95:80]);
      end
      $display("FIGURE filter_repeats_issued %0d", leaf_repeats);
      $display("FIGURE filter_leaf_drops %0d", produced - leaf_requests);
    end
    $display("FIGURE cycles %0d", edge_count);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  initial begin
    load_case();

    // Power-on reset: rst_n is low at the first four rising edges
    reset_left = 3;
    rst_n = 1'b0;
    edge_count = 1;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none
    while (!finished) begin
      @(negedge clk);
      step();
    end
    finish_run();
  end

endmodule
