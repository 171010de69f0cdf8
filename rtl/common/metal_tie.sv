// One bit set in the metal layers, held by the kit's tie-high or tie-low cell
module metal_tie #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  if (VALUE) begin : g_cell
    sg13g2_tiehi u_tie (
      .L_HI (value)
    );
  end else begin : g_cell
    sg13g2_tielo u_tie (
      .L_LO (value)
    );
  end

endmodule
