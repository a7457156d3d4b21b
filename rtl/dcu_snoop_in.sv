// Snoop port input FIFO, two entries, with the head always in one register.
// The port writes the head directly when it is empty or being popped, and the
// second entry otherwise. snp_ready comes from a flop, gated by the reset, and
// is set only when the FIFO will hold at most one entry, so a handshake always
// finds a free slot.
module dcu_snoop_in
  import dcu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic            port_rst_n,
  input  logic                 scan_en,
  input  logic                 intake_open,

  input  logic                 snp_valid,
  output logic                 snp_ready,
  input  logic [ADDR_BITS-1:0] snp_addr,

  output logic                 head_valid,
  output line_addr_t           head_addr,
  input  logic                 head_pop,
  output logic [1:0]           count
);

  logic second_valid;
  line_addr_t second_addr;
  logic accept;

  logic snp_ready_q;

  // The port copy of the reset closes the ready as soon as core_rst_n falls,
  // and the handshake logic here reads the same gated value as the port.
  assign snp_ready = snp_ready_q & port_rst_n;
  assign accept = snp_valid & snp_ready;
  assign count = {second_valid, head_valid & ~second_valid};

  // Occupancy and ready
  logic second_valid_next;

  assign second_valid_next = ~head_pop & (second_valid | (head_valid & accept));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      snp_ready_q <= 1'b0;
    end else begin
      head_valid <= second_valid | (head_valid & ~head_pop) | accept;
      second_valid <= second_valid_next;
      snp_ready_q <= intake_open & ~second_valid_next;
    end
  end

  // Head register
  // The source depends only on the occupancy. The late head_pop then reaches
  // nothing but the clock-gate enable.
  logic head_load;
  logic head_clk;

  assign head_load = (second_valid & head_pop) | (accept & (~head_valid | head_pop));

  dcu_icg u_head_icg (
    .clk    (clk),
    .enable (head_load),
    .scan_en(scan_en),
    .gclk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_addr <= second_valid ? second_addr : snp_addr;
  end

  // Second entry
  logic second_load;
  logic second_clk;

  assign second_load = accept & head_valid & ~head_pop;

  dcu_icg u_second_icg (
    .clk    (clk),
    .enable (second_load),
    .scan_en(scan_en),
    .gclk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_addr <= snp_addr;
  end

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) !head_pop || head_valid);
  assert property (@(posedge clk) disable iff (!rst_n) !second_valid || !snp_ready);

endmodule
