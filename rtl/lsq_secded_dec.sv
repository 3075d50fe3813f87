// ============================================================================
// lsq_secded_dec.sv
// Hamming SEC-DED (43,36) decoder and corrector
// ============================================================================

module lsq_secded_dec (
  input  logic [42:0] code_i,
  output logic [35:0] data_o,
  output logic [6:0]  syndrome_o,
  output logic        single_o,
  output logic        double_o
);

  // Same position map as the encoder
  function automatic logic [215:0] positions();
    logic [215:0] table_of_positions;
    int           index;
    table_of_positions = '0;
    index = 0;
    for (int position = 1; position <= 42; position++) begin
      if ((position & (position - 1)) != 0) begin
        table_of_positions[6*index +: 6] = 6'(position);
        index++;
      end
    end
    return table_of_positions;
  endfunction

  localparam logic [215:0] POSITION = positions();

  logic [5:0] hamming;
  logic       parity;
  logic       in_range;

  // Syndrome
  always_comb begin
    hamming = code_i[41:36];
    for (int index = 0; index < 36; index++) begin
      hamming = hamming ^ ({6{code_i[index]}} & POSITION[6*index +: 6]);
    end
  end

  assign parity     = ^code_i;
  assign in_range   = hamming <= 6'd42;
  assign syndrome_o = {parity, hamming};

  // Classification
  // A syndrome beyond position 42 with odd parity comes from three or more
  // flipped bits, so it is reported as uncorrectable rather than corrected.
  assign single_o = parity && in_range;
  assign double_o = (!parity && hamming != 6'd0) || (parity && !in_range);

  // Correction
  always_comb begin
    for (int index = 0; index < 36; index++) begin
      data_o[index] = code_i[index] ^ (single_o && hamming == POSITION[6*index +: 6]);
    end
  end

endmodule
