// Nearest accepted hit of a four-bin window

module nearest_hit (
  input  logic [3:0]       found,
  input  logic [3:0][15:0] magnitude,
  input  logic [3:0]       negative,
  input  logic [1:0]       window_offset,
  input  logic [15:0]      window,
  output logic             hit,
  output logic [15:0]      hit_magnitude,
  output logic             hit_negative
);

  logic [3:0]      accepted;
  logic [3:0][1:0] order;
  logic [3:0][3:0] less;
  logic [3:0][3:0] equal;
  logic [3:0][3:0] closer;
  logic [3:0]      winner;

  // Accept hits inside the window
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      accepted[bank] = found[bank] && magnitude[bank] <= window;
      order[bank] = 2'(bank) - window_offset;
    end
  end

  // Compare every pair once
  always_comb begin
    less = '0;
    equal = '0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int other = bank + 1; other < 4; other++) begin
        less[bank][other] = magnitude[bank] < magnitude[other];
        equal[bank][other] = magnitude[bank] == magnitude[other];
      end
    end
  end

  // Rank by distance, then by bin
  always_comb begin
    closer = '0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int other = bank + 1; other < 4; other++) begin
        closer[bank][other] = less[bank][other] || (equal[bank][other] && order[bank] < order[other]);
        closer[other][bank] = !closer[bank][other];
      end
    end
  end

  // Pick the one accepted hit that beats every other
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      winner[bank] = accepted[bank];
      for (int other = 0; other < 4; other++) begin
        if (other != bank && accepted[other] && !closer[bank][other]) begin
          winner[bank] = 1'b0;
        end
      end
    end
  end

  // Select its distance and sign
  always_comb begin
    hit = |accepted;
    hit_magnitude = '0;
    hit_negative = 1'b0;
    for (int bank = 0; bank < 4; bank++) begin
      hit_magnitude = hit_magnitude | ({16{winner[bank]}} & magnitude[bank]);
      hit_negative = hit_negative | (winner[bank] & negative[bank]);
    end
  end

endmodule
