// Event ledger and track scoreboard

import kft_pkg::*;
import kft_model_pkg::*;

class event_ledger;

  typedef enum int {
    LINK_RESYNC,
    LINK_WAIT,
    LINK_DISCARD,
    LINK_FILL,
    LINK_DONE
  } link_mode_e;

  // one committed constant
  typedef struct {
    int          layer;
    int          index;
    logic [15:0] value;
  } entry_t;

  // a commit and the first event that it applies to
  typedef struct {
    logic [15:0] boundary;
    int          order;
    entry_t      entries [$];
    bit          settled;
    bit          started;
  } commit_t;

  // a complete hit map waiting for its seeds
  typedef struct {
    logic [15:0] number;
    int          order;
    hit_map      map;
    bit          whole;
  } map_entry_t;

  // the seeds of one event
  typedef struct {
    logic [15:0] number;
    logic [31:0] seeds [$];
  } seed_group_t;

  // output expected for one event
  typedef struct {
    logic [15:0]   number;
    bit            checked;
    bit            table_complete;
    bit            after_drop;
    int            seeds;
    track_record_t records [$];
  } expected_event_t;

  // link side
  link_mode_e  link_mode [2];
  logic [15:0] link_number [2];
  logic [31:0] link_pending [2][$];
  bit          map_open;
  logic [15:0] map_number;
  int          map_order;
  hit_map      map;
  bit          map_whole;
  logic [15:0] staged_value [LAYERS][5];
  int          staged_owner [LAYERS][5];
  commit_t     commits [$];
  map_entry_t  maps [$];
  bit          first_after_reset;

  // seed side
  bit          seed_active;
  logic [15:0] seed_number;
  logic [31:0] seed_words [$];
  seed_group_t groups [$];

  // expected output
  expected_event_t expected [$];
  logic [31:0] checked_ends [$];
  bit          watermark_valid;
  logic [15:0] watermark;

  // output framing
  int            frame;
  logic [31:0]   frame_words [3];
  track_record_t seen [$];

  // record count of the end word
  int            port_records;
  bit            drop_behind;
  bit            reset_behind;

  // counts and figures
  int errors;
  int checked_events;
  int checked_records;
  int tolerated_events;
  int output_events;
  int output_records;
  int dropped_maps;
  int dropped_groups;
  int longest_interval;
  int count_checks;
  int empty_counts;
  int wrapped_counts;
  int counts_after_drop;
  int counts_after_reset;
  int record_sizes [int];
  int messages;
  bit verbose;
  bit judging;

  function new();
    map = new();
    map_order = 0;
    core_reset();
    errors = 0;
    checked_events = 0;
    checked_records = 0;
    tolerated_events = 0;
    output_events = 0;
    output_records = 0;
    dropped_maps = 0;
    dropped_groups = 0;
    longest_interval = 0;
    count_checks = 0;
    empty_counts = 0;
    wrapped_counts = 0;
    counts_after_drop = 0;
    counts_after_reset = 0;
    messages = 0;
    verbose = 0;
    judging = 0;
  endfunction

  // Serial order: a is older than b
  static function bit older(logic [15:0] a, logic [15:0] b);
    logic [15:0] difference;
    difference = b - a;
    return difference != 16'd0 && difference < 16'h8000;
  endfunction

  // Whether a link's number is older than the open map; link 1 is also older at exactly 32768
  function bit link_older(int link, logic [15:0] number);
    logic [15:0] difference;
    difference = map_number - number;
    return older(number, map_number) || (link == 1 && difference == 16'h8000);
  endfunction

  function void error(string text);
    errors++;
    if (messages < 40) $display("[%0t] ERROR %s", $realtime, text);
    messages++;
  endfunction

  function void note(string text);
    if (verbose) $display("[%0t] ledger: %s", $realtime, text);
  endfunction

  // Reset the whole core: maps, seeds, table and output. Judging starts with the first one.
  function void core_reset();
    judging = 1'b1;
    foreach (expected[index]) expected[index].checked = 1'b0;
    maps.delete();
    groups.delete();
    commits.delete();
    seed_words.delete();
    seed_active = 1'b0;
    seed_number = '0;
    clear_link_side();
    frame = 0;
    seen.delete();
    port_records = 0;
    reset_behind = 1'b1;
    drop_behind = 1'b0;
  endfunction

  // Reset the links: the open map closes with what it holds. The ports run ahead of the core, so
  // every event that has not come out yet may be cut short and is not checked; checking resumes
  // with the first event that both links deliver whole after the reset.
  function void link_reset();
    if (map_open) begin
      maps.push_back('{map_number, map_order, map, 1'b0});
      map = new();
      map_open = 1'b0;
    end
    foreach (maps[index]) maps[index].whole = 1'b0;
    foreach (expected[index]) expected[index].checked = 1'b0;
    foreach (commits[index]) begin
      if (judging && !commits[index].settled && !commits[index].started) begin
        error($sformatf("link reset with the commit for event %0d in flight", commits[index].boundary));
      end
    end
    clear_link_side();
    pair();
  endfunction

  function void clear_link_side();
    for (int link = 0; link < 2; link++) begin
      link_mode[link] = LINK_RESYNC;
      link_number[link] = '0;
      link_pending[link].delete();
    end
    foreach (staged_owner[layer, index]) begin
      staged_owner[layer][index] = -1;
      staged_value[layer][index] = '0;
    end
    map_open = 1'b0;
    map_whole = 1'b1;
    first_after_reset = 1'b1;
    watermark_valid = 1'b0;
  endfunction

  // Take a word accepted at a link port
  function void link_accepted(int link, logic [31:0] word);
    link_pending[link].push_back(word);
    advance_links();
  endfunction

  function bit link_takes_words(int link);
    return link_mode[link] == LINK_RESYNC || link_mode[link] == LINK_DISCARD || link_mode[link] == LINK_FILL;
  endfunction

  // Follow the ingest rules as far as the accepted words allow
  function void advance_links();
    bit progress;
    progress = 1'b1;
    while (progress) begin
      progress = 1'b0;
      for (int link = 0; link < 2; link++) begin
        while (link_pending[link].size() != 0 && link_takes_words(link)) begin
          take_link_word(link, link_pending[link].pop_front());
          progress = 1'b1;
        end
      end

      // close the map once both links passed its end word
      if (map_open && link_mode[0] == LINK_DONE && link_mode[1] == LINK_DONE) begin
        note($sformatf("map %0d complete, %0d hits", map_number, map.hit_count()));
        maps.push_back('{map_number, map_order, map, map_whole});
        map = new();
        map_open = 1'b0;
        link_mode[0] = LINK_WAIT;
        link_mode[1] = LINK_WAIT;
        pair();
        progress = 1'b1;
      end

      // open the next map at the newer of the two numbers, link 0's when they are 32768 apart
      if (!map_open && link_mode[0] == LINK_WAIT && link_mode[1] == LINK_WAIT) begin
        map_number = older(link_number[0], link_number[1]) ? link_number[1] : link_number[0];
        map_order++;
        map_open = 1'b1;
        map_whole = 1'b1;
        for (int link = 0; link < 2; link++) begin
          link_mode[link] = (link_number[link] == map_number) ? LINK_FILL : LINK_DISCARD;
        end

        // the first map after a reset is the first event that both links deliver whole, and
        // output of older events is not checked
        if (first_after_reset) begin
          watermark = map_number;
          watermark_valid = 1'b1;
          first_after_reset = 1'b0;
          note($sformatf("links resume on event %0d", map_number));
        end
        progress = 1'b1;
      end
    end
  endfunction

  function void take_link_word(int link, logic [31:0] word);
    logic [1:0] kind;
    int layer, index;
    kind = word[31:30];
    case (link_mode[link])
      LINK_RESYNC: begin
        if (kind == LINK_END) begin
          link_number[link] = word[15:0] + 16'd1;
          link_mode[link] = LINK_WAIT;
        end
      end

      // a link that passes the map without reaching it has passed the map, and its words wait
      // for the next one
      LINK_DISCARD: begin
        if (kind == LINK_END) begin
          link_number[link] = word[15:0] + 16'd1;
          if (link_number[link] == map_number) begin
            link_mode[link] = LINK_FILL;
          end else if (!link_older(link, link_number[link])) begin
            link_mode[link] = LINK_DONE;
            note($sformatf("link %0d passed event %0d while discarding, at %0d", link, map_number,
                           link_number[link]));
          end
        end
      end

      // an end word taken at the map ends the link's part of it, whatever its number
      LINK_FILL: begin
        case (kind)
          LINK_HIT: void'(map.add_hit(link, word));
          LINK_CONFIG: begin
            layer = int'(word[21:19]);
            index = int'(word[18:16]);
            if (index < 5) begin
              staged_value[layer][index] = word[15:0];
              staged_owner[layer][index] = link;
            end
          end
          LINK_COMMIT: commit(link);
          LINK_END: begin
            link_number[link] = word[15:0] + 16'd1;
            link_mode[link] = LINK_DONE;
          end
        endcase
      end

      default: ;
    endcase
  endfunction

  // Apply a link's staged entries from the event being filled on
  function void commit(int link);
    commit_t entry;
    entry.boundary = map_number;
    entry.order = map_order;
    entry.settled = 1'b0;
    entry.started = 1'b0;
    foreach (staged_owner[layer, index]) begin
      if (staged_owner[layer][index] == link) begin
        entry.entries.push_back('{layer, index, staged_value[layer][index]});
        staged_owner[layer][index] = -1;
      end
    end
    note($sformatf("link %0d commits %0d constants from event %0d", link, entry.entries.size(), map_number));
    commits.push_back(entry);
  endfunction

  // Mark the last commit as under way in the block, so that a link reset leaves it whole
  function void commit_started();
    if (commits.size() != 0) commits[commits.size() - 1].started = 1'b1;
  endfunction

  // Table in force for a map. A commit applies from the map that was open when it was taken, in
  // the order of the maps, because numbers may repeat or go back.
  function constant_table table_for(int order);
    constant_table constants = new();
    foreach (commits[index]) begin
      if (commits[index].order > order) continue;
      foreach (commits[index].entries[entry]) begin
        constants.write(commits[index].entries[entry].layer, commits[index].entries[entry].index,
                        commits[index].entries[entry].value);
      end
    end
    return constants;
  endfunction

  // Whether every commit has reached an event at the output
  function bit commits_settled();
    foreach (commits[index]) begin
      if (!commits[index].settled) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Take a word accepted at the seed port
  function void seed_accepted(logic [31:0] word);
    seed_group_t group;
    if (word[31] && !word[30]) return;
    if (!seed_active) begin
      if (word[31]) begin
        seed_number = word[15:0] + 16'd1;
        seed_active = 1'b1;
        seed_words.delete();
        note($sformatf("seeds resume on event %0d", seed_number));
      end
      return;
    end
    if (!word[31]) begin
      seed_words.push_back(word);
      return;
    end
    group.number = seed_number;
    group.seeds = seed_words;
    groups.push_back(group);
    seed_words.delete();
    seed_number = word[15:0] + 16'd1;
    pair();
  endfunction

  // Pair seeds and maps of equal numbers; the older of the two is dropped
  function void pair();
    expected_event_t item;
    constant_table constants;
    while (maps.size() != 0 && groups.size() != 0) begin
      if (maps[0].number == groups[0].number) begin
        item.number = maps[0].number;
        item.checked = maps[0].whole;
        item.seeds = groups[0].seeds.size();
        constants = table_for(maps[0].order);
        item.table_complete = constants.complete();
        item.after_drop = drop_behind;
        drop_behind = 1'b0;
        item.records = event_records(maps[0].map, groups[0].seeds, constants);
        note($sformatf("event %0d expects %0d records of %0d seeds, checked %0d", item.number,
                       item.records.size(), item.seeds, item.checked));
        expected.push_back(item);
        void'(maps.pop_front());
        void'(groups.pop_front());
      end else if (older(groups[0].number, maps[0].number)) begin
        note($sformatf("seeds of event %0d dropped", groups[0].number));
        dropped_groups++;
        void'(groups.pop_front());
      end else begin
        note($sformatf("map of event %0d dropped", maps[0].number));
        dropped_maps++;
        drop_behind = 1'b1;
        void'(maps.pop_front());
      end
    end
  endfunction

  // Events that must still come out
  function int outstanding();
    int count = 0;
    foreach (expected[index]) count += expected[index].checked;
    return count;
  endfunction

  // Words and seeds of the events that must still come out
  function int owed_words();
    int words = 0;
    foreach (expected[index]) begin
      if (expected[index].checked) words += 3 * expected[index].records.size() + 1;
    end
    if (expected.size() != 0 && expected[0].checked) words -= 3 * seen.size() + frame;
    return words;
  endfunction

  function int owed_seeds();
    int seeds = 0;
    foreach (expected[index]) begin
      if (expected[index].checked) seeds += expected[index].seeds;
    end
    return seeds;
  endfunction

  function int head_seeds();
    foreach (expected[index]) begin
      if (expected[index].checked) return expected[index].seeds;
    end
    return 0;
  endfunction

  function int pending_events();
    return expected.size();
  endfunction

  // Take a word accepted at the track port
  function void track_accepted(logic [31:0] word);
    logic [1:0] kind;
    track_record_t record;
    int interval;
    kind = word[31:30];
    if (frame != 0) begin
      if (kind != 2'(frame + 1)) begin
        error($sformatf("track word %08h breaks a record after word %0d", word, frame - 1));
        frame = 0;
        return;
      end
      frame_words[frame] = word;
      frame++;
      if (frame == 3) begin
        frame = 0;
        record = '{frame_words[0], frame_words[1], frame_words[2]};
        if (record.word0[29:24] != 0 || record.word1[21:16] != 0 || record.word2[29:21] != 0) begin
          error($sformatf("record %08h %08h %08h has reserved bits set", record.word0, record.word1, record.word2));
        end
        interval = int'(record.word2[20:16]);
        if (interval > longest_interval) longest_interval = interval;
        if (interval < 1 || interval > STEP_CYCLES) begin
          error($sformatf("record of seed %0d has a step interval of %0d cycles", record.word0[23:16], interval));
        end
        seen.push_back(record);
        output_records++;
      end
      return;
    end
    case (kind)
      TRACK_WORD0: begin
        frame_words[0] = word;
        frame = 1;
        port_records++;
      end
      TRACK_END: begin
        if (word[29:24] != 0) error($sformatf("end word %08h has reserved bits set", word));
        end_of_event(word);
      end
      default: error($sformatf("track word %08h outside a record", word));
    endcase
  endfunction

  function void end_of_event(logic [31:0] word);
    logic [15:0] number;
    number = word[15:0];
    output_events++;

    // the count covers every word 0 since the last end word or core reset, in every event
    count_checks++;
    if (reset_behind) counts_after_reset++;
    if (word[23:16] != 8'(port_records)) begin
      error($sformatf("end word %08h of event %0d counts %0d records, %0d came out since the last end word", word,
                      number, word[23:16], port_records));
    end
    port_records = 0;
    reset_behind = 1'b0;
    while (expected.size() != 0 && !expected[0].checked && expected[0].number != number) begin
      void'(expected.pop_front());
    end
    foreach (commits[index]) begin
      if (!older(number, commits[index].boundary)) commits[index].settled = 1'b1;
    end
    if (expected.size() != 0 && expected[0].number == number) begin
      if (expected[0].checked) begin
        compare(expected[0], word);
        checked_ends.push_back(word);
      end else begin
        tolerated_events++;
        note($sformatf("event %0d out with %0d records, not checked", number, seen.size()));
      end
      void'(expected.pop_front());
    end else if (!watermark_valid || older(number, watermark)) begin
      tolerated_events++;
      note($sformatf("event %0d out with %0d records before the links resumed", number, seen.size()));
    end else if (expected.size() != 0) begin
      error($sformatf("end word of event %0d where event %0d was expected", number, expected[0].number));
    end else begin
      error($sformatf("end word of event %0d where no event was expected", number));
    end
    seen.delete();
  endfunction

  // Compare the records of an event as a multiset
  function void compare(expected_event_t item, logic [31:0] word);
    track_record_t missing [$];
    track_record_t extra [$];
    bit found;

    // the end word against the model
    if (word != end_word(item.number, item.records.size())) begin
      error($sformatf("end word %08h of event %0d, %08h expected for %0d records", word, item.number,
                      end_word(item.number, item.records.size()), item.records.size()));
    end
    if (record_sizes.exists(item.records.size())) record_sizes[item.records.size()]++;
    else record_sizes[item.records.size()] = 1;
    if (item.records.size() == 0) empty_counts++;
    if (item.records.size() > 255) wrapped_counts++;
    if (item.after_drop) counts_after_drop++;
    extra = seen;
    foreach (item.records[index]) begin
      found = 1'b0;
      foreach (extra[candidate]) begin
        if (record_key(extra[candidate]) == record_key(item.records[index])) begin
          extra.delete(candidate);
          found = 1'b1;
          break;
        end
      end
      if (!found) missing.push_back(item.records[index]);
    end
    checked_events++;
    checked_records += item.records.size();
    note($sformatf("event %0d checked, %0d records", item.number, item.records.size()));
    if (missing.size() == 0 && extra.size() == 0) return;
    error($sformatf("event %0d: %0d records expected, %0d seen, %0d missing, %0d extra", item.number,
                    item.records.size(), seen.size(), missing.size(), extra.size()));
    foreach (missing[index]) begin
      if (index < 4) $display("  missing %08h %08h %08h", missing[index].word0, missing[index].word1, missing[index].word2);
    end
    foreach (extra[index]) begin
      if (index < 4) $display("  extra   %08h %08h %08h", extra[index].word0, extra[index].word1, extra[index].word2);
    end
  endfunction

endclass
