// Havre-FDB reference model

package fdb_model_pkg;

  // Key state at one moment
  typedef struct {
    longint cycle;
    bit absent_ok;
    bit present_ok;
    bit [7:0] port;
    bit is_static;
    bit invalidates;
  } key_state_t;

  // Table history, one queue of states per key
  key_state_t history[bit [59:0]][$];

  // Results taken within this many cycles of an invalidating change may still carry the old entry
  int unsigned invalidate_slack = 48;

  // Random numbers
  bit [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void rng_seed(int unsigned seed);
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h5851_F42D, seed};
    if (rng_state == 0) rng_state = 1;
    repeat (4) void'(rng_next());
  endfunction

  function automatic bit [63:0] rng_next();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state;
  endfunction

  function automatic int unsigned rng_below(int unsigned limit);
    if (limit == 0) return 0;
    return int'(rng_next() % limit);
  endfunction

  function automatic bit rng_percent(int unsigned percent);
    return rng_below(100) < percent;
  endfunction

  // Hash of a key
  function automatic bit [10:0] fold_of(bit [59:0] key);
    return key[21:11] ^ key[32:22] ^ key[43:33] ^ key[54:44] ^ {6'd0, key[59:55]};
  endfunction

  function automatic bit [10:0] hash_index(bit [59:0] key);
    return key[10:0] ^ fold_of(key);
  endfunction

  function automatic bit [1:0] key_shard(bit [59:0] key);
    bit [10:0] index = hash_index(key);
    return index[1:0];
  endfunction

  function automatic bit [8:0] key_bucket(bit [59:0] key);
    bit [10:0] index = hash_index(key);
    return index[10:2];
  endfunction

  function automatic bit [5:0] key_cache_set(bit [59:0] key);
    bit [10:0] index = hash_index(key);
    return index[5:0];
  endfunction

  // Build a key with the given VLAN and hash index
  function automatic bit [59:0] key_with_index(bit [11:0] vlan, bit [10:0] index);
    bit [59:0] key;
    bit [10:0] fold;
    key = {vlan, rng_next()[47:0]};
    fold = fold_of(key);
    key[10:0] = index ^ fold;
    return key;
  endfunction

  // Keys never handed out twice
  bit used_keys[bit [59:0]];

  function automatic bit [59:0] fresh_key(bit [11:0] vlan, bit [10:0] index, bit [10:0] index_mask);
    bit [59:0] key;
    bit [10:0] chosen;
    do begin
      chosen = (rng_next()[10:0] & ~index_mask) | (index & index_mask);
      key = key_with_index(vlan, chosen);
    end while (used_keys.exists(key));
    used_keys[key] = 1;
    return key;
  endfunction

  // Current and past states
  function automatic key_state_t state_now(bit [59:0] key);
    key_state_t state;
    state.cycle = 0;
    state.absent_ok = 1;
    state.present_ok = 0;
    state.port = 0;
    state.is_static = 0;
    state.invalidates = 0;
    if (history.exists(key)) begin
      key_state_t past[$] = history[key];
      if (past.size() > 0) state = past[past.size() - 1];
    end
    return state;
  endfunction

  function automatic bit is_present(bit [59:0] key);
    key_state_t state = state_now(key);
    return state.present_ok && !state.absent_ok;
  endfunction

  function automatic bit is_absent(bit [59:0] key);
    key_state_t state = state_now(key);
    return state.absent_ok && !state.present_ok;
  endfunction

  function automatic void set_state(bit [59:0] key, longint cycle, bit absent_ok, bit present_ok,
                                    bit [7:0] port, bit is_static, bit invalidates);
    key_state_t state;
    state.cycle = cycle;
    state.absent_ok = absent_ok;
    state.present_ok = present_ok;
    state.port = present_ok ? port : 8'd0;
    state.is_static = is_static;
    state.invalidates = invalidates;
    history[key].push_back(state);
  endfunction

  function automatic void set_absent(bit [59:0] key, longint cycle, bit invalidates);
    set_state(key, cycle, 1, 0, 0, 0, invalidates);
  endfunction

  function automatic void set_present(bit [59:0] key, longint cycle, bit [7:0] port, bit is_static,
                                      bit invalidates);
    set_state(key, cycle, 0, 1, port, is_static, invalidates);
  endfunction

  // Table cleared by rst_n
  function automatic void clear_table(longint cycle);
    foreach (history[key]) begin
      if (!is_absent(key)) set_absent(key, cycle, 1);
    end
  endfunction

  // Keys of one home bucket that may be present
  function automatic int bucket_occupancy(bit [59:0] key);
    int count = 0;
    bit [10:0] index = hash_index(key);
    foreach (history[other]) begin
      key_state_t state = state_now(other);
      if (hash_index(other) == index && state.present_ok) count++;
    end
    return count;
  endfunction

  // States of a key, oldest first, starting from the empty table
  function automatic void states_of(bit [59:0] key, ref key_state_t states[$]);
    key_state_t initial_state;
    key_state_t past[$];
    initial_state.cycle = 0;
    initial_state.absent_ok = 1;
    initial_state.present_ok = 0;
    initial_state.port = 0;
    initial_state.is_static = 0;
    initial_state.invalidates = 0;
    states.delete();
    states.push_back(initial_state);
    if (history.exists(key)) past = history[key];
    foreach (past[i]) states.push_back(past[i]);
  endfunction

  // Destination result against the states seen between acceptance and check time
  function automatic bit destination_ok(bit [59:0] key, longint accepted, longint offered, longint now,
                                        bit hit, bit [7:0] port);
    key_state_t states[$];
    int first;
    states_of(key, states);
    first = 0;
    foreach (states[i]) if (states[i].cycle <= accepted) first = i;
    for (int i = first; i < states.size(); i++) begin
      bit stale;
      if (states[i].cycle > now) break;
      stale = 0;
      if (i + 1 < states.size() && states[i + 1].invalidates &&
          states[i + 1].cycle + longint'(invalidate_slack) <= offered)
        stale = 1;
      if (!hit && port == 0 && states[i].absent_ok) return 1;
      if (hit && states[i].present_ok && !stale && states[i].port == port) return 1;
    end
    return 0;
  endfunction

  // A hit whose port an invalidating change replaced at least invalidate_slack cycles before the result was first
  // offered, with no later state at that port; since gives the cycles from that change to the offer
  function automatic bit replaced_port(bit [59:0] key, longint offered, bit [7:0] port, output longint since);
    key_state_t states[$];
    bit found = 0;
    since = 0;
    states_of(key, states);
    for (int i = 1; i < states.size(); i++) begin
      if (states[i].cycle > offered) break;
      if (states[i].present_ok && states[i].port == port) begin
        found = 0;
        continue;
      end
      if (states[i].invalidates && states[i - 1].present_ok && states[i - 1].port == port &&
          states[i].cycle + longint'(invalidate_slack) <= offered) begin
        found = 1;
        since = offered - states[i].cycle;
      end
    end
    return found;
  endfunction

  // Source result (src_known, moved) against the same window
  function automatic bit source_ok(bit [59:0] key, longint accepted, longint now, bit [7:0] ingress,
                                   bit known, bit moved);
    key_state_t states[$];
    int first;
    states_of(key, states);
    first = 0;
    foreach (states[i]) if (states[i].cycle <= accepted) first = i;
    for (int i = first; i < states.size(); i++) begin
      if (states[i].cycle > now) break;
      if (!known && !moved && states[i].absent_ok) return 1;
      if (known && states[i].present_ok && (moved == (states[i].port != ingress))) return 1;
      // A lane that reported the move keeps moved after its refetch
      if (known && moved && states[i].present_ok && states[i].port == ingress && i > first) return 1;
      if (!known && moved && states[i].absent_ok && i > first) begin
        for (int j = first; j < i; j++)
          if (states[j].present_ok && states[j].port != ingress) return 1;
      end
    end
    return 0;
  endfunction

  // Configuration ring model
  localparam int NODES = 5;

  bit [7:0] ring_register[NODES][16];
  bit [7:0] committed[NODES][16];
  int commits[NODES];

  function automatic bit [7:0] register_reset(int node, int address);
    if (address == 0) return node == 0 ? 8'h01 : 8'h02;
    if (node == 0) begin
      case (address)
        2: return 8'h07;
        4: return 8'd20;
        5: return 8'd3;
        default: return 8'h00;
      endcase
    end
    if (address == 2) return 8'h03;
    return 8'h00;
  endfunction

  function automatic bit register_writable(int node, int address);
    if (address >= 1 && address <= 3) return 1;
    if (node == 0 && (address == 4 || address == 5)) return 1;
    return 0;
  endfunction

  function automatic void ring_reset();
    for (int node = 0; node < NODES; node++) begin
      for (int address = 0; address < 16; address++) ring_register[node][address] = register_reset(node, address);
      commits[node] = 0;
    end
  endfunction

  function automatic void core_reset_loads_ring();
    for (int node = 0; node < NODES; node++)
      for (int address = 0; address < 16; address++) committed[node][address] = ring_register[node][address];
  endfunction

  function automatic void ring_write(int node, int address, bit [7:0] data);
    if (register_writable(node, address)) ring_register[node][address] = data;
  endfunction

  function automatic void ring_commit(int node);
    for (int address = 0; address < 16; address++) committed[node][address] = ring_register[node][address];
    commits[node]++;
  endfunction

  function automatic bit learning_enabled();
    return committed[0][2][0];
  endfunction

  function automatic bit aging_enabled();
    return committed[0][2][1];
  endfunction

  function automatic bit moves_enabled();
    return committed[0][2][2];
  endfunction

  function automatic int age_period_log2();
    int value = committed[0][4];
    if (value < 10) value = 10;
    if (value > 30) value = 30;
    return value;
  endfunction

  function automatic int age_limit();
    int value = committed[0][5];
    if (value < 3) value = 3;
    if (value > 7) value = 7;
    return value;
  endfunction

endpackage
