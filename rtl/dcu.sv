// Clarkston-DCU descriptor-cache coherence directory, top level
module dcu
  import dcu_pkg::*;
(
  // Clock and reset
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  // Snoop channels
  input  logic                 snp0_valid,
  output logic                 snp0_ready,
  input  logic [ADDR_BITS-1:0] snp0_addr,
  input  logic                 snp1_valid,
  output logic                 snp1_ready,
  input  logic [ADDR_BITS-1:0] snp1_addr,

  // Fill requests
  input  logic                 fill_valid,
  output logic                 fill_ready,
  input  logic [ADDR_BITS-1:0] fill_addr,
  input  logic [3:0]           fill_cluster,

  // Invalidations and acknowledges
  output logic                 inv_valid,
  input  logic                 inv_ready,
  output logic [ADDR_BITS-1:0] inv_addr,
  output logic [CLUSTERS-1:0]  inv_mask,
  input  logic [CLUSTERS-1:0]  inv_ack,

  // Command processor
  input  logic                 cp_req_valid,
  output logic                 cp_req_ready,
  input  logic [2:0]           cp_req_op,
  input  logic [63:0]          cp_req_data,
  output logic                 cp_rsp_valid,
  input  logic                 cp_rsp_ready,
  output logic [63:0]          cp_rsp_data,

  // Scan and test
  input  logic                 scan_clk,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int IW = TRACKER_INDEX_BITS;

  // Chains are stitched after placement
  assign scan_out = '0;

  // Clocks and reset
  logic [STAGGER_GROUPS-1:0] group_clk;
  logic rst_n;
  logic port_rst_n;

  dcu_clock u_clock (
    .core_clk (core_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .group_clk(group_clk)
  );

  dcu_sync u_reset_sync (
    .clk      (group_clk[0]),
    .test_mode(test_mode),
    .async_n  (core_rst_n),
    .sync_n   (rst_n),
    .port_n   (port_rst_n)
  );

  // Stagger group of each register bank
  logic clk_front;
  logic clk_track;
  logic clk_south;
  logic clk_north;
  assign clk_front = group_clk[0];
  assign clk_track = group_clk[1];
  assign clk_south = group_clk[2];
  assign clk_north = group_clk[3];

  // Each group holds a quarter of the flops within 10% at 24, 32 and 48
  // tracker entries. Entries past the 28th spread over the other groups,
  // and the banks' queues and result FIFOs run on the band's groups.
  logic [WINDOWS-1:0] window_clk;
  logic [TRACKER_ENTRIES-1:0] entry_clk;
  assign window_clk = {WINDOWS{group_clk[0]}};

  for (genvar e = 0; e < TRACKER_ENTRIES; e++) begin : g_entry_clk
    if (e < 28) begin : g_track
      assign entry_clk[e] = group_clk[1];
    end else if (e < 36) begin : g_front
      assign entry_clk[e] = group_clk[0];
    end else if (e < 42) begin : g_south
      assign entry_clk[e] = group_clk[2];
    end else begin : g_north
      assign entry_clk[e] = group_clk[3];
    end
  end

  // Intake control
  logic [BANKS-1:0] sweep_done;
  logic intake_open;
  logic fence_hold;
  assign intake_open = &sweep_done & ~fence_hold;

  // Snoop input registers
  logic [1:0] head_valid;
  line_addr_t head_addr [2];
  logic [1:0] head_pop;
  logic [1:0] head_count [2];

  dcu_snoop_in u_snoop_in0 (
    .clk        (clk_front),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n),
    .scan_en    (scan_en),
    .intake_open(intake_open),
    .snp_valid  (snp0_valid),
    .snp_ready  (snp0_ready),
    .snp_addr   (snp0_addr),
    .head_valid (head_valid[0]),
    .head_addr  (head_addr[0]),
    .head_pop   (head_pop[0]),
    .count      (head_count[0])
  );

  dcu_snoop_in u_snoop_in1 (
    .clk        (clk_front),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n),
    .scan_en    (scan_en),
    .intake_open(intake_open),
    .snp_valid  (snp1_valid),
    .snp_ready  (snp1_ready),
    .snp_addr   (snp1_addr),
    .head_valid (head_valid[1]),
    .head_addr  (head_addr[1]),
    .head_pop   (head_pop[1]),
    .count      (head_count[1])
  );

  // Window match, match registers and dispatch to the bank queues
  logic window_write;
  logic [7:0] window_write_reg;
  logic [ADDR_BITS-1:0] window_write_data;
  logic [7:0] window_read_reg;
  logic [63:0] window_read_data;
  logic [1:0] dispatch_block;
  logic [1:0] match_valid;
  line_addr_t match_addr [2];
  logic [1:0] match_push;
  logic [BANKS-1:0] queue_push0;
  logic [BANKS-1:0] queue_push1;
  logic [2:0] queue_free [BANKS];

  dcu_window u_window (
    .clk              (clk_front),
    .window_clk       (window_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .write            (window_write),
    .write_reg        (window_write_reg),
    .write_data       (window_write_data),
    .read_reg         (window_read_reg),
    .read_data        (window_read_data),
    .head_valid       (head_valid),
    .head_addr        (head_addr),
    .dispatch_block   (dispatch_block),
    .head_pop         (head_pop),
    .match_valid      (match_valid),
    .match_addr       (match_addr),
    .match_push       (match_push),
    .queue_free       (queue_free),
    .queue_push0      (queue_push0),
    .queue_push1      (queue_push1)
  );

  // Fill tracker
  logic back_compare_valid;
  line_addr_t back_compare_addr;
  logic lookup_valid;
  line_addr_t lookup_addr;
  logic [3:0] lookup_cluster;
  logic [IW-1:0] lookup_index;
  logic [BANKS-1:0] lookup_take;
  logic [BANKS-1:0] lookup_done;
  logic [IW-1:0] lookup_done_index [BANKS];
  logic poison_valid;
  line_addr_t poison_addr;
  logic [3:0] poison_cluster;
  logic [IW-1:0] poison_index;
  logic poison_grant;
  logic tracker_busy;
  logic [TRACKER_ENTRIES-1:0] tracker_poisoned;

  dcu_tracker u_tracker (
    .clk               (clk_track),
    .entry_clk         (entry_clk),
    .rst_n             (rst_n),
    .port_rst_n        (port_rst_n),
    .scan_en           (scan_en),
    .intake_open       (intake_open),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_addr         (fill_addr),
    .fill_cluster      (fill_cluster),
    .snoop_valid       (match_push),
    .snoop_addr        (match_addr),
    .back_valid        (back_compare_valid),
    .back_addr         (back_compare_addr),
    .lookup_valid      (lookup_valid),
    .lookup_addr       (lookup_addr),
    .lookup_cluster    (lookup_cluster),
    .lookup_index      (lookup_index),
    .lookup_take       (lookup_take),
    .lookup_done       (lookup_done),
    .lookup_done_index (lookup_done_index),
    .poison_valid      (poison_valid),
    .poison_addr       (poison_addr),
    .poison_cluster    (poison_cluster),
    .poison_index      (poison_index),
    .poison_grant      (poison_grant),
    .busy              (tracker_busy),
    .poisoned          (tracker_poisoned)
  );

  // Directory banks, 0 and 1 in the south row, 2 and 3 in the north row
  logic [BANKS-1:0] result_valid;
  line_addr_t result_addr [BANKS];
  cluster_mask_t result_mask [BANKS];
  logic [BANKS-1:0] result_back;
  logic [BANKS-1:0] result_take;
  logic [BANKS-1:0] bank_busy;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    dcu_bank #(
      .BANK(b)
    ) u_bank (
      .clk              (b < 2 ? clk_south : clk_north),
      .queue_clk        (b < 2 ? clk_track : clk_front),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .test_mode        (test_mode),
      .push0            (queue_push0[b]),
      .push0_addr       (match_addr[0]),
      .push1            (queue_push1[b]),
      .push1_addr       (match_addr[1]),
      .queue_free       (queue_free[b]),
      .fill_valid       (lookup_valid),
      .fill_addr        (lookup_addr),
      .fill_cluster     (lookup_cluster),
      .fill_index       (lookup_index),
      .fill_take        (lookup_take[b]),
      .fill_done        (lookup_done[b]),
      .fill_done_index  (lookup_done_index[b]),
      .result_valid     (result_valid[b]),
      .result_addr      (result_addr[b]),
      .result_mask      (result_mask[b]),
      .result_back      (result_back[b]),
      .result_take      (result_take[b]),
      .busy             (bank_busy[b]),
      .sweep_done       (sweep_done[b])
    );
  end

  // Output stage
  logic load_valid;
  cluster_mask_t load_mask;
  logic poison_loaded;
  logic [IW-1:0] poison_loaded_index;
  cluster_mask_t cluster_full;
  logic output_busy;

  dcu_inv_out u_inv_out (
    .clk                 (clk_north),
    .rst_n               (rst_n),
    .port_rst_n          (port_rst_n),
    .scan_en             (scan_en),
    .result_valid        (result_valid),
    .result_addr         (result_addr),
    .result_mask         (result_mask),
    .result_back         (result_back),
    .result_take         (result_take),
    .poison_valid        (poison_valid),
    .poison_addr         (poison_addr),
    .poison_cluster      (poison_cluster),
    .poison_index        (poison_index),
    .poison_grant        (poison_grant),
    .back_compare_valid  (back_compare_valid),
    .back_compare_addr   (back_compare_addr),
    .cluster_full        (cluster_full),
    .load_valid          (load_valid),
    .load_mask           (load_mask),
    .poison_loaded       (poison_loaded),
    .poison_loaded_index (poison_loaded_index),
    .busy                (output_busy),
    .inv_valid           (inv_valid),
    .inv_ready           (inv_ready),
    .inv_addr            (inv_addr),
    .inv_mask            (inv_mask)
  );

  // Acknowledge counts
  logic [OUTSTANDING_BITS-1:0] outstanding [CLUSTERS];
  cluster_mask_t ack_counted;
  logic ack_error;
  logic ack_error_clear;

  dcu_ack u_ack (
    .clk          (clk_track),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .sweep_done   (&sweep_done),
    .inv_ack      (inv_ack),
    .load_valid   (load_valid),
    .load_mask    (load_mask),
    .cluster_full (cluster_full),
    .outstanding  (outstanding),
    .ack_counted  (ack_counted),
    .error        (ack_error),
    .error_clear  (ack_error_clear)
  );

  // Fences
  logic fence_start;
  logic fence_done;
  logic pipeline_busy;
  assign pipeline_busy = (|head_valid) | (|match_valid) | tracker_busy | (|bank_busy) | output_busy;

  dcu_fence u_fence (
    .clk                 (clk_front),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .start               (fence_start),
    .hold                (fence_hold),
    .pipeline_busy       (pipeline_busy),
    .poisoned            (tracker_poisoned),
    .poison_loaded       (poison_loaded),
    .poison_loaded_index (poison_loaded_index),
    .outstanding         (outstanding),
    .ack_counted         (ack_counted),
    .done                (fence_done)
  );

  // Command channel
  dcu_cp u_cp (
    .clk              (clk_front),
    .rst_n            (rst_n),
    .port_rst_n       (port_rst_n),
    .scan_en          (scan_en),
    .intake_open      (&sweep_done),
    .cp_req_valid     (cp_req_valid),
    .cp_req_ready     (cp_req_ready),
    .cp_req_op        (cp_req_op),
    .cp_req_data      (cp_req_data),
    .cp_rsp_valid     (cp_rsp_valid),
    .cp_rsp_ready     (cp_rsp_ready),
    .cp_rsp_data      (cp_rsp_data),
    .head_count       (head_count),
    .head_pop         (head_pop),
    .window_write     (window_write),
    .window_write_reg (window_write_reg),
    .window_write_data(window_write_data),
    .window_read_reg  (window_read_reg),
    .window_read_data (window_read_data),
    .dispatch_block   (dispatch_block),
    .fence_start      (fence_start),
    .fence_done       (fence_done),
    .ack_error        (ack_error),
    .ack_error_clear  (ack_error_clear)
  );

endmodule
