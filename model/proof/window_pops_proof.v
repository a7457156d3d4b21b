// Proof harness: one global step is half a core_clk cycle
module window_pops_proof (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         write,
  input   [7:0] write_reg,
  input  [41:0] write_data,
  input   [7:0] read_reg,
  input   [1:0] head_valid,
  input  [41:0] head_addr0,
  input  [41:0] head_addr1,
  input   [1:0] dispatch_block,
  input  [11:0] queue_free_bits
);

  wire [1:0] head_pop;

  window_pops u_window (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .write          (write),
    .write_reg      (write_reg),
    .write_data     (write_data),
    .read_reg       (read_reg),
    .head_valid     (head_valid),
    .head_addr0     (head_addr0),
    .head_addr1     (head_addr1),
    .dispatch_block (dispatch_block),
    .queue_free_bits(queue_free_bits),
    .head_pop       (head_pop)
  );

  reg clk_before;

  always @($global_clock)
    clk_before <= clk;

  always @* begin
    assume (clk != clk_before);
    assert ((head_pop & dispatch_block) == 2'b00);
  end

endmodule
