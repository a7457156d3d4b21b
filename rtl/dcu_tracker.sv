// Fill tracker: a circular buffer of fills in flight, allocated at the tail
// by the fill port handshake and retired in order from the head. Every valid
// entry is compared with each snoop that leaves its match register with a
// window hit and with each granted back-invalidation, and a match poisons it.
// The head retires once it is mature (64 cycles after acceptance) and its
// directory lookup is done, and a poisoned head retires only when its own
// invalidation is granted.
module dcu_tracker
  import dcu_pkg::*;
(
  input  logic                          clk,
  input  logic [TRACKER_ENTRIES-1:0]    entry_clk,
  input  logic                          rst_n,
  input  logic                     port_rst_n,
  input  logic                          scan_en,
  input  logic                          intake_open,

  // Fill port
  input  logic                          fill_valid,
  output logic                          fill_ready,
  input  line_addr_t                    fill_addr,
  input  logic [3:0]                    fill_cluster,

  // Poison sources
  input  logic [1:0]                    snoop_valid,
  input  line_addr_t                    snoop_addr [2],
  input  logic                          back_valid,
  input  line_addr_t                    back_addr,

  // Fill lookups
  output logic                          lookup_valid,
  output line_addr_t                    lookup_addr,
  output logic [3:0]                    lookup_cluster,
  output logic [TRACKER_INDEX_BITS-1:0] lookup_index,
  input  logic [BANKS-1:0]              lookup_take,
  input  logic [BANKS-1:0]              lookup_done,
  input  logic [TRACKER_INDEX_BITS-1:0] lookup_done_index [BANKS],

  // Poison invalidation of the head
  output logic                          poison_valid,
  output line_addr_t                    poison_addr,
  output logic [3:0]                    poison_cluster,
  output logic [TRACKER_INDEX_BITS-1:0] poison_index,
  input  logic                          poison_grant,

  output logic                          busy,
  output logic [TRACKER_ENTRIES-1:0]    poisoned
);

  localparam int ENTRIES = TRACKER_ENTRIES;
  localparam int IW = TRACKER_INDEX_BITS;
  localparam int CW = $clog2(ENTRIES + 1);
  localparam int STAMP_BITS = 7;
  localparam int BODY_SLOTS = 3;

  logic alloc;
  logic retire;

  logic fill_ready_q;

  // The port copy of the reset closes the ready as soon as core_rst_n falls,
  // and the handshake logic here reads the same gated value as the port.
  assign fill_ready = fill_ready_q & port_rst_n;
  assign alloc = fill_valid & fill_ready;

  // Cycle counter
  // An entry accepted in cycle a sets its mature bit at the end of cycle
  // a+62, so it can retire at the end of a+63. We keep the mature bit because
  // the 7-bit stamp wraps while an entry waits behind an older head.
  logic [STAMP_BITS-1:0] now;
  logic [STAMP_BITS-1:0] mature_stamp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  assign mature_stamp = now - STAMP_BITS'(FILL_WINDOW_CYCLES - 2);

  // Pointers and occupancy
  // The head is kept both as an index and as a one-hot select, which
  // drives the per-entry muxes without a decoder in front.
  logic [IW-1:0] head;
  logic [ENTRIES-1:0] head_select;
  logic [IW-1:0] tail;
  logic [CW-1:0] used;
  logic full_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      head_select <= ENTRIES'(1);
      tail <= '0;
      used <= '0;
    end else begin
      if (retire) begin
        head_select <= {head_select[ENTRIES-2:0], head_select[ENTRIES-1]};
      end
      if (alloc) begin
        tail <= (tail == IW'(ENTRIES - 1)) ? '0 : tail + 1'b1;
      end
      if (retire) begin
        head <= (head == IW'(ENTRIES - 1)) ? '0 : head + 1'b1;
      end
      if (alloc & ~retire) begin
        used <= used + 1'b1;
      end
      if (retire & ~alloc) begin
        used <= used - 1'b1;
      end
    end
  end

  assign full_next = ~retire & ((used == CW'(ENTRIES)) | (alloc & (used == CW'(ENTRIES - 1))));

  // Entries
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] poison;
  logic [ENTRIES-1:0] done;
  logic [ENTRIES-1:0] mature;
  line_addr_t entry_addr [ENTRIES];
  logic [3:0] entry_cluster [ENTRIES];
  logic [STAMP_BITS-1:0] entry_stamp [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic allocate;
    logic release_entry;
    logic snoop_match;
    logic back_match;
    logic done_match;
    logic entry_gclk;

    assign allocate = alloc & (tail == IW'(e));
    assign release_entry = retire & head_select[e];

    // Compares
    assign snoop_match = (snoop_valid[0] & (entry_addr[e] == snoop_addr[0])) | (snoop_valid[1] & (entry_addr[e] == snoop_addr[1]));
    assign back_match = back_valid & (entry_addr[e] == back_addr);

    always_comb begin
      done_match = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        done_match = done_match | (lookup_done[b] & (lookup_done_index[b] == IW'(e)));
      end
    end

    // Status bits
    // Poison and mature are set without looking at valid, because a free
    // entry's bits are never read and allocation clears them.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[e] <= 1'b0;
        poison[e] <= 1'b0;
        done[e] <= 1'b0;
        mature[e] <= 1'b0;
      end else if (allocate) begin
        valid[e] <= 1'b1;
        poison[e] <= 1'b0;
        done[e] <= 1'b0;
        mature[e] <= 1'b0;
      end else begin
        if (release_entry) begin
          valid[e] <= 1'b0;
        end
        if (snoop_match | back_match) begin
          poison[e] <= 1'b1;
        end
        if (done_match) begin
          done[e] <= 1'b1;
        end
        if (entry_stamp[e] == mature_stamp) begin
          mature[e] <= 1'b1;
        end
      end
    end

    // Fields written at allocation
    dcu_icg u_entry_icg (
      .clk    (entry_clk[e]),
      .enable (allocate),
      .scan_en(scan_en),
      .gclk   (entry_gclk)
    );

    line_addr_t addr_value;
    logic [3:0] cluster_value;
    logic [STAMP_BITS-1:0] stamp_value;

    always_ff @(posedge entry_gclk) begin
      addr_value <= fill_addr;
      cluster_value <= fill_cluster;
      stamp_value <= now;
    end

    assign entry_addr[e] = addr_value;
    assign entry_cluster[e] = cluster_value;
    assign entry_stamp[e] = stamp_value;
  end

  assign poisoned = valid & poison;
  assign busy = |(valid & ~done);

  // Head retirement
  logic head_ready;
  logic head_poison;

  assign head_ready = |(head_select & valid & mature & done);
  assign head_poison = |(head_select & poison);

  assign poison_valid = head_ready & head_poison;
  assign poison_index = head;

  assign retire = head_ready & (~head_poison | poison_grant);

  // Head fields
  // We keep a copy of the head entry's address and cluster in flops to keep
  // the entry mux out of the output stage's path. The copy is reloaded from
  // the next entry on retirement, or from the fill port when that entry is
  // being written in the same cycle.
  logic [ADDR_BITS+3:0] next_fields;
  logic head_fields_load;
  logic head_fields_gclk;

  always_comb begin
    next_fields = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      next_fields = next_fields | ({(ADDR_BITS + 4){head_select[(e + ENTRIES - 1) % ENTRIES]}} & {entry_addr[e], entry_cluster[e]});
    end
  end

  assign head_fields_load = retire | (alloc & (used == '0));

  dcu_icg u_head_fields_icg (
    .clk    (clk),
    .enable (head_fields_load),
    .scan_en(scan_en),
    .gclk   (head_fields_gclk)
  );

  always_ff @(posedge head_fields_gclk) begin
    if (used > CW'(1)) begin
      {poison_addr, poison_cluster} <= next_fields;
    end else begin
      {poison_addr, poison_cluster} <= {fill_addr, fill_cluster};
    end
  end

  // Fill-lookup FIFO
  // The head is one fixed register, so the banks see it straight from a flop.
  // Three body slots behind it make the FIFO four deep.
  localparam int LW = ADDR_BITS + 4 + IW;

  logic [LW-1:0] fill_word;
  logic [LW-1:0] lookup_word;
  logic [LW-1:0] body [BODY_SLOTS];
  logic [1:0] body_count;
  logic [1:0] body_read;
  logic [1:0] body_write;
  logic take;
  logic head_from_body;
  logic head_from_port;
  logic body_push;
  logic body_full_next;

  assign fill_word = {fill_addr, fill_cluster, tail};
  assign take = |lookup_take;
  assign head_from_body = take & (body_count != 2'd0);
  assign head_from_port = alloc & (~lookup_valid | (take & (body_count == 2'd0)));
  assign body_push = alloc & ~head_from_port;
  assign body_full_next = ~take & ((body_count == 2'(BODY_SLOTS)) | (alloc & (body_count == 2'(BODY_SLOTS - 1))));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      body_count <= '0;
      body_read <= '0;
      body_write <= '0;
    end else begin
      lookup_valid <= (lookup_valid & ~take) | (body_count != 2'd0) | alloc;
      if (body_push & ~head_from_body) begin
        body_count <= body_count + 1'b1;
      end
      if (head_from_body & ~body_push) begin
        body_count <= body_count - 1'b1;
      end
      if (body_push) begin
        body_write <= (body_write == 2'(BODY_SLOTS - 1)) ? 2'd0 : body_write + 1'b1;
      end
      if (head_from_body) begin
        body_read <= (body_read == 2'(BODY_SLOTS - 1)) ? 2'd0 : body_read + 1'b1;
      end
    end
  end

  // Lookup head register
  logic lookup_gclk;

  dcu_icg u_lookup_icg (
    .clk    (clk),
    .enable (head_from_body | head_from_port),
    .scan_en(scan_en),
    .gclk   (lookup_gclk)
  );

  always_ff @(posedge lookup_gclk) begin
    lookup_word <= (body_count != 2'd0) ? body[body_read] : fill_word;
  end

  assign {lookup_addr, lookup_cluster, lookup_index} = lookup_word;

  // Body slots
  for (genvar s = 0; s < BODY_SLOTS; s++) begin : g_body
    logic slot_gclk;

    dcu_icg u_slot_icg (
      .clk    (clk),
      .enable (body_push & (body_write == 2'(s))),
      .scan_en(scan_en),
      .gclk   (slot_gclk)
    );

    logic [LW-1:0] slot_value;

    always_ff @(posedge slot_gclk) begin
      slot_value <= fill_word;
    end

    assign body[s] = slot_value;
  end

  // Fill ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready_q <= 1'b0;
    end else begin
      fill_ready_q <= intake_open & ~full_next & ~body_full_next;
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) (lookup_take & (lookup_take - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) !take || lookup_valid);
  assert property (@(posedge clk) disable iff (!rst_n) !poison_grant || poison_valid);
  assert property (@(posedge clk) disable iff (!rst_n) !lookup_valid || busy);
  assert property (@(posedge clk) disable iff (!rst_n) !alloc || !valid[tail]);

endmodule
