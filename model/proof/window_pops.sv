// dcu_window with its array ports flattened and every window on one clock,
// for the proof of its pop rule
module window_pops
  import dcu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 write,
  input  logic [7:0]           write_reg,
  input  logic [ADDR_BITS-1:0] write_data,
  input  logic [7:0]           read_reg,
  input  logic [1:0]           head_valid,
  input  logic [ADDR_BITS-1:0] head_addr0,
  input  logic [ADDR_BITS-1:0] head_addr1,
  input  logic [1:0]           dispatch_block,
  input  logic [3*BANKS-1:0]   queue_free_bits,
  output logic [1:0]           head_pop
);

  line_addr_t head_addr [2];
  logic [2:0] queue_free [BANKS];
  logic [63:0] read_data;
  logic [1:0] match_valid;
  line_addr_t match_addr [2];
  logic [1:0] match_push;
  logic [BANKS-1:0] queue_push0;
  logic [BANKS-1:0] queue_push1;

  assign head_addr[0] = head_addr0;
  assign head_addr[1] = head_addr1;
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign queue_free[b] = queue_free_bits[3*b +: 3];
  end

  dcu_window u_window (
    .clk        (clk),
    .window_clk ({WINDOWS{clk}}),
    .*
  );

endmodule
