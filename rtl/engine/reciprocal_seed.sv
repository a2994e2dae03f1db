// Leading one, normalization and reciprocal seed

module reciprocal_seed (
  input  logic [16:0] variance_sum,
  input  logic [15:0] variance,
  output logic [4:0]  lead,
  output logic [15:0] normalized,
  output logic [15:0] seed,
  output logic [16:0] variance_normalized
);

  // Build the 64-entry seed table
  function automatic logic [63:0][15:0] seed_table();
    int midpoint;
    for (int index = 0; index < 64; index++) begin
      midpoint = 129 + 2 * index;
      seed_table[index] = 16'((2 ** 24 + midpoint) / (2 * midpoint));
    end
  endfunction

  localparam logic [63:0][15:0] SEED_TABLE = seed_table();

  logic [4:0]  shift;
  logic [16:0] sum_shifted;

  // Find the leading one
  always_comb begin
    lead = '0;
    shift = 5'd16;
    for (int position = 1; position <= 16; position++) begin
      if (variance_sum[position]) begin
        lead = 5'(position);
        shift = 5'(16 - position);
      end
    end
  end

  // Normalize and look up the seed
  assign sum_shifted = variance_sum << shift;
  assign normalized = sum_shifted[15:0];
  assign seed = SEED_TABLE[sum_shifted[15:10]];

  // Normalize the variance alike; it is below the sum, so it keeps 17 bits
  assign variance_normalized = {1'b0, variance} << shift;

endmodule
