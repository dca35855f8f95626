// Clock inverter
module clock_inverter (
  input  logic clk_in,
  output logic clk_out
);

  INVx3_ASAP7_75t_R u_inv (
    .A(clk_in),
    .Y(clk_out)
  );

endmodule
