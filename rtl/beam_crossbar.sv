// Sector to beam crossbar

module beam_crossbar #(
  parameter int LANES = 4
) (
  input  logic [31:0] bank_data [4],
  input  logic [LANES-1:0][3:0] select,
  output logic [LANES-1:0][31:0] operand
);

  // Pick one bank per lane
  // The selects are one-hot registers, so each lane is a single AND-OR level
  // between the read registers and the operand register.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      operand[lane] = '0;
      for (int bank = 0; bank < 4; bank++) begin
        operand[lane] = operand[lane] | (bank_data[bank] & {32{select[lane][bank]}});
      end
    end
  end

endmodule
