// Clock control
module clock_ctrl (
  input  logic       core_clk,
  input  logic       test_clk,
  input  logic       test_reset,
  input  logic       test_mode,
  output logic       top_clk,
  output logic [3:0] pair_clk,
  output logic       scan_phase
);

  logic phase0;
  logic phase1;
  logic [3:0] shift_clk;

  // Johnson counter
  always_ff @(posedge test_clk) begin
    if (test_reset) begin
      phase0 <= 1'b0;
      phase1 <= 1'b0;
    end else begin
      phase0 <= ~phase1;
      phase1 <= phase0;
    end
  end

  // Flag the group 0 cycle
  always_ff @(posedge test_clk) begin
    if (test_reset) begin
      scan_phase <= 1'b0;
    end else begin
      scan_phase <= ~phase0 & ~phase1;
    end
  end

  // Shift clocks
  clock_buffer u_shift_g0 (
    .clk_in (phase0),
    .clk_out(shift_clk[0])
  );

  clock_buffer u_shift_g1 (
    .clk_in (phase1),
    .clk_out(shift_clk[1])
  );

  clock_inverter u_shift_g2 (
    .clk_in (phase0),
    .clk_out(shift_clk[2])
  );

  clock_inverter u_shift_g3 (
    .clk_in (phase1),
    .clk_out(shift_clk[3])
  );

  // Mode selection
  clock_mux u_top_mux (
    .clk_func   (core_clk),
    .clk_test   (shift_clk[0]),
    .select_test(test_mode),
    .clk_out    (top_clk)
  );

  for (genvar p = 0; p < 4; p++) begin : g_pair
    clock_mux u_pair_mux (
      .clk_func   (core_clk),
      .clk_test   (shift_clk[p]),
      .select_test(test_mode),
      .clk_out    (pair_clk[p])
    );
  end

endmodule
