// Self-checking top-level testbench of the Clarkston-DCU directory unit
`timescale 1ns / 1ps

module dcu_tb;

  localparam int ADDR_BITS = 42;
  localparam int CLUSTERS = 16;
  localparam int STREAMS = 13;
  localparam int POISON_STREAM = 12;
  localparam int FILL_WINDOW = 64;
  localparam int SNOOP_LATENCY = 8;
  localparam int BACK_INV_LATENCY = 7;
  localparam int SWEEP_CYCLES = 256;
  localparam int OUTSTANDING_MAX = 255;
  localparam int CASE_WORDS = 4096;
  localparam int LIVENESS_CYCLES = 3000;
  localparam int MAX_ERRORS = 8;

  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_READ = 3'd2;
  localparam logic [2:0] OP_FENCE = 3'd3;

  localparam logic [7:0] REG_WIN_BASE = 8'h00;
  localparam logic [7:0] REG_WIN_LIMIT = 8'h10;
  localparam logic [7:0] REG_WIN_ENABLE = 8'h20;
  localparam logic [7:0] REG_STATUS = 8'h21;
  localparam logic [7:0] REG_INFO = 8'h22;

  localparam logic [41:0] BASE = 42'h123_4560_0000;

  typedef logic [ADDR_BITS-1:0] line_t;

  // Clocks
  real period_ns = 1.0;
  logic core_clk = 1'b0;
  logic scan_clk = 1'b0;
  bit core_clk_run = 1'b1;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    forever begin
      #(period_ns / 2.0);
      if (core_clk_run)
        core_clk = ~core_clk;
      else
        core_clk = 1'b0;
    end
  end

  // Unit ports
  logic core_rst_n = 1'b0;
  logic snp0_valid = 1'b0;
  logic snp0_ready;
  line_t snp0_addr = '0;
  logic snp1_valid = 1'b0;
  logic snp1_ready;
  line_t snp1_addr = '0;
  logic fill_valid = 1'b0;
  logic fill_ready;
  line_t fill_addr = '0;
  logic [3:0] fill_cluster = '0;
  logic inv_valid;
  logic inv_ready = 1'b0;
  line_t inv_addr;
  logic [15:0] inv_mask;
  logic [15:0] inv_ack = '0;
  logic cp_req_valid = 1'b0;
  logic cp_req_ready;
  logic [2:0] cp_req_op = '0;
  logic [63:0] cp_req_data = '0;
  logic cp_rsp_valid;
  logic cp_rsp_ready = 1'b0;
  logic [63:0] cp_rsp_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  dcu dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .snp0_valid  (snp0_valid),
    .snp0_ready  (snp0_ready),
    .snp0_addr   (snp0_addr),
    .snp1_valid  (snp1_valid),
    .snp1_ready  (snp1_ready),
    .snp1_addr   (snp1_addr),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_addr   (fill_addr),
    .fill_cluster(fill_cluster),
    .inv_valid   (inv_valid),
    .inv_ready   (inv_ready),
    .inv_addr    (inv_addr),
    .inv_mask    (inv_mask),
    .inv_ack     (inv_ack),
    .cp_req_valid(cp_req_valid),
    .cp_req_ready(cp_req_ready),
    .cp_req_op   (cp_req_op),
    .cp_req_data (cp_req_data),
    .cp_rsp_valid(cp_rsp_valid),
    .cp_rsp_ready(cp_rsp_ready),
    .cp_rsp_data (cp_rsp_data),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------
  // Run state, random numbers and reporting

  string test_name = "workload";
  int seed = 1;
  int now = 0;
  int max_cycles = 60000;
  int errors = 0;
  line_t trace_line = '0;
  bit tracing = 1'b0;
  int entries = 32;
  logic [63:0] prng = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    prng = prng ^ (prng << 13);
    prng = prng ^ (prng >> 7);
    prng = prng ^ (prng << 17);
    return prng[47:16];
  endfunction

  function automatic line_t random_line();
    logic [63:0] bits;
    bits = {random32(), random32()};
    return bits[41:0];
  endfunction

  function automatic int pick(int range);
    return int'(random32() % 32'(range));
  endfunction

  function automatic bit chance(int percent);
    return pick(100) < percent;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR cycle %0d: %s", now, text);
  endfunction

  function automatic void bench_error(string text);
    fail({"bench: ", text});
  endfunction

  // Address fields
  function automatic logic [1:0] bank_of(line_t addr);
    return addr[1:0] ^ addr[3:2] ^ addr[5:4] ^ addr[7:6];
  endfunction

  function automatic logic [7:0] set_of(line_t addr);
    return addr[9:2];
  endfunction

  function automatic logic [9:0] slot_of(line_t addr);
    return {bank_of(addr), set_of(addr)};
  endfunction

  function automatic line_t line_of(logic [31:0] tag, logic [7:0] set_index, logic [1:0] bank);
    logic [1:0] low;
    low = bank ^ set_index[1:0] ^ set_index[3:2] ^ set_index[5:4];
    return {tag, set_index, low};
  endfunction

  function automatic int ones(logic [15:0] mask);
    int count = 0;
    for (int c = 0; c < CLUSTERS; c++)
      count += int'(mask[c]);
    return count;
  endfunction

  // ---------------------------------------------------------------------
  // Port agents

  typedef struct packed {
    line_t addr;
    logic [3:0] cluster;
    logic [2:0] op;
    logic [63:0] data;
    int due;
    int accept_at;
    logic [1:0] mode;       // 0 any cycle, 1 exactly at due, 2 exactly at accept_at, 3 by accept_at
    logic check;            // compare the command response
  } item_t;

  localparam logic [1:0] ANY_CYCLE = 2'd0;
  localparam logic [1:0] AT_DUE = 2'd1;
  localparam logic [1:0] AT_CYCLE = 2'd2;
  localparam logic [1:0] BY_CYCLE = 2'd3;

  // Every queue is a variable of its own, because an array of queues
  // indexed by a variable loses entries in Verilator 5.046.
  item_t snoop_queue0 [$];
  item_t snoop_queue1 [$];
  item_t fill_queue [$];
  item_t cp_queue [$];

  function automatic int snoops_waiting(int channel);
    return (channel == 0) ? snoop_queue0.size() : snoop_queue1.size();
  endfunction

  function automatic item_t snoop_head(int channel);
    return (channel == 0) ? snoop_queue0[0] : snoop_queue1[0];
  endfunction

  function automatic void push_snoop(int channel, item_t item);
    if (channel == 0)
      snoop_queue0.push_back(item);
    else
      snoop_queue1.push_back(item);
  endfunction

  int inv_ready_pct = 100;
  int rsp_ready_pct = 100;
  bit junk_inputs = 1'b0;
  bit reset_noise = 1'b0;
  int ack_min = 1;
  int ack_max = 3;
  int ack_slow_pct = 0;
  bit ack_hold [CLUSTERS];
  int ack_release [CLUSTERS];
  logic [15:0] ack_spurious = '0;

  typedef struct packed {
    logic [3:0] cluster;
    int serial;
    int due;
  } ack_item_t;

  ack_item_t acks_pending [$];
  int ack_last_due [CLUSTERS];

  // Samples taken at the falling edge, and the cycle before
  logic snp_ready_now [2];
  logic fill_ready_now;
  logic inv_valid_now;
  line_t inv_addr_now;
  logic [15:0] inv_mask_now;
  logic cp_req_ready_now;
  logic cp_rsp_valid_now;
  logic [63:0] cp_rsp_data_now;

  logic inv_valid_before = 1'b0;
  line_t inv_addr_before = '0;
  logic [15:0] inv_mask_before = '0;
  bit inv_taken_before = 1'b0;
  logic rsp_valid_before = 1'b0;
  logic [63:0] rsp_data_before = '0;
  bit rsp_taken_before = 1'b0;
  bit inv_taken_now = 1'b0;
  bit rsp_taken_now = 1'b0;

  // ---------------------------------------------------------------------
  // Reset state

  bit live = 1'b0;             // reset has acted, outputs are judged
  bit in_reset = 1'b1;         // core_rst_n low, or sweep not finished
  bit sweeping = 1'b0;
  int reset_check_from = 0;
  int release_cycle = 0;
  int first_ready_cycle = -1;
  int last_accept [4];         // snoop 0, snoop 1, fill, command

  // ---------------------------------------------------------------------
  // Scoreboard state

  // Registers as written through the command channel
  line_t win_base [16];
  line_t win_limit [16];
  logic [15:0] win_enable = '0;
  logic status_bit = 1'b0;

  function automatic bit in_window(line_t addr);
    for (int n = 0; n < 16; n++)
      if (win_enable[n] && win_base[n] <= addr && addr <= win_limit[n])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [41:0] register_value(logic [7:0] register);
    if (register < 8'h10)
      return win_base[register[3:0]];
    if (register < 8'h20)
      return win_limit[register[3:0]];
    if (register == REG_WIN_ENABLE)
      return {26'd0, win_enable};
    if (register == REG_STATUS)
      return {41'd0, status_bit};
    if (register == REG_INFO)
      return 42'(entries);
    return '0;
  endfunction

  function automatic void register_write(logic [7:0] register, logic [41:0] value);
    if (register < 8'h10)
      win_base[register[3:0]] = value;
    else if (register < 8'h20)
      win_limit[register[3:0]] = value;
    else if (register == REG_WIN_ENABLE)
      win_enable = value[15:0];
    else if (register == REG_STATUS && value[0])
      status_bit = 1'b0;
  endfunction

  // Memory and the clusters' copies. A cluster that fills a line reads
  // memory at a cycle of its choice within the fill window and installs
  // the copy at or before the window's last cycle.
  typedef struct packed {
    line_t addr;
    logic [3:0] cluster;
    int accepted;
    int read_at;
    int install_at;
    int version;
    logic has_read;
  } pending_t;

  pending_t pending [$];
  int memory_version [line_t];
  int copy_version [logic [45:0]];
  bit worst_case_reads = 1'b1;

  // Causes of invalidations
  int line_credit [line_t];
  int slot_credit [logic [9:0]];
  logic [15:0] ever_filled [line_t];

  // Invalidations seen at the port
  int inv_serial = 0;
  int inv_current = 0;
  int inv_left [int];
  int serial_fence [int];
  int appeared [CLUSTERS];
  int acks_sent [CLUSTERS];

  // Expected invalidations, one queue per bank and source, and poison
  typedef struct packed {
    logic [3:0] stream;
    line_t addr;
    logic [15:0] need;
    logic [15:0] may;
    logic unordered;
    logic predicted;
    int fence;
    int born;
    int order;               // poison: acceptance cycle of the fill
  } expect_t;

  expect_t expectations [$];
  bit checking = 1'b0;
  int owed_total [int];
  int owed_done [int];

  // Predictor for the procedural tests (no evictions)
  bit predict = 1'b0;
  logic [15:0] holders [line_t];
  int slot_lines [logic [9:0]];

  typedef struct packed {
    line_t addr;
    logic [3:0] cluster;
    int accepted;
  } recent_t;

  recent_t recent_fills [$];

  typedef struct packed {
    line_t addr;
    int accepted;
    int stream;
  } recent_snoop_t;

  recent_snoop_t recent_snoops [$];

  // Fills within the last fill window, for the tracker's capacity
  int fill_times [$];
  int last_fill = -1000;

  // Command channel and fences
  bit cp_busy = 1'b0;
  item_t cp_current;
  int cp_accepted_at = 0;
  logic [63:0] cp_expected = '0;
  logic [63:0] last_response = '0;
  int rsp_first_valid = -1;
  logic [63:0] file_responses [$];
  bit file_mode = 1'b0;

  bit fence_open = 1'b0;
  int fence_cycle = 0;
  int fence_count = 0;
  int fence_snapshot [line_t];
  int fence_worst = 0;

  // An invalidation of line L can only come from a snoop of L or a fill of
  // L's set. It is owed to a fence when each of those was accepted by the
  // cycle after the fence's handshake, as is every invalidation still
  // unacknowledged at the handshake.
  localparam int LONG_AGO = -1_000_000;
  int last_snoop_of [line_t];
  int last_fill_of [logic [9:0]];
  bit owed_serials [int];
  int answered_fence = LONG_AGO;

  // Statistics and measurements
  int count_snoops = 0;
  int count_fills = 0;
  int count_invs = 0;
  int count_fences = 0;
  int count_packets = 0;
  int count_matched = 0;
  bit measuring = 1'b0;
  int measured_snoops = 0;
  int measured_invs = 0;
  int measured_fills = 0;
  int measured_cycles = 0;
  int measured_idle = 0;
  bit track_latency = 1'b0;
  int snoop_cycle [line_t];
  int latency_worst = 0;
  int latency_count = 0;
  int exact_cycle [line_t];

  // ---------------------------------------------------------------------
  // Model bookkeeping

  function automatic void clear_models();
    snoop_queue0.delete();
    snoop_queue1.delete();
    fill_queue.delete();
    cp_queue.delete();
    acks_pending.delete();
    for (int c = 0; c < CLUSTERS; c++) begin
      ack_last_due[c] = 0;
      ack_hold[c] = 1'b0;
      ack_release[c] = 0;
      appeared[c] = 0;
      acks_sent[c] = 0;
    end
    expectations.delete();
    exact_cycle.delete();
    for (int n = 0; n < 16; n++) begin
      win_base[n] = '0;
      win_limit[n] = '0;
    end
    win_enable = '0;
    status_bit = 1'b0;
    pending.delete();
    copy_version.delete();
    line_credit.delete();
    slot_credit.delete();
    ever_filled.delete();
    inv_left.delete();
    serial_fence.delete();
    owed_total.delete();
    owed_done.delete();
    holders.delete();
    slot_lines.delete();
    recent_fills.delete();
    recent_snoops.delete();
    fill_times.delete();
    file_responses.delete();
    cp_busy = 1'b0;
    fence_open = 1'b0;
    last_snoop_of.delete();
    last_fill_of.delete();
    owed_serials.delete();
    answered_fence = LONG_AGO;
    inv_valid_before = 1'b0;
    inv_taken_before = 1'b0;
    rsp_valid_before = 1'b0;
    rsp_taken_before = 1'b0;
    ack_spurious = '0;
  endfunction

  function automatic void add_expectation(int stream, line_t addr, logic [15:0] need, logic [15:0] may,
                                          bit unordered, bit predicted, int fence, int order = 0);
    expect_t item;
    int place;
    item.stream = 4'(stream);
    item.addr = addr;
    item.need = need;
    item.may = may;
    item.unordered = unordered;
    item.predicted = predicted;
    item.fence = fence;
    item.born = now;
    item.order = order;

    // Poison invalidations leave in the tracker's order, which is the
    // order in which the fills were accepted.
    place = expectations.size();
    if (stream == POISON_STREAM)
      for (int i = expectations.size() - 1; i >= 0; i--)
        if (expectations[i].stream == 4'(POISON_STREAM) && expectations[i].order > order)
          place = i;
    expectations.insert(place, item);
    trace(addr, $sformatf("expected in stream %0d, mask %h, optional %h, unordered %0d", stream, need, may, unordered));
    if (fence != 0 && need != 0) begin
      if (!owed_total.exists(fence))
        owed_total[fence] = 0;
      owed_total[fence]++;
    end
  endfunction

  function automatic bit fits(expect_t item, line_t addr, logic [15:0] mask);
    return item.addr == addr && (mask & item.need) == item.need && (mask & ~(item.need | item.may)) == '0;
  endfunction

  // An invalidation matches the oldest ordered expectation of a stream,
  // or any expectation whose order the specification leaves free.
  function automatic void match_expectation(line_t addr, logic [15:0] mask, int serial);
    int found = -1;
    logic [STREAMS-1:0] passed;
    expect_t item;
    passed = '0;
    foreach (expectations[i])
      if (!expectations[i].unordered && !passed[expectations[i].stream]) begin
        passed[expectations[i].stream] = 1'b1;
        if (fits(expectations[i], addr, mask)) begin
          found = i;
          break;
        end
      end
    if (found < 0)
      foreach (expectations[i])
        if (expectations[i].unordered && fits(expectations[i], addr, mask)) begin
          found = i;
          break;
        end
    if (found < 0) begin
      fail($sformatf("unexpected invalidation %h mask %h", addr, mask));
      passed = '0;
      foreach (expectations[i])
        if (!passed[expectations[i].stream]) begin
          passed[expectations[i].stream] = 1'b1;
          $display("  stream %0d: next %h mask %h (optional %h)", expectations[i].stream, expectations[i].addr,
                   expectations[i].need, expectations[i].may);
        end
      return;
    end
    item = expectations[found];
    expectations.delete(found);
    count_matched++;
    if (item.fence != 0 && item.need != 0)
      serial_fence[serial] = item.fence;

    // A fill that met this snoop in the bank keeps its cluster in the
    // directory if its lookup ran second, and loses it if it ran first.
    if (item.predicted && item.may != '0 && item.stream != POISON_STREAM) begin
      if (!holders.exists(addr))
        holders[addr] = '0;
      holders[addr] = (holders[addr] & ~(item.may & mask)) | (item.may & ~mask);
    end
  endfunction

  function automatic int open_expectations();
    int count = 0;
    foreach (expectations[i])
      if (expectations[i].need != '0)
        count++;
    return count;
  endfunction

  function automatic void report_open_expectations();
    foreach (expectations[i])
      if (expectations[i].need != '0)
        fail($sformatf("expected invalidation %h mask %h (optional %h) never came", expectations[i].addr,
                       expectations[i].need, expectations[i].may));
  endfunction

  function automatic void drop_optional_expectations();
    for (int i = expectations.size() - 1; i >= 0; i--)
      if (expectations[i].need == '0)
        expectations.delete(i);
  endfunction

  // Predicted invalidations of the procedural tests
  function automatic void predict_fill(line_t addr, logic [3:0] cluster);
    recent_t fill;
    bit found;
    if (!holders.exists(addr) || holders[addr] == '0) begin
      if (!slot_lines.exists(slot_of(addr)))
        slot_lines[slot_of(addr)] = 0;
      slot_lines[slot_of(addr)]++;
      if (slot_lines[slot_of(addr)] > 8)
        bench_error($sformatf("predicted set of %h overflows, the predictor cannot follow evictions", addr));
      holders[addr] = '0;
    end
    holders[addr][cluster] = 1'b1;
    fill.addr = addr;
    fill.cluster = cluster;
    fill.accepted = now;
    recent_fills.push_back(fill);

    // A snoop of this line accepted shortly before may still be in its
    // input buffer or match register, and its lookup may run after this
    // fill's.
    foreach (recent_snoops[i]) begin
      if (recent_snoops[i].addr != addr || now - recent_snoops[i].accepted >= 16)
        continue;
      add_expectation(POISON_STREAM, addr, '0, 16'(1) << cluster, 1'b1, 1'b1, 0, now);
      found = 1'b0;
      for (int k = expectations.size() - 1; k >= 0 && !found; k--)
        if (expectations[k].stream == 4'(recent_snoops[i].stream) && expectations[k].addr == addr &&
            expectations[k].born == recent_snoops[i].accepted) begin
          expectations[k].may[cluster] = 1'b1;
          found = 1'b1;
        end
      if (!found)
        add_expectation(recent_snoops[i].stream, addr, '0, 16'(1) << cluster, 1'b1, 1'b1, 0);
    end
  endfunction

  function automatic void predict_snoop(int channel, line_t addr);
    logic [15:0] need;
    logic [15:0] may;
    int age;
    recent_snoop_t snoop;
    need = holders.exists(addr) ? holders[addr] : '0;
    may = '0;
    foreach (recent_fills[i]) begin
      if (recent_fills[i].addr != addr)
        continue;
      age = now - recent_fills[i].accepted;
      // The lookup order of a fill and a snoop of one line is free
      // until the fill's lookup has certainly finished.
      if (age < 16) begin
        may[recent_fills[i].cluster] = 1'b1;
        need[recent_fills[i].cluster] = 1'b0;
      end
      if (age <= 50)
        add_expectation(POISON_STREAM, addr, 16'(1) << recent_fills[i].cluster, '0, 1'b0, 1'b1, fence_count + 1,
                        recent_fills[i].accepted);
      else
        add_expectation(POISON_STREAM, addr, '0, 16'(1) << recent_fills[i].cluster, 1'b1, 1'b1, 0,
                        recent_fills[i].accepted);
    end
    if ((need | may) != '0)
      add_expectation(3 * bank_of(addr) + channel, addr, need, may, 1'b0, 1'b1, fence_count + 1);
    if (holders.exists(addr) && holders[addr] != '0) begin
      slot_lines[slot_of(addr)]--;
      holders[addr] = '0;
    end
    snoop.addr = addr;
    snoop.accepted = now;
    snoop.stream = 3 * bank_of(addr) + channel;
    recent_snoops.push_back(snoop);
    while (recent_snoops.size() > 0 && now - recent_snoops[0].accepted >= 16)
      void'(recent_snoops.pop_front());
    while (recent_fills.size() > 0 && now - recent_fills[0].accepted > 200)
      void'(recent_fills.pop_front());
  endfunction

  // ---------------------------------------------------------------------
  // Port events

  function automatic void check_acceptance(item_t item, string what);
    if (item.mode == AT_DUE && now != item.due)
      fail($sformatf("%s %h accepted in cycle %0d, expected in cycle %0d", what, item.addr, now, item.due));
    if (item.mode == AT_CYCLE && now != item.accept_at)
      fail($sformatf("%s %h accepted in cycle %0d, expected in cycle %0d", what, item.addr, now, item.accept_at));
    if (item.mode == BY_CYCLE && now > item.accept_at)
      fail($sformatf("%s %h accepted in cycle %0d, expected by cycle %0d", what, item.addr, now, item.accept_at));
  endfunction

  function automatic void trace(line_t addr, string text);
    if (tracing && addr == trace_line)
      $display("trace cycle %0d: %h %s", now, addr, text);
  endfunction

  function automatic void on_snoop(int channel, line_t addr);
    trace(addr, $sformatf("snoop accepted on channel %0d, in window %0d", channel, in_window(addr)));
    count_snoops++;
    if (measuring)
      measured_snoops++;
    last_accept[channel] = now;
    if (track_latency)
      snoop_cycle[addr] = now;
    if (!in_window(addr))
      return;
    last_snoop_of[addr] = now;
    memory_version[addr] = memory_version.exists(addr) ? memory_version[addr] + 1 : 1;
    line_credit[addr] = line_credit.exists(addr) ? line_credit[addr] + 1 : 1;
    if (predict)
      predict_snoop(channel, addr);
  endfunction

  function automatic void on_fill(line_t addr, logic [3:0] cluster);
    pending_t fill;
    trace(addr, $sformatf("fill accepted from cluster %0d", cluster));
    count_fills++;
    if (measuring)
      measured_fills++;
    last_accept[2] = now;
    last_fill = now;
    last_fill_of[slot_of(addr)] = now;

    // No more than TRACKER_ENTRIES fills in any 64 cycles
    fill_times.push_back(now);
    if (fill_times.size() > entries) begin
      if (now - fill_times[0] < FILL_WINDOW)
        fail($sformatf("fill accepted with %0d fills in the last %0d cycles", entries, FILL_WINDOW));
      void'(fill_times.pop_front());
    end

    ever_filled[addr] = ever_filled.exists(addr) ? (ever_filled[addr] | (16'(1) << cluster)) : (16'(1) << cluster);
    line_credit[addr] = line_credit.exists(addr) ? line_credit[addr] + 1 : 1;
    slot_credit[slot_of(addr)] = slot_credit.exists(slot_of(addr)) ? slot_credit[slot_of(addr)] + 1 : 1;

    fill.addr = addr;
    fill.cluster = cluster;
    fill.accepted = now;
    fill.version = 0;
    fill.has_read = 1'b0;
    if (worst_case_reads) begin
      fill.read_at = now;
      fill.install_at = now + FILL_WINDOW - 1;
    end else begin
      fill.read_at = now + pick(FILL_WINDOW);
      fill.install_at = fill.read_at + pick(now + FILL_WINDOW - fill.read_at);
    end
    // A read in the acceptance cycle sees the snoops of earlier cycles only
    if (fill.read_at == now) begin
      fill.version = memory_version.exists(addr) ? memory_version[addr] : 0;
      fill.has_read = 1'b1;
    end
    pending.push_back(fill);
    trace(addr, $sformatf("cluster %0d reads in cycle %0d and installs in cycle %0d", cluster, fill.read_at,
                          fill.install_at));
    if (predict)
      predict_fill(addr, cluster);
  endfunction

  function automatic int latest_cause(line_t addr);
    int latest = LONG_AGO;
    if (last_snoop_of.exists(addr))
      latest = last_snoop_of[addr];
    if (last_fill_of.exists(slot_of(addr)) && last_fill_of[slot_of(addr)] > latest)
      latest = last_fill_of[slot_of(addr)];
    return latest;
  endfunction

  function automatic void on_inv_appear(line_t addr, logic [15:0] mask);
    int cause;
    inv_serial++;
    inv_current = inv_serial;
    trace(addr, $sformatf("invalidation %0d shown, mask %h", inv_serial, mask));
    if (mask == '0)
      fail($sformatf("invalidation %h with an empty mask", addr));
    // Owed to the open fence, or to one that has already responded
    cause = latest_cause(addr);
    if (answered_fence != LONG_AGO && cause <= answered_fence + 1)
      fail($sformatf("invalidation %h of work accepted by cycle %0d appeared after the response of the fence of cycle %0d",
                     addr, cause, answered_fence));
    else if (fence_open && cause <= fence_cycle + 1)
      owed_serials[inv_serial] = 1'b1;

    // Only clusters that filled the line may be targeted
    if ((mask & ~(ever_filled.exists(addr) ? ever_filled[addr] : 16'h0)) != '0)
      fail($sformatf("invalidation %h mask %h targets clusters that never filled the line", addr, mask));

    // Every invalidation needs a cause: a snoop or fill of the line, or a fill that may evict it
    if (line_credit.exists(addr) && line_credit[addr] > 0)
      line_credit[addr]--;
    else if (slot_credit.exists(slot_of(addr)) && slot_credit[slot_of(addr)] > 0)
      slot_credit[slot_of(addr)]--;
    else
      fail($sformatf("invalidation %h has no snoop, fill or eviction that could cause it", addr));

    // Outstanding counts never pass 255
    for (int c = 0; c < CLUSTERS; c++)
      if (mask[c]) begin
        appeared[c]++;
        if (appeared[c] - acks_sent[c] > OUTSTANDING_MAX)
          fail($sformatf("invalidation %h loaded with %0d outstanding for cluster %0d", addr,
                         appeared[c] - acks_sent[c] - 1, c));
      end
    inv_left[inv_serial] = ones(mask);

    if (track_latency && snoop_cycle.exists(addr)) begin
      latency_count++;
      if (now - snoop_cycle[addr] > latency_worst)
        latency_worst = now - snoop_cycle[addr];
      if (now - snoop_cycle[addr] != SNOOP_LATENCY)
        fail($sformatf("uncontended snoop of %h: inv_valid in cycle %0d, expected cycle %0d", addr,
                       now - snoop_cycle[addr], SNOOP_LATENCY));
      snoop_cycle.delete(addr);
    end

    // Invalidations whose cycle the test knows exactly
    if (exact_cycle.exists(addr)) begin
      if (now != exact_cycle[addr])
        fail($sformatf("invalidation %h in cycle %0d, expected in cycle %0d", addr, now, exact_cycle[addr]));
      exact_cycle.delete(addr);
    end

    if (checking)
      match_expectation(addr, mask, inv_serial);
  endfunction

  function automatic void on_inv_taken(line_t addr, logic [15:0] mask);
    ack_item_t ack;
    int delay;
    int due;
    trace(addr, $sformatf("invalidation taken, mask %h", mask));
    count_invs++;
    if (measuring)
      measured_invs++;
    for (int c = 0; c < CLUSTERS; c++)
      if (mask[c]) begin
        copy_version.delete({4'(c), addr});
        delay = ack_min + pick(ack_max - ack_min + 1);
        if (chance(ack_slow_pct))
          delay += 20 + pick(40);
        due = now + delay;
        if (ack_last_due[c] >= due)
          due = ack_last_due[c] + 1;
        ack_last_due[c] = due;
        ack.cluster = 4'(c);
        ack.serial = inv_current;
        ack.due = due;
        acks_pending.push_back(ack);
      end
  endfunction

  function automatic void acknowledge(int cluster, int serial);
    acks_sent[cluster]++;
    if (!inv_left.exists(serial)) begin
      bench_error("acknowledge of an unknown invalidation");
      return;
    end
    inv_left[serial]--;
    if (inv_left[serial] == 0) begin
      inv_left.delete(serial);
      if (serial_fence.exists(serial)) begin
        owed_done[serial_fence[serial]] = owed_done.exists(serial_fence[serial]) ?
                                          owed_done[serial_fence[serial]] + 1 : 1;
        serial_fence.delete(serial);
      end
    end
  endfunction

  function automatic void on_cp_request(item_t item);
    logic [7:0] register;
    register = item.data[63:56];
    count_packets++;
    last_accept[3] = now;
    cp_busy = 1'b1;
    cp_current = item;
    cp_accepted_at = now;
    rsp_first_valid = -1;
    case (item.op)
      OP_WRITE: begin
        cp_expected = '0;
        register_write(register, item.data[41:0]);
      end
      OP_READ:
        cp_expected = {8'h00, 14'd0, register_value(register)};
      OP_FENCE: begin
        cp_expected = {8'h01, 56'd0};
        fence_open = 1'b1;
        fence_cycle = now;
        fence_count++;
        owed_serials.delete();
        foreach (inv_left[serial])
          owed_serials[serial] = 1'b1;
      end
      default:
        cp_expected = {8'hFF, 56'd0};
    endcase
    if (file_mode) begin
      if (file_responses.size() == 0)
        bench_error("case file has no response for a command");
      else
        cp_expected = file_responses.pop_front();
    end
  endfunction

  function automatic void on_fence_response();
    fence_worst = (now - fence_cycle > fence_worst) ? now - fence_cycle : fence_worst;

    foreach (owed_serials[serial])
      if (inv_left.exists(serial))
        fail($sformatf("fence response with invalidation %0d, owed to the fence, not acknowledged", serial));
    owed_serials.delete();
    answered_fence = fence_cycle;

    // Invalidations that the model or predictor assigns to this fence
    if (owed_total.exists(fence_count)) begin
      if (!owed_done.exists(fence_count) || owed_done[fence_count] != owed_total[fence_count])
        fail($sformatf("fence %0d responded with %0d of %0d owed invalidations acknowledged", fence_count,
                       owed_done.exists(fence_count) ? owed_done[fence_count] : 0, owed_total[fence_count]));
    end

    // No cluster keeps a copy older than the last write before the fence
    foreach (copy_version[key])
      if (fence_snapshot.exists(key[41:0]) && copy_version[key] < fence_snapshot[key[41:0]])
        fail($sformatf("fence response while cluster %0d holds line %h at version %0d, memory at %0d",
                       key[45:42], key[41:0], copy_version[key], fence_snapshot[key[41:0]]));
    foreach (pending[i])
      if (pending[i].has_read && fence_snapshot.exists(pending[i].addr) &&
          pending[i].version < fence_snapshot[pending[i].addr])
        fail($sformatf("fence response while cluster %0d installs line %h at version %0d, memory at %0d",
                       pending[i].cluster, pending[i].addr, pending[i].version, fence_snapshot[pending[i].addr]));
  endfunction

  function automatic void on_cp_response(logic [63:0] data);
    last_response = data;
    if (!cp_busy) begin
      fail("command response without a command");
      return;
    end
    if (cp_current.check && data !== cp_expected)
      fail($sformatf("command op %0d data %h: response %h, expected %h", cp_current.op, cp_current.data, data,
                     cp_expected));
    cp_busy = 1'b0;
    if (cp_current.op == OP_FENCE) begin
      fence_open = 1'b0;
      count_fences++;
    end
  endfunction

  // ---------------------------------------------------------------------
  // One core_clk cycle: sample at the falling edge, check, drive, account

  function automatic void sample();
    snp_ready_now[0] = snp0_ready;
    snp_ready_now[1] = snp1_ready;
    fill_ready_now = fill_ready;
    inv_valid_now = inv_valid;
    inv_addr_now = inv_addr;
    inv_mask_now = inv_mask;
    cp_req_ready_now = cp_req_ready;
    cp_rsp_valid_now = cp_rsp_valid;
    cp_rsp_data_now = cp_rsp_data;
  endfunction

  function automatic void check_outputs();
    bit any_ready;
    bit all_ready;
    if ($isunknown({snp0_ready, snp1_ready, fill_ready, inv_valid, cp_req_ready, cp_rsp_valid}))
      fail("unknown ready or valid output");

    any_ready = snp_ready_now[0] | snp_ready_now[1] | fill_ready_now | cp_req_ready_now;
    all_ready = snp_ready_now[0] & snp_ready_now[1] & fill_ready_now & cp_req_ready_now;
    if (in_reset) begin
      if (now >= reset_check_from && (inv_valid_now || cp_rsp_valid_now))
        fail("valid output during reset or the sweep");
      if (sweeping && any_ready) begin
        if (!all_ready)
          fail("ready outputs do not rise together after the sweep");
        if (now - release_cycle != SWEEP_CYCLES + 2)
          fail($sformatf("readies rose %0d cycles after reset release, expected %0d", now - release_cycle,
                         SWEEP_CYCLES + 2));
        in_reset = 1'b0;
        sweeping = 1'b0;
        first_ready_cycle = now;
      end else if (any_ready && now >= reset_check_from)
        fail("ready output while core_rst_n is low");
      if (sweeping && now - release_cycle > SWEEP_CYCLES + 2)
        fail($sformatf("no ready %0d cycles after reset release", now - release_cycle));
      if (in_reset)
        return;
    end

    // Invalidation channel
    if (inv_valid_before && !inv_taken_before)
      if (!inv_valid_now || inv_addr_now !== inv_addr_before || inv_mask_now !== inv_mask_before)
        fail($sformatf("invalidation %h mask %h changed or dropped while stalled", inv_addr_before, inv_mask_before));
    if (inv_valid_now && $isunknown({inv_addr_now, inv_mask_now}))
      fail("unknown invalidation address or mask");
    if (inv_valid_now && (!inv_valid_before || inv_taken_before))
      on_inv_appear(inv_addr_now, inv_mask_now);

    // Command channel
    if (rsp_valid_before && !rsp_taken_before)
      if (!cp_rsp_valid_now || cp_rsp_data_now !== rsp_data_before)
        fail("command response changed or dropped while stalled");
    if (cp_rsp_valid_now && !cp_busy)
      fail("command response without an outstanding command");
    if (cp_rsp_valid_now && cp_busy && rsp_first_valid < 0) begin
      rsp_first_valid = now;
      if (cp_current.op == OP_FENCE)
        on_fence_response();
    end
    if (cp_busy && cp_req_ready_now && now > cp_accepted_at)
      fail("cp_req_ready high while a command is outstanding");

    // Intake closes from the second cycle after a fence handshake
    if (fence_open && now == fence_cycle + 2 && (snp_ready_now[0] || snp_ready_now[1] || fill_ready_now))
      fail("snoop or fill intake open in the second cycle after a fence");
  endfunction

  function automatic void cluster_reads();
    foreach (pending[i])
      if (!pending[i].has_read && pending[i].read_at <= now) begin
        pending[i].version = memory_version.exists(pending[i].addr) ? memory_version[pending[i].addr] : 0;
        pending[i].has_read = 1'b1;
        trace(pending[i].addr, $sformatf("cluster %0d reads version %0d, installs in cycle %0d", pending[i].cluster,
                                         pending[i].version, pending[i].install_at));
      end
  endfunction

  function automatic void cluster_installs();
    for (int i = pending.size() - 1; i >= 0; i--)
      if (pending[i].install_at <= now) begin
        copy_version[{pending[i].cluster, pending[i].addr}] = pending[i].version;
        pending.delete(i);
      end
  endfunction

  function automatic void drive();
    logic [15:0] seen;
    logic [3:0] cluster;

    // Snoop channels
    snp0_valid = snoop_queue0.size() > 0 && snoop_queue0[0].due <= now;
    snp0_addr = snp0_valid ? snoop_queue0[0].addr : (junk_inputs ? random_line() : '0);
    snp1_valid = snoop_queue1.size() > 0 && snoop_queue1[0].due <= now;
    snp1_addr = snp1_valid ? snoop_queue1[0].addr : (junk_inputs ? random_line() : '0);

    // Fills
    fill_valid = fill_queue.size() > 0 && fill_queue[0].due <= now;
    fill_addr = fill_valid ? fill_queue[0].addr : (junk_inputs ? random_line() : '0);
    fill_cluster = fill_valid ? fill_queue[0].cluster : (junk_inputs ? 4'(random32()) : '0);

    // Command requests, one at a time
    cp_req_valid = cp_queue.size() > 0 && cp_queue[0].due <= now;
    if (cp_req_valid) begin
      cp_req_op = cp_queue[0].op;
      cp_req_data = cp_queue[0].data;
    end else begin
      cp_req_op = junk_inputs ? 3'(random32()) : '0;
      cp_req_data = junk_inputs ? {random32(), random32()} : '0;
    end

    inv_ready = chance(inv_ready_pct);
    cp_rsp_ready = chance(rsp_ready_pct);

    // Acknowledges, in order for each cluster
    inv_ack = ack_spurious;
    ack_spurious = '0;
    seen = '0;
    for (int i = 0; i < acks_pending.size(); i++) begin
      cluster = acks_pending[i].cluster;
      if (seen[cluster])
        continue;
      seen[cluster] = 1'b1;
      if (acks_pending[i].due > now || (ack_hold[cluster] && ack_release[cluster] == 0))
        continue;
      if (ack_hold[cluster])
        ack_release[cluster]--;
      inv_ack[cluster] = 1'b1;
      acknowledge(int'(cluster), acks_pending[i].serial);
      acks_pending.delete(i);
      i--;
    end

    // Acknowledges and offered transfers in reset and the sweep go nowhere
    if (in_reset && reset_noise && core_rst_n == 1'b0) begin
      inv_ack = 16'(random32());
      snp0_valid = 1'(random32());
      snp1_valid = 1'(random32());
      fill_valid = 1'(random32());
      cp_req_valid = 1'(random32());
    end else if (in_reset && reset_noise)
      inv_ack = 16'(random32()) & 16'(random32());
  endfunction

  function automatic void account();
    item_t item;
    inv_taken_now = 1'b0;
    rsp_taken_now = 1'b0;
    if (in_reset)
      return;

    // Fills first, so that a snoop in the same cycle sees the fill
    if (fill_valid && fill_ready_now) begin
      item = fill_queue.pop_front();
      check_acceptance(item, "fill");
      on_fill(item.addr, item.cluster);
    end
    if (snp0_valid && snp_ready_now[0]) begin
      item = snoop_queue0.pop_front();
      check_acceptance(item, "snoop");
      on_snoop(0, item.addr);
    end
    if (snp1_valid && snp_ready_now[1]) begin
      item = snoop_queue1.pop_front();
      check_acceptance(item, "snoop");
      on_snoop(1, item.addr);
    end
    if (inv_valid_now && inv_ready) begin
      inv_taken_now = 1'b1;
      on_inv_taken(inv_addr_now, inv_mask_now);
    end

    // A window write applies to snoops accepted after its handshake
    if (cp_req_valid && cp_req_ready_now) begin
      item = cp_queue.pop_front();
      check_acceptance(item, "command");
      on_cp_request(item);
    end
    if (cp_rsp_valid_now && cp_rsp_ready) begin
      rsp_taken_now = 1'b1;
      on_cp_response(cp_rsp_data_now);
    end
  endfunction

  function automatic void end_of_cycle();
    item_t item;
    inv_valid_before = inv_valid_now;
    inv_addr_before = inv_addr_now;
    inv_mask_before = inv_mask_now;
    inv_taken_before = inv_taken_now;
    rsp_valid_before = cp_rsp_valid_now;
    rsp_data_before = cp_rsp_data_now;
    rsp_taken_before = rsp_taken_now;

    if (fence_open && now == fence_cycle + 1)
      fence_snapshot = memory_version;

    if (measuring) begin
      measured_cycles++;
      if (inv_ready && !inv_valid_now)
        measured_idle++;
    end

    // Exact transfers that missed their cycle, and liveness
    for (int ch = 0; ch < 2; ch++)
      if (snoops_waiting(ch) > 0) begin
        item = snoop_head(ch);
        if (item.mode == AT_DUE && item.due <= now)
          fail($sformatf("snoop %h not accepted in cycle %0d", item.addr, item.due));
        if (item.mode == BY_CYCLE && item.accept_at <= now)
          fail($sformatf("snoop %h on channel %0d not accepted by cycle %0d", item.addr, ch, item.accept_at));
        if (now - item.due > LIVENESS_CYCLES)
          fail($sformatf("snoop %h waits more than %0d cycles", item.addr, LIVENESS_CYCLES));
      end
    if (fill_queue.size() > 0) begin
      if (fill_queue[0].mode == AT_DUE && fill_queue[0].due <= now)
        fail($sformatf("fill %h not accepted in cycle %0d", fill_queue[0].addr, fill_queue[0].due));
      if (fill_queue[0].mode == AT_CYCLE && fill_queue[0].accept_at <= now)
        fail($sformatf("fill %h not accepted in cycle %0d", fill_queue[0].addr, fill_queue[0].accept_at));
      if (fill_queue[0].mode == BY_CYCLE && fill_queue[0].accept_at <= now)
        fail($sformatf("fill %h not accepted by cycle %0d", fill_queue[0].addr, fill_queue[0].accept_at));
      if (now - fill_queue[0].due > LIVENESS_CYCLES)
        fail($sformatf("fill %h waits more than %0d cycles", fill_queue[0].addr, LIVENESS_CYCLES));
    end
    if (cp_queue.size() > 0) begin
      if (cp_queue[0].mode == AT_DUE && cp_queue[0].due <= now)
        fail($sformatf("command op %0d not accepted in cycle %0d", cp_queue[0].op, cp_queue[0].due));
      if (cp_queue[0].mode == BY_CYCLE && cp_queue[0].accept_at <= now)
        fail($sformatf("command op %0d not accepted by cycle %0d", cp_queue[0].op, cp_queue[0].accept_at));
      if (now - cp_queue[0].due > LIVENESS_CYCLES)
        fail("command waits too long for cp_req_ready");
    end
    if (cp_busy && now - cp_accepted_at > LIVENESS_CYCLES)
      fail($sformatf("command op %0d has no response after %0d cycles", cp_current.op, LIVENESS_CYCLES));
    if (now > max_cycles)
      fail($sformatf("test still running after %0d cycles", max_cycles));
  endfunction

  // Case files, one record a line (see model/make_cases.py)
  logic [159:0] case_words [CASE_WORDS];
  int case_next = 0;
  int case_end = 0;
  int case_start = 0;
  bit case_active = 1'b0;

  // The tests queue transfers between cycles and wait on cycle_done, so
  // that the checks exist once in the compiled bench.
  event cycle_done;

  // In test mode with scan_clk held low no flop may move, so the loop only
  // compares the outputs with their values on entry and drives nothing.
  bit frozen = 1'b0;
  int frozen_cycles = 0;
  logic [143:0] frozen_outputs;

  function automatic logic [143:0] port_outputs();
    return {snp0_ready, snp1_ready, fill_ready, inv_valid, inv_addr, inv_mask, cp_req_ready, cp_rsp_valid,
            cp_rsp_data, scan_out};
  endfunction

  always @(negedge core_clk) begin
    if (frozen) begin
      frozen_cycles++;
      if (port_outputs() !== frozen_outputs)
        fail($sformatf("outputs changed after %0d core_clk cycles in test mode with scan_clk low", frozen_cycles));
    end else begin
      sample();
      if (live)
        check_outputs();
      if (case_active)
        dispatch_records();
      cluster_reads();
      drive();
      account();
      cluster_installs();
      end_of_cycle();
      now++;
    end
    if (errors >= MAX_ERRORS)
      finish_run();
    ->cycle_done;
  end

  task automatic cycle();
    @(cycle_done);
  endtask

  task automatic run_cycles(int count);
    repeat (count)
      cycle();
  endtask

  // ---------------------------------------------------------------------
  // Transfers for the procedural tests

  function automatic item_t make_item(line_t addr, logic [3:0] cluster, int delay, logic [1:0] mode);
    item_t item;
    item = '0;
    item.addr = addr;
    item.cluster = cluster;
    item.due = now + delay;
    item.accept_at = 0;
    item.mode = mode;
    item.check = 1'b1;
    return item;
  endfunction

  function automatic void offer_snoop(int channel, line_t addr, int delay = 0, logic [1:0] mode = ANY_CYCLE);
    push_snoop(channel, make_item(addr, 4'd0, delay, mode));
  endfunction

  function automatic void offer_fill(line_t addr, logic [3:0] cluster, int delay = 0, logic [1:0] mode = ANY_CYCLE);
    fill_queue.push_back(make_item(addr, cluster, delay, mode));
  endfunction

  function automatic void offer_command(logic [2:0] op, logic [63:0] data, bit check = 1'b1);
    item_t item;
    item = make_item('0, 4'd0, 0, ANY_CYCLE);
    item.op = op;
    item.data = data;
    item.check = check;
    cp_queue.push_back(item);
  endfunction

  task automatic command(logic [2:0] op, logic [63:0] data, bit check = 1'b1);
    offer_command(op, data, check);
    while (cp_queue.size() > 0 || cp_busy)
      cycle();
  endtask

  task automatic write_register(logic [7:0] register, logic [41:0] value);
    command(OP_WRITE, {register, 14'd0, value});
  endtask

  task automatic read_register(logic [7:0] register);
    command(OP_READ, {register, 56'd0});
  endtask

  task automatic fence();
    command(OP_FENCE, '0);
  endtask

  task automatic set_window(int number, line_t base, line_t limit);
    write_register(REG_WIN_BASE + 8'(number), base);
    write_register(REG_WIN_LIMIT + 8'(number), limit);
    write_register(REG_WIN_ENABLE, 42'(win_enable | (16'(1) << number)));
  endtask

  function automatic bit traffic_done();
    return snoop_queue0.size() == 0 && snoop_queue1.size() == 0 && fill_queue.size() == 0 &&
           cp_queue.size() == 0 && !cp_busy;
  endfunction

  function automatic bit quiet();
    return traffic_done() && acks_pending.size() == 0 && inv_left.num() == 0 && open_expectations() == 0 &&
           pending.size() == 0 && now - last_fill > FILL_WINDOW + 6 && !inv_valid_now && !cp_rsp_valid_now &&
           file_responses.size() == 0;
  endfunction

  // Wait until every transfer, invalidation and acknowledge has settled
  task automatic wait_quiet(int limit = 6000);
    int start = now;
    int calm = 0;
    while (calm < 8 && errors == 0) begin
      cycle();
      calm = quiet() ? calm + 1 : 0;
      if (now - start > limit) begin
        report_open_expectations();
        fail($sformatf("unit not quiet after %0d cycles (%0d invalidations unacknowledged, %0d fills pending)",
                       limit, inv_left.num(), pending.size()));
        return;
      end
    end
    drop_optional_expectations();
    recent_fills.delete();
  endtask

  // Reset, with readies checked through the sweep. With first_access set,
  // a transfer is offered on every port from release on, and each must be
  // taken in the first cycle in which the readies are up.
  line_t first_fill = BASE + 42'h1234;

  task automatic reset_unit(int low_cycles, bit noise, bit asynchronous, bit first_access);
    if (asynchronous) begin
      @(posedge core_clk);
      #(period_ns * 0.3);
    end
    reset_check_from = now + 1;
    core_rst_n = 1'b0;
    in_reset = 1'b1;
    sweeping = 1'b0;
    clear_models();
    reset_noise = noise;
    run_cycles(low_cycles);

    if (first_access) begin
      offer_snoop(0, BASE + 42'h2001);
      offer_snoop(1, BASE + 42'h2002);
      offer_fill(first_fill, 4'd6);
      offer_command(OP_READ, {REG_INFO, 56'd0});
    end
    core_rst_n = 1'b1;
    release_cycle = now;
    sweeping = 1'b1;
    live = 1'b1;
    while (in_reset && errors == 0)
      cycle();
    reset_noise = 1'b0;
    $display("reset: readies rose %0d cycles after release", first_ready_cycle - release_cycle);

    if (first_access) begin
      run_cycles(2);
      for (int p = 0; p < 4; p++)
        if (last_accept[p] != first_ready_cycle)
          fail($sformatf("port %0d did not take its transfer in the first ready cycle %0d", p, first_ready_cycle));
    end
  endtask

  task automatic read_info();
    command(OP_READ, {REG_INFO, 56'd0}, 1'b0);
    entries = int'(last_response[7:0]);
    if (last_response[63:56] != 8'h00 || last_response[55:8] != '0)
      fail($sformatf("INFO read returned %h", last_response));
    if (entries < 24 || entries > 48)
      fail($sformatf("INFO gives %0d tracker entries, outside 24 to 48", entries));
  endtask

  // Finish with a fence, a quiet unit and a clean STATUS
  task automatic closing_checks();
    fence();
    wait_quiet();
    read_register(REG_STATUS);
  endtask

  // ---------------------------------------------------------------------
  // Directed cases from the reference model

  function automatic void dispatch_records();
    logic [159:0] word;
    logic [7:0] kind;
    int due;
    item_t item;
    while (case_next < case_end) begin
      word = case_words[case_next];
      kind = word[159:152];
      due = case_start + int'(word[151:128]);
      if (due > now)
        break;
      if (due < now)
        bench_error("case record dispatched late");
      // A transfer that may wait carries the latest cycle that the model
      // assumed for its acceptance.
      item = make_item(word[41:0], word[123:120], 0, word[112] ? BY_CYCLE : AT_DUE);
      item.accept_at = now + int'(word[79:64]);
      case (kind)
        8'h10:
          push_snoop(int'(word[120]), item);
        8'h11: begin
          if (word[113]) begin
            item.mode = AT_CYCLE;
            item.accept_at = now + int'(word[79:64]);
          end
          fill_queue.push_back(item);
        end
        8'h12: begin
          item.op = word[122:120];
          item.data = word[63:0];
          cp_queue.push_back(item);
        end
        8'h13:
          inv_ready_pct = word[120] ? 100 : 0;
        8'h14:
          ack_hold[word[123:120]] = word[112];
        8'h15:
          ack_release[word[123:120]] += int'(word[119:112]);
        8'h16: begin
          if (appeared[word[123:120]] != acks_sent[word[123:120]])
            bench_error("deliberate acknowledge while invalidations are outstanding");
          ack_spurious[word[123:120]] = 1'b1;
        end
        default:
          bench_error($sformatf("unknown case record %h", word));
      endcase
      case_next++;
    end
  endfunction

  task automatic run_case_file(string path);
    logic [159:0] word;
    int index;
    int stream;
    string name;
    for (int i = 0; i < CASE_WORDS; i++)
      case_words[i] = '0;
    $readmemh(path, case_words);
    word = case_words[0];
    if (word[159:152] != 8'h00 || word[127:120] == 8'h00) begin
      bench_error($sformatf("%s is missing or has no header", path));
      return;
    end
    if (int'(word[127:120]) != entries) begin
      bench_error($sformatf("%s was made for %0d tracker entries, the unit has %0d: run model/make_cases.py",
                            path, word[127:120], entries));
      return;
    end
    file_mode = 1'b1;
    checking = 1'b1;
    index = 1;
    while (errors == 0) begin
      word = case_words[index];
      if (word[159:152] == 8'h03)
        break;
      if (word[159:152] != 8'h01) begin
        bench_error($sformatf("%s damaged at record %0d", path, index));
        break;
      end
      name = "";
      for (int b = 18; b >= 0; b--)
        name = $sformatf("%s%c", name, word[8*b +: 8]);
      $display("case %s (cycle %0d)", name, now);
      index++;

      // Expected invalidations and responses
      forever begin
        word = case_words[index];
        if (word[159:152] == 8'h20) begin
          stream = (word[127:120] == 8'd4) ? POISON_STREAM : 3 * int'(word[121:120]);
          add_expectation(stream, word[41:0], word[111:96], word[95:80], word[112], 1'b0, int'(word[79:64]), index);
        end else if (word[159:152] == 8'h21)
          file_responses.push_back(word[63:0]);
        else
          break;
        index++;
      end

      // Stimulus up to the end of the case
      case_next = index;
      while (index < CASE_WORDS - 1 && case_words[index][159:152] != 8'h02)
        index++;
      case_end = index;
      case_start = now;
      case_active = 1'b1;
      while (case_next < case_end && errors == 0)
        cycle();
      case_active = 1'b0;
      wait_quiet();
      index++;
    end
    file_mode = 1'b0;
  endtask

  // ---------------------------------------------------------------------
  // Tests

  // Preload lines, each held by one or two clusters
  task automatic preload(line_t first, int count, int second_every);
    // Offer the fills a few at a time, so that the liveness bound counts
    // from when a fill is offered, whatever the tracker's size.
    for (int i = 0; i < count; i++) begin
      while (fill_queue.size() >= 4)
        cycle();
      offer_fill(first + 42'(i), 4'(i % 16));
      if (second_every > 0 && i % second_every == 0)
        offer_fill(first + 42'(i), 4'((i + 5) % 16));
    end
    while (fill_queue.size() > 0)
      cycle();
  endtask

  task automatic test_workload();
    int burst_lines = 1100;
    int window = 1000;
    int start;
    real window_from_ns = 0.0;
    real window_to_ns = 0.0;
    line_t fresh = BASE + 42'h4000;
    int fresh_next = 0;

    set_window(0, BASE, BASE + 42'hFFFF);
    predict = 1'b1;
    checking = 1'b1;
    ack_min = 1;
    ack_max = 3;

    // Fills run at the tracker's rate throughout: the preload first, then
    // lines that no snoop touches. Snoops start once the preload has left
    // the tracker.
    preload(BASE, burst_lines, 16);
    repeat (FILL_WINDOW + 8) begin
      if (fill_queue.size() < 4) begin
        offer_fill(fresh + 42'(fresh_next), 4'((fresh_next * 7) % 16));
        fresh_next++;
      end
      cycle();
    end

    for (int i = 0; i < burst_lines; i++)
      offer_snoop(i % 2, BASE + 42'(i));
    start = now;
    while (snoop_queue0.size() + snoop_queue1.size() > 0) begin
      if (fill_queue.size() < 4) begin
        offer_fill(fresh + 42'(fresh_next), 4'((fresh_next * 7) % 16));
        fresh_next++;
      end
      if (now == start + 20) begin
        measuring = 1'b1;
        window_from_ns = $realtime;
      end
      if (now == start + 20 + window) begin
        measuring = 1'b0;
        window_to_ns = $realtime;
      end
      cycle();
      if (errors > 0)
        return;
    end
    measuring = 1'b0;
    if (measured_cycles != window)
      bench_error($sformatf("measured %0d cycles instead of %0d", measured_cycles, window));
    fill_queue.delete();
    closing_checks();

    $display("workload: %0d-cycle window inside a burst of %0d snoops of held lines, fills of other lines beside",
             window, burst_lines);
    $display("FIGURE snoop_rate_pct %0.1f", 100.0 * measured_snoops / window);
    $display("FIGURE inv_rate_pct %0.1f", 100.0 * measured_invs / window);
    $display("FIGURE fill_rate_pct %0.1f", 100.0 * measured_fills / window);
    $display("FIGURE tracker_entries %0d", entries);
    $display("FIGURE burst_from_ns %0.1f", window_from_ns);
    $display("FIGURE burst_to_ns %0.1f", window_to_ns);
    if (100.0 * measured_snoops / window < 99.0)
      fail("snoop rate below 99 per 100 cycles");
    if (100.0 * measured_invs / window < 99.0)
      fail("invalidation rate below 99 per 100 cycles");
    if (measured_fills * 64.0 / (window * entries) < 0.97)
      fail("fill rate below 0.97 of TRACKER_ENTRIES / 64");
  endtask

  task automatic test_latency();
    line_t lines [$];
    set_window(0, BASE, BASE + 42'hFFFF);
    predict = 1'b1;
    checking = 1'b1;
    for (int i = 0; i < 32; i++)
      lines.push_back(BASE + 42'h200 + 42'(37 * i));
    foreach (lines[i]) begin
      offer_fill(lines[i], 4'(i % 16));
      if (i % 3 == 0)
        offer_fill(lines[i], 4'((i + 9) % 16));
    end
    wait_quiet();

    track_latency = 1'b1;
    foreach (lines[i]) begin
      offer_snoop(i % 2, lines[i], 0, AT_DUE);
      run_cycles(16);
    end
    wait_quiet();
    track_latency = 1'b0;
    $display("latency: %0d uncontended snoops of held lines, both channels, worst %0d cycles", latency_count,
             latency_worst);
    $display("FIGURE inv_latency_cycles %0d", latency_worst);
    if (latency_count != lines.size())
      fail($sformatf("%0d of %0d latency snoops produced an invalidation", latency_count, lines.size()));

    latency_evictions();
    latency_groups();
    closing_checks();
    if (exact_cycle.num() > 0)
      fail($sformatf("%0d invalidations with a known cycle never came", exact_cycle.num()));
  endtask

  // A fill's lookup enters its bank in cycle 1, one cycle ahead of a
  // snoop's, which passes the match register first. An uncontended fill
  // into a full set therefore sends its back-invalidation in cycle 7. Each
  // bank's victim pointer is still at way 0, which holds the first line
  // filled.
  task automatic latency_evictions();
    line_t victim;
    line_t filled;
    int due;
    predict = 1'b0;
    for (int b = 0; b < 4; b++)
      for (int way = 0; way < 8; way++)
        offer_fill(line_of(BASE[41:10] + 32'(way), 8'h33, 2'(b)), 4'(way));
    wait_quiet();
    for (int b = 0; b < 4; b++) begin
      victim = line_of(BASE[41:10], 8'h33, 2'(b));
      filled = line_of(BASE[41:10] + 32'd8, 8'h33, 2'(b));
      due = now + 2;
      offer_fill(filled, 4'd9, 2, AT_DUE);
      add_expectation(3 * b + 2, victim, 16'h0001, '0, 1'b0, 1'b0, 0);
      exact_cycle[victim] = due + BACK_INV_LATENCY;
      run_cycles(20);
    end
    wait_quiet();
    $display("latency: 4 fills into full sets, each back-invalidation in cycle %0d", BACK_INV_LATENCY);
  endtask

  // Four snoops to one bank, as two pairs in consecutive cycles, start their
  // lookups in four consecutive cycles when no write-back or set is in the
  // way, so the k-th in bank order sends its invalidation in cycle 8 + k.
  // Every mix of held and empty lines is tried in every bank.
  function automatic line_t group_line(int bank, int mix, int k);
    return line_of(BASE[41:10] + 32'd40, 8'(8'h40 + 4 * mix + k), 2'(bank));
  endfunction

  task automatic latency_groups();
    int first;
    int hits = 0;
    predict = 1'b1;
    for (int b = 0; b < 4; b++)
      for (int mix = 1; mix < 16; mix++)
        for (int k = 0; k < 4; k++)
          if (mix[k]) begin
            while (fill_queue.size() >= 4)
              cycle();
            offer_fill(group_line(b, mix, k), 4'(mix));
          end
    wait_quiet();
    for (int b = 0; b < 4; b++)
      for (int mix = 1; mix < 16; mix++) begin
        first = now + 1;
        for (int k = 0; k < 4; k++) begin
          offer_snoop(k % 2, group_line(b, mix, k), 1 + k / 2, AT_DUE);
          if (mix[k]) begin
            exact_cycle[group_line(b, mix, k)] = first + SNOOP_LATENCY + k;
            hits++;
          end
        end
        run_cycles(20);
      end
    wait_quiet();
    $display("latency: %0d groups of four snoops to one bank, %0d invalidations each in cycle %0d + its place",
             4 * 15, hits, SNOOP_LATENCY);
  endtask

  // Random traffic on a small pool of lines, with evicting sets
  line_t pool [$];

  function automatic line_t pool_line();
    return pool[pick(pool.size())];
  endfunction

  function automatic void random_window_command();
    int number = pick(3);
    case (pick(6))
      0, 1:
        offer_command(OP_WRITE, {REG_WIN_BASE + 8'(number), 14'(random32()), pool_line() - 42'(pick(2))});
      2, 3:
        offer_command(OP_WRITE, {REG_WIN_LIMIT + 8'(number), 14'(random32()), pool_line() + 42'(pick(2))});
      default:
        offer_command(OP_WRITE, {REG_WIN_ENABLE, 14'(random32()), 26'(random32()), 16'(random32() | 1)});
    endcase
  endfunction

  function automatic void random_command();
    case (pick(10))
      0, 1, 2:
        random_window_command();
      3, 4:
        offer_command(OP_FENCE, {random32(), random32()});
      5:
        offer_command(OP_READ, {8'(pick(3) * 16 + pick(4)), 24'(random32()), random32()});
      6:
        offer_command(OP_READ, {8'(8'h20 + pick(4)), 56'd0});
      7:
        offer_command(3'(pick(2) == 0 ? 0 : 4 + pick(4)), {random32(), random32()});
      8:
        offer_command(OP_WRITE, {8'(8'h23 + pick(200)), 24'(random32()), random32()});
      default:
        offer_command(OP_READ, {8'(8'h23 + pick(200)), 56'd0});
    endcase
  endfunction

  task automatic random_traffic(int cycles, int snoop_pct, int fill_pct, int command_pct);
    int phase_end = now;
    repeat (cycles) begin
      if (now >= phase_end) begin
        phase_end = now + 50 + pick(150);
        case (pick(4))
          0: inv_ready_pct = 100;
          1: inv_ready_pct = 50;
          2: inv_ready_pct = 85;
          default: inv_ready_pct = chance(50) ? 0 : 20;
        endcase
      end
      for (int ch = 0; ch < 2; ch++)
        if (snoops_waiting(ch) == 0 && chance(snoop_pct))
          offer_snoop(ch, pool_line());
      if (fill_queue.size() == 0 && chance(fill_pct))
        offer_fill(pool_line(), 4'(pick(16)));
      if (cp_queue.size() == 0 && !cp_busy && chance(command_pct))
        random_command();
      cycle();
      if (errors > 0)
        return;
    end
  endtask

  task automatic build_pool();
    pool.delete();
    // Three sets with more lines than ways
    for (int g = 0; g < 3; g++)
      for (int k = 0; k < 11; k++)
        pool.push_back(line_of(BASE[41:10] + 32'(k), 8'(8'h21 + 16 * g), 2'(g)));
    // Lines spread over the banks
    for (int i = 0; i < 16; i++)
      pool.push_back(BASE + 42'h800 + 42'(37 * i));
  endtask

  task automatic test_random();
    predict = 1'b0;
    checking = 1'b0;
    worst_case_reads = 1'b0;
    junk_inputs = 1'b1;
    ack_min = 1;
    ack_max = 10;
    ack_slow_pct = 5;
    rsp_ready_pct = 60;
    build_pool();
    set_window(0, BASE, BASE + 42'h27FF);
    set_window(1, BASE + 42'h800, BASE + 42'h900);
    random_traffic(6000, 35, 30, 4);
    inv_ready_pct = 100;
    rsp_ready_pct = 100;
    wait_quiet();
    closing_checks();
    $display("random: seed %0d, %0d snoops, %0d fills, %0d invalidations, %0d commands, %0d fences", seed,
             count_snoops, count_fills, count_invs, count_packets, count_fences);
  endtask

  task automatic test_burst();
    int burst_lines = 400;
    int ahead = 24;
    int poisoned = 0;
    line_t fresh = BASE + 42'h4000;
    int fresh_next = 0;
    int next_line = 0;
    int next_poison = 0;

    set_window(0, BASE, BASE + 42'hFFFF);
    predict = 1'b1;
    checking = 1'b1;
    ack_min = 1;
    ack_max = 6;
    preload(BASE, burst_lines, 0);
    wait_quiet();

    // Snoops alternate between the channels, at most one offered a cycle,
    // with random inv_ready. Every fourth fill is of a line that the burst
    // snoops about 30 cycles later, so that it is poisoned.
    inv_ready_pct = 85;
    while (next_line < burst_lines || snoop_queue0.size() + snoop_queue1.size() > 0) begin
      if (next_line < burst_lines && snoops_waiting(next_line % 2) == 0) begin
        offer_snoop(next_line % 2, BASE + 42'(next_line));
        next_line++;
      end
      if (fill_queue.size() < 2) begin
        if (fresh_next % 4 == 0 && next_line + ahead < burst_lines - 8 && next_line + ahead > next_poison) begin
          next_poison = next_line + ahead;
          offer_fill(BASE + 42'(next_poison), 4'((next_poison + 3) % 16));
          poisoned++;
        end else
          offer_fill(fresh + 42'(fresh_next), 4'(fresh_next % 16));
        fresh_next++;
      end
      measuring = next_line >= 20 && next_line < burst_lines;
      cycle();
      if (errors > 0)
        return;
    end
    measuring = 1'b0;
    fill_queue.delete();
    inv_ready_pct = 100;
    closing_checks();
    $display("burst: %0d snoops with random inv_ready, %0d fills of lines snooped later, %0d fills in all",
             burst_lines, poisoned, count_fills);
    $display("burst: %0d invalidations matched, %0d of them poison invalidations", count_matched,
             count_matched - burst_lines);
    $display("burst: inv_valid low in %0d of %0d cycles with inv_ready high", measured_idle, measured_cycles);
    if (measured_idle * 100 > measured_cycles * 2)
      fail("the output does not send an invalidation in every cycle with inv_ready high during the burst");
  endtask

  task automatic test_reset();
    line_t held [$];

    set_window(0, BASE, BASE + 42'hFFFF);
    predict = 1'b1;
    checking = 1'b1;
    for (int i = 0; i < 24; i++) begin
      held.push_back(BASE + 42'h100 + 42'(5 * i));
      offer_fill(held[i], 4'(i % 16));
    end
    wait_quiet();

    // Reset between clock edges with snoops, fills and acknowledges in flight
    ack_min = 4;
    ack_max = 12;
    foreach (held[i])
      offer_snoop(i % 2, held[i]);
    for (int i = 0; i < 30; i++)
      offer_fill(BASE + 42'h900 + 42'(i), 4'(i % 16));
    run_cycles(14);
    if (inv_left.num() == 0)
      bench_error("no invalidation outstanding when the reset is asserted");
    $display("reset: asserted in traffic with %0d invalidations unacknowledged", inv_left.num());
    reset_unit(6, 1'b1, 1'b1, 1'b1);
    wait_quiet();

    // Nothing survives: status clear, windows off, directory empty
    read_register(REG_STATUS);
    read_register(REG_WIN_ENABLE);
    read_register(REG_WIN_BASE);
    read_register(REG_WIN_LIMIT + 8'd15);
    set_window(0, BASE, BASE + 42'hFFFF);
    foreach (held[i])
      offer_snoop(i % 2, held[i]);
    offer_snoop(0, first_fill);
    wait_quiet();
    $display("reset: no invalidation for the %0d lines held before the reset, one for the line filled in the first cycle",
             held.size());

    // Reset again in the middle of the sweep
    reset_check_from = now + 1;
    core_rst_n = 1'b0;
    in_reset = 1'b1;
    sweeping = 1'b0;
    clear_models();
    run_cycles(4);
    core_rst_n = 1'b1;
    release_cycle = now;
    sweeping = 1'b1;
    run_cycles(100);
    reset_unit(4, 1'b1, 1'b0, 1'b1);
    $display("reset: a reset during the sweep restarts it");
    wait_quiet();

    // An acknowledge with none outstanding sets STATUS[0] until cleared
    ack_spurious[9] = 1'b1;
    run_cycles(6);
    status_bit = 1'b1;
    read_register(REG_STATUS);
    write_register(REG_STATUS, 42'd0);
    read_register(REG_STATUS);
    write_register(REG_STATUS, 42'd1);
    read_register(REG_STATUS);
    closing_checks();

    reset_before_edge();
    reset_before_edge_idle();
  endtask

  function automatic string open_handshakes();
    string names = "";
    if (snp0_ready !== 1'b0)
      names = {names, " snp0_ready"};
    if (snp1_ready !== 1'b0)
      names = {names, " snp1_ready"};
    if (fill_ready !== 1'b0)
      names = {names, " fill_ready"};
    if (cp_req_ready !== 1'b0)
      names = {names, " cp_req_ready"};
    if (inv_valid !== 1'b0)
      names = {names, " inv_valid"};
    if (cp_rsp_valid !== 1'b0)
      names = {names, " cp_rsp_valid"};
    return names;
  endfunction

  // core_rst_n falls after the falling edge at which the bench samples and
  // drives, 0.3 of a period before the next rising edge. The bench's own
  // check starts a cycle later, so the outputs are read here, once just
  // after the fall and once at the rising edge itself, where the flops
  // still hold their values from before the reset.
  task automatic reset_before_edge();
    line_t held = BASE + 42'h5000;
    string names;

    set_window(0, '0, '1);
    offer_fill(held, 4'd11);
    wait_quiet();

    // Stalled invalidation and command response
    inv_ready_pct = 0;
    rsp_ready_pct = 0;
    offer_snoop(0, held);
    offer_command(OP_READ, {REG_INFO, 56'd0});
    for (int i = 0; i < 40 && !(inv_valid_now && cp_rsp_valid_now) && errors == 0; i++)
      cycle();

    // Next packet waits behind the response
    offer_command(OP_READ, {REG_WIN_ENABLE, 56'd0});
    run_cycles(3);

    // Snoops and a fill of new lines for the next edge
    snp0_valid = 1'b1;
    snp0_addr = BASE + 42'h5101;
    snp1_valid = 1'b1;
    snp1_addr = BASE + 42'h5102;
    fill_valid = 1'b1;
    fill_addr = BASE + 42'h5103;
    fill_cluster = 4'd12;
    if (!(snp0_ready && snp1_ready && fill_ready && inv_valid && cp_rsp_valid && cp_req_valid) ||
        inv_ready !== 1'b0 || cp_rsp_ready !== 1'b0)
      bench_error("reset before an edge: intake not open or outputs not stalled ahead of the reset");

    #(period_ns * 0.2);
    core_rst_n = 1'b0;

    #(period_ns * 0.1);
    names = open_handshakes();
    if (names != "")
      fail($sformatf("ready or valid output high %0.2f ns after core_rst_n fell:%s", period_ns * 0.1, names));

    @(posedge core_clk);
    names = open_handshakes();
    if (names != "")
      fail($sformatf("ready or valid output high at the rising edge %0.2f ns after core_rst_n fell:%s", period_ns * 0.3, names));
    $display("reset: core_rst_n fell %0.2f ns before a rising edge with every input offering and inv_valid, cp_rsp_valid stalled",
             period_ns * 0.3);
    if (errors > 0)
      return;

    inv_ready_pct = 100;
    rsp_ready_pct = 100;
    reset_unit(4, 1'b1, 1'b0, 1'b1);
    wait_quiet();
    closing_checks();
  endtask

  // Same reset on an idle unit. With a response waiting cp_req_ready is low
  // before the reset, so here no response is pending and cp_req_ready is up
  // when a command is offered together with the snoops and the fill.
  task automatic reset_before_edge_idle();
    string names;

    if (errors > 0)
      return;
    run_cycles(4);

    // Command, snoops and a fill of new lines for the next edge
    cp_req_valid = 1'b1;
    cp_req_op = OP_READ;
    cp_req_data = {REG_INFO, 56'd0};
    snp0_valid = 1'b1;
    snp0_addr = BASE + 42'h5201;
    snp1_valid = 1'b1;
    snp1_addr = BASE + 42'h5202;
    fill_valid = 1'b1;
    fill_addr = BASE + 42'h5203;
    fill_cluster = 4'd13;
    if (!(cp_req_ready && snp0_ready && snp1_ready && fill_ready) || inv_valid !== 1'b0 || cp_rsp_valid !== 1'b0)
      bench_error("reset before an edge on an idle unit: intake not open or a valid high ahead of the reset");

    #(period_ns * 0.2);
    core_rst_n = 1'b0;

    #(period_ns * 0.1);
    names = open_handshakes();
    if (names != "")
      fail($sformatf("ready or valid output high %0.2f ns after core_rst_n fell on an idle unit:%s", period_ns * 0.1,
                     names));

    @(posedge core_clk);
    names = open_handshakes();
    if (names != "")
      fail($sformatf("ready or valid output high at the rising edge %0.2f ns after core_rst_n fell on an idle unit:%s",
                     period_ns * 0.3, names));
    $display("reset: core_rst_n fell %0.2f ns before a rising edge on an idle unit with a command and every input offering",
             period_ns * 0.3);
    if (errors > 0)
      return;

    reset_unit(4, 1'b1, 1'b0, 1'b1);
    wait_quiet();
    closing_checks();
  endtask

  // Hot sets under output stalls. In each round one bank, or all four, gets
  // sets with four lines that are snooped and four others that are filled
  // while the snoops run, so lookups of one set follow each other closely
  // and no set holds more than eight lines. inv_ready stays low for long
  // stretches, so the result FIFOs, bank queues and input buffers fill up
  // and both channels wait on the same bank. A check pass then snoops every
  // line again: a filled line must name exactly its clusters and a snooped
  // line nothing, so a row update lost in a read-modify-write shows.
  line_t hot_snooped [$];
  line_t hot_filled [$];
  line_t plan0 [$];
  line_t plan1 [$];
  int stall_style = 0;
  int stall_left = 0;
  localparam int ALL_BANKS = 4;

  function automatic line_t hot_line(int round, int bank, int set_number, int k);
    return line_of(BASE[41:10] + 32'(256 + 8 * round + k), 8'(8'h11 + 23 * set_number), 2'(bank));
  endfunction

  // An in-window line that no cluster holds, or a line outside every window
  function automatic line_t miss_line(int bank);
    if (chance(50))
      return line_of(BASE[41:10] + 32'(768 + pick(256)), 8'(random32()), 2'(bank));
    return BASE + 42'h100_0000 + 42'(random32());
  endfunction

  function automatic void shuffle(ref line_t lines [$]);
    line_t swap;
    int other;
    for (int i = lines.size() - 1; i > 0; i--) begin
      other = pick(i + 1);
      swap = lines[i];
      lines[i] = lines[other];
      lines[other] = swap;
    end
  endfunction

  // Split the lines over both channels, with misses between them
  function automatic void plan_snoops(ref line_t lines [$], input int focus);
    plan0.delete();
    plan1.delete();
    foreach (lines[i]) begin
      if (chance(35)) begin
        if (chance(50))
          plan0.push_back(miss_line(focus == ALL_BANKS ? pick(4) : focus));
        else
          plan1.push_back(miss_line(focus == ALL_BANKS ? pick(4) : focus));
      end
      if (chance(50))
        plan0.push_back(lines[i]);
      else
        plan1.push_back(lines[i]);
    end
  endfunction

  // inv_ready: low for 20 to 80 cycles, then high for one to three cycles
  // or, in the second style, for ten
  function automatic void stall_step();
    if (stall_left > 0) begin
      stall_left--;
      return;
    end
    if (inv_ready_pct == 0) begin
      inv_ready_pct = 100;
      stall_left = (stall_style == 1) ? 9 : pick(3);
    end else begin
      inv_ready_pct = 0;
      stall_left = 20 + pick(60);
    end
  endfunction

  task automatic stress_pass(bit with_fills);
    line_t fill_plan [$];
    logic [3:0] fill_clusters [$];
    if (with_fills)
      foreach (hot_filled[i]) begin
        fill_plan.push_back(hot_filled[i]);
        fill_clusters.push_back(4'(random32()));
        if (chance(40)) begin
          fill_plan.push_back(hot_filled[i]);
          fill_clusters.push_back(4'(random32()));
        end
      end
    inv_ready_pct = 0;
    stall_left = 10 + pick(20);
    while (plan0.size() + plan1.size() + fill_plan.size() > 0 || !traffic_done()) begin
      if (snoops_waiting(0) == 0 && plan0.size() > 0)
        offer_snoop(0, plan0.pop_front());
      if (snoops_waiting(1) == 0 && plan1.size() > 0)
        offer_snoop(1, plan1.pop_front());
      if (fill_queue.size() == 0 && fill_plan.size() > 0 && chance(60))
        offer_fill(fill_plan.pop_front(), fill_clusters.pop_front());
      stall_step();
      cycle();
      if (errors > 0)
        return;
    end
    inv_ready_pct = 100;
    wait_quiet();
  endtask

  task automatic banks_round(int round, int focus);
    int sets = (focus == ALL_BANKS) ? 2 : 6;
    hot_snooped.delete();
    hot_filled.delete();
    for (int b = 0; b < 4; b++)
      if (focus == ALL_BANKS || focus == b)
        for (int n = 0; n < sets; n++)
          for (int k = 0; k < 4; k++) begin
            hot_snooped.push_back(hot_line(round, b, n, k));
            hot_filled.push_back(hot_line(round, b, n, 4 + k));
          end

    // Preload the snooped lines, some of them for two clusters
    foreach (hot_snooped[i]) begin
      while (fill_queue.size() >= 4)
        cycle();
      offer_fill(hot_snooped[i], 4'(random32()));
      if (chance(30))
        offer_fill(hot_snooped[i], 4'(random32()));
    end
    wait_quiet();

    // Snoops of the held lines while the other lines of their sets fill
    shuffle(hot_snooped);
    plan_snoops(hot_snooped, focus);
    stress_pass(1'b1);

    // Check pass, under the same stalls
    foreach (hot_snooped[i])
      hot_filled.push_back(hot_snooped[i]);
    shuffle(hot_filled);
    plan_snoops(hot_filled, focus);
    stress_pass(1'b0);
  endtask

  task automatic test_banks();
    int focus [8] = '{3, 0, 3, 1, ALL_BANKS, 3, 2, 3};
    set_window(0, BASE, BASE + 42'hF_FFFF);
    predict = 1'b1;
    checking = 1'b1;
    junk_inputs = 1'b1;
    ack_min = 1;
    ack_max = 6;
    for (int round = 0; round < 8 && errors == 0; round++) begin
      stall_style = round % 2;
      banks_round(round, focus[round]);
    end
    if (errors > 0)
      return;
    closing_checks();
    $display("banks: %0d snoops, %0d fills, %0d invalidations in 8 rounds of hot sets with inv_ready low for long stretches",
             count_snoops, count_fills, count_invs);
  endtask

  // Scan clock pulses and the test protocol
  localparam real SCAN_DEAD_NS = 10.0;
  localparam real SCAN_EN_AFTER_FALL_NS = 3.0;
  localparam real SCAN_EN_BEFORE_RISE_NS = 4.0;
  localparam real SCAN_IN_AFTER_RISE_NS = 1.0;
  localparam real TIME_SLACK_NS = 0.001;
  localparam int FLUSH_PULSES = 800;
  localparam int WINDOW_PULSES = 300;

  real scan_period = 5.0;
  real last_scan_fall = -1.0e6;
  real last_scan_en_change = -1.0e6;
  bit last_was_capture = 1'b0;
  int scan_pulses = 0;
  int capture_pulses = 0;
  int scan_en_changes = 0;
  logic [15:0] last_shift_in = '0;
  int alternating_run = 0;
  bit window_open = 1'b0;
  int window_pulses = 0;
  real shift_from_ns = 0.0;
  real shift_to_ns = 0.0;

  // Protocol monitor. The stimulus below keeps to the protocol, and this
  // checks it, together with the flush ahead of the power window.
  always @(negedge scan_clk)
    last_scan_fall = $realtime;

  always @(scan_en)
    if (test_mode) begin
      scan_en_changes++;
      if (scan_clk)
        bench_error("scan_en changed while scan_clk was high");
      else if ($realtime - last_scan_fall < SCAN_EN_AFTER_FALL_NS - TIME_SLACK_NS)
        bench_error($sformatf("scan_en changed %0.3f ns after scan_clk fell", $realtime - last_scan_fall));
      last_scan_en_change = $realtime;
    end

  always @(posedge scan_clk) begin
    bit capture;
    capture = !scan_en;
    scan_pulses++;
    if ($realtime - last_scan_en_change < SCAN_EN_BEFORE_RISE_NS - TIME_SLACK_NS)
      bench_error($sformatf("scan_clk rose %0.3f ns after scan_en changed", $realtime - last_scan_en_change));
    if ((capture || last_was_capture) && $realtime - last_scan_fall < SCAN_DEAD_NS - TIME_SLACK_NS)
      bench_error($sformatf("scan_clk low for only %0.3f ns next to a capture pulse", $realtime - last_scan_fall));
    if (capture) begin
      capture_pulses++;
      alternating_run = 0;
      if (window_open)
        bench_error("capture pulse inside the shift power window");
    end else begin
      alternating_run = (scan_in == ~last_shift_in) ? alternating_run + 1 : 0;
      last_shift_in = scan_in;
      if (window_open) begin
        window_pulses++;
        if (alternating_run <= FLUSH_PULSES)
          bench_error("shift pulse in the power window without a flush of alternating scan_in ahead of it");
      end
    end
    last_was_capture = capture;
  end

  // One pulse, high for half a period. A shift pulse inverts scan_in
  // SCAN_IN_AFTER_RISE_NS after its rise, as the scan port constraints
  // allow, so that every chain sees an alternating pattern.
  task automatic scan_pulse(bit shifting);
    scan_clk = 1'b1;
    #(SCAN_IN_AFTER_RISE_NS);
    if (shifting)
      scan_in = ~scan_in;
    #(scan_period / 2.0 - SCAN_IN_AFTER_RISE_NS);
    scan_clk = 1'b0;
  endtask

  // Shift pulses at the scan_clk period. The first rises at once, so the
  // caller has held scan_clk low for long enough.
  task automatic shift_pulses(int count);
    for (int i = 0; i < count; i++) begin
      if (i > 0)
        #(scan_period / 2.0);
      scan_pulse(1'b1);
    end
  endtask

  // A dead period, from a fall of scan_clk to its next rise, with scan_en
  // set at the early or the late end of its window
  task automatic dead_period(logic enable, bit late);
    real change_at;
    change_at = late ? SCAN_DEAD_NS - SCAN_EN_BEFORE_RISE_NS : SCAN_EN_AFTER_FALL_NS;
    #(change_at);
    scan_en = enable;
    #(SCAN_DEAD_NS - change_at);
  endtask

  // A capture pulse between two dead periods. scan_en falls at one end of
  // its window and rises again at the other.
  task automatic capture_pulse(bit late_fall);
    dead_period(1'b0, late_fall);
    scan_pulse(1'b0);
    dead_period(1'b1, !late_fall);
  endtask

  task automatic test_shift();
    line_t held [$];
    set_window(0, BASE, BASE + 42'hFFFF);
    predict = 1'b1;
    checking = 1'b1;
    for (int i = 0; i < 12; i++) begin
      held.push_back(BASE + 42'h300 + 42'(9 * i));
      offer_fill(held[i], 4'(i % 16));
    end
    wait_quiet();

    // Capture pulses alone leave the functional state as it was
    core_clk_run = 1'b0;
    #(period_ns * 2.0);
    test_mode = 1'b1;
    repeat (3) begin
      dead_period(1'b0, 1'b0);
      scan_pulse(1'b0);
    end
    dead_period(1'b0, 1'b0);
    test_mode = 1'b0;
    #(scan_period);
    core_clk_run = 1'b1;
    for (int i = 0; i < 6; i++)
      offer_snoop(i % 2, held[i]);
    wait_quiet();
    $display("shift: three capture pulses with dead periods kept the directory (6 invalidations as before)");

    // core_clk keeps running in test mode while scan_clk is held low. Every
    // input offers a transfer and an invalidation waits in the output
    // register, yet no output may move and nothing may be taken.
    inv_ready_pct = 0;
    offer_snoop(0, held[6]);
    while (!inv_valid_now && errors == 0)
      cycle();
    run_cycles(3);
    core_clk_run = 1'b0;
    #(period_ns * 2.0);
    test_mode = 1'b1;
    #(scan_period);
    if (!(inv_valid && snp0_ready && snp1_ready && fill_ready && cp_req_ready))
      bench_error("test mode entered without the readies up and an invalidation waiting");
    frozen_outputs = port_outputs();
    frozen = 1'b1;
    snp0_valid = 1'b1;
    snp0_addr = held[7];
    snp1_valid = 1'b1;
    snp1_addr = held[8];
    fill_valid = 1'b1;
    fill_addr = held[9];
    fill_cluster = 4'd13;
    cp_req_valid = 1'b1;
    cp_req_op = OP_READ;
    cp_req_data = {REG_INFO, 56'd0};
    inv_ready = 1'b1;
    cp_rsp_ready = 1'b1;
    inv_ack = '1;
    core_clk_run = 1'b1;
    run_cycles(40);
    core_clk_run = 1'b0;
    #(period_ns * 2.0);
    snp0_valid = 1'b0;
    snp1_valid = 1'b0;
    fill_valid = 1'b0;
    cp_req_valid = 1'b0;
    inv_ready = 1'b0;
    cp_rsp_ready = 1'b0;
    inv_ack = '0;
    test_mode = 1'b0;
    #(scan_period);
    frozen = 1'b0;
    core_clk_run = 1'b1;

    // Back in functional mode the unit carries on where it stopped
    inv_ready_pct = 100;
    for (int i = 7; i < 12; i++)
      offer_snoop(i % 2, held[i]);
    wait_quiet();
    read_register(REG_STATUS);
    $display("shift: %0d core_clk cycles in test mode with scan_clk low moved no output, and the unit went on after",
             frozen_cycles);

    // Shift with scan_en switched at both ends of its window around two
    // captures, then a flush of every chain with alternating scan_in, so
    // that in the power window after it every flop of the netlist toggles
    // on each pulse. The chains are up to about 730 flops long.
    core_clk_run = 1'b0;
    #(period_ns * 2.0);
    test_mode = 1'b1;
    scan_in = 16'h5555;
    dead_period(1'b1, 1'b1);
    shift_pulses(20);
    capture_pulse(1'b0);
    shift_pulses(20);
    capture_pulse(1'b1);
    shift_pulses(FLUSH_PULSES);
    shift_from_ns = $realtime;
    window_open = 1'b1;
    #(scan_period / 2.0);
    shift_pulses(WINDOW_PULSES);
    shift_to_ns = $realtime;
    window_open = 1'b0;
    dead_period(1'b0, 1'b0);
    if (window_pulses != WINDOW_PULSES)
      bench_error($sformatf("%0d shift pulses in the power window, expected %0d", window_pulses, WINDOW_PULSES));
    $display("FIGURE shift_from_ns %0.1f", shift_from_ns);
    $display("FIGURE shift_to_ns %0.1f", shift_to_ns);
    $display("shift: %0d scan_clk pulses at %0.1f ns, %0d of them captures, %0d scan_en changes inside the protocol window",
             scan_pulses, scan_period, capture_pulses, scan_en_changes);
    $display("shift: power window of %0d shift pulses after a flush of %0d, no capture inside", window_pulses,
             FLUSH_PULSES);
    $display("shift: not checked here: scan_out (tied low in the RTL, chains only in the netlist), chain contents,");
    $display("shift: SRAM chip enables in shift (internal) and the stagger delays (RTL has no delays)");

    // The shifted state is not used: the outputs are not judged until a
    // reset has acted, and the sweep must clear every sharer held before.
    live = 1'b0;
    in_reset = 1'b1;
    core_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    #(scan_period);
    core_clk_run = 1'b1;
    reset_unit(5, 1'b0, 1'b0, 1'b1);
    wait_quiet();
    set_window(0, BASE, BASE + 42'hFFFF);
    foreach (held[i])
      offer_snoop(i % 2, held[i]);
    offer_snoop(0, first_fill);
    wait_quiet();
    read_register(REG_STATUS);
    closing_checks();
  endtask

  // ---------------------------------------------------------------------
  // Run control

  function automatic void finish_run();
    $display("checked: %0d snoops, %0d fills, %0d invalidations (%0d matched to expected ones), %0d commands, %0d fences",
             count_snoops, count_fills, count_invs, count_matched, count_packets, count_fences);
    $display("FIGURE cycles %0d", now);
    if (fence_worst > 0)
      $display("FIGURE fence_cycles_worst %0d", fence_worst);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  // Watchdog in simulated time, in case the clock or a wait hangs
  initial begin
    #(200_000.0);
    $display("ERROR watchdog: simulation time limit reached in cycle %0d", now);
    errors++;
    finish_run();
  end

  initial begin
    for (int p = 0; p < 4; p++)
      last_accept[p] = -1;
    for (int c = 0; c < CLUSTERS; c++) begin
      ack_hold[c] = 1'b0;
      ack_release[c] = 0;
      appeared[c] = 0;
      acks_sent[c] = 0;
    end
    for (int n = 0; n < 16; n++) begin
      win_base[n] = '0;
      win_limit[n] = '0;
    end
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("trace=%h", trace_line))
      tracing = 1'b1;
    prng = prng ^ {32'd0, 32'(seed)} * 64'h2545_F491_4F6C_DD1D;
    void'(random32());
    $display("test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, period_ns);

    reset_unit(8, 1'b1, 1'b0, 1'b0);
    if (errors == 0)
      read_info();
    if (errors == 0)
      case (test_name)
        "workload": test_workload();
        "latency": test_latency();
        "random": test_random();
        "directed": run_case_file("tests/cases/directed.hex");
        "overflow": run_case_file("tests/cases/overflow.hex");
        "overtaking": run_case_file("tests/cases/overtaking.hex");
        "burst": test_burst();
        "reset": test_reset();
        "shift": test_shift();
        "banks": test_banks();
        default: bench_error({"unknown test ", test_name});
      endcase
    if (errors == 0 && open_expectations() > 0)
      report_open_expectations();
    finish_run();
  end

endmodule
