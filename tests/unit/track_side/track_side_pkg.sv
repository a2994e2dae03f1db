// Behaviour of the engine stand-ins in the track side bench

package track_side_pkg;

  int prune_percent;
  int delay_spread;

  // Prune and delay each candidate from its seed word alone
  function automatic bit pruned(logic [31:0] seed);
    return int'(seed[7:0]) * 100 < prune_percent * 256;
  endfunction

  function automatic int extra_delay(logic [31:0] seed);
    return delay_spread == 0 ? 0 : int'(seed[15:8]) % (delay_spread + 1);
  endfunction

endpackage
