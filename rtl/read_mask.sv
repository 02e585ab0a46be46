module read_mask #(
  parameter int WIDTH = 16,
  parameter logic [WIDTH-1:0] USED = '1
) (
  input  logic [WIDTH-1:0] data,
  input  logic             enable,
  output logic [WIDTH-1:0] masked
);

  // A cell of its own for every used bit keeps each slice's read data apart up to the
  // OR of the slices. The zero bits of the slices' revision fields come from registers
  // that never change, and where two of them meet at one gate, flat timing takes them
  // for one signal and adds a delay that the spine's timing view cannot show.
  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    if (USED[b]) begin : g_used
      AND2x2_ASAP7_75t_R u_cell (
        .A(data[b]),
        .B(enable),
        .Y(masked[b])
      );
    end else begin : g_unused
      assign masked[b] = 1'b0;
    end
  end

endmodule
