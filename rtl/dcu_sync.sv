// Reset synchronizer: asserts at once, releases two clock edges after
// core_rst_n rises. In test mode the pin drives the reset directly so that
// the tester controls it.
module dcu_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic async_n,
  output logic sync_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge async_n) begin
    if (!async_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  assign sync_n = test_mode ? async_n : stage[1];

endmodule
