// Outstanding invalidation count of each cluster and the sticky acknowledge error
module dcu_ack
  import dcu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        sweep_done,
  input  cluster_mask_t               inv_ack,
  input  logic                        load_valid,
  input  cluster_mask_t               load_mask,
  output cluster_mask_t               cluster_full,
  output logic [OUTSTANDING_BITS-1:0] outstanding [CLUSTERS],
  output cluster_mask_t               ack_counted,
  output logic                        error,
  input  logic                        error_clear
);

  // Acknowledges count from the cycle after sweep_done rises, the first cycle
  // in which the intake readies can be high. Earlier ones are dropped here,
  // without the error bit.
  logic accepting;
  cluster_mask_t ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepting <= 1'b0;
      ack <= '0;
    end else begin
      accepting <= sweep_done;
      ack <= accepting ? inv_ack : '0;
    end
  end

  // We keep each count as a settled part plus a flag for the invalidation
  // loaded in the last cycle, so the late load enable from inv_ready only
  // reaches a one-bit flop. Their sum is the true count.
  cluster_mask_t zero;
  cluster_mask_t up;
  cluster_mask_t down;

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_cluster
    logic [OUTSTANDING_BITS-1:0] settled;
    logic loaded;

    assign up[c] = load_valid & load_mask[c];
    assign zero[c] = (settled == '0) & ~loaded;
    assign down[c] = ack[c] & ~zero[c];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        settled <= '0;
        loaded <= 1'b0;
      end else begin
        loaded <= up[c];
        if (loaded && !down[c]) begin
          settled <= settled + 1'b1;
        end else if (down[c] && !loaded) begin
          settled <= settled - 1'b1;
        end
      end
    end

    assign outstanding[c] = settled + OUTSTANDING_BITS'(loaded);
    assign cluster_full[c] = &{settled[OUTSTANDING_BITS-1:1], settled[0] | loaded};
  end

  assign ack_counted = down;

  // Sticky error
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 1'b0;
    end else if (|(ack & zero)) begin
      error <= 1'b1;
    end else if (error_clear) begin
      error <= 1'b0;
    end
  end

  // Checks
  no_wrap: assert property (@(posedge clk) disable iff (!rst_n) !(|(up & cluster_full)));

endmodule
