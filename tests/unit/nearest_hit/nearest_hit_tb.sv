// Nearest hit testbench

`timescale 1ns / 1ps

module nearest_hit_tb;
  import kft_pkg::*;
  import kft_model_pkg::*;

  localparam int LAYER = 0;

  logic [3:0]       found;
  logic [3:0][15:0] magnitude;
  logic [3:0]       negative;
  logic [1:0]       window_offset;
  logic [15:0]      window;
  logic             hit;
  logic [15:0]      hit_magnitude;
  logic             hit_negative;

  hit_map map;
  int     errors = 0;
  longint checked = 0;
  longint ties = 0;
  int     tie_count [4][4][4];
  int     tie_bit3_clear [4][4][4];

  nearest_hit dut (
    .found         (found),
    .magnitude     (magnitude),
    .negative      (negative),
    .window_offset (window_offset),
    .window        (window),
    .hit           (hit),
    .hit_magnitude (hit_magnitude),
    .hit_negative  (hit_negative)
  );

  function automatic void check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      if (errors <= 20) $display("ERROR: %s", what);
    end
  endfunction

  // Drive the banks from the map as the step pipeline does, then compare with the model
  task automatic compare(input longint xp, input longint limit);
    longint start;
    longint difference;
    int     chosen;
    int     bank;
    start = window_start(xp);
    found = '0;
    magnitude = '0;
    negative = '0;
    window_offset = 2'(start);
    window = 16'(limit);
    for (longint bin = start; bin < start + 4; bin++) begin
      bank = int'(bin & 3);
      if (bin >= 0 && bin < BINS && map.valid[LAYER][bin]) begin
        difference = longint'(map.position[LAYER][bin]) - xp;
        found[bank] = 1'b1;
        negative[bank] = difference < 0;
        magnitude[bank] = 16'(difference < 0 ? -difference : difference);
      end
    end
    #1;
    chosen = nearest_bin(map, LAYER, xp, limit);
    checked++;
    if (chosen < 0) begin
      check(!hit, $sformatf("xp %0d: hit where the model has none", xp));
    end else begin
      difference = longint'(map.position[LAYER][chosen]) - xp;
      check(hit && hit_magnitude == 16'(difference < 0 ? -difference : difference)
        && hit_negative == (difference < 0),
        $sformatf("xp %0d window %0d: hit %0b magnitude %0d negative %0b, model bin %0d at %0d", xp, limit, hit,
        hit_magnitude, hit_negative, chosen, difference));
    end
  endtask

  task automatic place(input int bin, input longint position);
    map.valid[LAYER][bin] = 1'b1;
    map.position[LAYER][bin] = 16'(position);
  endtask

  task automatic remove(input int bin);
    map.valid[LAYER][bin] = 1'b0;
  endtask

  initial begin
    longint xp;
    longint start;
    longint low;
    longint high;
    int     low_bin;
    int     high_bin;
    int     offset;
    int     missing;

    map = new();

    // Ties: two hits at the same distance on either side of xp, in every pair of window bins
    // The lower bin must win. The distance runs over every value that keeps each hit in its bin,
    // so every bit of the magnitudes is seen both clear and set.
    $display("nearest hit: ties in every pair of window bins");
    for (xp = -300; xp <= 32767; xp += 41) begin
      start = window_start(xp);
      offset = int'(start & 3);
      for (int first = 0; first < 4; first++) begin
        for (int second = first + 1; second < 4; second++) begin
          low_bin = int'(start) + first;
          high_bin = int'(start) + second;
          if (low_bin < 0 || high_bin >= BINS) continue;
          for (longint distance = 0; distance < 2048; distance++) begin
            low = xp - distance;
            high = xp + distance;
            if (low < 0 || high > 32767 || low / 512 != low_bin || high / 512 != high_bin) continue;
            place(low_bin, low);
            place(high_bin, high);
            compare(xp, distance + longint'($urandom_range(0, 3)));
            compare(xp, distance);
            remove(low_bin);
            remove(high_bin);
            ties++;
            tie_count[offset][low_bin & 3][high_bin & 3]++;
            if (distance[3] == 1'b0) tie_bit3_clear[offset][low_bin & 3][high_bin & 3]++;
          end
        end
      end
    end

    // See that every pair of window bins that can tie did so at every window offset
    // xp lies within 256 of the border of the middle two bins, so the first two bins can never
    // tie, nor can the last two.
    missing = 0;
    for (int window_start_bits = 0; window_start_bits < 4; window_start_bits++) begin
      for (int first = 0; first < 4; first++) begin
        for (int second = first + 1; second < 4; second++) begin
          int low_bank;
          int high_bank;
          if (second == first + 1 && first != 1) continue;
          low_bank = (window_start_bits + first) & 3;
          high_bank = (window_start_bits + second) & 3;
          if (tie_bit3_clear[window_start_bits][low_bank][high_bank] == 0) missing++;
        end
      end
    end
    $display("nearest hit: %0d ties, %0d of 16 bin pairs and window offsets without one", ties, missing);
    check(missing == 0, "a tie in every pair of bins that can tie, at every window offset");

    // Random hits in the window, with some ties and some at the window's edge
    $display("nearest hit: random windows");
    for (int trial = 0; trial < 200000; trial++) begin
      longint limit;
      longint slot_bin [4];
      xp = longint'($urandom_range(0, 33067)) - 300;
      start = window_start(xp);
      limit = longint'($urandom_range(0, 1500));
      for (int slot = 0; slot < 4; slot++) begin
        slot_bin[slot] = start + slot;
        if (slot_bin[slot] < 0 || slot_bin[slot] >= BINS || $urandom_range(0, 3) == 0) continue;
        place(int'(slot_bin[slot]), slot_bin[slot] * 512 + longint'($urandom_range(0, 511)));
      end
      if ($urandom_range(0, 3) == 0 && slot_bin[1] >= 0 && slot_bin[1] < BINS && map.valid[LAYER][slot_bin[1]]) begin
        limit = longint'(map.position[LAYER][slot_bin[1]]) - xp;
        limit = limit < 0 ? -limit : limit;
      end
      compare(xp, limit);
      for (int slot = 0; slot < 4; slot++) begin
        if (slot_bin[slot] >= 0 && slot_bin[slot] < BINS) remove(int'(slot_bin[slot]));
      end
    end

    $display("nearest hit: %0d windows checked, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
