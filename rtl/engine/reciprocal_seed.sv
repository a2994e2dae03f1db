// Leading one, normalization and reciprocal seed

module reciprocal_seed (
  input  logic [16:0] variance_sum,
  output logic [4:0]  leading_one,
  output logic [15:0] normalized,
  output logic [15:0] seed
);

  logic [4:0]  shift;
  logic [16:0] sum_shifted;

  // Find the leading one
  always_comb begin
    leading_one = '0;
    shift = 5'd16;
    for (int position = 1; position <= 16; position++) begin
      if (variance_sum[position]) begin
        leading_one = 5'(position);
        shift = 5'(16 - position);
      end
    end
  end

  // Normalize and look up the seed
  assign sum_shifted = variance_sum << shift;
  assign normalized = sum_shifted[15:0];

  seed_table u_seed_table (
    .index  (sum_shifted[15:10]),
    .seed   (seed),
    .offset ()
  );

endmodule
