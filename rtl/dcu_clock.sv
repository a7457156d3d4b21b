// Test clock mux and the four stagger-group clocks. In shift, group g runs
// from scan_clk delayed by g steps of about 0.5 ns (typical corner); in
// capture and functional mode every group gets the undelayed clock.
module dcu_clock
  import dcu_pkg::*;
#(
  parameter int DELAY_CELLS_PER_STEP = 7
) (
  input  logic                      core_clk,
  input  logic                      scan_clk,
  input  logic                      test_mode,
  input  logic                      scan_en,
  output logic [STAGGER_GROUPS-1:0] group_clk
);

  // Test clock mux
  logic test_mode_n;
  logic base_clk;

  INVx2_ASAP7_75t_L u_test_mode_inv (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x2_ASAP7_75t_L u_test_mux (
    .A1(core_clk),
    .A2(test_mode_n),
    .B1(scan_clk),
    .B2(test_mode),
    .Y (base_clk)
  );

  // Stagger select, high in shift only
  logic shift;
  logic shift_n;

  AND2x2_ASAP7_75t_L u_shift_and (
    .A(test_mode),
    .B(scan_en),
    .Y(shift)
  );

  INVx2_ASAP7_75t_L u_shift_inv (
    .A(shift),
    .Y(shift_n)
  );

  // Delay line
  // Each step's last cell branches off the line and drives only its group
  // mux, so a step's delay does not depend on the next step's load or on
  // where the mux sits. The line itself carries one cell fewer before the
  // first branch, so every group lags the one before by exactly
  // DELAY_CELLS_PER_STEP cells.
  logic [STAGGER_GROUPS-1:0] line;
  logic [STAGGER_GROUPS-1:0] delayed;
  assign line[0] = scan_clk;
  assign delayed[0] = scan_clk;

  for (genvar g = 1; g < STAGGER_GROUPS; g++) begin : g_step
    localparam int LINE_CELLS = (g == 1) ? DELAY_CELLS_PER_STEP - 1 : DELAY_CELLS_PER_STEP;
    logic [LINE_CELLS:0] tap;
    assign tap[0] = line[g-1];
    for (genvar c = 0; c <= LINE_CELLS; c++) begin : g_cell
      logic out;
      HB4xp67_ASAP7_75t_R u_delay (
        .A(tap[c]),
        .Y(out)
      );
      if (c < LINE_CELLS) begin : g_line
        assign tap[c+1] = out;
      end else begin : g_branch
        assign delayed[g] = out;
      end
    end
    assign line[g] = tap[LINE_CELLS];
  end

  // Group muxes
  assign group_clk[0] = base_clk;

  for (genvar g = 1; g < STAGGER_GROUPS; g++) begin : g_group
    AO22x2_ASAP7_75t_L u_group_mux (
      .A1(base_clk),
      .A2(shift_n),
      .B1(delayed[g]),
      .B2(shift),
      .Y (group_clk[g])
    );
  end

endmodule
