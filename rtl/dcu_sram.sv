// One 256x128 directory macro. The chip enable is forced low in shift, so
// scan never reads or writes the array.
module dcu_sram (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic enable;
  assign enable = ce & ~(test_mode & scan_en);

  fakeram_256x128 u_macro (
    .clk    (clk),
    .ce_in  (enable),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
