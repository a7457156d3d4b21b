// Proof harness: one global step is half a core_clk cycle
module cp_older_proof (
  input        clk,
  input        rst_n,
  input        port_rst_n,
  input        intake_open,
  input        cp_req_valid,
  input  [2:0] cp_req_op,
  input [63:0] cp_req_data,
  input        cp_rsp_ready,
  input  [1:0] head_count0,
  input  [1:0] head_count1,
  input  [1:0] head_pop,
  input [63:0] window_read_data,
  input        fence_done,
  input        ack_error
);

  wire [1:0] dispatch_block;
  wire same;

  cp_older_pair u_pair (
    .clk             (clk),
    .rst_n           (rst_n),
    .port_rst_n      (port_rst_n),
    .intake_open     (intake_open),
    .cp_req_valid    (cp_req_valid),
    .cp_req_op       (cp_req_op),
    .cp_req_data     (cp_req_data),
    .cp_rsp_ready    (cp_rsp_ready),
    .head_count0     (head_count0),
    .head_count1     (head_count1),
    .head_pop        (head_pop),
    .window_read_data(window_read_data),
    .fence_done      (fence_done),
    .ack_error       (ack_error),
    .dispatch_block  (dispatch_block),
    .same            (same)
  );

  reg clk_before;

  always @($global_clock)
    clk_before <= clk;

  always @* begin
    assume (clk != clk_before);
`ifndef FREE_POPS
    // Pop rule: the window never moves a head into a match register on a
    // channel that the command channel blocks. window_pops_proof proves it
    // on dcu_window.
    assume ((head_pop & dispatch_block) == 2'b00);
`endif
    assert (same);
  end

endmodule
