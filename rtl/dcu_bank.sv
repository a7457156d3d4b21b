// Directory bank: 256 sets of 8 ways, with the tags in two macros and the
// sharer vectors in a third. Each cycle the scheduler starts at most one
// lookup, either the snoop-queue head or the fill in the holding register,
// and the lookup reads all three macros (cycle 2), registers the rows (3),
// compares the tags and picks the way (4) and rebuilds the rows (5). A
// rebuilt row waits in its macro's write-back buffer until the bank has a
// cycle without a read, and invalidations leave through the result FIFO.
module dcu_bank
  import dcu_pkg::*;
#(
  parameter int BANK = 0
) (
  // The snoop queue, the fill holding register and the result FIFO sit in
  // the band and may run on another stagger group's clock (queue_clk).
  input  logic                          clk,
  input  logic                          queue_clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          test_mode,

  // Snoop queue
  input  logic                          push0,
  input  line_addr_t                    push0_addr,
  input  logic                          push1,
  input  line_addr_t                    push1_addr,
  output logic [2:0]                    queue_free,

  // Fill lookups
  input  logic                          fill_valid,
  input  line_addr_t                    fill_addr,
  input  logic [3:0]                    fill_cluster,
  input  logic [TRACKER_INDEX_BITS-1:0] fill_index,
  output logic                          fill_take,
  output logic                          fill_done,
  output logic [TRACKER_INDEX_BITS-1:0] fill_done_index,

  // Result FIFO head
  output logic                          result_valid,
  output line_addr_t                    result_addr,
  output cluster_mask_t                 result_mask,
  output logic                          result_back,
  input  logic                          result_take,

  // Status
  output logic                          busy,
  output logic                          sweep_done
);

  localparam int QUEUE_DEPTH = 4;
  localparam int RESULT_DEPTH = 4;
  localparam int WAYS_PER_TAG_ROW = ROW_BITS / TAG_BITS;
  localparam logic [1:0] BANK_ID = 2'(BANK);

  typedef struct packed {
    tag_t tag;
    set_t set;
  } line_key_t;

  typedef struct packed {
    line_key_t                     key;
    logic [3:0]                    cluster;
    logic [TRACKER_INDEX_BITS-1:0] index;
  } lookup_t;

  typedef struct packed {
    line_addr_t    addr;
    cluster_mask_t mask;
    logic          back;
  } result_t;

  // The bank bits of a line follow from BANK, so only tag and set are kept
  function automatic line_key_t key_of(line_addr_t addr);
    return {tag_of(addr), set_of(addr)};
  endfunction

  // Scheduler decision
  logic start_snoop;
  logic start_fill;
  logic start;
  set_t start_set;

  // Cycle 3, macro read
  logic    read_valid;
  logic    read_fill;
  lookup_t read_lookup;

  // Cycle 4, tag compare
  logic                compare_valid;
  logic                compare_fill;
  lookup_t             compare_lookup;
  logic [ROW_BITS-1:0] tag_data [2];
  logic [ROW_BITS-1:0] sharer_data;

  // Cycle 5, row update
  logic                update_valid;
  logic                update_fill;
  logic                update_hit;
  logic                update_result;
  logic                update_write_sharer;
  logic [1:0]          update_write_tag;
  logic [WAYS-1:0]     update_way;
  lookup_t             update_lookup;
  logic [ROW_BITS-1:0] tag_old [2];
  logic [ROW_BITS-1:0] sharer_old;

  // Write-back buffers
  logic [ROW_BITS-1:0] tag_buffer [2];
  logic [ROW_BITS-1:0] sharer_buffer;
  logic [1:0]          tag_buffer_valid;
  logic                sharer_buffer_valid;
  set_t                buffer_set;

  // Reset sweep of the sharer rows
  logic [SET_BITS:0] sweep_count;

  assign sweep_done = sweep_count[SET_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_count <= '0;
    end else if (!sweep_done) begin
      sweep_count <= sweep_count + 1'b1;
    end
  end

  // Snoop queue, entry 0 is the head
  // Occupancy is a thermometer code, so each push takes the lowest empty
  // entry after the pop.
  line_key_t [QUEUE_DEPTH-1:0] queue_entry;
  logic [QUEUE_DEPTH-1:0]      queue_filled;
  logic [QUEUE_DEPTH-1:0]      queue_kept;
  logic [QUEUE_DEPTH-1:0]      queue_after_push0;
  logic [QUEUE_DEPTH-1:0]      queue_slot0;
  logic [QUEUE_DEPTH-1:0]      queue_slot1;
  logic                        head_valid;

  assign head_valid = queue_filled[0];
  assign queue_kept = start_snoop ? (queue_filled >> 1) : queue_filled;
  assign queue_slot0 = {QUEUE_DEPTH{push0}} & ~queue_kept & {queue_kept[QUEUE_DEPTH-2:0], 1'b1};
  assign queue_after_push0 = queue_kept | queue_slot0;
  assign queue_slot1 = {QUEUE_DEPTH{push1}} & ~queue_after_push0 & {queue_after_push0[QUEUE_DEPTH-2:0], 1'b1};

  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      queue_filled <= '0;
      queue_free <= 3'(QUEUE_DEPTH);
    end else begin
      queue_filled <= queue_kept | queue_slot0 | queue_slot1;
      queue_free <= queue_free + 3'(start_snoop) - 3'(push0) - 3'(push1);
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic      shift;
    logic      entry_clk;
    line_key_t above;
    line_key_t entry_next;
    line_key_t entry;

    if (i + 1 < QUEUE_DEPTH) begin : g_above
      assign above = queue_entry[i+1];
      assign shift = start_snoop & queue_filled[i+1];
    end else begin : g_top
      assign above = '0;
      assign shift = 1'b0;
    end

    always_comb begin
      if (queue_slot0[i]) begin
        entry_next = key_of(push0_addr);
      end else if (queue_slot1[i]) begin
        entry_next = key_of(push1_addr);
      end else begin
        entry_next = above;
      end
    end

    dcu_icg u_entry_gate (
      .clk    (queue_clk),
      .enable (queue_slot0[i] | queue_slot1[i] | shift),
      .scan_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= entry_next;
    end

    assign queue_entry[i] = entry;
  end

  // Fill holding register
  logic    hold_valid;
  logic    hold_clk;
  lookup_t hold;

  assign fill_take = fill_valid & (bank_of(fill_addr) == BANK_ID) & (~hold_valid | start_fill);

  dcu_icg u_hold_gate (
    .clk    (queue_clk),
    .enable (fill_take),
    .scan_en(scan_en),
    .gclk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold.key <= key_of(fill_addr);
    hold.cluster <= fill_cluster;
    hold.index <= fill_index;
  end

  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= fill_take | (hold_valid & ~start_fill);
    end
  end

  // Snoops ahead of the held fill
  // A snoop that left its input buffer before the fill was accepted did not
  // poison it, so its lookup must run first, or it would clear the sharer bit
  // that the fill sets. The fill therefore waits until every queued snoop up
  // to the last one of its set has started. Later snoops poisoned the fill.
  logic [2:0] snoops_ahead;
  logic [2:0] last_same_set;

  always_comb begin
    last_same_set = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_filled[i] && queue_entry[i].set == set_of(fill_addr)) begin
        last_same_set = 3'(i + 1);
      end
    end
  end

  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      snoops_ahead <= '0;
    end else if (fill_take) begin
      snoops_ahead <= last_same_set - 3'(start_snoop && last_same_set != 3'd0);
    end else if (start_snoop && snoops_ahead != 3'd0) begin
      snoops_ahead <= snoops_ahead - 3'd1;
    end
  end

  // Scheduler
  // Every input here is a flop: the hazards of both candidates, the result
  // room and the forced write are worked out a cycle ahead, so that only the
  // pick and the address mux sit in front of the macro pins.
  logic head_in_flight;
  logic head_in_buffer;
  logic hold_in_flight;
  logic hold_in_buffer;
  logic result_room;
  logic prefer_fill;
  logic forced_write;
  logic buffer_wait;
  logic can_start;
  logic head_ready;
  logic hold_ready;

  assign forced_write = update_write_sharer & sharer_buffer_valid;

  // A candidate held by a buffered row stops all reads, so that the row is
  // written at once. Otherwise a stream of snoops that miss could keep the
  // buffer from ever being written.
  assign buffer_wait = (head_valid & head_in_buffer) | (hold_valid & hold_in_buffer);

  assign can_start = sweep_done & result_room & ~forced_write & ~buffer_wait;
  assign head_ready = head_valid & ~head_in_flight;
  assign hold_ready = hold_valid & ~hold_in_flight & (snoops_ahead == 3'd0);
  assign start_snoop = can_start & head_ready & ~(hold_ready & prefer_fill);
  assign start_fill = can_start & hold_ready & ~(head_ready & ~prefer_fill);
  assign start = start_snoop | start_fill;
  assign start_set = start_fill ? hold.key.set : queue_entry[0].set;

  // Snoop and fill take turns when both are ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_fill <= 1'b0;
    end else if (can_start & head_ready & hold_ready) begin
      prefer_fill <= ~prefer_fill;
    end
  end

  // Macro ports
  // All buffered rows are written in any cycle without a read.
  logic [ROW_BITS-1:0] tag_rdata [2];
  logic [ROW_BITS-1:0] sharer_rdata;
  logic [ROW_BITS-1:0] sharer_wdata;
  logic [1:0]          tag_ce;
  logic [1:0]          tag_we;
  logic                sharer_ce;
  logic                sharer_we;
  set_t                tag_addr;
  set_t                sharer_addr;
  set_t                sharer_write_set;

  assign tag_ce = {2{start}} | tag_buffer_valid;
  assign tag_we = tag_buffer_valid & {2{~start}};
  assign tag_addr = start ? start_set : buffer_set;

  assign sharer_ce = start | sharer_buffer_valid | ~sweep_done;
  assign sharer_we = (sharer_buffer_valid & ~start) | ~sweep_done;
  assign sharer_write_set = sweep_done ? buffer_set : sweep_count[SET_BITS-1:0];
  assign sharer_addr = start ? start_set : sharer_write_set;
  assign sharer_wdata = sweep_done ? sharer_buffer : '0;

  dcu_sram u_tag0 (
    .clk      (clk),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .ce       (tag_ce[0]),
    .we       (tag_we[0]),
    .addr     (tag_addr),
    .wdata    (tag_buffer[0]),
    .rdata    (tag_rdata[0])
  );

  dcu_sram u_tag1 (
    .clk      (clk),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .ce       (tag_ce[1]),
    .we       (tag_we[1]),
    .addr     (tag_addr),
    .wdata    (tag_buffer[1]),
    .rdata    (tag_rdata[1])
  );

  dcu_sram u_sharer (
    .clk      (clk),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .ce       (sharer_ce),
    .we       (sharer_we),
    .addr     (sharer_addr),
    .wdata    (sharer_wdata),
    .rdata    (sharer_rdata)
  );

  // Cycle 3 pipeline register
  // Snoops carry the hold's cluster and index along unused, to save a mux.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_fill <= 1'b0;
    end else begin
      read_valid <= start;
      read_fill <= start_fill;
    end
  end

  logic start_clk;

  dcu_icg u_start_gate (
    .clk    (clk),
    .enable (start),
    .scan_en(scan_en),
    .gclk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    read_lookup.key <= start_fill ? hold.key : queue_entry[0];
    read_lookup.cluster <= hold.cluster;
    read_lookup.index <= hold.index;
  end

  // Read registers, loaded only in the cycle after a read
  logic [1:0] tag_data_clk;
  logic       sharer_data_clk;

  for (genvar t = 0; t < 2; t++) begin : g_tag_read
    logic [ROW_BITS-1:0] row;

    dcu_icg u_gate (
      .clk    (clk),
      .enable (read_valid),
      .scan_en(scan_en),
      .gclk   (tag_data_clk[t])
    );

    always_ff @(posedge tag_data_clk[t]) begin
      row <= tag_rdata[t];
    end

    assign tag_data[t] = row;
  end

  dcu_icg u_sharer_read_gate (
    .clk    (clk),
    .enable (read_valid),
    .scan_en(scan_en),
    .gclk   (sharer_data_clk)
  );

  always_ff @(posedge sharer_data_clk) begin
    sharer_data <= sharer_rdata;
  end

  // Cycle 4 pipeline register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_fill <= 1'b0;
    end else begin
      compare_valid <= read_valid;
      compare_fill <= read_fill;
    end
  end

  logic read_clk;

  dcu_icg u_read_gate (
    .clk    (clk),
    .enable (read_valid),
    .scan_en(scan_en),
    .gclk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    compare_lookup <= read_lookup;
  end

  // Tag compare, four ways in each tag channel
  logic [WAYS-1:0] way_match;
  logic [WAYS-1:0] way_used;

  for (genvar k = 0; k < WAYS; k++) begin : g_way
    localparam int TAG_ROW = k / WAYS_PER_TAG_ROW;
    localparam int TAG_SLOT = k % WAYS_PER_TAG_ROW;

    assign way_match[k] = tag_data[TAG_ROW][TAG_SLOT*TAG_BITS +: TAG_BITS] == compare_lookup.key.tag;
    assign way_used[k] = |sharer_data[k*SHARER_BITS +: SHARER_BITS];
  end

  // Hit and way choice in the sharer channel
  logic [WAYS-1:0] way_hit;
  logic [WAYS-1:0] way_free;
  logic [WAYS-1:0] first_free;
  logic [WAYS-1:0] victim;
  logic [WAYS-1:0] way_select;
  logic [2:0]      victim_pointer;
  logic            hit_any;
  logic            free_any;
  logic            compare_snoop;
  logic            evict;
  logic            compare_result;
  logic            compare_write_sharer;
  logic [1:0]      compare_write_tag;

  assign way_hit = way_match & way_used;
  assign hit_any = |way_hit;
  assign way_free = ~way_used;
  assign free_any = |way_free;
  assign first_free = way_free & (~way_free + 1'b1);
  assign victim = free_any ? first_free : (WAYS'(1) << victim_pointer);
  assign way_select = (compare_fill & ~hit_any) ? victim : way_hit;

  assign compare_snoop = compare_valid & ~compare_fill;
  assign evict = compare_fill & ~hit_any & ~free_any;
  assign compare_result = (compare_snoop & hit_any) | evict;
  assign compare_write_sharer = compare_fill | (compare_snoop & hit_any);
  assign compare_write_tag[0] = compare_fill & ~hit_any & (|victim[WAYS_PER_TAG_ROW-1:0]);
  assign compare_write_tag[1] = compare_fill & ~hit_any & (|victim[WAYS-1:WAYS_PER_TAG_ROW]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_pointer <= '0;
    end else if (evict) begin
      victim_pointer <= victim_pointer + 1'b1;
    end
  end

  // Cycle 5 pipeline register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_fill <= 1'b0;
      update_result <= 1'b0;
      update_write_sharer <= 1'b0;
      update_write_tag <= '0;
    end else begin
      update_valid <= compare_valid;
      update_fill <= compare_fill;
      update_result <= compare_result;
      update_write_sharer <= compare_write_sharer;
      update_write_tag <= compare_write_tag;
    end
  end

  logic compare_clk;

  dcu_icg u_compare_gate (
    .clk    (clk),
    .enable (compare_valid),
    .scan_en(scan_en),
    .gclk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    update_lookup <= compare_lookup;
    update_way <= way_select;
    update_hit <= hit_any;
  end

  // Old rows for the update, since the read registers may already hold the
  // next lookup's rows. Tag rows are kept for fills only.
  logic [1:0] tag_old_clk;
  logic       sharer_old_clk;

  for (genvar t = 0; t < 2; t++) begin : g_tag_old
    logic [ROW_BITS-1:0] row;

    dcu_icg u_gate (
      .clk    (clk),
      .enable (compare_fill),
      .scan_en(scan_en),
      .gclk   (tag_old_clk[t])
    );

    always_ff @(posedge tag_old_clk[t]) begin
      row <= tag_data[t];
    end

    assign tag_old[t] = row;
  end

  dcu_icg u_sharer_old_gate (
    .clk    (clk),
    .enable (compare_valid),
    .scan_en(scan_en),
    .gclk   (sharer_old_clk)
  );

  always_ff @(posedge sharer_old_clk) begin
    sharer_old <= sharer_data;
  end

  // New sharer row and the mask of the chosen way
  logic [ROW_BITS-1:0] sharer_row;
  cluster_mask_t       cluster_bit;
  cluster_mask_t       chosen_sharers;

  assign cluster_bit = cluster_mask_t'(1) << update_lookup.cluster;

  for (genvar k = 0; k < WAYS; k++) begin : g_sharer_row
    cluster_mask_t old_sharers;
    cluster_mask_t new_sharers;

    assign old_sharers = sharer_old[k*SHARER_BITS +: SHARER_BITS];
    assign new_sharers = update_fill ? ((update_hit ? old_sharers : '0) | cluster_bit) : '0;
    assign sharer_row[k*SHARER_BITS +: SHARER_BITS] = update_way[k] ? new_sharers : old_sharers;
  end

  always_comb begin
    chosen_sharers = '0;
    for (int k = 0; k < WAYS; k++) begin
      if (update_way[k]) begin
        chosen_sharers = chosen_sharers | sharer_old[k*SHARER_BITS +: SHARER_BITS];
      end
    end
  end

  // New tag rows and the victim's tag
  logic [ROW_BITS-1:0] tag_row [2];
  tag_t                victim_tag;

  for (genvar k = 0; k < WAYS; k++) begin : g_tag_row
    localparam int TAG_ROW = k / WAYS_PER_TAG_ROW;
    localparam int TAG_SLOT = k % WAYS_PER_TAG_ROW;

    assign tag_row[TAG_ROW][TAG_SLOT*TAG_BITS +: TAG_BITS] = update_way[k] ? update_lookup.key.tag : tag_old[TAG_ROW][TAG_SLOT*TAG_BITS +: TAG_BITS];
  end

  always_comb begin
    victim_tag = '0;
    for (int k = 0; k < WAYS; k++) begin
      if (update_way[k]) begin
        victim_tag = victim_tag | tag_old[k/WAYS_PER_TAG_ROW][(k%WAYS_PER_TAG_ROW)*TAG_BITS +: TAG_BITS];
      end
    end
  end

  // Write-back buffers
  logic [1:0] tag_buffer_clk;
  logic       sharer_buffer_clk;

  for (genvar t = 0; t < 2; t++) begin : g_tag_buffer
    logic [ROW_BITS-1:0] row;

    dcu_icg u_gate (
      .clk    (clk),
      .enable (update_write_tag[t]),
      .scan_en(scan_en),
      .gclk   (tag_buffer_clk[t])
    );

    always_ff @(posedge tag_buffer_clk[t]) begin
      row <= tag_row[t];
    end

    assign tag_buffer[t] = row;
  end

  dcu_icg u_sharer_buffer_gate (
    .clk    (clk),
    .enable (update_write_sharer),
    .scan_en(scan_en),
    .gclk   (sharer_buffer_clk)
  );

  always_ff @(posedge sharer_buffer_clk) begin
    sharer_buffer <= sharer_row;
  end

  // Every write-back includes the sharer row, so one set serves all three
  always_ff @(posedge clk) begin
    if (update_write_sharer) begin
      buffer_set <= update_lookup.key.set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sharer_buffer_valid <= 1'b0;
      tag_buffer_valid <= '0;
    end else begin
      sharer_buffer_valid <= update_write_sharer | (sharer_buffer_valid & start);
      tag_buffer_valid <= update_write_tag | (tag_buffer_valid & {2{start}});
    end
  end

  // Result FIFO, entry 0 is the head
  result_t                    update_out;
  result_t [RESULT_DEPTH-1:0] result_entry;
  logic [RESULT_DEPTH-1:0]    result_filled;
  logic [RESULT_DEPTH-1:0]    result_kept;
  logic [RESULT_DEPTH-1:0]    result_slot;

  assign update_out.addr = line_of(update_fill ? victim_tag : update_lookup.key.tag, update_lookup.key.set, BANK_ID);
  assign update_out.mask = chosen_sharers;
  assign update_out.back = update_fill;

  assign result_kept = result_take ? (result_filled >> 1) : result_filled;
  assign result_slot = {RESULT_DEPTH{update_result}} & ~result_kept & {result_kept[RESULT_DEPTH-2:0], 1'b1};

  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      result_filled <= '0;
    end else begin
      result_filled <= result_kept | result_slot;
    end
  end

  for (genvar i = 0; i < RESULT_DEPTH; i++) begin : g_result
    logic    shift;
    logic    entry_clk;
    result_t above;
    result_t entry;

    if (i + 1 < RESULT_DEPTH) begin : g_above
      assign above = result_entry[i+1];
      assign shift = result_take & result_filled[i+1];
    end else begin : g_top
      assign above = '0;
      assign shift = 1'b0;
    end

    dcu_icg u_entry_gate (
      .clk    (queue_clk),
      .enable (result_slot[i] | shift),
      .scan_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= result_slot[i] ? update_out : above;
    end

    assign result_entry[i] = entry;
  end

  assign result_valid = result_filled[0];
  assign result_addr = result_entry[0].addr;
  assign result_mask = result_entry[0].mask;
  assign result_back = result_entry[0].back;

  // Result room for the next cycle
  // A FIFO entry is promised to every lookup in cycles 3 and 4, and to one in
  // cycle 5 only if it produces a result. That cycle 4 outcome comes late, so
  // it only selects between two finished compares.
  logic [2:0] reserved_next;

  always_comb begin
    reserved_next = 3'(start) + 3'(read_valid);
    for (int i = 0; i < RESULT_DEPTH; i++) begin
      reserved_next = reserved_next + 3'(result_kept[i] | result_slot[i]);
    end
  end

  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      result_room <= 1'b1;
    end else if (compare_result) begin
      result_room <= reserved_next < 3'(RESULT_DEPTH - 1);
    end else begin
      result_room <= reserved_next < 3'(RESULT_DEPTH);
    end
  end

  // Candidate hazards for the next cycle
  // Each set that can be a candidate next cycle is compared with the slots
  // as they will stand then: the lookup starting now and the ones now in
  // cycles 3 and 4 will be in flight, and the row now in cycle 5 or a
  // buffered row that is not written this cycle will be buffered.
  localparam int SOURCES = 6;

  set_t               source_set [SOURCES];
  logic [SOURCES-1:0] source_in_flight;
  logic [SOURCES-1:0] source_in_buffer;

  assign source_set[0] = queue_entry[0].set;
  assign source_set[1] = queue_entry[1].set;
  assign source_set[2] = set_of(push0_addr);
  assign source_set[3] = set_of(push1_addr);
  assign source_set[4] = hold.key.set;
  assign source_set[5] = set_of(fill_addr);

  for (genvar s = 0; s < SOURCES; s++) begin : g_hazard
    logic started_snoop;
    logic started_fill;
    logic in_read;
    logic in_compare;
    logic from_update;
    logic from_buffer;

    assign started_snoop = start_snoop & (source_set[s] == queue_entry[0].set);
    assign started_fill = start_fill & (source_set[s] == hold.key.set);
    assign in_read = read_valid & (source_set[s] == read_lookup.key.set);
    assign in_compare = compare_valid & (source_set[s] == compare_lookup.key.set);
    assign from_update = update_write_sharer & (source_set[s] == update_lookup.key.set);
    assign from_buffer = sharer_buffer_valid & start & (source_set[s] == buffer_set);

    assign source_in_flight[s] = started_snoop | started_fill | in_read | in_compare;
    assign source_in_buffer[s] = from_update | from_buffer;
  end

  // Next head: entry 0 or 1 if the queue keeps one, else the first push
  logic [2:0] head_source;

  always_comb begin
    if (queue_kept[0]) begin
      head_source = start_snoop ? 3'd1 : 3'd0;
    end else begin
      head_source = push0 ? 3'd2 : 3'd3;
    end
  end

  always_ff @(posedge clk) begin
    head_in_flight <= source_in_flight[head_source];
    head_in_buffer <= source_in_buffer[head_source];
  end

  always_ff @(posedge clk) begin
    if (fill_take) begin
      hold_in_flight <= source_in_flight[5];
      hold_in_buffer <= source_in_buffer[5];
    end else begin
      hold_in_flight <= source_in_flight[4];
      hold_in_buffer <= source_in_buffer[4];
    end
  end

  // Status
  assign busy = head_valid | hold_valid | read_valid | compare_valid | update_valid | result_valid;
  assign fill_done = update_fill;
  assign fill_done_index = update_lookup.index;

  // Checks
  a_queue_room: assert property (@(posedge clk) disable iff (!rst_n)
    3'(push0) + 3'(push1) <= queue_free);

  a_push0_bank: assert property (@(posedge clk) disable iff (!rst_n)
    !push0 || bank_of(push0_addr) == BANK_ID);

  a_push1_bank: assert property (@(posedge clk) disable iff (!rst_n)
    !push1 || bank_of(push1_addr) == BANK_ID);

  a_take_valid: assert property (@(posedge clk) disable iff (!rst_n)
    !result_take || result_valid);

  a_result_room: assert property (@(posedge clk) disable iff (!rst_n)
    !update_result || !result_kept[RESULT_DEPTH-1]);

  a_buffer_set: assert property (@(posedge clk) disable iff (!rst_n)
    tag_buffer_valid == '0 || sharer_buffer_valid);

endmodule
