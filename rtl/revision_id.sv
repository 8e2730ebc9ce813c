// The revision, bits 7:0 of ID, made so that a later revision costs metal
// only. Each bit has a TIEHI and a TIELO cell side by side, and the bit's net
// is joined to one of them; the other cell's output stays open. A metal
// revision moves the joint to the other cell. Synthesis and layout keep both
// cells of every bit (dont_touch), and the layout places the pairs beside
// the register read path.
module revision_id #(
  parameter logic [7:0] REVISION = 8'h01
) (
  output logic [7:0] revision
);

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    (* keep *) logic high;
    (* keep *) logic low;

    (* keep *) TIEHIx1_ASAP7_75t_R u_hi (.H (high));
    (* keep *) TIELOx1_ASAP7_75t_R u_lo (.L (low));

    assign revision[bit_index] = REVISION[bit_index] ? high : low;
  end

endmodule
