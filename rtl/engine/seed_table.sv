// Reciprocal seed table

module seed_table (
  input  logic [5:0]  index,
  output logic [15:0] seed,
  output logic [15:0] offset
);

  // Seed T[i] for the interval of n[15:10] = i
  function automatic logic [63:0][15:0] seed_values();
    longint midpoint;
    for (int entry = 0; entry < 64; entry++) begin
      midpoint = 129 + 2 * entry;
      seed_values[entry] = 16'(((longint'(1) << 24) + midpoint) / (2 * midpoint));
    end
  endfunction

  // T[i] * (65536 + 1024 * i), the part of n * T[i] that i sets, modulo 2**26
  // and without its ten low bits, which are zero
  function automatic logic [63:0][15:0] offset_values();
    longint seed_value;
    longint midpoint;
    for (int entry = 0; entry < 64; entry++) begin
      midpoint = 129 + 2 * entry;
      seed_value = ((longint'(1) << 24) + midpoint) / (2 * midpoint);
      offset_values[entry] = 16'((seed_value * (65536 + 1024 * entry)) >> 10);
    end
  endfunction

  localparam logic [63:0][15:0] SEEDS = seed_values();
  localparam logic [63:0][15:0] OFFSETS = offset_values();

  assign seed = SEEDS[index];
  assign offset = OFFSETS[index];

endmodule
