// A fence first holds intake until the pipeline has drained, then takes the set
// of poisoned tracker entries and waits until each of their poison
// invalidations has entered the output register. It then takes every
// cluster's outstanding count as the number of acknowledges owed, counts those
// down, and pulses done in the cycle in which none is owed.
module dcu_fence
  import dcu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          start,
  output logic                          hold,
  input  logic                          pipeline_busy,
  input  logic [TRACKER_ENTRIES-1:0]    poisoned,
  input  logic                          poison_loaded,
  input  logic [TRACKER_INDEX_BITS-1:0] poison_loaded_index,
  input  logic [OUTSTANDING_BITS-1:0]   outstanding [CLUSTERS],
  input  cluster_mask_t                 ack_counted,
  output logic                          done
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    POISON_WAIT,
    ACK_WAIT
  } phase_t;

  phase_t phase;
  logic [TRACKER_ENTRIES-1:0] pending;
  logic [OUTSTANDING_BITS-1:0] owed [CLUSTERS];
  logic take_pending;
  logic take_owed;
  logic owed_zero;

  // The drain check starts in the cycle after start, the first cycle in which
  // a snoop or fill accepted in the start cycle shows in pipeline_busy. The
  // poisoned set is taken in the cycle the drain ends, while an entry granted
  // in that cycle still shows in poisoned.
  assign take_pending = (phase == DRAIN) & ~pipeline_busy;
  assign take_owed = (phase == POISON_WAIT) & ~|pending;
  assign hold = start | (phase == DRAIN);
  assign done = (phase == ACK_WAIT) & owed_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= DRAIN;
          end
        end
        DRAIN: begin
          if (take_pending) begin
            phase <= POISON_WAIT;
          end
        end
        POISON_WAIT: begin
          if (take_owed) begin
            phase <= ACK_WAIT;
          end
        end
        default: begin
          if (done) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  // Poisoned entries still to load
  logic [TRACKER_ENTRIES-1:0] loaded;
  logic pending_clk;

  always_comb begin
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      loaded[e] = poison_loaded & (poison_loaded_index == TRACKER_INDEX_BITS'(e));
    end
  end

  dcu_icg u_pending_icg (
    .clk    (clk),
    .enable (take_pending | (phase == POISON_WAIT)),
    .scan_en(scan_en),
    .gclk   (pending_clk)
  );

  // An entry whose poison invalidation enters the output register in the
  // snapshot cycle is already in the counts, so it leaves the set at once.
  always_ff @(posedge pending_clk) begin
    pending <= (take_pending ? poisoned : pending) & ~loaded;
  end

  // Acknowledges owed
  logic owed_clk;
  cluster_mask_t owed_left;

  dcu_icg u_owed_icg (
    .clk    (clk),
    .enable (take_owed | (phase == ACK_WAIT)),
    .scan_en(scan_en),
    .gclk   (owed_clk)
  );

  // The snapshot leaves out an acknowledge counted in the same cycle, since
  // the count it reads still includes that invalidation.
  for (genvar c = 0; c < CLUSTERS; c++) begin : g_owed
    logic [OUTSTANDING_BITS-1:0] base;
    logic counted;

    assign base = take_owed ? outstanding[c] : owed[c];
    assign counted = ack_counted[c] & (take_owed | owed_left[c]);

    always_ff @(posedge owed_clk) begin
      owed[c] <= base - OUTSTANDING_BITS'(counted);
    end

    assign owed_left[c] = |owed[c];
  end

  assign owed_zero = ~|owed_left;

  // Checks
  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n) !start || phase == IDLE);

endmodule
