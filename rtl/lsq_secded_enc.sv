// ============================================================================
// lsq_secded_enc.sv
// Hamming SEC-DED (43,36) encoder
// ============================================================================

module lsq_secded_enc (
  input  logic [35:0] data_i,
  output logic [42:0] code_o
);

  // Data bit i sits at the i-th Hamming position (1 to 42) that is not a
  // power of two. Field i of POSITION holds that position.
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

  // Check bits
  always_comb begin
    hamming = '0;
    for (int index = 0; index < 36; index++) begin
      hamming = hamming ^ ({6{data_i[index]}} & POSITION[6*index +: 6]);
    end
  end

  assign code_o[35:0]  = data_i;
  assign code_o[41:36] = hamming;
  assign code_o[42]    = ^{hamming, data_i};

endmodule
