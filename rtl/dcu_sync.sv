// Reset synchronizer: asserts at once, releases the registers' reset two
// clock edges after core_rst_n rises. In test mode the pin drives both resets
// directly so that the tester controls them.
//
// port_n closes the handshake outputs from the moment core_rst_n falls. It
// comes from a third stage of its own, so that it does not pass through the
// buffer tree of the register resets, and it releases one edge after sync_n,
// while every ready is still low.
module dcu_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic async_n,
  output logic sync_n,
  output logic port_n
);

  logic [2:0] stage;

  always_ff @(posedge clk or negedge async_n) begin
    if (!async_n) begin
      stage <= 3'b000;
    end else begin
      stage <= {stage[1:0], 1'b1};
    end
  end

  assign sync_n = test_mode ? async_n : stage[1];
  assign port_n = test_mode ? async_n : stage[2];

endmodule
