module tseq_revision_cell #(
  parameter bit VALUE = 1'b0
) (
  output logic value_o
);

  logic high;
  logic low;

  // both ties stay placed, so that a metal-only change can move the bit to the other one
  TIEHIx1_ASAP7_75t_R u_tie_high (
    .H(high)
  );

  TIELOx1_ASAP7_75t_R u_tie_low (
    .L(low)
  );

  assign value_o = VALUE ? high : low;

endmodule
