// Four-state reset check: no control output of dcu is unknown once reset has acted
`timescale 1ns/1ps
module xcheck_tb;

  reg core_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg scan_clk = 1'b0;

  wire snp0_ready;
  wire snp1_ready;
  wire fill_ready;
  wire inv_valid;
  wire [41:0] inv_addr;
  wire [15:0] inv_mask;
  wire cp_req_ready;
  wire cp_rsp_valid;
  wire [63:0] cp_rsp_data;
  wire [15:0] scan_out;

  always #0.5 core_clk = ~core_clk;

  dcu dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .snp0_valid  (1'b0),
    .snp0_ready  (snp0_ready),
    .snp0_addr   (42'd0),
    .snp1_valid  (1'b0),
    .snp1_ready  (snp1_ready),
    .snp1_addr   (42'd0),
    .fill_valid  (1'b0),
    .fill_ready  (fill_ready),
    .fill_addr   (42'd0),
    .fill_cluster(4'd0),
    .inv_valid   (inv_valid),
    .inv_ready   (1'b1),
    .inv_addr    (inv_addr),
    .inv_mask    (inv_mask),
    .inv_ack     (16'd0),
    .cp_req_valid(1'b0),
    .cp_req_ready(cp_req_ready),
    .cp_req_op   (3'd0),
    .cp_req_data (64'd0),
    .cp_rsp_valid(cp_rsp_valid),
    .cp_rsp_ready(1'b1),
    .cp_rsp_data (cp_rsp_data),
    .scan_clk    (scan_clk),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // scan_out is scan data, not control: in the netlist it carries the last
  // flop of each chain, which has no reset and stays unknown until a flush.
  wire [5:0] control = {snp0_ready, snp1_ready, fill_ready, inv_valid, cp_req_ready, cp_rsp_valid};

  integer cycle;
  integer unknown;
  integer ready_seen;

  initial begin
    unknown = 0;
    ready_seen = 0;

    // Three edges in reset, then the checks start
    repeat (3) @(posedge core_clk);
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      @(negedge core_clk);
      if (cycle == 10) core_rst_n = 1'b1;
      if (^control === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5) $display("xcheck: cycle %0d control outputs unknown: %b", cycle, control);
      end
      if (snp0_ready === 1'b1 && fill_ready === 1'b1 && cp_req_ready === 1'b1) ready_seen = 1;
    end

    if (unknown != 0) begin
      $display("xcheck: FAIL, %0d cycles with an unknown control output", unknown);
    end else if (!ready_seen) begin
      $display("xcheck: FAIL, the ports never became ready after reset");
    end else begin
      $display("xcheck: PASS, control outputs known in every cycle after reset acted");
    end
    $finish;
  end

endmodule
