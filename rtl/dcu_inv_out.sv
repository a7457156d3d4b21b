// The output stage merges snoop, back- and poison invalidations onto the inv_*
// channel. A round-robin arbiter over the four bank result FIFOs and the
// tracker's poison request fires from registered state whenever the two-entry
// buffer has room, and the winner goes straight into the output register when
// nothing waits ahead of it. inv_ready drives the output register's load
// enable directly. An invalidation whose mask includes a cluster at 255
// outstanding waits at the head of the buffer, and so does everything behind it.
module dcu_inv_out
  import dcu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                     port_rst_n,
  input  logic                          scan_en,

  input  logic [BANKS-1:0]              result_valid,
  input  line_addr_t                    result_addr [BANKS],
  input  cluster_mask_t                 result_mask [BANKS],
  input  logic [BANKS-1:0]              result_back,
  output logic [BANKS-1:0]              result_take,

  input  logic                          poison_valid,
  input  line_addr_t                    poison_addr,
  input  logic [3:0]                    poison_cluster,
  input  logic [TRACKER_INDEX_BITS-1:0] poison_index,
  output logic                          poison_grant,

  output logic                          back_compare_valid,
  output line_addr_t                    back_compare_addr,

  input  cluster_mask_t                 cluster_full,
  output logic                          load_valid,
  output cluster_mask_t                 load_mask,
  output logic                          poison_loaded,
  output logic [TRACKER_INDEX_BITS-1:0] poison_loaded_index,
  output logic                          busy,

  output logic                          inv_valid,
  input  logic                          inv_ready,
  output line_addr_t                    inv_addr,
  output cluster_mask_t                 inv_mask
);

  localparam int SOURCES = BANKS + 1;
  localparam int POISON = BANKS;

  typedef struct packed {
    line_addr_t addr;
    cluster_mask_t mask;
    logic poison;
    logic [TRACKER_INDEX_BITS-1:0] index;
  } invalidation_t;

  // Requests
  logic [SOURCES-1:0] request;
  logic [SOURCES-1:0] blocked;
  cluster_mask_t poison_mask;

  assign poison_mask = cluster_mask_t'(1) << poison_cluster;
  assign request = {poison_valid, result_valid};

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      blocked[b] = |(result_mask[b] & cluster_full);
    end
    blocked[POISON] = cluster_full[poison_cluster];
  end

  // Round-robin grant
  logic [SOURCES-1:0] after_last;
  logic [SOURCES-1:0] masked;
  logic [SOURCES-1:0] pick;
  logic [SOURCES-1:0] grant;
  logic [1:0] buffer_count;
  logic fire;

  assign masked = request & after_last;
  assign pick = (|masked) ? masked : request;
  assign grant = pick & ~(pick - SOURCES'(1));
  assign fire = (|request) & ~buffer_count[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '1;
    end else if (fire) begin
      after_last <= ~(grant | (grant - SOURCES'(1)));
    end
  end

  assign result_take = {BANKS{fire}} & grant[BANKS-1:0];
  assign poison_grant = fire & grant[POISON];

  // Winner
  line_addr_t bank_addr;
  cluster_mask_t bank_mask;
  invalidation_t winner;
  logic winner_blocked;

  always_comb begin
    bank_addr = '0;
    bank_mask = '0;
    for (int b = 0; b < BANKS; b++) begin
      bank_addr = bank_addr | ({ADDR_BITS{grant[b]}} & result_addr[b]);
      bank_mask = bank_mask | ({CLUSTERS{grant[b]}} & result_mask[b]);
    end
  end

  assign winner.addr = bank_addr | ({ADDR_BITS{grant[POISON]}} & poison_addr);
  assign winner.mask = bank_mask | ({CLUSTERS{grant[POISON]}} & poison_mask);
  assign winner.poison = grant[POISON];
  assign winner.index = poison_index;

  assign winner_blocked = |(grant & blocked);

  // The tracker compares a granted back-invalidation with its entries now,
  // ahead of the invalidation's own handshake.
  assign back_compare_valid = fire & (|(grant[BANKS-1:0] & result_back));
  assign back_compare_addr = bank_addr;

  // Two-entry buffer
  invalidation_t slot [2];
  invalidation_t head;
  logic write_pointer;
  logic read_pointer;
  logic buffer_empty;
  logic head_blocked;
  logic push;
  logic pop;

  assign head = slot[read_pointer];
  assign buffer_empty = (buffer_count == 2'd0);
  assign head_blocked = |(head.mask & cluster_full);

  for (genvar k = 0; k < 2; k++) begin : g_slot
    logic slot_clk;
    invalidation_t entry;

    dcu_icg u_icg (
      .clk    (clk),
      .enable (push & (write_pointer == 1'(k))),
      .scan_en(scan_en),
      .gclk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= winner;
    end

    assign slot[k] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      if (push && !pop) begin
        buffer_count <= buffer_count + 2'd1;
      end else if (pop && !push) begin
        buffer_count <= buffer_count - 2'd1;
      end
    end
  end

  // Everything but inv_ready is settled from registered state, so the port
  // input meets only the last gate in front of the load enable.
  invalidation_t source;
  logic source_ready;
  logic load;

  assign source = buffer_empty ? winner : head;
  assign source_ready = buffer_empty ? (fire & ~winner_blocked) : ~head_blocked;

  logic inv_valid_q;

  // The port copy of the reset closes the valid as soon as core_rst_n falls,
  // and the handshake logic here reads the same gated value as the port.
  assign inv_valid = inv_valid_q & port_rst_n;

  assign load = source_ready & (~inv_valid | inv_ready);
  assign pop = load & ~buffer_empty;
  assign push = fire & ~(load & buffer_empty);

  // Output register
  logic output_clk;

  dcu_icg u_output_icg (
    .clk    (clk),
    .enable (load),
    .scan_en(scan_en),
    .gclk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    inv_addr <= source.addr;
    inv_mask <= source.mask;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_valid_q <= 1'b0;
    end else begin
      inv_valid_q <= load | (inv_valid & ~inv_ready);
    end
  end

  // To the counts, the tracker and the fence
  assign load_valid = load;
  assign load_mask = source.mask;
  assign poison_loaded = load & source.poison;
  assign poison_loaded_index = source.index;
  assign busy = ~buffer_empty;

  // Checks
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(push && buffer_count == 2'd2));
  no_full_load: assert property (@(posedge clk) disable iff (!rst_n) !(load && |(source.mask & cluster_full)));

endmodule
