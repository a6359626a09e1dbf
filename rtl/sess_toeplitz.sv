module sess_toeplitz (
  input  logic [111:0] key,
  input  logic [127:0] seed,
  output logic [16:0]  hash
);

  // key bit k selects seed bits k+16 down to k
  always_comb begin
    hash = '0;
    for (int k = 0; k < 112; k++) begin
      if (key[k]) begin
        hash = hash ^ seed[k +: 17];
      end
    end
  end

endmodule
