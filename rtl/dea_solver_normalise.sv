// Block-exponent normaliser: 16 record terms to 24-bit operands
module dea_solver_normalise (
  input  logic [511:0] record,
  input  logic [4:0]   exponent,
  output logic [383:0] terms
);

  // Each term becomes term * 2^(23 - exponent), rounded down, saturated to
  // +-(2^23 - 1). The symmetric limit lets the lanes negate any operand.
  for (genvar index = 0; index < 16; index++) begin : g_term
    logic signed [54:0] scaled;
    logic signed [54:0] shifted;

    assign scaled = signed'({record[32 * index +: 32], 23'd0});
    assign shifted = scaled >>> exponent;

    always_comb begin
      if (shifted > 55'sh7FFFFF) begin
        terms[24 * index +: 24] = 24'h7FFFFF;
      end else if (shifted < -55'sh7FFFFF) begin
        terms[24 * index +: 24] = 24'h800001;
      end else begin
        terms[24 * index +: 24] = shifted[23:0];
      end
    end
  end

endmodule
