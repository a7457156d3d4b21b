// dcu_cp and its changed copy on the same inputs, every output compared.
// scan_en is tied low as in functional operation, because in shift the clock
// gates open and the packet registers load from the port in every cycle.
module cp_older_pair
  import dcu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_rst_n,
  input  logic                 intake_open,
  input  logic                 cp_req_valid,
  input  logic [2:0]           cp_req_op,
  input  logic [63:0]          cp_req_data,
  input  logic                 cp_rsp_ready,
  input  logic [1:0]           head_count0,
  input  logic [1:0]           head_count1,
  input  logic [1:0]           head_pop,
  input  logic [63:0]          window_read_data,
  input  logic                 fence_done,
  input  logic                 ack_error,
  output logic [1:0]           dispatch_block,
  output logic                 same
);

  localparam int OUT_BITS = 1 + 1 + 64 + 1 + 8 + ADDR_BITS + 8 + 2 + 1 + 1;

  logic scan_en;
  logic [1:0] head_count [2];
  logic [OUT_BITS-1:0] outputs [2];

  assign scan_en = 1'b0;
  assign head_count[0] = head_count0;
  assign head_count[1] = head_count1;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic                 cp_req_ready;
    logic                 cp_rsp_valid;
    logic [63:0]          cp_rsp_data;
    logic                 window_write;
    logic [7:0]           window_write_reg;
    logic [ADDR_BITS-1:0] window_write_data;
    logic [7:0]           window_read_reg;
    logic [1:0]           block;
    logic                 fence_start;
    logic                 ack_error_clear;

    if (copy == 0) begin : g_design
      dcu_cp u_cp (.*, .dispatch_block(block));
    end else begin : g_mutant
      dcu_cp_mutant u_cp (.*, .dispatch_block(block));
    end

    assign outputs[copy] = {cp_req_ready, cp_rsp_valid, cp_rsp_data, window_write, window_write_reg,
                            window_write_data, window_read_reg, block, fence_start, ack_error_clear};
  end

  assign dispatch_block = g_copy[0].block;
  assign same = outputs[0] == outputs[1];

endmodule
