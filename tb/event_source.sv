// Event source of the testbench

import kft_pkg::*;
import kft_model_pkg::*;

class event_source;

  // a straight track through the layers
  typedef struct {
    int x;
    int t;
    int position [LAYERS];
  } track_t;

  constant_table constants;
  logic [15:0]   number;
  hit_map        map;
  logic [31:0]   link_words [2][$];
  logic [31:0]   seed_words [$];
  track_t        tracks [$];
  track_t        recent_tracks [$];
  logic [7:0]    dead_layers = '0;

  function new(logic [15:0] first_number);
    constants = new();
    map = new();
    number = first_number;
  endfunction

  function int random_range(int low, int high);
    return low + int'($urandom_range(0, high - low));
  endfunction

  // Table words
  function logic [31:0] config_word(int layer, int index, logic [15:0] value);
    return {LINK_CONFIG, 8'd0, 3'(layer), 3'(index), value};
  endfunction

  function logic [31:0] commit_word();
    return {LINK_COMMIT, 30'd0};
  endfunction

  // Draw a table on which straight tracks finish; tight cuts prune some of them at every layer
  function void draw_table(constant_table target, bit tight = 1'b0);
    for (int layer = 0; layer < LAYERS; layer++) begin
      target.write(layer, CONST_SPACING, 16'(random_range(200, 320)));
      target.write(layer, CONST_NOISE, 16'(random_range(1, 8)));
      target.write(layer, CONST_RESOLUTION, 16'(random_range(64, 256)));
      target.write(layer, CONST_WINDOW, 16'(random_range(300, 500)));
      target.write(layer, CONST_CUT, 16'(tight ? random_range(40 + 30 * layer, 120 + 50 * layer) : random_range(2500, 4000)));
    end
    make_dead(target, dead_layers);
  endfunction

  // Draw a table of long spacings, large noise and resolution, for products of every size
  function void draw_broad_table(constant_table target);
    for (int layer = 0; layer < LAYERS; layer++) begin
      target.write(layer, CONST_SPACING, 16'(random_range(600, 4000)));
      target.write(layer, CONST_NOISE, 16'(random_range(0, 4000)));
      target.write(layer, CONST_RESOLUTION, 16'(random_range(500, 30000)));
      target.write(layer, CONST_WINDOW, 16'(random_range(1500, 6000)));
      target.write(layer, CONST_CUT, 16'(random_range(20000, 65535)));
    end
    make_dead(target, dead_layers);
  endfunction

  // Draw a table that changes every result, for runs that must never apply
  function void draw_poison_table(constant_table target, constant_table current);
    for (int layer = 0; layer < LAYERS; layer++) begin
      target.write(layer, CONST_SPACING, 16'(int'(current.value[layer][CONST_SPACING]) + 1000));
      target.write(layer, CONST_NOISE, 16'(60000));
      target.write(layer, CONST_RESOLUTION, 16'(60000));
      target.write(layer, CONST_WINDOW, 16'(2));
      target.write(layer, CONST_CUT, 16'(0));
    end
  endfunction

  // Draw a table over the whole range of every constant, with wide windows and cuts so that
  // candidates finish with extreme values
  function void draw_wide_table(constant_table target);
    for (int layer = 0; layer < LAYERS; layer++) begin
      target.write(layer, CONST_SPACING, 16'(extreme()));
      target.write(layer, CONST_NOISE, 16'(extreme()));
      target.write(layer, CONST_RESOLUTION, 16'(extreme()));
      target.write(layer, CONST_WINDOW, 16'(random_range(16384, 65535)));
      target.write(layer, CONST_CUT, 16'(random_range(49152, 65535)));
    end
    make_dead(target, dead_layers);
  endfunction

  // Close the windows of the given layers
  function void make_dead(constant_table target, logic [7:0] dead);
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (dead[layer]) target.write(layer, CONST_WINDOW, 16'd0);
    end
  endfunction

  // Layers of a table whose window is 0
  function logic [7:0] dead_in(constant_table target);
    logic [7:0] dead;
    for (int layer = 0; layer < LAYERS; layer++) dead[layer] = (target.value[layer][CONST_WINDOW] == 16'd0);
    return dead;
  endfunction

  // Up to count live layers of a table outside keep, drawn at random
  function logic [7:0] live_layers(constant_table target, int count, logic [7:0] keep = 8'h00);
    logic [7:0] chosen, dead;
    int live [$];
    int pick;
    chosen = '0;
    dead = dead_in(target);
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (!dead[layer] && !keep[layer]) live.push_back(layer);
    end
    for (int index = 0; index < count && live.size() != 0; index++) begin
      pick = int'($urandom_range(0, live.size() - 1));
      chosen[live[pick]] = 1'b1;
      live.delete(pick);
    end
    return chosen;
  endfunction

  // A 16-bit value, often at or near the ends of its range
  function int extreme();
    case ($urandom_range(0, 3))
      0: return random_range(0, 15);
      1: return random_range(65520, 65535);
      default: return random_range(0, 65535);
    endcase
  endfunction

  // Begin and end an event
  function void start_event();
    map.clear();
    link_words[0].delete();
    link_words[1].delete();
    seed_words.delete();
    tracks.delete();
  endfunction

  function void finish_event();
    finish_event_as(number);
  endfunction

  // Keep the tracks of the last events, to aim seeds at bins that earlier events filled
  function void remember_tracks();
    foreach (tracks[index]) recent_tracks.push_back(tracks[index]);
    while (recent_tracks.size() > 40) void'(recent_tracks.pop_front());
  endfunction

  // Close the event with a chosen number, as a source that jumps does
  function void finish_event_as(logic [15:0] end_number);
    link_words[0].push_back({LINK_END, 14'd0, end_number});
    link_words[1].push_back({LINK_END, 14'd0, end_number});
    seed_words.push_back({2'b11, 14'd0, end_number});
    number = end_number + 16'd1;
  endfunction

  // Hits and seeds
  function void add_hit(int link, int layer, int position);
    logic [31:0] word;
    word = {LINK_HIT, 3'(layer), 11'd0, 16'(position)};
    link_words[link].push_back(word);
    void'(map.add_hit(link, word));
  endfunction

  function logic [31:0] seed_word(int x, int t);
    return {1'b0, 15'(x), 16'(t)};
  endfunction

  function void add_seed(int x, int t);
    seed_words.push_back(seed_word(x, t));
  endfunction

  // Positions of a straight track at every layer
  function track_t make_track(int x, int t);
    track_t track;
    longint position;
    track.x = x;
    track.t = t;
    position = x;
    for (int layer = 0; layer < LAYERS; layer++) begin
      position = position + ((longint'(constants.value[layer][CONST_SPACING]) * t) >>> 8);
      track.position[layer] = int'(position);
    end
    return track;
  endfunction

  // Place a track's hits with some scatter; layers in skip are left out
  function void add_track(track_t track, int scatter, logic [7:0] skip = 8'h00, int link = -1);
    int position;
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (skip[layer]) continue;
      position = track.position[layer] + random_range(-scatter, scatter);
      if (position < 0 || position > 32767) continue;
      add_hit((link < 0) ? int'($urandom_range(0, 1)) : link, layer, position);
    end
    tracks.push_back(track);
  endfunction

  // Random hits anywhere
  function void add_noise(int count);
    for (int index = 0; index < count; index++) begin
      add_hit(int'($urandom_range(0, 1)), int'($urandom_range(0, LAYERS - 1)), int'($urandom_range(0, 32767)));
    end
  endfunction

  // Whether a seed finishes on the event built so far
  function bit finishes(int x, int t);
    track_record_t record;
    return follow(seed_word(x, t), 0, map, constants, record);
  endfunction

  // Seeds near a track: good ones finish, others are drawn wider
  function void add_seeds_near(track_t track, int count, bit good, int x_spread = 600, int t_spread = 40);
    int x, t;
    for (int index = 0; index < count; index++) begin
      for (int attempt = 0; attempt < 20; attempt++) begin
        x = track.x + (good ? random_range(-40, 40) : random_range(-x_spread, x_spread));
        t = track.t + (good ? random_range(-6, 6) : random_range(-t_spread, t_spread));
        x = (x < 0) ? 0 : (x > 32767) ? 32767 : x;
        if (!good || finishes(x, t)) break;
      end
      add_seed(x, t);
    end
  endfunction

  // Event of straight tracks in separate lanes of the detector
  function void lane_event(int track_count, int seeds_per_track, int scatter, real good_share, int noise);
    int lane, x, t, span;
    track_t track;
    start_event();
    lane = 30000 / ((track_count > 0) ? track_count : 1);
    for (int index = 0; index < track_count; index++) begin
      span = (lane > 1600) ? 80 : lane / 24;
      t = random_range(-span, span);
      x = 1200 + index * lane + random_range(lane / 4, lane / 2);
      track = make_track(x, t);

      // with dead layers in the run, every other track also misses two live layers
      add_track(track, 6, (dead_layers != 0 && index % 2 == 0) ? live_layers(constants, 2) : 8'h00);
    end
    add_noise(noise);
    foreach (tracks[index]) begin
      add_seeds_near(tracks[index], seeds_per_track, ($urandom_range(0, 999) < int'(good_share * 1000.0)));
    end
    finish_event();
  endfunction

  // Event of random tracks and hits, with seeds that may be pruned anywhere. Some seeds aim at
  // tracks of earlier events, whose hits are left in the banks and must not count.
  function void random_event(int track_count, int seed_count, int noise);
    track_t track;
    track_t earlier [$];
    earlier = recent_tracks;
    start_event();
    for (int index = 0; index < track_count; index++) begin
      track = make_track(random_range(0, 32767), random_range(-300, 300));
      add_track(track, random_range(0, 40), 8'($urandom_range(0, 3) == 0 ? $urandom_range(0, 255) : 0));
    end
    add_noise(noise);
    for (int index = 0; index < seed_count; index++) begin
      case ($urandom_range(0, 7))
        0: add_seed(random_range(0, 32767), random_range(-400, 400));
        1, 2: begin
          if (earlier.size() != 0) add_seeds_near(earlier[$urandom_range(0, earlier.size() - 1)], 1, 1'b1);
          else add_seed(random_range(0, 32767), 0);
        end
        default: begin
          if (tracks.size() != 0) add_seeds_near(tracks[$urandom_range(0, tracks.size() - 1)], 1, $urandom_range(0, 1));
          else add_seed(random_range(0, 32767), 0);
        end
      endcase
    end
    finish_event();
  endfunction

endclass
