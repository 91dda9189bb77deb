module pfe_revision #(
  parameter logic [7:0] REVISION = 8'h14
) (
  output logic [7:0] revision
);

  logic [7:0] tie_high;
  logic [7:0] tie_low;

  // a tie of each value for every bit
  // The bit reads one of the two, and its twin stays beside it with the output open, so that a
  // metal-only change can set the bit either way.
  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_L bit0_tie_hi (.H(tie_high[0]));
  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_L bit0_tie_lo (.L(tie_low[0]));

  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_L bit1_tie_hi (.H(tie_high[1]));
  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_L bit1_tie_lo (.L(tie_low[1]));

  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_L bit2_tie_hi (.H(tie_high[2]));
  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_L bit2_tie_lo (.L(tie_low[2]));

  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_L bit3_tie_hi (.H(tie_high[3]));
  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_L bit3_tie_lo (.L(tie_low[3]));

  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_L bit4_tie_hi (.H(tie_high[4]));
  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_L bit4_tie_lo (.L(tie_low[4]));

  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_L bit5_tie_hi (.H(tie_high[5]));
  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_L bit5_tie_lo (.L(tie_low[5]));

  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_L bit6_tie_hi (.H(tie_high[6]));
  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_L bit6_tie_lo (.L(tie_low[6]));

  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_L bit7_tie_hi (.H(tie_high[7]));
  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_L bit7_tie_lo (.L(tie_low[7]));

  // revision of the base layers
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    assign revision[bit_index] = REVISION[bit_index] ? tie_high[bit_index] : tie_low[bit_index];
  end

endmodule
