module revision_field #(
  parameter int WIDTH = 4,
  parameter logic [WIDTH-1:0] VALUE = '0
) (
  output logic [WIDTH-1:0] value
);

  // Every bit has a tie-high and a tie-low cell of its own, and only the via on one
  // output joins the bit, so a metal change sets either value. Both cells are kept,
  // and the read logic sees a cell output rather than a constant.
  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_R u_high (
      .H(high)
    );

    TIELOx1_ASAP7_75t_R u_low (
      .L(low)
    );

    assign value[b] = VALUE[b] ? high : low;
  end

endmodule
