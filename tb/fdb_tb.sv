// Havre-FDB top-level testbench

`timescale 1ns/1ps

module fdb_tb;
  import fdb_pkg::*;
  import fdb_model_pkg::*;

  localparam bit [11:0] VLAN = 12'h05A;
  localparam int PIPES = 4;
  localparam int CHECK_DELAY = 64;
  localparam int RETRY_CYCLES = 4000;

  // A change is notified a few cycles before every cache has taken its invalidation or fill, so a
  // result may still show the table as it was this many cycles before the request was accepted.
  localparam int ACCEPT_SLACK = 32;

  // New stations sent with notifications held in the host run. The notification queues of home take well under a
  // hundred, so the rest must push the learns-dropped counter past 255.
  localparam int HELD_STATIONS = 420;

  // Cycles an age-out notification may wait behind the others that home holds, about forty of two beats each
  localparam int NOTICE_SLACK = 96;

  // Run options
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 0.952;
  real ring_period_ns = 4.0;
  longint watchdog_cycles = 150000;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(ring_period_ns / 3.0);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  // Pipe ports
  logic [1:0] req_valid [PIPES] = '{default: 2'b00};
  logic req_ready [PIPES];
  logic [23:0] req_vlan [PIPES];
  logic [95:0] req_da [PIPES];
  logic [95:0] req_sa [PIPES];
  logic [15:0] req_port [PIPES];
  logic [1:0] rsp_valid [PIPES];
  logic rsp_ready [PIPES] = '{default: 1'b1};
  logic [15:0] rsp_port [PIPES];
  logic [1:0] rsp_hit [PIPES];
  logic [1:0] rsp_src_known [PIPES];
  logic [1:0] rsp_moved [PIPES];

  // Host, ring and test ports
  logic host_cmd_tvalid = 1'b0;
  logic host_cmd_tready;
  logic [63:0] host_cmd_tdata;
  logic host_cmd_tlast;
  logic host_ntf_tvalid;
  logic host_ntf_tready = 1'b1;
  logic [63:0] host_ntf_tdata;
  logic host_ntf_tlast;
  logic ring_in_valid = 1'b0;
  logic ring_in_ready;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_ready = 1'b1;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  fdb_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pipe0_req_valid(req_valid[0]),
    .pipe0_req_ready(req_ready[0]),
    .pipe0_req_vlan(req_vlan[0]),
    .pipe0_req_da(req_da[0]),
    .pipe0_req_sa(req_sa[0]),
    .pipe0_req_port(req_port[0]),
    .pipe0_rsp_valid(rsp_valid[0]),
    .pipe0_rsp_ready(rsp_ready[0]),
    .pipe0_rsp_port(rsp_port[0]),
    .pipe0_rsp_hit(rsp_hit[0]),
    .pipe0_rsp_src_known(rsp_src_known[0]),
    .pipe0_rsp_moved(rsp_moved[0]),
    .pipe1_req_valid(req_valid[1]),
    .pipe1_req_ready(req_ready[1]),
    .pipe1_req_vlan(req_vlan[1]),
    .pipe1_req_da(req_da[1]),
    .pipe1_req_sa(req_sa[1]),
    .pipe1_req_port(req_port[1]),
    .pipe1_rsp_valid(rsp_valid[1]),
    .pipe1_rsp_ready(rsp_ready[1]),
    .pipe1_rsp_port(rsp_port[1]),
    .pipe1_rsp_hit(rsp_hit[1]),
    .pipe1_rsp_src_known(rsp_src_known[1]),
    .pipe1_rsp_moved(rsp_moved[1]),
    .pipe2_req_valid(req_valid[2]),
    .pipe2_req_ready(req_ready[2]),
    .pipe2_req_vlan(req_vlan[2]),
    .pipe2_req_da(req_da[2]),
    .pipe2_req_sa(req_sa[2]),
    .pipe2_req_port(req_port[2]),
    .pipe2_rsp_valid(rsp_valid[2]),
    .pipe2_rsp_ready(rsp_ready[2]),
    .pipe2_rsp_port(rsp_port[2]),
    .pipe2_rsp_hit(rsp_hit[2]),
    .pipe2_rsp_src_known(rsp_src_known[2]),
    .pipe2_rsp_moved(rsp_moved[2]),
    .pipe3_req_valid(req_valid[3]),
    .pipe3_req_ready(req_ready[3]),
    .pipe3_req_vlan(req_vlan[3]),
    .pipe3_req_da(req_da[3]),
    .pipe3_req_sa(req_sa[3]),
    .pipe3_req_port(req_port[3]),
    .pipe3_rsp_valid(rsp_valid[3]),
    .pipe3_rsp_ready(rsp_ready[3]),
    .pipe3_rsp_port(rsp_port[3]),
    .pipe3_rsp_hit(rsp_hit[3]),
    .pipe3_rsp_src_known(rsp_src_known[3]),
    .pipe3_rsp_moved(rsp_moved[3]),
    .host_cmd_tvalid(host_cmd_tvalid),
    .host_cmd_tready(host_cmd_tready),
    .host_cmd_tdata(host_cmd_tdata),
    .host_cmd_tlast(host_cmd_tlast),
    .host_ntf_tvalid(host_ntf_tvalid),
    .host_ntf_tready(host_ntf_tready),
    .host_ntf_tdata(host_ntf_tdata),
    .host_ntf_tlast(host_ntf_tlast),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data)
  );

  // Error reporting
  longint cycle = 0;
  int errors = 0;

  // Beats and result checks
  typedef struct {
    bit [1:0] valid;
    bit [1:0][59:0] da;
    bit [1:0][59:0] sa;
    bit [1:0][7:0] port;
    bit [1:0] expect_moved;
    bit [1:0] expect_set;
    bit [1:0] expect_hit;
    bit [1:0][7:0] expect_port;
    longint expect_from;
    bit [1:0] tally;
    longint accepted;
    longint offered;
    int record;
    bit [1:0] unmoved;
    longint unmoved_from;
    bit [1:0] expect_known;
  } beat_t;

  // Results of recorded beats, by record number
  typedef struct {
    longint accepted;
    longint offered;
    longint taken;
    bit [1:0] valid;
    bit [1:0] hit;
    bit [1:0][7:0] port;
    bit [1:0] known;
    bit [1:0] moved;
  } record_t;

  record_t records [int];
  int record_count = 0;

  typedef struct {
    int pipe;
    int lane;
    bit [59:0] da;
    bit [59:0] sa;
    bit [7:0] ingress;
    longint accepted;
    longint offered;
    longint taken;
    bit hit;
    bit [7:0] port;
    bit known;
    bit moved;
    bit expect_moved;
  } lane_check_t;

  beat_t current_beat [PIPES];
  bit holding [PIPES];
  beat_t script_q [PIPES][$];
  beat_t expect_q [PIPES][$];
  lane_check_t check_q [$];
  lane_check_t retry_q [$];

  // Traffic settings per pipe
  int duty [PIPES];
  int pair_percent [PIPES];
  int miss_percent [PIPES];
  int learn_percent [PIPES];
  int move_percent [PIPES];
  int rsp_mode [PIPES];
  int rsp_percent [PIPES];
  longint release_at [PIPES];
  int gap_pipe = -1;
  longint gap_cycles [$];
  bit [59:0] da_pool [PIPES][$];
  bit [59:0] station_pool [PIPES][$];
  bit [7:0] station_port [bit [59:0]];

  // Statistics
  longint accepted_packets [PIPES];
  longint accepted_beats [PIPES];
  longint results_taken [PIPES];
  bit measure_latency = 0;
  int latency_max = 0;
  int busy_latency_max = 0;
  int latency_beats = 0;
  longint lanes_hit_taken = 0;
  longint lanes_taken = 0;
  longint control_cycles = 0;
  longint control_unknown = 0;
  longint ring_control_cycles = 0;
  int tally_found = 0;
  int expected_checked = 0;
  int tally_not_found = 0;

  // Pool beats that must hit, with each source found at its own port
  bit pool_hits = 0;
  longint known_checked = 0;
  int known_failed = 0;

  // Beats each pipe accepted and cycles in which it was owed a result that was not offered, while a rate is watched
  bit watch_rate = 0;
  longint accept_cycles [PIPES][$];
  longint result_gap_cycles [PIPES][$];

  // Last clock edge before rst_n was released, from which home's age timer counts
  longint core_released_at = 0;

  // Source lookups seen, for learn and move checks
  longint last_sa_cycle [bit [59:0]];
  int sa_credit [bit [67:0]];
  longint sa_credit_cycle [bit [67:0]];

  // Notification stream state
  int ntf_mode = 0;
  int ntf_percent = 100;
  longint ntf_ready_run = 0;
  bit ntf_have_first = 0;
  bit [63:0] ntf_first;
  int learns_seen = 0;
  int moves_seen = 0;
  int age_outs_seen = 0;
  int table_full_seen = 0;
  int ecc_seen = 0;
  int ecc_expected = 0;
  bit [59:0] ecc_expected_key;
  int replies_seen = 0;
  bit ntf_was_held = 0;
  bit [59:0] learned_keys [$];
  longint last_refresh [bit [59:0]];
  longint last_move_cycle [bit [59:0]];
  bit [7:0] learned_port [bit [59:0]];
  longint learned_at [bit [59:0]];
  longint aged_at [bit [59:0]];

  longint refresh_due [bit [59:0]];
  longint visit_seen [bit [10:0]];
  int visit_period_log2 [bit [10:0]];

  // Results that carry a port replaced long before they were offered, and moves reported after the move settled
  bit watch_old_ports = 0;
  int old_port_results = 0;
  longint old_port_latest = 0;
  int unmoved_checked = 0;
  int unmoved_failed = 0;

  // Age-out checks that take a packet's acceptance as the time its lookup reached home
  bit packet_age_checks = 1;

  // Host command stream state
  typedef struct {
    bit [3:0] opcode;
    bit [59:0] key;
    bit [7:0] port;
    bit [7:0] tag;
    int shape;
    longint accepted;
  } command_t;

  command_t command_q [$];
  command_t current_command;
  bit command_active = 0;
  int command_beat = 0;
  bit command_gap = 0;
  command_t pending_command [int];
  int malformed_outstanding = 0;
  int malformed_tags [$];
  longint first_host_beat = -1;
  int next_tag = 0;
  int reply_status [int];
  bit [7:0] reply_port [int];
  bit reply_static [int];

  // Ring state
  bit [7:0] ring_tx_q [$];
  int ring_tx_sent = 0;
  bit [7:0] ring_rx_bytes [$];
  bit [31:0] ring_rx_q [$];
  int ring_out_percent = 100;
  bit commits_known = 1;
  int commit_offset [NODES];
  bit grow_pool = 1;
  bit [59:0] unpooled_stations [$];
  bit home_commit_in_flight = 0;
  bit verbose = 0;
  bit injected [NODES];
  longint ring_reset_start = 0;

  // Values for the next drive edge
  logic [1:0] next_valid [PIPES] = '{default: 2'b00};
  logic [23:0] next_vlan [PIPES];
  logic [95:0] next_da [PIPES];
  logic [95:0] next_sa [PIPES];
  logic [15:0] next_port [PIPES];
  logic next_rsp_ready [PIPES] = '{default: 1'b1};
  logic next_cmd_valid = 1'b0;
  logic [63:0] next_cmd_data = '0;
  logic next_cmd_last = 1'b0;
  logic next_ntf_ready = 1'b1;
  logic next_ring_valid = 1'b0;
  logic [7:0] next_ring_data = '0;
  logic next_ring_out_ready = 1'b1;

  // Bench procedures, kept in a class so that the simulator compiles each once
  class bench;

    static function automatic void fail(string message);
      errors++;
      if (errors <= 40) $display("BENCH FAIL at cycle %0d: %s", cycle, message);
      if (errors == 40) begin
        $display("BENCH FAIL: stopping after %0d errors", errors);
        $finish;
      end
    endfunction

    static function automatic int lanes_of(bit [1:0] valid);
      return int'(valid[0]) + int'(valid[1]);
    endfunction

    static function automatic bit [59:0] junk_key();
      return rng_next()[59:0];
    endfunction

    static function automatic beat_t empty_beat();
      beat_t beat;
      beat.valid = 2'b00;
      for (int l = 0; l < 2; l++) begin
        beat.da[l] = junk_key();
        beat.sa[l] = {beat.da[l][59:48], rng_next()[47:0]};
        beat.port[l] = rng_next()[7:0];
      end
      beat.expect_moved = 2'b00;
      beat.expect_set = 2'b00;
      beat.expect_hit = 2'b00;
      beat.expect_port = '0;
      beat.expect_from = -1;
      beat.tally = 2'b00;
      beat.accepted = -1;
      beat.offered = -1;
      beat.record = -1;
      beat.unmoved = 2'b00;
      beat.unmoved_from = -1;
      beat.expect_known = 2'b00;
      return beat;
    endfunction

    static function automatic void set_lane(ref beat_t beat, input int lane, input bit [59:0] da, input bit [59:0] sa,
                                     input bit [7:0] port);
      beat.valid[lane] = 1'b1;
      beat.da[lane] = da;
      beat.sa[lane] = sa;
      beat.port[lane] = port;
      if (da[59:48] != sa[59:48]) fail("testbench built a lane whose keys differ in VLAN");
    endfunction

    static function automatic bit [59:0] pick_da(int p);
      return da_pool[p][rng_below(da_pool[p].size())];
    endfunction

    static function automatic bit [59:0] pick_station(int p);
      return station_pool[p][rng_below(station_pool[p].size())];
    endfunction

    static function automatic bit [59:0] pick(bit [59:0] keys [$]);
      return keys[rng_below(keys.size())];
    endfunction

    // Random beat from the pipe's pools
    static function automatic beat_t pool_beat(int p);
      beat_t beat = empty_beat();
      bit [1:0] lanes;
      lanes = rng_percent(pair_percent[p]) ? 2'b11 : (rng_next()[0] ? 2'b01 : 2'b10);
      for (int l = 0; l < 2; l++) begin
        bit [59:0] da;
        bit [59:0] sa;
        if (!lanes[l]) continue;
        if (rng_percent(miss_percent[p]) || da_pool[p].size() == 0) da = fresh_key(VLAN, 0, 0);
        else da = pick_da(p);
        if (rng_percent(learn_percent[p]) || station_pool[p].size() == 0) begin
          sa = fresh_key(VLAN, 0, 0);
          station_port[sa] = 8'd1 + rng_below(250);
          if (grow_pool) station_pool[p].push_back(sa);
          else unpooled_stations.push_back(sa);
        end else begin
          sa = pick_station(p);
          if (move_percent[p] > 0 && rng_percent(move_percent[p])) station_port[sa] = other_port(station_port[sa]);
        end
        set_lane(beat, l, da, sa, station_port[sa]);
        if (pool_hits) begin
          beat = marked(beat, da, 1'b1, station_port[da], -1);
          beat.expect_known[l] = 1'b1;
        end
      end
      return beat;
    endfunction

    // Model bookkeeping when a beat is accepted
    static function automatic void note_accepted(beat_t beat);
      for (int l = 0; l < 2; l++) begin
        bit [59:0] sa;
        if (!beat.valid[l]) continue;
        sa = beat.sa[l];
        last_sa_cycle[sa] = cycle;
        sa_credit[{sa, beat.port[l]}] = sa_credit.exists({sa, beat.port[l]}) ? sa_credit[{sa, beat.port[l]}] + 1 : 1;
        sa_credit_cycle[{sa, beat.port[l]}] = cycle;
      end
    endfunction

    // A learn or move needs a packet from that station and port, recent unless notifications were held or a flush
    // holds lookups at home
    static function automatic bit credit_ok(bit [59:0] key, bit [7:0] port);
      if (!sa_credit.exists({key, port}) || sa_credit[{key, port}] == 0) return 0;
      return ntf_was_held || flush_pending() || cycle - sa_credit_cycle[{key, port}] <= 2000;
    endfunction

    // Result lanes against the model
    static function automatic bit lane_ok(lane_check_t check, longint now, output string reason);
      reason = "";
      if (!destination_ok(check.da, check.accepted - ACCEPT_SLACK, check.offered, now, check.hit, check.port)) begin
        key_state_t state = state_now(check.da);
        reason = $sformatf("destination %h gave hit %0d port %0d, table now present %0d port %0d",
                           check.da, check.hit, check.port, state.present_ok, state.port);
        return 0;
      end
      if (!source_ok(check.sa, check.accepted - ACCEPT_SLACK, now, check.ingress, check.known, check.moved)) begin
        key_state_t state = state_now(check.sa);
        reason = $sformatf("source %h from port %0d gave known %0d moved %0d, table now present %0d port %0d",
                           check.sa, check.ingress, check.known, check.moved, state.present_ok, state.port);
        return 0;
      end
      return 1;
    endfunction

    static function automatic void check_lane(lane_check_t check, bit final_pass);
      string reason;
      if (lane_ok(check, cycle, reason)) return;
      // A flush removes dynamic entries without notice until its reply, so a result may wait for it
      if (!final_pass && (cycle < check.taken + RETRY_CYCLES || flush_pending())) begin
        retry_q.push_back(check);
        return;
      end
      fail($sformatf("pipe %0d lane %0d accepted %0d taken %0d: %s", check.pipe, check.lane, check.accepted,
                     check.taken, reason));
    endfunction

    static function automatic void run_checks(bit final_pass);
      int retries;
      while (check_q.size() > 0 && (final_pass || (check_q[0].taken + CHECK_DELAY <= cycle &&
                                                     ntf_ready_run >= CHECK_DELAY)))
        check_lane(check_q.pop_front(), final_pass);
      if (final_pass || (cycle % CHECK_DELAY == 0 && ntf_ready_run >= CHECK_DELAY)) begin
        retries = retry_q.size();
        for (int i = 0; i < retries; i++) check_lane(retry_q.pop_front(), final_pass);
      end
    endfunction

    // Result beat taken from a pipe
    static function automatic void take_result(int p);
      beat_t beat = expect_q[p].pop_front();
      int latency = int'(cycle - beat.accepted);
      results_taken[p]++;
      if (rsp_valid[p] !== beat.valid) begin
        fail($sformatf("pipe %0d result valid %b for a beat of valid %b accepted at %0d", p, rsp_valid[p],
                       beat.valid, beat.accepted));
        return;
      end
      if (beat.record >= 0) begin
        record_t result;
        result.accepted = beat.accepted;
        result.offered = beat.offered < 0 ? cycle : beat.offered;
        result.taken = cycle;
        result.valid = rsp_valid[p];
        result.hit = rsp_hit[p];
        result.port = rsp_port[p];
        result.known = rsp_src_known[p];
        result.moved = rsp_moved[p];
        records[beat.record] = result;
      end
      if (measure_latency && latency > latency_max && rsp_hit[p] == beat.valid) latency_max = latency;
      if (measure_latency && rsp_hit[p] == beat.valid) latency_beats++;
      if (latency > busy_latency_max) busy_latency_max = latency;
      for (int l = 0; l < 2; l++) begin
        lane_check_t check;
        if (!beat.valid[l]) continue;
        if ($isunknown({rsp_hit[p][l], rsp_port[p][8*l+:8], rsp_src_known[p][l], rsp_moved[p][l]})) begin
          fail($sformatf("pipe %0d lane %0d result has unknown bits", p, l));
          continue;
        end
        check.pipe = p;
        check.lane = l;
        check.da = beat.da[l];
        check.sa = beat.sa[l];
        check.ingress = beat.port[l];
        check.accepted = beat.accepted;
        check.offered = beat.offered < 0 ? cycle : beat.offered;
        check.taken = cycle;
        check.hit = rsp_hit[p][l];
        check.port = rsp_port[p][8*l+:8];
        check.known = rsp_src_known[p][l];
        check.moved = rsp_moved[p][l];
        check.expect_moved = beat.expect_moved[l];
        lanes_taken++;
        if (check.hit) lanes_hit_taken++;
        if (!check.hit && check.port != 0) fail($sformatf("pipe %0d lane %0d: port %0d without hit", p, l, check.port));
        if (check.expect_moved && !check.moved)
          fail($sformatf("pipe %0d lane %0d: station %h from port %0d must report moved", p, l, check.sa,
                         check.ingress));
        if (beat.expect_set[l] && check.offered >= beat.expect_from) expected_checked++;
        if (beat.expect_set[l] && check.offered >= beat.expect_from &&
            (check.hit != beat.expect_hit[l] || (check.hit && check.port != beat.expect_port[l])))
          fail($sformatf("pipe %0d lane %0d: %h offered at %0d gave hit %0d port %0d, expected hit %0d port %0d", p, l,
                         check.da, check.offered, check.hit, check.port, beat.expect_hit[l], beat.expect_port[l]));
        if (beat.unmoved[l] && check.accepted >= beat.unmoved_from) begin
          unmoved_checked++;
          if (check.moved) begin
            unmoved_failed++;
            if (unmoved_failed <= 8)
              fail($sformatf("pipe %0d lane %0d: station %h from port %0d accepted at %0d, %0d cycles after its move notification, reported moved",
                             p, l, check.sa, check.ingress, check.accepted,
                             check.accepted - beat.unmoved_from + longint'(invalidate_slack)));
          end
        end
        if (watch_old_ports && check.hit) begin
          longint since;
          if (replaced_port(check.da, check.offered, check.port, since)) begin
            old_port_results++;
            if (since > old_port_latest) old_port_latest = since;
            if (old_port_results <= 8)
              fail($sformatf("pipe %0d lane %0d: %h first offered at %0d, %0d cycles after its move notification, gave its old port %0d",
                             p, l, check.da, check.offered, since, check.port));
          end
        end
        if (beat.expect_known[l]) begin
          known_checked++;
          if (!check.known || check.moved) begin
            known_failed++;
            if (known_failed <= 8)
              fail($sformatf("pipe %0d lane %0d: station %h from its own port %0d gave known %0d moved %0d", p, l,
                             check.sa, check.ingress, check.known, check.moved));
          end
        end
        if (beat.tally[l] && check.hit) tally_found++;
        if (beat.tally[l] && !check.hit) tally_not_found++;
        check_q.push_back(check);
      end
    endfunction

    // One clock of a pipe's driver and monitor
    static task automatic pipe_step(int p);
      beat_t beat;
      if (rst_n && req_valid[p] != 2'b00 && req_ready[p] === 1'b1) begin
        beat = current_beat[p];
        beat.accepted = cycle;
        beat.offered = -1;
        note_accepted(beat);
        expect_q[p].push_back(beat);
        holding[p] = 0;
        accepted_packets[p] += lanes_of(beat.valid);
        accepted_beats[p]++;
        if (watch_rate) accept_cycles[p].push_back(cycle);
      end
      if (!rst_n && cycle > 4 && req_ready[p] === 1'b1) fail($sformatf("pipe %0d req_ready high during rst_n", p));
      if (rst_n && $isunknown(req_ready[p])) fail($sformatf("pipe %0d req_ready unknown", p));
      if (rst_n && $isunknown(rsp_valid[p])) fail($sformatf("pipe %0d rsp_valid unknown", p));
      if (p == gap_pipe && rst_n && rsp_valid[p] == 2'b00 && rsp_ready[p] && expect_q[p].size() > 0)
        gap_cycles.push_back(cycle);
      if (watch_rate && rst_n && rsp_valid[p] == 2'b00 && rsp_ready[p] && expect_q[p].size() > 0)
        result_gap_cycles[p].push_back(cycle);
      if (rst_n && rsp_valid[p] != 2'b00 && !$isunknown(rsp_valid[p])) begin
        if (expect_q[p].size() == 0) begin
          if (rsp_ready[p]) fail($sformatf("pipe %0d result %b with no request outstanding", p, rsp_valid[p]));
        end else begin
          if (expect_q[p][0].offered < 0) expect_q[p][0].offered = cycle;
          if (rsp_ready[p]) take_result(p);
        end
      end
      if (!holding[p]) begin
        if (script_q[p].size() > 0) begin
          current_beat[p] = script_q[p].pop_front();
          holding[p] = current_beat[p].valid != 2'b00;
        end else if (duty[p] > 0 && rng_percent(duty[p])) begin
          current_beat[p] = pool_beat(p);
          holding[p] = 1;
        end
      end
      beat = holding[p] ? current_beat[p] : empty_beat();
      next_valid[p] = beat.valid;
      next_vlan[p] = {beat.da[1][59:48], beat.da[0][59:48]};
      next_da[p] = {beat.da[1][47:0], beat.da[0][47:0]};
      next_sa[p] = {beat.sa[1][47:0], beat.sa[0][47:0]};
      next_port[p] = {beat.port[1], beat.port[0]};
      case (rsp_mode[p])
        1: next_rsp_ready[p] = rng_percent(rsp_percent[p]);
        2: next_rsp_ready[p] = 1'b0;
        3: next_rsp_ready[p] = cycle + 1 >= release_at[p];
        default: next_rsp_ready[p] = 1'b1;
      endcase
    endtask

    // Host command beats
    // Shapes: 0 two beats, 1 one beat, 2 three beats, 3 two beats with a gap, 4 four beats with a gap
    static function automatic int command_beats(command_t command);
      case (command.shape)
        1: return 1;
        2: return 3;
        4: return 4;
        default: return 2;
      endcase
    endfunction

    static task automatic host_step();
      if (rst_n && host_cmd_tvalid && host_cmd_tready === 1'b1) begin
        if (first_host_beat < 0) first_host_beat = cycle;
        command_beat++;
        if (command_beat == command_beats(current_command)) begin
          current_command.accepted = cycle;
          if (current_command.shape inside {0, 3}) pending_command[current_command.tag] = current_command;
          else begin
            malformed_outstanding++;
            malformed_tags.push_back(current_command.shape == 1 ? 0 : -1);
          end
          command_active = 0;
          command_beat = 0;
        end
      end
      if (!rst_n && cycle > 4 && host_cmd_tready === 1'b1) fail("host_cmd_tready high during rst_n");
      if (rst_n && $isunknown(host_cmd_tready)) fail("host_cmd_tready unknown");
      if (!command_active && command_q.size() > 0) begin
        current_command = command_q.pop_front();
        command_active = 1;
        command_beat = 0;
        command_gap = current_command.shape inside {3, 4};
      end
      next_cmd_valid = command_active;
      if (command_active && command_gap && command_beat == (current_command.shape == 4 ? 2 : 1)) begin
        next_cmd_valid = 1'b0;
        command_gap = 0;
      end
      if (command_beat == 0) next_cmd_data = {current_command.opcode, current_command.key};
      else next_cmd_data = {48'd0, current_command.tag, current_command.port};
      next_cmd_last = command_active && command_beat == command_beats(current_command) - 1;
    endtask

    // Replies to host commands
    static function automatic bit presence_ok(bit [59:0] key, longint accepted, longint now, bit present, bit [7:0] port,
                                       bit is_static, bit check_port);
      key_state_t states[$];
      int first = 0;
      states_of(key, states);
      foreach (states[i]) if (states[i].cycle <= accepted) first = i;
      for (int i = first; i < states.size(); i++) begin
        if (states[i].cycle > now) break;
        if (!present && states[i].absent_ok) return 1;
        if (present && states[i].present_ok &&
            (!check_port || (states[i].port == port && states[i].is_static == is_static)))
          return 1;
      end
      return 0;
    endfunction

    static function automatic void handle_reply(bit [63:0] first, bit [63:0] second);
      int tag = second[15:8];
      int status = second[19:16];
      command_t command;
      key_state_t state;
      replies_seen++;
      if (!pending_command.exists(tag)) begin
        if (status == 3 && malformed_outstanding > 0) begin
          malformed_outstanding--;
          if (malformed_tags.size() > 0 && malformed_tags[0] >= 0 && tag != malformed_tags[0])
            fail($sformatf("reply to a one-beat message carries tag %0d", tag));
          if (malformed_tags.size() > 0) void'(malformed_tags.pop_front());
          reply_status[-1] = status;
        end else begin
          fail($sformatf("reply with tag %0d status %0d matches no command", tag, status));
        end
        return;
      end
      command = pending_command[tag];
      pending_command.delete(tag);
      state = state_now(command.key);
      reply_status[tag] = status;
      reply_port[tag] = second[7:0];
      reply_static[tag] = second[20];
      if (command.opcode inside {CMD_INSERT_STATIC, CMD_DELETE, CMD_READ} && first[59:0] != command.key)
        fail($sformatf("reply to tag %0d carries key %h, command key %h", tag, first[59:0], command.key));
      case (command.opcode)
        CMD_INSERT_STATIC: begin
          if (status == 0) begin
            set_present(command.key, cycle, command.port, 1, 1);
          end else if (status == 2) begin
            if (bucket_occupancy(command.key) < 8 || state.present_ok)
              fail($sformatf("insert static of %h reported a full bucket holding %0d keys", command.key,
                             bucket_occupancy(command.key)));
          end else begin
            fail($sformatf("insert static of %h replied status %0d", command.key, status));
          end
        end
        CMD_DELETE: begin
          if (status == 0) begin
            if (!presence_ok(command.key, command.accepted, cycle, 1, 0, 0, 0))
              fail($sformatf("delete of absent key %h replied done", command.key));
            set_absent(command.key, cycle, 1);
          end else if (status == 1) begin
            if (!presence_ok(command.key, command.accepted, cycle, 0, 0, 0, 0))
              fail($sformatf("delete of present key %h replied not found", command.key));
          end else begin
            fail($sformatf("delete of %h replied status %0d", command.key, status));
          end
        end
        CMD_READ: begin
          if (status == 0) begin
            if (!presence_ok(command.key, command.accepted, cycle, 1, second[7:0], second[20], 1))
              fail($sformatf("read of %h gave port %0d static %0d, table now present %0d port %0d static %0d",
                             command.key, second[7:0], second[20], state.present_ok,
                             state.port, state.is_static));
            if (state.absent_ok)
              set_present(command.key, cycle, second[7:0], second[20], 0);
          end else if (status == 1) begin
            if (!presence_ok(command.key, command.accepted, cycle, 0, 0, 0, 0))
              fail($sformatf("read of present key %h replied not found", command.key));
            // A key left uncertain by an uncorrectable error or a flush was removed with its caches invalidated
            if (state.present_ok) set_absent(command.key, cycle, state.absent_ok);
          end else begin
            fail($sformatf("read of %h replied status %0d", command.key, status));
          end
        end
        CMD_FLUSH_DYNAMIC: begin
          if (status != 0) fail($sformatf("flush replied status %0d", status));
          foreach (history[key]) begin
            key_state_t state = state_now(key);
            if (!state.present_ok || state.is_static) continue;
            if (state.cycle >= command.accepted) set_state(key, cycle, 1, 1, state.port, 0, 1);
            else set_absent(key, cycle, 1);
          end
        end
        default: begin
          if (status != 3) fail($sformatf("opcode %0d replied status %0d", command.opcode, status));
        end
      endcase
    endfunction

    static function automatic bit flush_pending();
      foreach (pending_command[tag]) if (pending_command[tag].opcode == CMD_FLUSH_DYNAMIC) return 1;
      return 0;
    endfunction

    // Notifications against the model
    static function automatic void handle_notification(bit [63:0] first, bit [63:0] second);
      bit [3:0] kind = first[63:60];
      bit [59:0] key = first[59:0];
      bit [7:0] port = second[7:0];
      bit [7:0] old_port = second[15:8];
      key_state_t state = state_now(key);
      if (second[63:21] != 0) fail($sformatf("notification %0d has reserved bits set: %h", kind, second));
      if (verbose) $display("[%0d] notification %0d key %h port %0d old %0d status %0d", cycle, kind, key, port,
                            old_port, second[19:16]);
      case (kind)
        NTF_LEARN: begin
          learns_seen++;
          if (!learning_enabled() && !(home_commit_in_flight && ring_register[0][2][0]))
            fail($sformatf("learn of %h while learning is disabled", key));
          // A flush in progress removes dynamic entries without notice and invalidates their caches
          if (state.present_ok && !state.absent_ok && !state.is_static && flush_pending())
            set_absent(key, cycle, 1);
          else if (state.present_ok && !state.absent_ok)
            fail($sformatf("learn of %h port %0d, already present at port %0d", key, port, state.port));
          if (!credit_ok(key, port))
            fail($sformatf("learn of %h port %0d with no source lookup outstanding", key, port));
          if (sa_credit.exists({key, port}) && sa_credit[{key, port}] > 0) sa_credit[{key, port}]--;
          set_present(key, cycle, port, 0, 0);
          last_refresh[key] = cycle;
          learned_port[key] = port;
          learned_at[key] = cycle;
          learned_keys.push_back(key);
        end
        NTF_MOVE: begin
          moves_seen++;
          if (!moves_enabled() && !(home_commit_in_flight && ring_register[0][2][2]))
            fail($sformatf("move of %h while moves are disabled", key));
          if (!state.present_ok || state.is_static || state.port != old_port || old_port == port)
            fail($sformatf("move of %h from %0d to %0d, table has present %0d port %0d static %0d", key, old_port,
                           port, state.present_ok, state.port, state.is_static));
          if (!credit_ok(key, port))
            fail($sformatf("move of %h to port %0d with no source lookup outstanding", key, port));
          if (sa_credit.exists({key, port}) && sa_credit[{key, port}] > 0) sa_credit[{key, port}]--;
          set_present(key, cycle, port, 0, 1);
          last_refresh[key] = cycle;
          last_move_cycle[key] = cycle;
        end
        NTF_AGE_OUT: begin
          longint period = longint'(1) << age_period_log2();
          age_outs_seen++;
          if (!aging_enabled() && !(home_commit_in_flight && ring_register[0][2][1]))
            fail($sformatf("age-out of %h while aging is disabled", key));
          if (!state.present_ok || state.is_static)
            fail($sformatf("age-out of %h, table has present %0d static %0d", key, state.present_ok,
                           state.is_static));
          if (packet_age_checks && last_sa_cycle.exists(key) && cycle - last_sa_cycle[key] <= longint'(age_limit() - 2) * period)
            fail($sformatf("age-out of %h only %0d cycles after its last packet", key, cycle - last_sa_cycle[key]));
          if (last_refresh.exists(key) && (!last_sa_cycle.exists(key) || last_sa_cycle[key] < last_refresh[key]) &&
              cycle - last_refresh[key] < longint'(age_limit() - 1) * period - 64)
            fail($sformatf("age-out of %h only %0d cycles after its learn", key, cycle - last_refresh[key]));
          if (packet_age_checks && last_refresh.exists(key) &&
              (!last_sa_cycle.exists(key) || last_sa_cycle[key] < last_refresh[key]) &&
              cycle - last_refresh[key] > longint'(age_limit()) * period + 256)
            fail($sformatf("age-out of %h %0d cycles after its learn, past the age limit", key,
                           cycle - last_refresh[key]));
          if (refresh_due.exists(key) && cycle - refresh_due[key] < longint'(age_limit() - 1) * period - 64)
            fail($sformatf("age-out of %h only %0d cycles after a source hit that had to refresh it", key,
                           cycle - refresh_due[key]));

          // A bucket is visited once a period at a fixed point, taken from its last age-out. An entry is removed
          // at the visit AGE_LIMIT - 1 periods after the first visit that follows its learn or move.
          if (packet_age_checks && visit_seen.exists(hash_index(key)) &&
              visit_period_log2[hash_index(key)] == age_period_log2() &&
              last_refresh.exists(key) && (!last_sa_cycle.exists(key) || last_sa_cycle[key] < last_refresh[key])) begin
            longint visit = visit_seen[hash_index(key)];
            while (visit > last_refresh[key]) visit -= period;
            while (visit <= last_refresh[key]) visit += period;
            if (cycle > visit + longint'(age_limit() - 1) * period + 192)
              fail($sformatf("age-out of %h %0d cycles after the visit at which it reached the age limit", key,
                             cycle - visit - longint'(age_limit() - 1) * period));
          end
          visit_seen[hash_index(key)] = cycle;
          visit_period_log2[hash_index(key)] = age_period_log2();
          aged_at[key] = cycle;
          set_absent(key, cycle, 1);
        end
        NTF_TABLE_FULL: begin
          table_full_seen++;
          if (state.present_ok && !state.absent_ok)
            fail($sformatf("table full for %h, which is present", key));
          if (bucket_occupancy(key) < 8)
            fail($sformatf("table full for %h with %0d keys in its bucket", key, bucket_occupancy(key)));
        end
        NTF_ECC_ERROR: begin
          bit [10:0] index = {key[10:2], key[1:0]};
          ecc_seen++;
          if (key[59:11] != 0) fail($sformatf("ECC notification with key bits above the index: %h", key));
          if (ecc_expected == 0) begin
            fail($sformatf("unexpected ECC error notification for index %h", index));
          end else begin
            ecc_expected--;
            if (hash_index(ecc_expected_key) != index)
              fail($sformatf("ECC error for index %h, injected into the word of %h (index %h)", index,
                             ecc_expected_key, hash_index(ecc_expected_key)));
          end
          foreach (history[other]) begin
            key_state_t other_state = state_now(other);
            if (hash_index(other) != index || !other_state.present_ok) continue;
            if (other == ecc_expected_key) set_absent(other, cycle, 1);
            else set_state(other, cycle, 1, 1, other_state.port, other_state.is_static, 1);
          end
        end
        NTF_CMD_REPLY: handle_reply(first, second);
        default: fail($sformatf("notification of unknown type %0d", kind));
      endcase
    endfunction

    // Control outputs must be known in every cycle once reset has acted
    static function automatic void control_step();
      bit [1:0] unknown = 2'b00;
      if (cycle < 8) return;
      for (int p = 0; p < PIPES; p++) begin
        if ($isunknown(req_ready[p]) || $isunknown(rsp_valid[p])) begin
          unknown = 2'b01;
          if (control_unknown < 4) fail($sformatf("pipe %0d req_ready %b rsp_valid %b", p, req_ready[p], rsp_valid[p]));
        end
      end
      if ($isunknown({host_cmd_tready, host_ntf_tvalid, host_ntf_tlast})) begin
        unknown = 2'b01;
        if (control_unknown < 4)
          fail($sformatf("host_cmd_tready %b host_ntf_tvalid %b host_ntf_tlast %b", host_cmd_tready, host_ntf_tvalid,
                         host_ntf_tlast));
      end
      control_cycles++;
      if (unknown != 0) control_unknown++;
    endfunction

    static task automatic notification_step();
      if (rst_n && $isunknown(host_ntf_tvalid)) fail("host_ntf_tvalid unknown");
      if (rst_n && host_ntf_tvalid === 1'b1 && host_ntf_tready) begin
        if ($isunknown({host_ntf_tdata, host_ntf_tlast})) fail("notification beat has unknown bits");
        if (!ntf_have_first) begin
          if (host_ntf_tlast) fail("notification with tlast on its first beat");
          ntf_first = host_ntf_tdata;
          ntf_have_first = 1;
        end else begin
          if (!host_ntf_tlast) fail("notification without tlast on its second beat");
          ntf_have_first = 0;
          handle_notification(ntf_first, host_ntf_tdata);
        end
      end
      ntf_ready_run = host_ntf_tready ? ntf_ready_run + 1 : 0;
      case (ntf_mode)
        1: next_ntf_ready = rng_percent(ntf_percent);
        2: next_ntf_ready = 1'b0;
        default: next_ntf_ready = 1'b1;
      endcase
      if (ntf_mode != 0) ntf_was_held = 1;
    endtask

    // Waits
    static task automatic wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    // Beats accepted by each pipe over a number of cycles
    static task automatic count_beats(int cycles, output longint counts [PIPES]);
      longint start [PIPES];
      for (int p = 0; p < PIPES; p++) start[p] = accepted_beats[p];
      wait_cycles(cycles);
      for (int p = 0; p < PIPES; p++) counts[p] = accepted_beats[p] - start[p];
    endtask

    // Ring transactions
    static task automatic ring_send(bit [31:0] frame);
      ring_tx_q.push_back(frame[31:24]);
      ring_tx_q.push_back(frame[23:16]);
      ring_tx_q.push_back(frame[15:8]);
      ring_tx_q.push_back(frame[7:0]);
    endtask

    static task automatic ring_receive(output bit [31:0] frame, input string what);
      int waited = 0;
      while (ring_rx_q.size() == 0 && waited < 20000) begin
        @(posedge clk);
        waited++;
      end
      if (ring_rx_q.size() == 0) begin
        fail($sformatf("no ring frame came back for %s", what));
        frame = 0;
      end else begin
        frame = ring_rx_q.pop_front();
      end
    endtask

    static task automatic ring_write(int node, int address, bit [7:0] data);
      if (address == 3 && data != 0) injected[node] = 1;
      ring_send({8'(node), RING_WRITE, 8'(address), data});
      fdb_model_pkg::ring_write(node, address, data);
    endtask

    static task automatic ring_read(int node, int address, output bit [7:0] data);
      bit [31:0] frame;
      ring_send({8'(node), RING_READ, 8'(address), 8'h00});
      ring_receive(frame, $sformatf("a read of node %0d address %h", node, address));
      if (frame[31:16] != {8'h00, RING_READ_REPLY} || frame[15:8] != 8'(address))
        fail($sformatf("read of node %0d address %h came back as %h", node, address, frame));
      data = frame[7:0];
    endtask

    static task automatic ring_read_check(int node, int address);
      bit [7:0] data;
      bit [7:0] expected;
      ring_read(node, address, data);
      expected = address < 16 ? ring_register[node][address] : 8'h00;
      if (address == 8'h0F) expected = 8'(commits[node] + commit_offset[node]);
      if (address == 8'h0F && !commits_known) return;
      if (data != expected)
        fail($sformatf("node %0d register %h reads %h, expected %h", node, address, data, expected));
    endtask

    // Reads of many registers, sent back to back and checked in order
    static task automatic ring_read_batch(int nodes [$], int addresses [$], output bit [7:0] values [$]);
      bit [31:0] frame;
      values.delete();
      foreach (nodes[i]) ring_send({8'(nodes[i]), RING_READ, 8'(addresses[i]), 8'h00});
      foreach (nodes[i]) begin
        ring_receive(frame, $sformatf("a read of node %0d address %h", nodes[i], addresses[i]));
        if (frame[31:16] != {8'h00, RING_READ_REPLY} || frame[15:8] != 8'(addresses[i]))
          fail($sformatf("read of node %0d address %h came back as %h", nodes[i], addresses[i], frame));
        values.push_back(frame[7:0]);
      end
    endtask

    static task automatic ring_check_batch(int nodes [$], int addresses [$]);
      bit [7:0] values [$];
      ring_read_batch(nodes, addresses, values);
      foreach (nodes[i]) begin
        bit [7:0] expected;
        expected = addresses[i] < 16 ? ring_register[nodes[i]][addresses[i]] : 8'h00;
        if (addresses[i] == 8'h0F) expected = 8'(commits[nodes[i]] + commit_offset[nodes[i]]);
        if (addresses[i] == 8'h0F && !commits_known) continue;
        if (values[i] != expected)
          fail($sformatf("node %0d register %h reads %h, expected %h", nodes[i], addresses[i], values[i], expected));
      end
    endtask

    static task automatic ring_commit(int node);
      bit [31:0] frame;
      if (node == 0) home_commit_in_flight = 1;
      ring_send({8'(node), RING_COMMIT, 8'h5C, 8'hA3});
      ring_receive(frame, $sformatf("a commit of node %0d", node));
      home_commit_in_flight = 0;
      if (frame != {8'h00, RING_COMMIT_DONE, 8'h5C, 8'hA3})
        fail($sformatf("commit of node %0d came back as %h", node, frame));
      fdb_model_pkg::ring_commit(node);
    endtask

    // Several counters read back to back
    static task automatic read_counters(int nodes [$], int numbers [$], output int counts [$]);
      int frame_nodes [$];
      int addresses [$];
      bit [7:0] values [$];
      foreach (nodes[i]) begin
        frame_nodes.push_back(nodes[i]);
        addresses.push_back(8'h10 + 2 * numbers[i]);
        frame_nodes.push_back(nodes[i]);
        addresses.push_back(8'h11 + 2 * numbers[i]);
      end
      ring_read_batch(frame_nodes, addresses, values);
      counts.delete();
      foreach (nodes[i]) counts.push_back({values[2 * i + 1], values[2 * i]});
    endtask

    static task automatic read_counter(int node, int number, output int value);
      bit [7:0] low;
      bit [7:0] high;
      ring_read(node, 8'h10 + 2 * number, low);
      ring_read(node, 8'h11 + 2 * number, high);
      value = {high, low};
    endtask

    // Host commands
    static task automatic host_command(bit [3:0] opcode, bit [59:0] key, bit [7:0] port, output int tag);
      command_t command;
      tag = next_tag;
      next_tag = (next_tag + 1) % 256;
      command.opcode = opcode;
      command.key = key;
      command.port = port;
      command.tag = 8'(tag);
      command.shape = 0;
      command.accepted = -1;
      command_q.push_back(command);
    endtask

    static task automatic host_wait_idle(int limit);
      int waited = 0;
      while ((command_q.size() > 0 || command_active || pending_command.size() > 0 || malformed_outstanding > 0) &&
             waited < limit) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= limit)
        fail($sformatf("%0d host commands not answered", pending_command.size() + malformed_outstanding));
    endtask

    static task automatic host_do(bit [3:0] opcode, bit [59:0] key, bit [7:0] port, output int status);
      int tag;
      host_command(opcode, key, port, tag);
      host_wait_idle(opcode == CMD_FLUSH_DYNAMIC ? 20000 : 5000);
      status = reply_status.exists(tag) ? reply_status[tag] : -1;
      reply_status.delete(tag);
    endtask

    // Pipe scripts
    static task automatic push_beat(int p, beat_t beat);
      script_q[p].push_back(beat);
    endtask

    static task automatic push_idle(int p, int count);
      repeat (count) script_q[p].push_back(empty_beat());
    endtask

    static task automatic push_lookup(int p, bit [59:0] da0, bit [59:0] da1, bit [59:0] sa0, bit [59:0] sa1);
      beat_t beat = empty_beat();
      set_lane(beat, 0, da0, sa0, station_port[sa0]);
      set_lane(beat, 1, da1, sa1, station_port[sa1]);
      script_q[p].push_back(beat);
    endtask

    static task automatic wait_scripts(int limit);
      int waited = 0;
      bit busy = 1;
      while (busy && waited < limit) begin
        busy = 0;
        for (int p = 0; p < PIPES; p++) if (script_q[p].size() > 0 || holding[p]) busy = 1;
        @(posedge clk);
        waited++;
      end
      if (busy) fail("pipe scripts did not drain");
    endtask

    static task automatic wait_results(int limit);
      int waited = 0;
      bit busy = 1;
      while (busy && waited < limit) begin
        busy = 0;
        for (int p = 0; p < PIPES; p++) if (script_q[p].size() > 0 || holding[p] || expect_q[p].size() > 0) busy = 1;
        @(posedge clk);
        waited++;
      end
      if (busy) begin
        for (int p = 0; p < PIPES; p++)
          if (expect_q[p].size() > 0)
            fail($sformatf("pipe %0d has %0d results outstanding, oldest accepted at %0d", p, expect_q[p].size(),
                           expect_q[p][0].accepted));
      end
    endtask

    static task automatic wait_pipe(int p, int limit);
      int waited = 0;
      while ((script_q[p].size() > 0 || holding[p] || expect_q[p].size() > 0) && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= limit) fail($sformatf("pipe %0d did not drain its script", p));
    endtask

    static task automatic stop_traffic();
      for (int p = 0; p < PIPES; p++) duty[p] = 0;
    endtask

    static task automatic wait_present(bit [59:0] key, int limit, string what);
      int waited = 0;
      while (!is_present(key) && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      if (!is_present(key)) fail($sformatf("%s: key %h never entered the table", what, key));
    endtask

    static function automatic bit all_present(bit [59:0] keys [$]);
      foreach (keys[i]) if (!is_present(keys[i])) return 0;
      return 1;
    endfunction

    // A bucket whose keys the model holds all absent
    static function automatic bit bucket_free(bit [10:0] index);
      foreach (history[key]) if (hash_index(key) == index && !is_absent(key)) return 0;
      return 1;
    endfunction

    // Pick a fresh key whose bucket holds no key that the model has or may have
    static function automatic bit [59:0] lone_key(bit [10:0] index, bit [10:0] mask);
      bit [59:0] key = fresh_key(VLAN, index, mask);

      // Loop with while rather than do-while. The simulator loses values set in a do-while that calls a class
      // function when that loop is not nested in another loop.
      while (!bucket_free(hash_index(key))) key = fresh_key(VLAN, index, mask);
      return key;
    endfunction

    // Learn stations from one pipe (every pipe in turn when p is negative), repeating until every learn is notified
    static task automatic learn_stations(int p, bit [59:0] keys [$]);
      for (int round = 0; round < 8; round++) begin
        bit [59:0] missing [$];
        int waited;
        foreach (keys[i]) if (!is_present(keys[i])) missing.push_back(keys[i]);
        if (missing.size() == 0) return;
        for (int i = 0; i < missing.size(); i += 2) begin
          bit [59:0] second = missing[(i + 1) % missing.size()];
          int pipe = p < 0 ? (i / 2) % PIPES : p;
          push_lookup(pipe, missing[i], second, missing[i], second);
          push_idle(pipe, 1);
        end
        wait_results(20000);
        waited = 0;
        while (!all_present(keys) && waited < 200) begin
          @(posedge clk);
          waited++;
        end
      end
      foreach (keys[i]) if (!is_present(keys[i])) fail($sformatf("station %h was never learned", keys[i]));
    endtask

    // Look keys up with idle gaps so that every cache installs them
    static task automatic warm_caches(bit [59:0] keys [$], int passes);
      for (int pass = 0; pass < passes; pass++) begin
        for (int p = 0; p < PIPES; p++) begin
          for (int i = 0; i < keys.size(); i += 2) begin
            bit [59:0] second = keys[(i + 1) % keys.size()];
            push_lookup(p, keys[i], second, keys[i], second);
            push_idle(p, 2);
          end
        end
        wait_results(40000);
        wait_cycles(50);
      end
    endtask

    static function automatic void clear_pools();
      for (int p = 0; p < PIPES; p++) begin
        da_pool[p].delete();
        station_pool[p].delete();
        duty[p] = 0;
        pair_percent[p] = 100;
        miss_percent[p] = 0;
        learn_percent[p] = 0;
        move_percent[p] = 0;
        rsp_mode[p] = 0;
        rsp_percent[p] = 100;
      end
    endfunction

    static function automatic void use_pools(int p, bit [59:0] da_keys [$], bit [59:0] stations [$]);
      da_pool[p] = da_keys;
      station_pool[p] = stations;
    endfunction

    // Stations with fixed cache sets, two per set
    static function automatic void make_stations(int count, output bit [59:0] keys [$]);
      keys.delete();
      for (int i = 0; i < count; i++) begin
        bit [59:0] key = fresh_key(VLAN, 11'(i % 64), 11'h03F);
        station_port[key] = 8'd1 + rng_below(250);
        keys.push_back(key);
      end
    endfunction

    // Pairs of stations in one cache set whose tags differ in one bit, bits 6 to 47 in turn
    static function automatic void alias_stations(int pairs, output bit [59:0] keys [$]);
      keys.delete();
      for (int i = 0; i < pairs; i++) begin
        int bit_index = 6 + i % 42;
        bit [59:0] key = fresh_key(VLAN, 11'(i % 64), 11'h03F);
        bit [59:0] twin = key;
        twin[bit_index] = ~twin[bit_index];

        // Flip the low key bit that cancels the fold bit, so the index stays in the set
        if (bit_index >= 11 && (bit_index - 11) % 11 <= 5) twin[(bit_index - 11) % 11] = ~twin[(bit_index - 11) % 11];
        if (key_cache_set(twin) != key_cache_set(key) || used_keys.exists(twin))
          fail($sformatf("testbench built a twin of %h outside its set", key));
        used_keys[twin] = 1;
        station_port[key] = 8'd1 + rng_below(250);
        station_port[twin] = other_port(station_port[key]);
        keys.push_back(key);
        keys.push_back(twin);
      end
    endfunction

    // Resets
    static task automatic reset_model_core();
      for (int p = 0; p < PIPES; p++) expect_q[p].delete();
      pending_command.delete();
      malformed_outstanding = 0;
      malformed_tags.delete();
      command_beat = 0;
      ntf_have_first = 0;
      sa_credit.delete();
      clear_table(cycle);
      core_reset_loads_ring();
      learns_seen = 0;
      moves_seen = 0;
      age_outs_seen = 0;
      table_full_seen = 0;
      ecc_seen = 0;
      ntf_was_held = 0;
    endtask

    static task automatic start_up();
      int waited = 0;
      bit ready_all;
      ring_reset();
      core_reset_loads_ring();
      for (int p = 0; p < PIPES; p++) holding[p] = 0;
      clear_pools();
      repeat (4) @(negedge ring_clk);
      repeat (3) @(negedge clk);
      ring_rst_n = 1'b1;
      rst_n = 1'b1;
      do begin
        @(posedge clk);
        waited++;
        ready_all = host_cmd_tready === 1'b1 && ring_in_ready === 1'b1;
        for (int p = 0; p < PIPES; p++) if (req_ready[p] !== 1'b1) ready_all = 0;
      end while (!ready_all && waited < 5000);
      if (!ready_all) fail("ports did not become ready after reset");
      $display("[%0d] reset done, ready after %0d cycles", cycle, waited);
    endtask

    // Counters count events, so with no traffic every reading must repeat the first
    static task automatic check_idle_counters();
      int nodes [$];
      int numbers [$];
      int first [$];
      int again [$];
      for (int node = 0; node < NODES; node++) begin
        for (int number = 0; number < (node == 0 ? 8 : 4); number++) begin
          nodes.push_back(node);
          numbers.push_back(number);
        end
      end
      read_counters(nodes, numbers, first);
      for (int pass = 0; pass < 3; pass++) begin
        wait_cycles(37 + 11 * pass);
        read_counters(nodes, numbers, again);
        foreach (nodes[i])
          if (again[i] != first[i])
            fail($sformatf("node %0d counter %0d went from %0d to %0d with no traffic", nodes[i], numbers[i],
                           first[i], again[i]));
      end
      $display("[%0d] %0d counters held still over four idle readings", cycle, nodes.size());
    endtask

    // Drain traffic and check what is left
    static task automatic finish_test();
      int counts [$];
      stop_traffic();
      for (int p = 0; p < PIPES; p++) rsp_mode[p] = 0;
      ntf_mode = 0;
      ring_out_percent = 100;
      wait_results(20000);
      host_wait_idle(20000);
      wait_cycles(300);
      run_checks(1);
      // Read the notification counters, the corrected errors and the caches' parity errors
      read_counters('{0, 0, 0, 0, 0, 0, 1, 2, 3, 4}, '{0, 3, 7, 6, 2, 5, 1, 1, 1, 1}, counts);
      for (int node = 0; node < NODES; node++)
        if (!injected[node] && counts[5 + node] != 0)
          fail($sformatf("node %0d counted %0d %s errors with no injection", node, counts[5 + node],
                         node == 0 ? "corrected ECC" : "parity"));
      if (!ntf_was_held) begin
        if (counts[0] != learns_seen)
          fail($sformatf("home learn counter %0d, %0d learn notifications", counts[0], learns_seen));
        if (counts[1] != moves_seen)
          fail($sformatf("home move counter %0d, %0d move notifications", counts[1], moves_seen));
        if (counts[2] != age_outs_seen)
          fail($sformatf("home age-out counter %0d, %0d age-out notifications", counts[2], age_outs_seen));
        if (counts[3] != ecc_seen)
          fail($sformatf("home ECC error counter %0d, %0d notifications", counts[3], ecc_seen));
        if (counts[4] != table_full_seen)
          fail($sformatf("home table-full counter %0d, %0d notifications", counts[4], table_full_seen));
      end
      if (ecc_expected != 0) fail($sformatf("%0d injected ECC errors never notified", ecc_expected));
      check_idle_counters();
      run_checks(1);
      $display("[%0d] control outputs: every valid, ready and tlast known in %0d of %0d clk cycles and %0d ring_clk cycles",
               cycle, control_cycles - control_unknown, control_cycles, ring_control_cycles);
      $display("[%0d] %0d lanes checked (%0d hits, %0d against a stated result), %0d learns, %0d moves, %0d age-outs, %0d table-full, %0d ECC, %0d replies",
               cycle, lanes_taken, lanes_hit_taken, expected_checked, learns_seen, moves_seen, age_outs_seen,
               table_full_seen, ecc_seen, replies_seen);
    endtask

    // Four cache sets filled in every way, then each station looked up alone in every lane. The sets come in two
    // complementary pairs, so every tag bit of every way holds a 0 in one set and a 1 in the other. Three key
    // bits vary within a set: bits 6 to 8 in the first pair and 9 to 11 in the second, which the other pair holds
    // constant.
    static task automatic case_every_way();
      bit [59:0] residents [$];
      bit [59:0] anchors [$];
      int misses_before [$];
      int misses_after [$];
      $display("[%0d] workload: four cache sets filled in every way, each tag bit of each way both 0 and 1", cycle);
      for (int family = 0; family < 4; family++) begin
        bit [59:0] base = family % 2 == 1 ? ~residents[8 * (family - 1)] : rng_next()[59:0];
        int shift = family < 2 ? 6 : 9;
        bit [5:0] set = 6'h10 + 6'(family);
        bit [59:0] anchor;
        bit [10:0] fold;
        for (int i = 0; i < 8; i++) begin
          bit [59:0] key = base ^ (60'(i) << shift);
          fold = fold_of(key);
          key[5:0] = set ^ fold[5:0];
          if (used_keys.exists(key)) fail($sformatf("testbench built station %h twice", key));
          used_keys[key] = 1;
          station_port[key] = 8'd1 + rng_below(250);
          residents.push_back(key);
        end

        // Give each set a source station of its VLAN in another set, so that each resident is fetched by one lane
        anchor = {base[59:48], rng_next()[47:0]};
        fold = fold_of(anchor);
        anchor[5:0] = (set + 6'h10) ^ fold[5:0];
        used_keys[anchor] = 1;
        station_port[anchor] = 8'd1 + rng_below(250);
        anchors.push_back(anchor);
      end
      learn_stations(-1, {residents, anchors});
      warm_caches(anchors, 2);

      // Install the residents, repeating until a pass adds no miss
      read_counters('{1, 2, 3, 4}, '{0, 0, 0, 0}, misses_before);
      for (int pass = 0; pass < 4; pass++) begin
        for (int p = 0; p < PIPES; p++)
          foreach (residents[i]) push_packet(p, residents[i], anchors[i / 8], station_port[anchors[i / 8]], 0);
        wait_results(5000);
        wait_cycles(50);
        read_counters('{1, 2, 3, 4}, '{0, 0, 0, 0}, misses_after);
        if (pass > 0 && misses_after == misses_before) break;
        misses_before = misses_after;
      end

      // Look each resident up in all four lanes, alone, so that every hit is uncontended
      latency_max = 0;
      latency_beats = 0;
      measure_latency = 1;
      for (int p = 0; p < PIPES; p++)
        foreach (residents[i]) begin
          push_lookup(p, residents[i], residents[i], residents[i], residents[i]);
          push_idle(p, 10);
        end
      wait_results(5000);
      measure_latency = 0;
      $display("[%0d] workload: longest hit on the full sets %0d cycles over %0d beats", cycle, latency_max, latency_beats);
      if (latency_max > 7) fail($sformatf("a station of a full set took %0d cycles to hit", latency_max));
      if (latency_beats != PIPES * residents.size()) fail($sformatf("%0d of %0d lookups of full sets hit", latency_beats,
                                                               PIPES * residents.size()));
      latency_max = 0;
      latency_beats = 0;
      case_refill_hole(anchors[0]);
    endtask

    // An unused set of cache 0 filled one station at a time, so that station i takes way i and the victim pointer
    // wraps to way 0. Deleting the station of way 3 leaves the only invalid way three past the pointer, and the next
    // install must take it rather than a valid way.
    static task automatic case_refill_hole(bit [59:0] anchor);
      bit [59:0] residents [$];
      bit [59:0] newcomer [$];
      int status;
      $display("[%0d] workload: a set of cache 0 refilled through a hole three ways past the victim pointer", cycle);
      for (int i = 0; i < 9; i++) begin
        bit [59:0] key = fresh_key(anchor[59:48], 11'h014, 11'h03F);
        station_port[key] = 8'd1 + rng_below(250);
        if (i < 8) residents.push_back(key);
        else newcomer.push_back(key);
      end
      learn_stations(1, {residents, newcomer});
      foreach (residents[i]) begin
        push_packet(0, residents[i], anchor, station_port[anchor], 0);
        push_idle(0, 60);
      end
      wait_results(5000);
      host_do(CMD_DELETE, residents[3], 0, status);
      if (status != 0) fail($sformatf("delete of the station in way 3 replied %0d", status));
      wait_cycles(100);
      push_packet(0, newcomer[0], anchor, station_port[anchor], 0);
      push_idle(0, 60);
      wait_results(5000);

      // Every station left in the set, the newcomer included, must hit without contention
      residents[3] = newcomer[0];
      latency_max = 0;
      latency_beats = 0;
      measure_latency = 1;
      foreach (residents[i]) begin
        push_lookup(0, residents[i], residents[i], anchor, anchor);
        push_idle(0, 10);
      end
      wait_results(5000);
      measure_latency = 0;
      $display("[%0d] workload: longest hit after the refill %0d cycles over %0d beats", cycle, latency_max,
               latency_beats);
      if (latency_max > 7) fail($sformatf("a station of the refilled set took %0d cycles to hit", latency_max));
      if (latency_beats != residents.size())
        fail($sformatf("%0d of %0d lookups of the refilled set hit", latency_beats, residents.size()));
      latency_max = 0;
      latency_beats = 0;
    endtask

    // All-hit workload at full rate
    static task automatic test_workload();
      int counts [$];
      bit [59:0] stations [$];
      int misses_before [PIPES];
      int misses_after [PIPES];
      longint packets_before;
      longint packets_after;
      longint window_start;
      case_every_way();
      $display("[%0d] workload: learning 64 pairs of stations whose tags differ in one bit", cycle);
      alias_stations(64, stations);
      learn_stations(-1, stations);
      $display("[%0d] workload: warming the caches", cycle);
      warm_caches(stations, 2);
      read_counters('{1, 1, 2, 2, 3, 3, 4, 4}, '{0, 3, 0, 3, 0, 3, 0, 3}, counts);
      for (int p = 0; p < PIPES; p++) begin
        misses_before[p] = counts[2 * p];
        $display("[%0d] workload: cache %0d has %0d misses and %0d installs after warm-up", cycle, p,
                 counts[2 * p], counts[2 * p + 1]);
      end

      // Measure the uncontended latency with single beats
      measure_latency = 1;
      for (int p = 0; p < PIPES; p++) begin
        for (int i = 0; i < 8; i++) begin
          push_lookup(p, pick(stations), pick(stations), stations[i], stations[i + 8]);
          push_idle(p, 12);
        end
      end
      wait_results(5000);
      measure_latency = 0;
      if (latency_beats == 0) fail("no latency probe beat hit");

      // Run every pipe at two packets per cycle
      $display("[%0d] workload: full rate on four pipes", cycle);
      for (int p = 0; p < PIPES; p++) begin
        use_pools(p, stations, stations);
        pair_percent[p] = 100;
        duty[p] = 100;
      end
      wait_cycles(200);
      busy_latency_max = 0;
      packets_before = 0;
      for (int p = 0; p < PIPES; p++) packets_before += accepted_packets[p];
      window_start = cycle;
      wait_cycles(1000);
      packets_after = 0;
      for (int p = 0; p < PIPES; p++) packets_after += accepted_packets[p];
      wait_cycles(200);
      stop_traffic();
      wait_results(5000);
      $display("[%0d] workload: longest latency at full rate %0d cycles", cycle, busy_latency_max);
      read_counters('{1, 2, 3, 4}, '{0, 0, 0, 0}, counts);
      for (int p = 0; p < PIPES; p++) begin
        misses_after[p] = counts[p];
        if (misses_after[p] != misses_before[p])
          fail($sformatf("cache %0d missed %0d times in the all-hit workload", p, misses_after[p] - misses_before[p]));
      end
      $display("FIGURE hit_packets_per_kcycle %0d", packets_after - packets_before);
      $display("FIGURE hit_latency_cycles %0d", latency_max);
      if (packets_after - packets_before < 8000)
        fail($sformatf("workload accepted %0d packets in 1000 cycles", packets_after - packets_before));
      if (latency_max > 7) fail($sformatf("hit latency %0d cycles", latency_max));
    endtask

    // Single packets and small helpers
    static task automatic push_packet(int p, bit [59:0] da, bit [59:0] sa, bit [7:0] port, bit expect_moved);
      beat_t beat = empty_beat();
      set_lane(beat, 0, da, sa, port);
      beat.expect_moved[0] = expect_moved;
      script_q[p].push_back(beat);
    endtask

    static task automatic wait_port(bit [59:0] key, bit [7:0] port, int limit, string what);
      int waited = 0;
      key_state_t state;
      do begin
        @(posedge clk);
        waited++;
        state = state_now(key);
      end while (!(state.present_ok && !state.absent_ok && state.port == port) && waited < limit);
      if (!(state.present_ok && !state.absent_ok && state.port == port))
        fail($sformatf("%s: key %h never reached port %0d (present %0d port %0d)", what, key, port, state.present_ok,
                       state.port));
    endtask

    static function automatic bit [7:0] other_port(bit [7:0] port);
      bit [7:0] next;
      do next = 8'd1 + rng_below(250); while (next == port);
      return next;
    endfunction

    // A moved station's next port must differ from the table's too, because an earlier move may have been dropped
    static function automatic bit [7:0] move_port(bit [59:0] key);
      bit [7:0] next;
      do next = other_port(station_port[key]); while (next == state_now(key).port);
      return next;
    endfunction

    static task automatic fresh_stations(int count, bit [10:0] index, bit [10:0] mask, output bit [59:0] keys [$]);
      keys.delete();
      for (int i = 0; i < count; i++) begin
        bit [59:0] key = fresh_key(VLAN, index, mask);
        station_port[key] = 8'd1 + rng_below(250);
        keys.push_back(key);
      end
    endtask

    static function automatic bit at_ports(bit [59:0] keys [$]);
      foreach (keys[i]) if (state_now(keys[i]).port != station_port[keys[i]]) return 0;
      return 1;
    endfunction

    // Move stations by sending one packet from each at a new port
    static task automatic move_stations(int p, bit [59:0] keys [$], bit [59:0] destination, bit wait_done);
      foreach (keys[i]) begin
        station_port[keys[i]] = other_port(station_port[keys[i]]);
        push_packet(p, {keys[i][59:48], destination[47:0]}, keys[i], station_port[keys[i]], 0);
        push_idle(p, 3);
      end
      if (!wait_done) return;

      // Send again for moves dropped on a full notification queue
      for (int round = 0; round < 4; round++) begin
        bit [59:0] pending [$];
        int waited = 0;
        wait_pipe(p, 5000);
        while (!at_ports(keys) && waited < 300) begin
          @(posedge clk);
          waited++;
        end
        foreach (keys[i]) if (state_now(keys[i]).port != station_port[keys[i]]) pending.push_back(keys[i]);
        if (pending.size() == 0) return;
        foreach (pending[i]) begin
          push_packet(p, {pending[i][59:48], destination[47:0]}, pending[i], station_port[pending[i]], 0);
          push_idle(p, 3);
        end
      end
      foreach (keys[i]) wait_port(keys[i], station_port[keys[i]], 100, "move");
    endtask

    static function automatic longint total_lanes();
      return lanes_taken;
    endfunction

    static function automatic longint total_packets();
      longint sum = 0;
      for (int p = 0; p < PIPES; p++) sum += accepted_packets[p];
      return sum;
    endfunction

    // Expected destination results
    static function automatic beat_t marked(beat_t beat, bit [59:0] da, bit hit, bit [7:0] port, longint from);
      for (int l = 0; l < 2; l++)
        if (beat.valid[l] && beat.da[l] == da) begin
          beat.expect_set[l] = 1'b1;
          beat.expect_hit[l] = hit;
          beat.expect_port[l] = port;
          beat.expect_from = from;
        end
      return beat;
    endfunction

    // Check every outstanding lookup of da on pipe p that is first offered at or after a cycle
    static function automatic void expect_result(int p, bit [59:0] da, bit hit, bit [7:0] port, longint from);
      for (int i = 0; i < expect_q[p].size(); i++) expect_q[p][i] = marked(expect_q[p][i], da, hit, port, from);
      for (int i = 0; i < script_q[p].size(); i++) script_q[p][i] = marked(script_q[p][i], da, hit, port, from);
      if (holding[p]) current_beat[p] = marked(current_beat[p], da, hit, port, from);
    endfunction

    static task automatic push_expected(int p, bit [59:0] da, bit [59:0] sa, bit hit, bit [7:0] port);
      beat_t beat = empty_beat();
      set_lane(beat, 0, da, sa, station_port[sa]);
      script_q[p].push_back(marked(beat, da, hit, port, -1));
    endtask

    static task automatic push_tallied(int p, bit [59:0] da, bit [59:0] sa);
      beat_t beat = empty_beat();
      set_lane(beat, 0, da, sa, station_port[sa]);
      beat.tally[0] = 1'b1;
      script_q[p].push_back(beat);
    endtask

    // Wait for the move notification of a key after a given cycle
    static task automatic wait_move(bit [59:0] key, longint after, int limit, output longint seen);
      int waited = 0;
      while (!(last_move_cycle.exists(key) && last_move_cycle[key] > after) && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      seen = last_move_cycle.exists(key) && last_move_cycle[key] > after ? last_move_cycle[key] : -1;
      if (seen < 0) fail($sformatf("no move notification for %h", key));
    endtask

    static task automatic wait_until(longint when);
      while (cycle < when) @(posedge clk);
    endtask

    static function automatic bit moved_after(bit [59:0] key, longint after);
      return last_move_cycle.exists(key) && last_move_cycle[key] > after;
    endfunction

    // Look keys up as destinations and sources, in pairs with idle gaps so that the caches install them. Pipe p takes
    // keys share * p to share * p + share - 1, or every key when share is 0.
    static task automatic warm_shares(bit [59:0] keys [$], int share, int passes);
      for (int pass = 0; pass < passes; pass++) begin
        for (int p = 0; p < PIPES; p++) begin
          bit [59:0] mine [$];
          foreach (keys[i]) if (share == 0 || i / share == p) mine.push_back(keys[i]);
          for (int i = 0; i < mine.size(); i += 2) begin
            bit [59:0] second = mine[(i + 1) % mine.size()];
            push_lookup(p, mine[i], second, mine[i], second);
            push_idle(p, 2);
          end
        end
        wait_results(40000);
        wait_cycles(50);
      end
    endtask

    // Look the keys up once more and require every cache to answer each of these lookups from its table
    static task automatic expect_cached(bit [59:0] keys [$], int share, string what);
      int misses_before [$];
      int misses_after [$];
      wait_cycles(300);
      read_counters('{1, 2, 3, 4}, '{0, 0, 0, 0}, misses_before);
      warm_shares(keys, share, 1);
      wait_cycles(300);
      read_counters('{1, 2, 3, 4}, '{0, 0, 0, 0}, misses_after);
      for (int p = 0; p < PIPES; p++)
        if (misses_after[p] != misses_before[p])
          fail($sformatf("%s: cache %0d missed %0d times on stations it should hold", what, p,
                         misses_after[p] - misses_before[p]));
    endtask

    static task automatic learn_one(int p, bit [59:0] key, bit [59:0] da, string what);
      station_port[key] = 8'd1 + rng_below(250);
      push_packet(p, da, key, station_port[key], 0);
      wait_present(key, 4000, what);
      wait_results(5000);
    endtask

    // Model case 1: a filled entry of cache 0 stops answering once its key is deleted
    static task automatic case_filled_after_delete(bit [59:0] sources [$]);
      bit [59:0] key;
      int status;
      int count_before;
      int count_after;
      int polls;
      $display("[%0d] ring: model case 1, installs off, a filled entry whose key is deleted", cycle);
      key = fresh_key(VLAN, 0, 0);
      learn_one(1, key, sources[4], "model case 1");
      push_expected(0, key, sources[5], 1, station_port[key]);
      wait_results(5000);
      read_counter(1, 2, count_before);
      host_do(CMD_DELETE, key, 0, status);
      if (status != 0) fail($sformatf("delete in model case 1 replied %0d", status));
      polls = 0;
      do begin
        read_counter(1, 2, count_after);
        polls++;
      end while (count_after == count_before && polls < 8);
      if (count_after == count_before) fail("cache 0 counted no invalidation for the deleted key");
      push_expected(0, key, sources[5], 0, 8'd0);
      push_expected(0, key, sources[6], 0, 8'd0);
      wait_results(5000);
    endtask

    // With installs off in cache 0, a filled entry answers later lookups of its key like a hit. The entry is
    // allocated by the destination of lane 1, then looked up from lane 0 and from both lanes.
    static task automatic case_filled_answers(bit [59:0] sources [$]);
      bit [59:0] key;
      beat_t beat;
      int status;
      $display("[%0d] ring: installs off, a filled entry of lane 1 answers lane 0 like a hit", cycle);
      key = fresh_key(VLAN, 0, 0);
      host_do(CMD_INSERT_STATIC, key, 8'h46, status);
      if (status != 0) fail($sformatf("insert static replied %0d", status));
      beat = empty_beat();
      set_lane(beat, 1, key, sources[3], station_port[sources[3]]);
      push_beat(0, beat);
      push_idle(0, 40);
      wait_results(5000);
      latency_max = 0;
      latency_beats = 0;
      measure_latency = 1;
      beat = empty_beat();
      set_lane(beat, 0, key, sources[3], station_port[sources[3]]);
      push_beat(0, beat);
      push_idle(0, 12);
      push_lookup(0, key, key, sources[3], sources[3]);
      push_idle(0, 12);
      wait_results(5000);
      measure_latency = 0;
      $display("[%0d] ring: filled entry answered in at most %0d cycles over %0d beats", cycle, latency_max,
               latency_beats);
      if (latency_max > 7 || latency_beats != 2)
        fail($sformatf("a filled entry answered %0d of 2 beats, the slowest in %0d cycles", latency_beats,
                       latency_max));
      latency_max = 0;
      latency_beats = 0;
    endtask

    // Model case 2: one packet whose destination and source are a known station arriving at a new port
    static task automatic case_same_station(bit [59:0] sources [$]);
      $display("[%0d] learn: model case 2, destination and source one station at a new port", cycle);
      for (int round = 0; round < 8; round++) begin
        bit [59:0] key = fresh_key(VLAN, 0, 0);
        learn_one(1, key, sources[round], "model case 2");

        // Load cache 0's fill port with misses, and its invalidation port with moves from pipe 2
        for (int i = 0; i < (round % 4) * 2; i++)
          push_lookup(0, fresh_key(VLAN, 0, 0), fresh_key(VLAN, 0, 0), sources[i], sources[i + 1]);
        if (round >= 4) begin
          push_idle(2, round - 4);
          move_stations(2, {sources[8 + round]}, sources[0], 0);
        end
        station_port[key] = other_port(station_port[key]);
        push_packet(0, key, key, station_port[key], 1);
        wait_port(key, station_port[key], 4000, "model case 2");
        wait_results(5000);
      end
    endtask

    // Model case 3: a move of a key that cache 0 is fetching, 0 to 30 cycles after the lookup
    static task automatic case_move_after_miss(bit [59:0] sources [$]);
      int delays [$] = '{0, 2, 5, 9, 14, 20, 25, 30};
      $display("[%0d] learn: model case 3, a move 0 to 30 cycles after a miss of the key", cycle);
      foreach (delays[i]) begin
        bit [59:0] key = fresh_key(VLAN, 0, 0);
        longint seen;
        learn_one(2, key, sources[i], "model case 3");
        push_packet(0, key, sources[1], station_port[sources[1]], 0);
        push_idle(1, delays[i]);
        station_port[key] = other_port(station_port[key]);
        push_packet(1, sources[2], key, station_port[key], 1);
        wait_move(key, cycle - 1, 4000, seen);
        wait_results(5000);
        wait_until(seen + 50);
        push_expected(0, key, sources[3], 1, station_port[key]);
        push_idle(0, 30);
        push_expected(0, key, sources[4], 1, station_port[key]);
        wait_results(5000);
      end
    endtask

    // Model case 4: a lookup merged into a not-found request while another pipe learns the key
    static task automatic case_not_found_merge(bit [59:0] sources [$]);
      int found_before = tally_found;
      int not_found_before = tally_not_found;
      $display("[%0d] learn: model case 4, a second lookup within the round trip of a not-found answer", cycle);
      for (int round = 0; round < 6; round++) begin
        bit [59:0] key = fresh_key(VLAN, 0, 0);
        station_port[key] = 8'd1 + rng_below(250);
        push_packet(1, key, sources[0], station_port[sources[0]], 0);
        push_idle(1, 3 + 3 * round);
        push_tallied(1, key, sources[1]);
        push_idle(0, 2);
        push_packet(0, sources[2], key, station_port[key], 0);
        wait_results(5000);
        wait_present(key, 4000, "model case 4");
      end
      $display("[%0d] learn: model case 4 gave %0d found and %0d not found", cycle, tally_found - found_before,
               tally_not_found - not_found_before);
    endtask

    // Model case 5: a move dropped on a full notification queue keeps moved through a delete
    static task automatic case_dropped_move(bit [59:0] key, bit [59:0] sources [$]);
      int count_before;
      int count_after;
      int tag;
      $display("[%0d] host: model case 5, a dropped move, then a delete of the held station", cycle);
      read_counter(0, 4, count_before);
      rsp_mode[0] = 2;
      station_port[key] = other_port(station_port[key]);
      push_packet(0, sources[1], key, station_port[key], 1);
      wait_cycles(100);
      read_counter(0, 4, count_after);
      if (count_after == count_before) fail("home counted no dropped move with the notification queue full");
      ntf_mode = 0;
      wait_cycles(200);
      host_command(CMD_DELETE, key, 0, tag);
      host_wait_idle(5000);
      wait_cycles(60);
      rsp_mode[0] = 0;
      wait_results(5000);
    endtask

    // Model case 6: a queued hit released in the cycles around cache 0's acceptance of its invalidation
    static task automatic case_held_hit(bit [59:0] sources [$], bit [59:0] keys [$]);
      longint seen;
      longint delay = -100;

      // Find the acceptance edge from the result cycle that cache 0 gives up for it
      use_pools(0, sources, sources);
      duty[0] = 100;
      wait_cycles(40);
      gap_cycles.delete();
      gap_pipe = 0;
      station_port[keys[0]] = other_port(station_port[keys[0]]);
      push_packet(1, sources[0], keys[0], station_port[keys[0]], 1);
      wait_move(keys[0], cycle - 1, 2000, seen);
      wait_cycles(40);
      gap_pipe = -1;
      stop_traffic();
      wait_results(5000);
      foreach (gap_cycles[i]) if (delay == -100 && gap_cycles[i] > seen - 16) delay = gap_cycles[i] - 1 - seen;
      if (delay == -100) begin
        fail("cache 0 gave up no result cycle for an invalidation");
        return;
      end
      $display("[%0d] misses: model case 6, cache 0 takes an invalidation %0d cycles after its notification", cycle,
               delay);

      for (int k = -1; k <= 4; k++) begin
        bit [59:0] key = keys[k + 2];
        longint accepted_at;
        release_at[0] = 64'sd1 << 40;
        rsp_mode[0] = 3;
        push_lookup(0, sources[2], sources[3], sources[4], sources[5]);
        push_packet(0, key, sources[6], station_port[sources[6]], 0);
        wait_cycles(20);
        station_port[key] = other_port(station_port[key]);
        push_packet(1, sources[7], key, station_port[key], 1);
        wait_move(key, cycle - 1, 2000, seen);
        accepted_at = seen + delay;
        release_at[0] = accepted_at + k;
        expect_result(0, key, 1, station_port[key], accepted_at + 1);
        wait_until(accepted_at + k + 4);
        rsp_mode[0] = 0;
        wait_results(5000);
      end
    endtask

    // Model cases 7 and 8: hits and installs on one full set of cache 0 while its keys move
    static task automatic case_full_set(bit [59:0] sources [$]);
      bit [59:0] residents [$];
      bit [59:0] newcomers [$];
      longint seen;
      fresh_stations(8, 11'h02A, 11'h03F, residents);
      fresh_stations(12, 11'h02A, 11'h03F, newcomers);
      learn_stations(2, {residents, newcomers});

      $display("[%0d] misses: model case 7, a queued hit on a way that an install of its set could take", cycle);
      for (int round = 0; round < 4; round++) begin
        bit [59:0] key = residents[round];
        foreach (residents[i]) begin
          push_lookup(0, residents[i], residents[i], sources[i], sources[i + 1]);
          push_idle(0, 12);
        end
        wait_results(5000);
        rsp_mode[0] = 2;
        push_lookup(0, sources[0], sources[1], sources[2], sources[3]);
        push_packet(0, key, sources[4], station_port[sources[4]], 0);
        push_packet(0, newcomers[round], sources[5], station_port[sources[5]], 0);
        wait_cycles(80);
        station_port[key] = other_port(station_port[key]);
        push_packet(1, sources[6], key, station_port[key], 1);
        wait_move(key, cycle - 1, 2000, seen);
        expect_result(0, key, 1, station_port[key], -1);
        wait_until(seen + 50);
        rsp_mode[0] = 0;
        wait_results(5000);
      end

      $display("[%0d] misses: model case 8, a hit looked up around an install into its set, then moved", cycle);
      for (int round = 0; round < 8; round++) begin
        bit [59:0] key = residents[round];
        foreach (residents[i]) begin
          push_lookup(0, residents[i], residents[i], sources[i], sources[i + 1]);
          push_idle(0, 12);
        end
        wait_results(5000);
        rsp_mode[0] = 2;
        push_lookup(0, sources[0], sources[1], sources[2], sources[3]);
        push_packet(0, newcomers[4 + round], sources[5], station_port[sources[5]], 0);
        push_idle(0, 18 + 2 * round);
        push_packet(0, key, sources[4], station_port[sources[4]], 0);
        push_idle(1, 20 + 2 * round);
        station_port[key] = other_port(station_port[key]);
        push_packet(1, sources[6], key, station_port[key], 1);
        wait_move(key, cycle - 1, 2000, seen);
        expect_result(0, key, 1, station_port[key], -1);
        wait_until(seen + 50);
        rsp_mode[0] = 0;
        wait_results(5000);
      end
    endtask

    // A beat whose not-found lookup reaches a head slot before its answer, with the result port stopped behind it
    // until a later miss of a present key has taken a miss-CAM entry and been answered. Eleven beats are queued per
    // round, so over 30 rounds the beat passes every place of each cache's 32-beat result queue.
    static task automatic case_head_answers(bit [59:0] sources [$]);
      bit [59:0] later [PIPES][$];
      $display("[%0d] misses: a not-found lookup answered at the head with results held, in every place of the queue",
               cycle);
      for (int p = 0; p < PIPES; p++) begin
        fresh_stations(30, 0, 0, later[p]);
        learn_stations((p + 1) % PIPES, later[p]);
      end
      for (int round = 0; round < 30; round++) begin
        for (int p = 0; p < PIPES; p++) begin
          release_at[p] = 64'sd1 << 40;
          rsp_mode[p] = 3;
          for (int i = 0; i < 3; i++) push_lookup(p, sources[i], sources[i + 1], sources[i + 2], sources[i + 3]);
          push_lookup(p, fresh_key(VLAN, 0, 0), sources[4], sources[5], sources[6]);
          for (int i = 0; i < 3; i++) push_lookup(p, sources[i + 7], sources[i + 8], sources[i + 9], sources[i + 10]);
        end
        wait_scripts(200);
        wait_cycles(4);

        // Let two results out, so that the not-found beat moves into a head slot with the output register full
        for (int p = 0; p < PIPES; p++) release_at[p] = cycle;
        wait_cycles(2);
        for (int p = 0; p < PIPES; p++) begin
          release_at[p] = 64'sd1 << 40;
          for (int i = 0; i < 5; i++) push_lookup(p, sources[i], sources[i + 1], sources[i + 2], sources[i + 3]);
        end
        wait_cycles(30);
        for (int p = 0; p < PIPES; p++) push_lookup(p, later[p][round], sources[4], sources[5], sources[6]);
        wait_cycles(40);
        for (int p = 0; p < PIPES; p++) begin
          push_lookup(p, sources[7], sources[4], sources[5], sources[6]);
          release_at[p] = cycle;
        end
        wait_results(5000);
        wait_cycles(30);
      end
      for (int p = 0; p < PIPES; p++) rsp_mode[p] = 0;
    endtask

    // A source miss of a known station answered by its fill while its beat waits behind a stopped result port.
    // Once its miss-CAM entry is installed and freed, a new station's miss takes the same entry, and the waiting
    // beat must still report its station known. Seven beats are stored per round, so over 30 rounds the answered
    // beat passes every place of cache 0's result queue.
    static task automatic case_answered_in_queue(bit [59:0] sources [$]);
      bit [59:0] known [$];
      $display("[%0d] misses: a source lookup answered in the queue outlives its miss-CAM entry, in every place",
               cycle);
      fresh_stations(30, 0, 0, known);
      learn_stations(1, known);
      for (int round = 0; round < 30; round++) begin
        bit [59:0] newcomer = fresh_key(VLAN, 0, 0);
        station_port[newcomer] = 8'd1 + rng_below(250);
        release_at[0] = 64'sd1 << 40;
        rsp_mode[0] = 3;
        for (int i = 0; i < 8; i++) push_lookup(0, sources[i], sources[i + 1], sources[i + 2], sources[i + 3]);
        push_lookup(0, sources[8], sources[9], sources[10], known[round]);
        wait_cycles(55);
        push_lookup(0, sources[11], sources[12], sources[13], newcomer);
        wait_cycles(40);
        release_at[0] = cycle;
        wait_results(5000);
      end
      rsp_mode[0] = 0;
    endtask

    // Eight stations fill one set of caches 0 and 1. Each is then named by one queued hit, a destination lane in
    // cache 0 and a source lane in cache 1, while a ninth station of the set is fetched behind them. With every
    // way named, the ninth must not be installed, so all eight still hit without contention. Eight beats are stored
    // per round, so over four rounds the naming lanes pass every place of both result queues.
    static task automatic case_named_ways(bit [59:0] sources [$]);
      bit [59:0] residents [$];
      int status;
      $display("[%0d] misses: a fetch into a set whose every way a queued hit names, in every place", cycle);
      fresh_stations(8, 11'h035, 11'h03F, residents);
      learn_stations(2, residents);
      foreach (residents[i]) begin
        push_packet(0, residents[i], sources[0], station_port[sources[0]], 0);
        push_packet(1, residents[i], sources[0], station_port[sources[0]], 0);
        push_idle(0, 60);
        push_idle(1, 60);
      end
      wait_results(5000);

      for (int round = 0; round < 4; round++) begin
        bit [59:0] newcomer = fresh_key(VLAN, 11'h035, 11'h03F);
        learn_one(2, newcomer, sources[1], "named ways");

        // Queue one naming beat per resident, the last also fetching the newcomer
        for (int p = 0; p < 2; p++) begin
          release_at[p] = 64'sd1 << 40;
          rsp_mode[p] = 3;
          for (int i = 0; i < 3; i++) push_lookup(p, sources[i], sources[i + 1], sources[i + 2], sources[i + 3]);
        end
        for (int i = 0; i < 8; i++) begin
          bit [59:0] other = i == 7 ? newcomer : sources[i + 4];
          push_lookup(0, other, residents[i], sources[i + 5], sources[i + 6]);
          push_lookup(1, other, sources[i + 5], sources[i + 6], residents[i]);
        end
        wait_cycles(100);
        for (int p = 0; p < 2; p++) release_at[p] = cycle;
        wait_results(5000);

        // Delete the newcomer, so that its miss-CAM entries are freed for the next round
        host_do(CMD_DELETE, newcomer, 0, status);
        wait_cycles(60);

        // Every resident must still hit in both caches
        latency_max = 0;
        latency_beats = 0;
        measure_latency = 1;
        foreach (residents[i]) begin
          push_lookup(0, residents[i], residents[i], sources[0], sources[0]);
          push_lookup(1, residents[i], residents[i], sources[0], sources[0]);
          push_idle(0, 10);
          push_idle(1, 10);
        end
        wait_results(5000);
        measure_latency = 0;
        $display("[%0d] misses: round %0d, longest resident hit %0d cycles over %0d beats", cycle, round, latency_max,
                 latency_beats);
        if (latency_max > 7 || latency_beats != 2 * residents.size())
          fail($sformatf("%0d of %0d resident lookups hit, the longest in %0d cycles", latency_beats,
                         2 * residents.size(), latency_max));
      end
      for (int p = 0; p < 2; p++) rsp_mode[p] = 0;
      latency_max = 0;
      latency_beats = 0;
    endtask

    // Misses, fills, miss-CAM pressure and shard rates
    static task automatic test_misses();
      bit [59:0] sources [$];
      bit [59:0] bank_keys [$];
      bit [59:0] queued [$];
      bit [59:0] conflict [$];
      bit [59:0] random_keys [$];
      bit [59:0] one_bank [$];
      bit [59:0] all_shards [$];
      longint rate;
      bit [59:0] moved_keys [$];
      bit [59:0] held_keys [$];
      bit [59:0] a_key;
      bit [59:0] b_key;
      longint start;
      longint lanes_before;

      $display("[%0d] misses: source stations", cycle);
      make_stations(16, sources);
      learn_stations(-1, sources);
      warm_caches(sources, 2);

      $display("[%0d] misses: R4 and model case 10, back-to-back misses to one home bank, then moves", cycle);
      fresh_stations(32, 11'h000, 11'h403, bank_keys);
      learn_stations(1, bank_keys);
      for (int p = 0; p < PIPES; p++)
        for (int i = 0; i < 32; i += 2)
          push_lookup(p, bank_keys[(i + 8 * p) % 32], bank_keys[(i + 1 + 8 * p) % 32], sources[i % 16],
                      sources[(i + 1) % 16]);
      wait_results(20000);
      move_stations(2, bank_keys, sources[0], 1);
      for (int p = 0; p < PIPES; p++)
        for (int i = 0; i < 32; i += 2)
          push_lookup(p, bank_keys[(i + 4 * p) % 32], bank_keys[(i + 1 + 4 * p) % 32], sources[i % 16],
                      sources[(i + 1) % 16]);
      wait_results(20000);

      $display("[%0d] misses: R1 miss bursts wider than the miss CAM with rsp_ready held", cycle);
      fresh_stations(32, 0, 0, queued);
      learn_stations(3, queued);
      rsp_mode[0] = 2;
      for (int i = 0; i < 32; i += 2) push_lookup(0, queued[i], queued[i + 1], sources[i % 16], sources[(i + 1) % 16]);
      wait_cycles(200);
      moved_keys.delete();
      for (int i = 0; i < 32; i += 4) moved_keys.push_back(queued[i]);
      move_stations(1, moved_keys, sources[1], 1);
      wait_cycles(50);
      rsp_mode[0] = 0;
      wait_results(20000);
      for (int p = 2; p < PIPES; p++) begin
        rsp_mode[p] = 2;
        for (int i = 0; i < 24; i++) push_lookup(p, fresh_key(VLAN, 0, 0), fresh_key(VLAN, 0, 0), sources[i % 16],
                                                  sources[(i + 3) % 16]);
      end
      for (int p = 0; p < 2; p++) begin
        use_pools(p, sources, sources);
        duty[p] = 100;
      end
      wait_cycles(250);
      rsp_mode[2] = 0;
      wait_cycles(100);
      rsp_mode[3] = 0;
      stop_traffic();
      wait_results(20000);

      $display("[%0d] misses: review case 1 and model case 9, hits on A and B behind a held beat, 39 misses, then A and B move", cycle);
      a_key = queued[1];
      b_key = queued[2];
      warm_caches({a_key, b_key}, 2);
      rsp_mode[0] = 2;
      push_lookup(0, sources[0], sources[1], sources[2], sources[3]);
      push_lookup(0, a_key, b_key, sources[4], sources[5]);
      for (int i = 0; i < 39; i++) push_lookup(0, fresh_key(VLAN, 0, 0), fresh_key(VLAN, 0, 0), sources[i % 16],
                                               sources[(i + 1) % 16]);
      wait_cycles(150);
      move_stations(1, {a_key, b_key}, sources[2], 1);
      wait_cycles(20);
      rsp_mode[0] = 0;
      wait_results(20000);

      $display("[%0d] misses: R3 set-conflicting keys under moves", cycle);
      fresh_stations(12, 11'h015, 11'h03F, conflict);
      learn_stations(3, conflict);
      for (int i = 0; i < 80; i++) begin
        push_lookup(0, pick(conflict), pick(conflict), sources[i % 16], sources[(i + 5) % 16]);
        if (i % 7 == 0) push_idle(0, 2);
      end
      for (int i = 0; i < 8; i++) begin
        push_idle(1, 25);
        move_stations(1, {conflict[i]}, sources[3], 0);
        push_lookup(2, conflict[i], pick(conflict), sources[i], sources[i + 1]);
      end
      wait_results(30000);
      foreach (conflict[i]) wait_port(conflict[i], station_port[conflict[i]], 4000, "set conflict move");
      for (int p = 0; p < PIPES; p++)
        for (int i = 0; i < 12; i++) push_lookup(p, conflict[i], conflict[(i + 1) % 12], sources[i], sources[i + 2]);
      wait_results(20000);

      case_head_answers(sources);
      case_answered_in_queue(sources);
      case_named_ways(sources);

      fresh_stations(8, 0, 0, held_keys);
      learn_stations(-1, held_keys);
      warm_caches(held_keys, 1);
      case_held_hit(sources, held_keys);
      case_full_set(sources);

      $display("[%0d] misses: R5 shard acceptance under random and one-bank keys", cycle);
      fresh_stations(64, 11'h001, 11'h003, random_keys);
      fresh_stations(64, 11'h402, 11'h403, one_bank);
      fresh_stations(64, 11'h000, 11'h000, all_shards);
      learn_stations(-1, {random_keys, one_bank, all_shards});
      for (int variant = 0; variant < 3; variant++) begin
        bit [59:0] keys [$];
        keys = variant == 0 ? random_keys : (variant == 1 ? one_bank : all_shards);
        for (int p = 0; p < PIPES; p++)
          for (int i = 0; i < 64; i += 2)
            push_lookup(p, keys[(i + 16 * p) % 64], keys[(i + 1 + 16 * p) % 64], sources[i % 16],
                        sources[(i + 1) % 16]);
        wait_cycles(50);
        lanes_before = total_lanes();
        wait_cycles(300);
        rate = (total_lanes() - lanes_before) * 10 / 3;
        if (variant == 0) $display("FIGURE shard_lookups_per_kcycle_random %0d", rate);
        else if (variant == 1) $display("FIGURE shard_lookups_per_kcycle_one_bank %0d", rate);
        else $display("FIGURE miss_lookups_per_kcycle_all_shards %0d", rate);
        wait_results(20000);
      end

      $display("[%0d] misses: R6 workload with a 5%% miss mix", cycle);
      for (int p = 0; p < PIPES; p++) begin
        use_pools(p, sources, sources);
        miss_percent[p] = 5;
        duty[p] = 100;
      end
      wait_cycles(200);
      start = total_packets();
      wait_cycles(1000);
      $display("FIGURE miss_mix_packets_per_kcycle %0d", total_packets() - start);
      stop_traffic();
      wait_results(20000);
    endtask

    // R14 with source hits held in the head slots of cache 0 while pipe 1 moves their stations. Eight stations are
    // installed in one set, and installs are then turned off, so that no refetch brings a station back into another
    // way. Each round holds one station in packet 1's source lane of both head slots, and in the first three rounds
    // another in packet 0's. Five rounds put five stations in packet 1's lane, at least one of them in ways 4 to 7.
    // The held lanes must report the moves, and their refetches must not move the stations back.
    static task automatic case_held_refetch(bit [59:0] sources [$]);
      bit [59:0] residents [$];
      $display("[%0d] learn: R14 held source hits in both head slots, refetched after their moves", cycle);
      fresh_stations(8, 11'h02A, 11'h03F, residents);
      learn_stations(2, residents);
      foreach (residents[i]) begin
        push_packet(0, sources[i], residents[i], station_port[residents[i]], 0);
        push_idle(0, 30);
      end
      wait_results(5000);
      ring_write(1, 2, 8'h02);
      ring_commit(1);

      for (int round = 0; round < 5; round++) begin
        bit [59:0] held [$] = '{round < 3 ? residents[round + 5] : sources[round], residents[round]};
        rsp_mode[0] = 2;
        push_lookup(0, sources[0], sources[1], sources[1], sources[2]);
        for (int i = 0; i < 2; i++) begin
          beat_t beat = empty_beat();
          set_lane(beat, 0, sources[i + 3], held[0], station_port[held[0]]);
          set_lane(beat, 1, sources[i + 4], held[1], station_port[held[1]]);
          beat.expect_moved = round < 3 ? 2'b11 : 2'b10;
          push_beat(0, beat);
        end
        wait_cycles(60);
        if (round >= 3) held.delete(0);
        move_stations(1, held, sources[7], 1);

        // Release the held beats only once they may no longer carry the old entries
        wait_cycles(invalidate_slack + 12);
        rsp_mode[0] = 0;
        wait_results(5000);
        wait_cycles(120);
        foreach (held[i])
          if (state_now(held[i]).port != station_port[held[i]])
            fail($sformatf("station %h moved back to port %0d by a lane refetched after the move to %0d", held[i],
                           state_now(held[i]).port, station_port[held[i]]));
      end
      ring_write(1, 2, 8'h03);
      ring_commit(1);
    endtask

    // Learning lanes answered by their own fills while their beats wait in cache 0's result queue behind a stopped
    // result port. Each beat learns two new stations of one cache set, one in each packet, and is sent only once the
    // beat ahead has been answered, so that 30 beats take every place of the queue's ring. A station of that set is
    // then deleted, so the answered lanes are fetched again before they leave. Every lane must still report
    // src_known 0 and moved 0.
    static task automatic case_answered_learners(bit [59:0] sources [$]);
      bit [10:0] set = 11'h030;
      bit [59:0] neighbour = fresh_key(VLAN, set, 11'h03F);
      bit [59:0] learners [$];
      int records_of [$];
      int count_before;
      int count_after;
      int stored = 0;
      int wrong = 0;
      int tag;
      $display("[%0d] learn: learning lanes answered in every place of the result queue, then their set invalidated",
               cycle);
      learn_one(1, neighbour, sources[0], "answered learners");
      push_packet(0, neighbour, sources[1], station_port[sources[1]], 0);
      push_idle(0, 40);
      push_packet(0, neighbour, sources[1], station_port[sources[1]], 0);
      wait_results(5000);
      read_counter(1, 2, count_before);

      // Fill the output register and both head slots with hits
      rsp_mode[0] = 2;
      for (int i = 0; i < 3; i++) push_lookup(0, sources[i], sources[i + 1], sources[i + 2], sources[i + 3]);
      wait_script(0, 200);
      wait_cycles(20);

      // Send one beat at a time, each once the miss-CAM entries of the one ahead are free again
      for (int i = 0; i < 30; i++) begin
        beat_t beat = empty_beat();
        for (int l = 0; l < 2; l++) begin
          bit [59:0] learner = fresh_key(VLAN, set, 11'h03F);
          station_port[learner] = 8'd1 + rng_below(250);
          set_lane(beat, l, sources[4 + (i + l) % 8], learner, station_port[learner]);
          learners.push_back(learner);
        end
        records_of.push_back(record_beat(beat));
        push_beat(0, beat);
        wait_script(0, 200);
        wait_present(learners[2 * i], 2000, "answered learners");
        wait_present(learners[2 * i + 1], 2000, "answered learners");
        wait_cycles(20);
        if (!records.exists(records_of[i])) stored++;
      end
      $display("[%0d] learn: %0d beats answered behind the stopped port, deleting %h of their set", cycle, stored,
               neighbour);
      if (stored < 30) fail($sformatf("only %0d of 30 learning beats waited in the result queue", stored));

      host_command(CMD_DELETE, neighbour, 0, tag);
      host_wait_idle(5000);
      wait_cycles(invalidate_slack + 12);
      rsp_mode[0] = 0;
      wait_results(5000);
      read_counter(1, 2, count_after);
      if (count_after == count_before) fail($sformatf("cache 0 counted no invalidation of %h", neighbour));

      foreach (records_of[i]) begin
        if (!records.exists(records_of[i])) continue;
        for (int l = 0; l < 2; l++) begin
          if (!records[records_of[i]].known[l] && !records[records_of[i]].moved[l]) continue;
          wrong++;
          fail($sformatf("beat %0d packet %0d: station %h learned by its own held lane gave src_known %0d moved %0d, expected 0 0",
                         i, l, learners[2 * i + l], records[records_of[i]].known[l], records[records_of[i]].moved[l]));
        end
      end
      $display("[%0d] learn: %0d of %0d learning lanes reported their station known or moved", cycle, wrong,
               learners.size());
    endtask

    // Source lanes that report a move to home, answered by their own fills while their beats wait in cache 0's
    // result queue behind a stopped result port. The notification stream is held with shard 1's queue full, so each
    // move is dropped and no invalidation comes back, and the fill answers the waiting lane. Each station is then
    // moved to the lane's port by pipe 1 and a station of their cache set is deleted, so every answered lane is
    // fetched again and finds its station at its own port. It must still report moved 1. One beat is sent at a
    // time, so that 30 beats take every place of the queue's ring, in packet 0 and then in packet 1.
    static task automatic case_moved_in_queue(bit [59:0] sources [$]);
      $display("[%0d] learn: lanes whose moves were dropped, answered in every place of the result queue", cycle);
      for (int round = 0; round < 2; round++) begin
        bit [10:0] set = 11'h031 + 11'(4 * round);
        bit [59:0] neighbour = fresh_key(VLAN, set, 11'h03F);
        bit [59:0] stations [$];
        bit [59:0] fillers [$];
        bit [7:0] new_port [$];
        int records_of [$];
        int stored = 0;
        int wrong = 0;
        int tag;
        fresh_stations(30, set, 11'h03F, stations);
        learn_one(1, neighbour, sources[0], "dropped moves");
        push_packet(0, neighbour, sources[1], station_port[sources[1]], 0);
        push_idle(0, 40);
        push_packet(0, neighbour, sources[1], station_port[sources[1]], 0);

        // Learn the stations by source lookups alone, so that no cache holds them
        for (int attempt = 0; attempt < 4 && !all_present(stations); attempt++) begin
          foreach (stations[i]) begin
            if (is_present(stations[i])) continue;
            push_packet(2, sources[i % 16], stations[i], station_port[stations[i]], 0);
            push_idle(2, 12);
          end
          wait_results(20000);
          wait_cycles(100);
        end
        foreach (stations[i]) if (!is_present(stations[i])) fail($sformatf("station %h was not learned", stations[i]));

        // Hold the stream and fill the block's and shard 1's notification queues with learns
        ntf_mode = 2;
        wait_cycles(4);
        fresh_stations(12, 11'h001, 11'h003, fillers);
        foreach (fillers[i]) begin
          push_packet(3, sources[i], fillers[i], station_port[fillers[i]], 0);
          push_idle(3, 4);
        end
        wait_results(5000);
        wait_cycles(50);

        // Fill the output register and both head slots with hits, then send one beat at a time
        rsp_mode[0] = 2;
        for (int i = 0; i < 3; i++) push_lookup(0, sources[i], sources[i + 1], sources[i + 2], sources[i + 3]);
        wait_script(0, 200);
        wait_cycles(20);
        foreach (stations[i]) begin
          beat_t beat = empty_beat();
          new_port.push_back(move_port(stations[i]));
          set_lane(beat, round, sources[4 + i % 8], stations[i], new_port[i]);
          beat.expect_moved[round] = 1'b1;
          records_of.push_back(record_beat(beat));
          push_beat(0, beat);
          wait_script(0, 200);
          wait_cycles(60);
          if (!records.exists(records_of[i])) stored++;
        end
        $display("[%0d] learn: round %0d, %0d beats answered behind the stopped port with their moves dropped", cycle,
                 round, stored);
        if (stored < 30) fail($sformatf("only %0d of 30 beats waited in the result queue", stored));

        // Move the stations to the lanes' ports, then invalidate their set in cache 0
        ntf_mode = 0;
        wait_cycles(200);
        foreach (stations[i]) begin
          station_port[stations[i]] = new_port[i];
          push_packet(1, sources[i % 16], stations[i], new_port[i], 1);
          push_idle(1, 6);
        end
        wait_script(1, 2000);
        foreach (stations[i]) wait_port(stations[i], new_port[i], 500, "dropped moves");
        host_command(CMD_DELETE, neighbour, 0, tag);
        host_wait_idle(5000);
        wait_cycles(invalidate_slack + 12);
        rsp_mode[0] = 0;
        wait_results(5000);

        foreach (records_of[i]) begin
          if (!records.exists(records_of[i])) continue;
          if (records[records_of[i]].known[round] && records[records_of[i]].moved[round]) continue;
          wrong++;
          fail($sformatf("beat %0d packet %0d: station %h gave src_known %0d moved %0d after its lane reported a move, expected 1 1",
                         i, round, stations[i], records[records_of[i]].known[round], records[records_of[i]].moved[round]));
        end
        $display("[%0d] learn: round %0d, %0d of 30 lanes in packet %0d lost their move", cycle, round, wrong, round);
      end
    endtask

    // Four full buckets in bank 0 of each shard, their stations moved from every pipe while the destination lanes
    // miss into the same bank, so that the bank's write buffer fills with every word of a bucket. The first two
    // rounds go back to back with no cache holding the stations; the last finds them in every cache, so each move
    // invalidates all four.
    static task automatic case_full_buckets(bit [59:0] sources [$]);
      for (int shard = 0; shard < 4; shard++) begin
        bit [59:0] residents [$];
        bit [10:0] bank_index = 11'(shard);
        bit [10:0] taken [$];
        $display("[%0d] learn: four full buckets in bank 0 of shard %0d, moved among misses to that bank", cycle, shard);
        for (int b = 0; b < 4; b++) begin
          bit [59:0] crowd [$];
          bit [10:0] index;
          do index = bank_index | (11'(rng_next()) & 11'h3FC); while (!bucket_free(index) || index inside {taken});
          taken.push_back(index);
          fresh_stations(8, index, 11'h7FF, crowd);
          residents = {residents, crowd};
        end
        learn_stations(-1, residents);
        for (int round = 0; round < 3; round++) begin
          for (int i = 0; i < 32; i += 2) begin
            beat_t beat = empty_beat();
            bit [59:0] first = residents[i];
            bit [59:0] second = residents[i + 1];
            station_port[first] = other_port(station_port[first]);
            station_port[second] = other_port(station_port[second]);
            set_lane(beat, 0, fresh_key(VLAN, bank_index, 11'h403), first, station_port[first]);
            set_lane(beat, 1, fresh_key(VLAN, bank_index, 11'h403), second, station_port[second]);
            push_beat((i / 2) % PIPES, beat);
          end
          if (round == 0) continue;
          wait_results(5000);
          wait_cycles(200);
          for (int p = 0; p < PIPES; p++)
            for (int i = 0; i < 32; i += 2)
              push_lookup(p, residents[(i + 8 * p) % 32], residents[(i + 1 + 8 * p) % 32], sources[i % 16],
                          sources[(i + 1) % 16]);
          wait_results(5000);
        end
      end
    endtask

    // Two cached stations moved by the two lanes of one beat, twelve beats over the four pipes. Each lane's source
    // hit sends its own move, so every beat must give two move notifications and raise the move counter by two.
    static task automatic case_cached_pair_moves(bit [59:0] sources [$]);
      bit [59:0] pairs [$];
      int made = 0;
      $display("[%0d] learn: two cached stations moved by the two lanes of one beat, 12 beats over four pipes", cycle);
      fresh_stations(24, 0, 0, pairs);
      learn_stations(-1, pairs);
      warm_shares(pairs, 0, 2);
      expect_cached(pairs, 0, "pair moves");
      for (int k = 0; k < 12; k++) begin
        int p = k % PIPES;
        bit [59:0] first = pairs[2 * k];
        bit [59:0] second = pairs[2 * k + 1];
        beat_t beat = empty_beat();
        int counts_before [$];
        int counts_after [$];
        int notified;
        int record;
        int waited = 0;
        longint start;
        string problems = "";

        // Send both stations from new ports behind one known destination
        read_counters('{0, 0}, '{3, 4}, counts_before);
        station_port[first] = move_port(first);
        station_port[second] = move_port(second);
        set_lane(beat, 0, sources[k], first, station_port[first]);
        set_lane(beat, 1, sources[k], second, station_port[second]);
        beat.expect_moved = 2'b11;
        record = record_beat(beat);
        start = cycle;
        push_beat(p, beat);
        wait_record(record, 2000);

        // Wait for both notifications, then for the counters to reach the ring
        while (!(moved_after(first, start) && moved_after(second, start)) && waited < 400) begin
          @(posedge clk);
          waited++;
        end
        wait_cycles(300);
        read_counters('{0, 0}, '{3, 4}, counts_after);

        // Check the results, notifications, counters and ports
        notified = int'(moved_after(first, start)) + int'(moved_after(second, start));
        made += notified;
        if (records.exists(record) && (records[record].known != 2'b11 || records[record].moved != 2'b11))
          problems = {problems, $sformatf(" results known %b moved %b;", records[record].known, records[record].moved)};
        if (notified != 2) problems = {problems, $sformatf(" %0d move notifications;", notified)};
        if (counts_after[0] - counts_before[0] != 2 || counts_after[1] - counts_before[1] != 0)
          problems = {problems, $sformatf(" move counter +%0d, dropped-move counter +%0d;",
                                          counts_after[0] - counts_before[0], counts_after[1] - counts_before[1])};
        if (state_now(first).port != station_port[first] || state_now(second).port != station_port[second])
          problems = {problems, $sformatf(" stations at ports %0d and %0d;", state_now(first).port,
                                          state_now(second).port)};
        $display("[%0d] learn: pair beat %0d on pipe %0d, %0d move notifications, move counter +%0d, dropped +%0d",
                 cycle, k, p, notified, counts_after[0] - counts_before[0], counts_after[1] - counts_before[1]);
        if (problems != "")
          fail($sformatf("pair beat %0d on pipe %0d moving cached %h to port %0d and %h to port %0d:%s", k, p, first,
                         station_port[first], second, station_port[second], problems));
      end
      $display("[%0d] learn: %0d of 24 moves of cached pairs notified", cycle, made);
    endtask

    // Learning, moves and their races
    static task automatic test_learn();
      bit [59:0] pair_stations [$];
      int drops_before;
      int drops_after;
      int moved_count;
      bit [7:0] values [$];
      bit [59:0] movers [$];
      bit [59:0] crowd [$];
      bit [59:0] sources [$];
      bit [59:0] burst [$];
      bit [59:0] key;
      bit [7:0] first_port;
      longint start;

      $display("[%0d] learn: source stations", cycle);
      make_stations(16, sources);
      learn_stations(0, sources);
      warm_caches(sources, 2);

      $display("[%0d] learn: R14 a refetched source lane does not repeat a move", cycle);
      key = sources[10];
      first_port = station_port[key];
      rsp_mode[0] = 2;
      push_lookup(0, sources[0], sources[1], sources[1], sources[2]);
      push_packet(0, sources[2], key, first_port, 0);
      wait_cycles(60);
      move_stations(1, {key}, sources[3], 1);
      wait_cycles(20);
      rsp_mode[0] = 0;
      wait_results(5000);
      wait_cycles(300);
      if (state_now(key).port != station_port[key])
        fail($sformatf("station %h moved back to port %0d by a lane refetched after the move to %0d", key,
                       state_now(key).port, station_port[key]));

      $display("[%0d] learn: R14 four learns per cycle", cycle);
      for (int p = 0; p < PIPES; p++) begin
        for (int i = 0; i < 16; i++) begin
          bit [59:0] first;
          bit [59:0] second;
          first = fresh_key(VLAN, 0, 0);
          second = fresh_key(VLAN, 0, 0);
          station_port[first] = 8'd1 + rng_below(250);
          station_port[second] = 8'd1 + rng_below(250);
          burst.push_back(first);
          burst.push_back(second);
          push_lookup(p, sources[i], sources[15 - i], first, second);
        end
      end
      wait_results(20000);
      learn_stations(2, burst);

      $display("[%0d] learn: eight learns into one bucket from four pipes at once", cycle);
      fresh_stations(8, 11'h2D3, 11'h7FF, crowd);
      for (int p = 0; p < PIPES; p++) push_lookup(p, sources[p], sources[p + 4], crowd[2 * p], crowd[2 * p + 1]);
      wait_results(5000);
      learn_stations(1, crowd);

      $display("[%0d] learn: R2 station moved under continuous hits", cycle);
      key = sources[5];
      for (int p = 0; p < 3; p++) begin
        use_pools(p, {key, key, key, sources[6]}, sources);
        duty[p] = 100;
      end
      for (int i = 0; i < 4; i++) begin
        wait_cycles(100);
        move_stations(3, {key}, sources[7], 1);
      end
      wait_cycles(100);
      stop_traffic();
      wait_results(20000);

      $display("[%0d] learn: review case 2, not-found answer then a learn elsewhere", cycle);
      key = fresh_key(VLAN, 0, 0);
      station_port[key] = 8'd77;
      push_lookup(0, key, key, sources[0], sources[1]);
      wait_results(5000);
      push_packet(1, sources[2], key, 8'd77, 0);
      wait_present(key, 4000, "review case 2");
      use_pools(0, {key, sources[3], sources[4]}, sources);
      duty[0] = 100;
      wait_cycles(300);
      stop_traffic();
      for (int i = 0; i < 8; i++) push_lookup(0, key, key, sources[i], sources[i + 1]);
      wait_results(5000);

      $display("[%0d] learn: review case 5, moved packets queued behind a miss", cycle);
      rsp_mode[0] = 2;
      push_lookup(0, fresh_key(VLAN, 0, 0), fresh_key(VLAN, 0, 0), sources[0], sources[1]);
      station_port[sources[8]] = other_port(station_port[sources[8]]);
      push_packet(0, sources[9], sources[8], station_port[sources[8]], 1);
      key = burst[3];
      station_port[key] = other_port(station_port[key]);
      push_packet(0, sources[9], key, station_port[key], 1);
      wait_cycles(150);
      rsp_mode[0] = 0;
      wait_results(5000);
      wait_port(sources[8], station_port[sources[8]], 4000, "review case 5");
      wait_port(key, station_port[key], 4000, "review case 5");

      $display("[%0d] learn: review case 6, source lookup right after a destination miss", cycle);
      key = fresh_key(VLAN, 0, 0);
      station_port[key] = 8'd91;
      push_packet(0, key, sources[0], station_port[sources[0]], 0);
      push_packet(0, sources[1], key, 8'd91, 0);
      wait_present(key, 4000, "review case 6, next beat");
      key = fresh_key(VLAN, 0, 0);
      station_port[key] = 8'd92;
      push_lookup(0, key, sources[2], sources[3], key);
      wait_present(key, 4000, "review case 6, same beat");
      wait_results(5000);

      case_same_station(sources);
      case_move_after_miss(sources);
      case_not_found_merge(sources);

      $display("[%0d] learn: poisoned source lookups racing a delete", cycle);
      for (int delay = 2; delay < 40; delay += 5) begin
        int tag;
        key = fresh_key(VLAN, 0, 0);
        station_port[key] = 8'd1 + rng_below(250);
        push_packet(delay % 4, sources[delay % 16], key, station_port[key], 0);
        wait_cycles(delay);
        host_command(CMD_DELETE, key, 0, tag);
        wait_results(5000);
        host_wait_idle(5000);
        wait_cycles(50);
      end

      $display("[%0d] learn: one unknown station from two pipes and two ports", cycle);
      for (int i = 0; i < 8; i++) begin
        key = fresh_key(VLAN, 0, 0);
        first_port = 8'd1 + rng_below(250);
        station_port[key] = other_port(first_port);
        push_packet(i % 4, sources[i], key, first_port, 0);
        push_packet((i + 1) % 4, sources[i + 1], key, station_port[key], 0);
        push_lookup((i + 2) % 4, key, key, sources[i + 2], sources[i + 3]);
      end
      wait_results(5000);
      wait_cycles(300);

      // Both lookups reach home, so each station is learned and then moved, or the move is dropped and counted
      $display("[%0d] learn: one unknown station in both lanes of a beat, from two ports", cycle);
      read_counter(0, 4, drops_before);
      for (int p = 0; p < PIPES; p++) begin
        beat_t beat = empty_beat();
        key = fresh_key(VLAN, 0, 0);
        first_port = 8'd1 + rng_below(250);
        station_port[key] = other_port(first_port);
        set_lane(beat, 0, sources[p], key, first_port);
        set_lane(beat, 1, sources[p + 1], key, station_port[key]);
        push_beat(p, beat);
        pair_stations.push_back(key);
      end
      start = cycle;
      wait_results(5000);
      wait_cycles(100);
      read_counter(0, 4, drops_after);
      moved_count = 0;
      foreach (pair_stations[i])
        if (last_move_cycle.exists(pair_stations[i]) && last_move_cycle[pair_stations[i]] >= start) moved_count++;
      $display("[%0d] learn: %0d of %0d stations moved, %0d moves dropped", cycle, moved_count, pair_stations.size(),
               drops_after - drops_before);
      if (moved_count + drops_after - drops_before != pair_stations.size())
        fail($sformatf("%0d moves and %0d dropped moves for %0d stations sent from two ports", moved_count,
                       drops_after - drops_before, pair_stations.size()));

      case_cached_pair_moves(sources);
      case_held_refetch(sources);
      case_answered_learners(sources);
      case_moved_in_queue(sources);

      $display("[%0d] learn: random traffic with new stations and moves", cycle);
      for (int p = 0; p < PIPES; p++) begin
        use_pools(p, sources, sources);
        learn_percent[p] = 2;
        pair_percent[p] = 80;
        duty[p] = 80;
      end
      start = cycle;
      while (cycle < start + 1000) begin
        wait_cycles(100);
        station_port[sources[rng_below(16)]] = 8'd1 + rng_below(250);
      end
      stop_traffic();
      wait_results(20000);

      // Eight moves a cycle from all pipes load every cache's invalidation port and the invalidate network
      $display("[%0d] learn: bursts of moves from every pipe, then lookups of the moved stations everywhere", cycle);
      fresh_stations(32, 0, 0, movers);
      learn_stations(-1, movers);
      warm_caches(movers, 2);
      for (int round = 0; round < 3; round++) begin
        for (int p = 0; p < PIPES; p++) begin
          for (int i = 0; i < 8; i += 2) begin
            beat_t beat = empty_beat();
            bit [59:0] first = movers[(8 * p + i + 5 * round) % 32];
            bit [59:0] second = movers[(8 * p + i + 1 + 5 * round) % 32];
            station_port[first] = move_port(first);
            station_port[second] = move_port(second);
            set_lane(beat, 0, sources[i], first, station_port[first]);
            set_lane(beat, 1, sources[i + 1], second, station_port[second]);
            beat.expect_moved = 2'b11;
            push_beat(p, beat);
          end
        end
        wait_results(5000);
        wait_cycles(150);
        for (int p = 0; p < PIPES; p++)
          for (int i = 0; i < 32; i += 2)
            push_lookup(p, movers[(i + 6 * p) % 32], movers[(i + 1 + 6 * p) % 32], sources[i % 16],
                        sources[(i + 1) % 16]);
        wait_results(5000);
      end

      case_full_buckets(sources);

      // Check that every cache counted the invalidations of the moves
      wait_cycles(600);
      ring_read_batch('{1, 1, 2, 2, 3, 3, 4, 4}, '{8'h14, 8'h15, 8'h14, 8'h15, 8'h14, 8'h15, 8'h14, 8'h15}, values);
      for (int c = 0; c < 4; c++) begin
        $display("[%0d] learn: cache %0d accepted %0d invalidations", cycle, c, {values[2 * c + 1], values[2 * c]});
        if ({values[2 * c + 1], values[2 * c]} == 0) fail($sformatf("cache %0d counted no invalidation", c));
      end
    endtask

    // Two stations of one shard age out while the notification stream is held and that shard's queue holds six
    // learns, so their age-outs fill it. The shard must then stop visiting buckets, and 12 steps later the age timer
    // of the whole block stops. A station of the next shard learned more than a period after the two, and never sent
    // again, must therefore stay in the table for as long as the stream is held. The learns of the full shard are
    // sent again every half period, so that none of them ages out.
    static task automatic case_aging_held(int shard);
      bit [59:0] expiring [$];
      bit [59:0] fillers [$];
      bit [59:0] other [$];
      bit [59:0] waiting;
      longint period = 1024;
      longint last_expiring = 0;
      longint held_from;
      longint hold_end;
      int record;
      int tag;
      $display("[%0d] aging: age-outs that fill the queue of shard %0d while the stream is held stop the age timer",
               cycle, shard);
      packet_age_checks = 0;
      shard_stations(2, shard, expiring);
      foreach (expiring[i]) learn_one(0, expiring[i], fresh_key(VLAN, 0, 0), "held aging");
      foreach (expiring[i]) if (learned_at[expiring[i]] > last_expiring) last_expiring = learned_at[expiring[i]];

      wait_until(last_expiring + period + 100);
      shard_stations(1, (shard + 1) % 4, other);
      waiting = other[0];
      learn_one(0, waiting, fresh_key(VLAN, 0, 0), "held aging");

      // Hold the stream and fill the block's and the shard's notification queues with learns
      wait_until(last_expiring + period + period / 2);
      ntf_mode = 2;
      wait_cycles(4);
      held_from = cycle;
      shard_stations(12, shard, fillers);
      foreach (fillers[i]) begin
        push_packet(0, fresh_key(VLAN, 0, 0), fillers[i], station_port[fillers[i]], 0);
        push_idle(0, 30);
      end
      wait_script(0, 2000);

      // Keep the full shard's stations fresh until the waiting station would be gone with the timer running
      hold_end = learned_at[waiting] + 3 * period + 40;
      while (cycle < hold_end) begin
        foreach (fillers[i]) begin
          push_packet(1, fresh_key(VLAN, 0, 0), fillers[i], station_port[fillers[i]], 0);
          push_idle(1, 4);
        end
        wait_cycles(hold_end - cycle < period / 2 ? int'(hold_end - cycle) : int'(period / 2));
      end
      wait_script(1, 2000);

      // Look the waiting station up through cache 3, which has never held it, from its own port
      begin
        beat_t beat = empty_beat();
        set_lane(beat, 0, waiting, waiting, station_port[waiting]);
        record = record_beat(beat);
        push_beat(3, beat);
      end
      wait_record(record, 2000);
      if (records.exists(record)) begin
        $display("[%0d] aging: stream held from %0d, station of shard %0d learned at %0d looked up %0d cycles later: hit %0d",
                 cycle, held_from, (shard + 1) % 4, learned_at[waiting], records[record].accepted - learned_at[waiting],
                 records[record].hit[0]);
        if (!records[record].hit[0])
          fail($sformatf("station %h was removed %0d cycles after its learn although age-outs filling shard %0d's queue had stopped the age timer",
                         waiting, records[record].accepted - learned_at[waiting], shard));
      end

      // Delete the stations left, so that none ages out in a later case
      ntf_mode = 0;
      wait_results(5000);
      wait_cycles(50);
      foreach (fillers[i]) host_command(CMD_DELETE, fillers[i], 0, tag);
      host_command(CMD_DELETE, waiting, 0, tag);
      host_wait_idle(5000);
      wait_cycles(20);
      packet_age_checks = 1;
    endtask

    // Aging with a short period
    // Set 44 of cache 3 holds eight stations, each refreshed by a source hit in this period. A station installed
    // over one of them must still send a refresh for its own first source hit, so it cannot age out earlier than
    // AGE_LIMIT - 1 periods after that packet. It is learned 1.2 to 1.8 periods before, and sends nothing else.
    static task automatic case_refresh_after_install(bit [59:0] residents [$], bit [59:0] station);
      $display("[%0d] aging: station %h installed over a refreshed way of cache 3, then sent once", cycle, station);
      foreach (residents[i]) begin
        push_packet(3, residents[i], residents[i], station_port[residents[i]], 0);
        push_idle(3, 3);
      end
      push_idle(3, 20);
      push_packet(3, station, residents[7], station_port[residents[7]], 0);
      push_idle(3, 80);
      wait_pipe(3, 2000);
      if (cycle > last_refresh[station] + 2 * 1024 - 100)
        fail($sformatf("testbench sent station %h %0d cycles after its learn", station, cycle - last_refresh[station]));
      refresh_due[station] = cycle;
      push_packet(3, residents[6], station, station_port[station], 0);
      wait_pipe(3, 2000);
    endtask

    // Four pipes each send a pair of cached stations in the two lanes of one beat every 512 to 960 cycles, so every
    // station sends in every age period of 1024 cycles. Each lane's first source hit of a period must refresh its
    // own station, and none may age out.
    static task automatic case_paired_refreshes();
      bit [59:0] pairs [$];
      longint next_send [PIPES];
      longint start;
      int sends = 0;
      int tag;
      $display("[%0d] aging: four cached pairs, each sent in one beat every 512 to 960 cycles for 12 periods", cycle);
      make_stations(8, pairs);
      learn_stations(-1, pairs);
      warm_shares(pairs, 2, 2);
      expect_cached(pairs, 2, "paired refreshes");

      // Send each pair at random spacing and report every period
      start = cycle;
      $display("[%0d] aging: pairs learned and cached, sending", cycle);
      for (int p = 0; p < PIPES; p++) next_send[p] = cycle + rng_below(64);
      while (cycle < start + 12 * 1024) begin
        for (int p = 0; p < PIPES; p++) begin
          if (cycle < next_send[p]) continue;
          push_lookup(p, pairs[2 * p], pairs[2 * p + 1], pairs[2 * p], pairs[2 * p + 1]);
          next_send[p] = cycle + 512 + rng_below(449);
          sends++;
        end
        @(posedge clk);
        if ((cycle - start) % 1024 == 0) begin
          int present = 0;
          foreach (pairs[i]) if (is_present(pairs[i])) present++;
          $display("[%0d] aging: period %0d of paired sends, %0d beats sent, %0d of 8 stations present", cycle,
                   (cycle - start) / 1024, sends, present);
        end
      end
      wait_results(5000);
      foreach (pairs[i])
        if (!is_present(pairs[i]) || (aged_at.exists(pairs[i]) && aged_at[pairs[i]] > start))
          fail($sformatf("station %h, lane %0d of pipe %0d's pair, aged out at %0d although it sent in every period",
                         pairs[i], i % 2, i / 2, aged_at.exists(pairs[i]) ? aged_at[pairs[i]] : -1));

      // Delete the pairs, so that none ages out in a later case
      foreach (pairs[i]) host_command(CMD_DELETE, pairs[i], 0, tag);
      host_wait_idle(5000);
      wait_cycles(20);
    endtask

    static task automatic test_aging();
      bit [59:0] set_residents [$];
      bit [59:0] set_newcomers [$];
      bit [59:0] active [$];
      bit [59:0] silent [$];
      bit [59:0] crowd [$];
      bit [59:0] spread [$];
      bit [59:0] fixed;
      int status;
      int value;
      longint start;

      // Write values below the ranges, which home clamps to a period of 2^10 and a limit of 3
      $display("[%0d] aging: period 2^4 and limit 1 written, clamped to 2^10 and 3", cycle);
      ring_write(0, 4, 8'd4);
      ring_write(0, 5, 8'd1);
      ring_commit(0);
      ring_check_batch('{0, 0}, '{4, 5});
      case_paired_refreshes();
      for (int shard = 0; shard < 4; shard++) case_aging_held(shard);
      fresh_stations(8, 0, 0, active);
      fresh_stations(12, 0, 0, silent);
      for (int shard = 0; shard < 4; shard++) begin
        fresh_stations(4, 11'h154 | 11'(shard), 11'h7FF, crowd);
        silent = {silent, crowd};
      end
      fresh_stations(8, 11'h02C, 11'h03F, set_residents);
      fresh_stations(2, 11'h02C, 11'h03F, set_newcomers);
      learn_stations(2, {set_residents, set_newcomers});
      foreach (set_residents[i]) begin
        push_packet(3, set_residents[i], set_residents[i], station_port[set_residents[i]], 0);
        push_idle(3, 40);
      end
      learn_stations(0, active);
      learn_stations(1, silent);
      fixed = fresh_key(VLAN, 0, 0);
      host_do(CMD_INSERT_STATIC, fixed, 8'd55, status);
      if (status != 0) fail($sformatf("insert static replied %0d", status));

      $display("[%0d] aging: active stations keep sending, silent ones stop", cycle);
      use_pools(0, active, active);
      use_pools(1, active, active);
      use_pools(2, {silent, fixed}, active);
      duty[0] = 6;
      duty[1] = 3;
      duty[2] = 4;
      start = cycle;

      // The two checks lie 450 cycles apart, so that an age tick can fall inside only one of them
      foreach (set_newcomers[i]) begin
        wait_until(last_refresh[set_newcomers[i]] + 1229 + 450 * i);
        case_refresh_after_install(set_residents, set_newcomers[i]);
      end
      wait_until(start + 3 * 1024 + 300);
      stop_traffic();
      wait_results(5000);
      foreach (silent[i]) if (!is_absent(silent[i])) fail($sformatf("silent station %h did not age out", silent[i]));
      foreach (active[i]) if (!is_present(active[i])) fail($sformatf("active station %h aged out", active[i]));
      if (!is_present(fixed)) fail("static entry aged out");
      host_do(CMD_READ, fixed, 0, status);
      if (status != 0) fail("static entry is gone after aging");

      // Send each station from one cache only, sets in rising order, so that a refresh mark kept for the wrong set
      // would let a busy station age out
      $display("[%0d] aging: one station in every cache set, each sent through one cache only", cycle);
      make_stations(64, spread);
      learn_stations(-1, spread);
      start = cycle;
      while (cycle < start + 4 * 1024) begin
        for (int i = 0; i < 64; i++) begin
          bit [5:0] set = key_cache_set(spread[i]);
          int p = set[3:2];
          push_packet(p, spread[i], spread[i], station_port[spread[i]], 0);
          push_idle(p, 16);
        end
        wait_scripts(5000);
      end
      wait_results(5000);
      foreach (spread[i]) if (!is_present(spread[i])) fail($sformatf("busy station %h aged out", spread[i]));

      $display("[%0d] aging: aged-out stations learn again", cycle);
      for (int i = 0; i < 4; i++) push_packet(3, active[i], silent[i], station_port[silent[i]], 0);
      for (int i = 0; i < 4; i++) wait_present(silent[i], 4000, "relearn after age-out");
      wait_results(5000);

      $display("[%0d] aging: aging disabled", cycle);
      ring_write(0, 2, 8'h05);
      ring_commit(0);
      wait_cycles(3 * 1024);
      for (int i = 0; i < 4; i++) if (!is_present(silent[i])) fail("entry aged out with aging disabled");
      // Write values above the ranges, clamped to 2^30 and 7, so nothing more ages out
      ring_write(0, 2, 8'h07);
      ring_write(0, 4, 8'd200);
      ring_write(0, 5, 8'd9);
      ring_commit(0);
      ring_check_batch('{0, 0, 0}, '{2, 4, 5});
      wait_cycles(300);
      for (int i = 0; i < 4; i++) if (!is_present(silent[i])) fail("entry aged out with a period of 2^30");
      read_counter(0, 7, value);
      $display("[%0d] aging: %0d age-outs counted", cycle, value);
    endtask

    // Host commands
    static task automatic test_host();
      bit [59:0] sources [$];
      bit [59:0] lone;
      bit [59:0] first_keys [$];
      bit [59:0] odd_keys [$];
      bit [59:0] even_keys [$];
      bit [59:0] full_bucket [$];
      bit [59:0] fixed [$];
      bit [59:0] key;
      bit [59:0] extra;
      command_t command;
      int status;
      int tag;
      longint start;
      longint baseline [PIPES];
      longint held [PIPES];
      int value;
      int misses_before [$];
      int misses_after [$];
      int dropped_before;
      int dropped;
      int full_before;
      int full_after;
      int full_candidates;
      int sent_before;

      // The caches are empty here and every victim pointer is at way 0. first_keys take way 0 of every set and odd_keys
      // way 1 of the odd sets, and deleting them leaves stale entries in both ways. even_keys then go to way 1 of the
      // even sets, which must not bring back way 1 of the odd set beside them.
      $display("[%0d] host: installs into the even sets after deletes in the odd sets", cycle);
      make_stations(64, first_keys);
      learn_stations(-1, first_keys);
      warm_caches(first_keys, 1);
      make_stations(64, odd_keys);
      make_stations(64, even_keys);
      for (int i = 63; i >= 0; i--) begin
        if (i % 2 == 1) even_keys.delete(i);
        else odd_keys.delete(i);
      end
      learn_stations(-1, odd_keys);
      warm_caches(odd_keys, 1);
      foreach (first_keys[i]) if (i % 2 == 1) host_command(CMD_DELETE, first_keys[i], 0, tag);
      foreach (odd_keys[i]) host_command(CMD_DELETE, odd_keys[i], 0, tag);
      host_wait_idle(20000);
      learn_stations(-1, even_keys);
      warm_caches(even_keys, 1);
      wait_cycles(60);
      for (int p = 0; p < PIPES; p++)
        for (int i = 0; i < 32; i += 2)
          push_lookup(p, odd_keys[i], odd_keys[i + 1], first_keys[2 * i], first_keys[2 * i + 2]);
      wait_results(5000);

      $display("[%0d] host: stations", cycle);
      make_stations(16, sources);
      learn_stations(-1, sources);
      warm_caches(sources, 1);

      // Fill two buckets of each shard at once: seven learns from all pipes and a static insert. The ports of the
      // first bucket have most bits set and those of the second few, so every way's port bits read back both ways.
      for (int bucket = 0; bucket < 8; bucket++) begin
        bit [59:0] crowd [$];
        int shard = bucket % 4;
        bit [10:0] index = (bucket < 4 ? 11'h0C4 : 11'h1C4) | 11'(shard);
        $display("[%0d] host: seven learns and an insert static into bucket %0h of shard %0d together", cycle,
                 index[10:2], shard);
        fresh_stations(8, index, 11'h7FF, crowd);
        foreach (crowd[i]) station_port[crowd[i]] = (bucket < 4 ? 8'hE8 : 8'h10) + 8'(i);
        for (int p = 0; p < 3; p++) push_lookup(p, sources[p], sources[p + 4], crowd[2 * p], crowd[2 * p + 1]);
        push_lookup(3, sources[3], sources[7], crowd[6], sources[8]);
        host_command(CMD_INSERT_STATIC, crowd[7], station_port[crowd[7]], tag);
        wait_results(5000);
        host_wait_idle(5000);
        wait_cycles(200);

        // Learns may be dropped when their notifications cannot be queued, so the reads are held to the notifications
        foreach (crowd[i]) host_do(CMD_READ, crowd[i], 0, status);
      end

      $display("[%0d] host: insert static, read", cycle);
      key = fresh_key(VLAN, 0, 0);
      host_do(CMD_INSERT_STATIC, key, 8'h21, status);
      if (status != 0) fail($sformatf("insert static replied %0d", status));
      host_do(CMD_READ, key, 0, status);
      if (status != 0) fail($sformatf("read of a static entry replied %0d", status));
      push_lookup(1, key, key, sources[0], sources[1]);
      wait_results(5000);

      $display("[%0d] host: insert static over a cached dynamic station", cycle);
      host_do(CMD_INSERT_STATIC, sources[3], 8'h22, status);
      if (status != 0) fail($sformatf("insert static replied %0d", status));
      for (int p = 0; p < PIPES; p++) push_lookup(p, sources[3], sources[3], sources[4], sources[5]);
      wait_results(5000);

      $display("[%0d] host: packets from a static station at another port", cycle);
      push_packet(2, sources[4], sources[3], 8'h99, 1);
      push_packet(2, sources[4], sources[3], 8'h98, 1);
      wait_results(5000);
      wait_cycles(200);
      host_do(CMD_READ, sources[3], 0, status);
      station_port[sources[3]] = 8'h22;

      $display("[%0d] host: delete a cached station", cycle);
      host_do(CMD_DELETE, sources[6], 0, status);
      if (status != 0) fail($sformatf("delete replied %0d", status));
      for (int p = 0; p < PIPES; p++) push_lookup(p, sources[6], sources[7], sources[7], sources[8]);
      wait_results(5000);
      host_do(CMD_DELETE, sources[6], 0, status);
      if (status != 1) fail($sformatf("second delete replied %0d", status));
      host_do(CMD_READ, sources[6], 0, status);
      if (status != 1) fail($sformatf("read of a deleted key replied %0d", status));
      host_do(CMD_READ, fresh_key(VLAN, 0, 0), 0, status);
      if (status != 1) fail($sformatf("read of an unknown key replied %0d", status));

      $display("[%0d] host: unknown opcodes and malformed messages", cycle);
      host_do(4'd0, key, 0, status);
      if (status != 3) fail($sformatf("opcode 0 replied %0d", status));
      host_do(4'd9, key, 0, status);
      if (status != 3) fail($sformatf("opcode 9 replied %0d", status));
      command.opcode = CMD_READ;
      command.key = key;
      command.port = 0;
      command.tag = 8'hEE;
      command.shape = 1;
      command_q.push_back(command);
      host_wait_idle(5000);
      command.shape = 2;
      command_q.push_back(command);
      host_wait_idle(5000);
      host_do(CMD_READ, key, 0, status);
      if (status != 0) fail($sformatf("read after malformed messages replied %0d", status));
      command.shape = 4;
      command_q.push_back(command);
      host_wait_idle(5000);
      host_command(CMD_READ, key, 0, tag);
      command_q[0].shape = 3;
      host_wait_idle(5000);
      if (reply_status[tag] != 0) fail($sformatf("read sent with a gap between its beats replied %0d", reply_status[tag]));

      $display("[%0d] host: a reply held by notification back-pressure", cycle);
      ntf_mode = 2;
      host_command(CMD_READ, key, 0, tag);
      wait_cycles(40);
      ntf_mode = 0;
      host_wait_idle(5000);
      ntf_was_held = 0;

      $display("[%0d] host: eight commands back to back", cycle);
      extra = fresh_key(VLAN, 0, 0);
      for (int i = 0; i < 6; i++) host_command(CMD_READ, sources[i], 0, tag);
      host_command(CMD_INSERT_STATIC, extra, 8'h5B, tag);
      host_command(CMD_READ, extra, 0, tag);
      host_wait_idle(5000);
      if (reply_status[tag] != 0) fail($sformatf("read of a static entry inserted just before replied %0d", reply_status[tag]));

      // Every delete passes the shard's invalidation bookkeeping even when the key is unknown, so a shard that
      // lost count of them would stop taking the insert and delete behind
      $display("[%0d] host: six deletes of unknown keys in each shard, then an insert static and a delete", cycle);
      for (int shard = 0; shard < 4; shard++) begin
        for (int i = 0; i < 6; i++) host_command(CMD_DELETE, fresh_key(VLAN, 11'(shard), 11'h003), 0, tag);
        host_wait_idle(5000);
        extra = fresh_key(VLAN, 11'(shard), 11'h003);
        host_do(CMD_INSERT_STATIC, extra, 8'h70 + 8'(shard), status);
        if (status != 0) fail($sformatf("insert static after deletes in shard %0d replied %0d", shard, status));
        host_do(CMD_DELETE, extra, 0, status);
        if (status != 0) fail($sformatf("delete after deletes in shard %0d replied %0d", shard, status));
      end

      $display("[%0d] host: table full", cycle);
      fresh_stations(10, 11'h2A5, 11'h7FF, full_bucket);
      learn_stations(0, full_bucket[0:7]);
      push_packet(0, sources[0], full_bucket[8], station_port[full_bucket[8]], 0);
      wait_results(5000);
      wait_cycles(200);
      if (table_full_seen == 0) fail("a learn into a full bucket sent no table-full notification");
      if (is_present(full_bucket[8])) fail("a learn into a full bucket was inserted");
      host_do(CMD_INSERT_STATIC, full_bucket[9], 8'h31, status);
      if (status != 2) fail($sformatf("insert static into a full bucket replied %0d", status));
      host_do(CMD_DELETE, full_bucket[0], 0, status);
      host_do(CMD_INSERT_STATIC, full_bucket[9], 8'h31, status);
      if (status != 0) fail($sformatf("insert static after a delete replied %0d", status));

      // Give shard 1 a station that only cache 1 holds, so the flush must reach one lone sharer
      extra = fresh_key(VLAN, 11'h001, 11'h003);
      learn_one(1, extra, sources[5], "lone sharer before the flush");
      lone = fresh_key(VLAN, 11'h001, 11'h003);
      learn_one(1, lone, sources[8], "second lone sharer before the flush");
      for (int i = 0; i < 3; i++) push_lookup(1, extra, lone, sources[6], sources[7]);
      wait_results(5000);

      // Cache a static station in a set of every shard in all four caches. The flush invalidates every cache, so
      // each of them must be fetched again afterwards.
      for (int shard = 0; shard < 4; shard++) begin
        fixed.push_back(fresh_key(VLAN, 11'h030 | 11'(shard), 11'h03F));
        station_port[fixed[shard]] = 8'h2C + 8'(shard);
        host_do(CMD_INSERT_STATIC, fixed[shard], station_port[fixed[shard]], status);
        if (status != 0) fail($sformatf("insert static before the flush replied %0d", status));
      end
      warm_caches(fixed, 2);

      // The flush passes way 0 of every bucket first, so the second station is gone from cache 1 well before it is
      // learned again at a new port. Only the static key and the second station are looked up during the flush.
      $display("[%0d] host: flush dynamic, with a lone sharer's station learned again at a new port during it", cycle);
      host_command(CMD_FLUSH_DYNAMIC, 0, 0, tag);
      wait_cycles(1200);
      station_port[lone] = other_port(station_port[lone]);
      push_packet(2, key, lone, station_port[lone], 0);
      wait_port(lone, station_port[lone], 2000, "learned again during the flush");
      wait_cycles(60);
      push_packet(1, lone, key, 8'h21, 0);
      wait_results(5000);
      host_wait_idle(20000);
      if (reply_status[tag] != 0) fail($sformatf("flush replied %0d", reply_status[tag]));
      if (!is_absent(extra)) fail("the lone sharer's station survived the flush");
      wait_cycles(100);
      push_expected(1, extra, sources[3], 0, 0);
      wait_results(5000);
      foreach (sources[i]) if (i != 3 && !is_absent(sources[i])) fail("a dynamic entry survived the flush");
      if (!is_present(key) || !is_present(sources[3])) fail("a static entry was flushed");
      read_counters('{1, 2, 3, 4}, '{0, 0, 0, 0}, misses_before);
      for (int p = 0; p < PIPES; p++) foreach (fixed[i]) push_lookup(p, fixed[i], fixed[i], fixed[i], fixed[i]);
      wait_results(5000);
      wait_cycles(250);
      read_counters('{1, 2, 3, 4}, '{0, 0, 0, 0}, misses_after);
      for (int c = 0; c < 4; c++)
        if (misses_after[c] - misses_before[c] < 4 * fixed.size())
          fail($sformatf("cache %0d missed %0d lanes on %0d static stations after the flush, not every lane", c,
                         misses_after[c] - misses_before[c], fixed.size()));
      for (int p = 0; p < PIPES; p++) push_lookup(p, sources[1], sources[3], sources[2], sources[4]);
      wait_results(5000);
      learn_stations(-1, sources);
      warm_caches(sources, 1);

      case_insert_among_learns(sources);

      $display("[%0d] host: review case 3, notifications held until the queue fills, then a move", cycle);
      key = fresh_key(VLAN, 0, 0);
      learn_one(1, key, sources[0], "model case 5");
      grow_pool = 0;
      unpooled_stations.delete();
      for (int p = 0; p < PIPES; p++) begin
        use_pools(p, sources, sources);
        learn_percent[p] = 20;
        duty[p] = 100;
      end
      wait_cycles(100);
      count_beats(500, baseline);
      read_counter(0, 1, dropped_before);
      read_counter(0, 2, full_before);
      ntf_mode = 2;
      sent_before = unpooled_stations.size();
      wait_cycles(400);
      station_port[sources[9]] = other_port(station_port[sources[9]]);
      push_packet(0, sources[1], sources[9], station_port[sources[9]], 1);
      host_command(CMD_READ, sources[2], 0, tag);
      count_beats(500, held);
      for (int p = 0; p < PIPES; p++)
        if (held[p] < baseline[p] * 9 / 10)
          fail($sformatf("pipe %0d accepted %0d beats in 500 cycles with notifications held, %0d before", p,
                         held[p], baseline[p]));

      // Keep the stream held until the new stations outnumber the notification queue and 300 more drops
      start = cycle;
      while (unpooled_stations.size() - sent_before < HELD_STATIONS && cycle - start < 8000) wait_cycles(50);
      $display("[%0d] host: %0d new stations sent with notifications held", cycle,
               unpooled_stations.size() - sent_before);
      if (unpooled_stations.size() - sent_before < HELD_STATIONS)
        fail($sformatf("only %0d new stations sent in %0d cycles with notifications held",
                       unpooled_stations.size() - sent_before, cycle - start));
      stop_traffic();
      grow_pool = 1;
      wait_results(20000);
      read_counter(0, 1, value);
      if (value == 0) fail("no learn was dropped with notifications held");
      case_dropped_move(key, sources);
      push_packet(0, sources[1], sources[9], station_port[sources[9]], 0);
      wait_port(sources[9], station_port[sources[9]], 4000, "move after the notification queue drained");
      wait_results(5000);

      // Each new station sent once is learned, dropped on the full queue (counter 1) or refused by a full bucket
      // (counter 2, whose notification may have been dropped), and counter 1 must pass 255 to reach the high byte
      dropped = 0;
      full_candidates = 0;
      foreach (unpooled_stations[i]) begin
        if (!is_absent(unpooled_stations[i])) continue;
        dropped++;
        if (bucket_occupancy(unpooled_stations[i]) == 8) full_candidates++;
      end
      read_counter(0, 1, value);
      read_counter(0, 2, full_after);
      $display("[%0d] host: %0d of %0d new stations never learned, learns-dropped counter went from %0d to %0d, table-full counter from %0d to %0d (%0d never-learned stations in full buckets)",
               cycle, dropped, unpooled_stations.size(), dropped_before, value, full_before, full_after,
               full_candidates);
      if (value < 256) fail($sformatf("testbench left the learns-dropped counter at %0d, below its high byte", value));
      if (full_after - full_before > full_candidates)
        fail($sformatf("home counted %0d table-full events, only %0d never-learned stations have a full bucket",
                       full_after - full_before, full_candidates));
      if (value - dropped_before + full_after - full_before != dropped)
        fail($sformatf("home counted %0d dropped learns and %0d table-full events, %0d new stations were never learned",
                       value - dropped_before, full_after - full_before, dropped));
    endtask

    // Six learns and a host insert of one empty bucket of shard 1. The learns reach the shard every other cycle,
    // and the insert is sent 0 to 21 cycles after them so that it lands between two of them.
    static task automatic case_insert_among_learns(bit [59:0] sources [$]);
      $display("[%0d] host: insert static into a bucket of shard 1 while six learns fill it", cycle);
      for (int trial = 0; trial < 8; trial++) begin
        bit [59:0] crowd [$];
        bit [59:0] fixed;
        bit [10:0] index;
        int tag;
        do index = (11'(rng_next()) & 11'h7FC) | 11'h001; while (!bucket_free(index));
        fresh_stations(6, index, 11'h7FF, crowd);
        fixed = fresh_key(VLAN, index, 11'h7FF);
        for (int p = 0; p < 3; p++) push_lookup(p, sources[2 * p], sources[2 * p + 1], crowd[2 * p], crowd[2 * p + 1]);
        wait_cycles(3 * trial);
        host_command(CMD_INSERT_STATIC, fixed, 8'd60 + 8'(trial), tag);
        wait_results(5000);
        host_wait_idle(5000);
        foreach (crowd[i]) wait_present(crowd[i], 2000, "learn beside an insert");

        // Look the keys up only once no result may show the table from before the learns
        wait_cycles(ACCEPT_SLACK + 8);
        crowd.push_back(fixed);
        for (int i = 0; i < 7; i += 2) push_lookup(3, crowd[i], crowd[(i + 1) % 7], sources[i], sources[i + 1]);
        wait_results(5000);
      end
    endtask

    // Configuration ring
    static task automatic test_ring();
      bit [59:0] sources [$];
      bit [59:0] key;
      bit [31:0] frame;
      int count_before;
      int count_after;
      int installs_before;
      int installs_after;
      int status;
      bit [7:0] values [$];
      int addresses [$] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h0F, 8'h44, 8'hFF};
      int cache_addresses [$] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h0F};
      int nodes [$];
      int checked [$];
      bit [7:0] hops [4] = '{8'd5, 8'd6, 8'd9, 8'd255};

      $display("[%0d] ring: reset values of every node", cycle);
      sync_commit_count("after start-up", 1);
      nodes.delete();
      checked.delete();
      foreach (addresses[i]) begin
        nodes.push_back(0);
        checked.push_back(addresses[i]);
      end
      for (int node = 1; node < NODES; node++)
        foreach (cache_addresses[i]) begin
          nodes.push_back(node);
          checked.push_back(cache_addresses[i]);
        end
      ring_check_batch(nodes, checked);

      $display("[%0d] ring: writes, read-only registers and unused addresses", cycle);
      for (int node = 0; node < NODES; node++) begin
        ring_write(node, 1, 8'hA0 + node);
        ring_write(node, 0, 8'h77);
        ring_write(node, 8'h0F, 8'h55);
        ring_write(node, 8'h44, 8'h66);
        ring_write(node, 8'h03, 8'h00);
      end
      ring_check_batch(nodes, checked);

      $display("[%0d] ring: commits", cycle);
      for (int node = 0; node < NODES; node++) ring_commit(node);
      ring_commit(0);
      ring_commit(3);
      ring_check_batch('{0, 1, 2, 3, 4}, '{8'h0F, 8'h0F, 8'h0F, 8'h0F, 8'h0F});

      $display("[%0d] ring: frames for hops that no node takes, and reply frames", cycle);
      foreach (hops[i]) begin
        ring_send({hops[i], RING_WRITE, 8'h01, 8'h3C});
        ring_receive(frame, "a frame past the last node");
        if (frame != {hops[i] - 8'd5, RING_WRITE, 8'h01, 8'h3C})
          fail($sformatf("frame for hop %0d came out as %h", hops[i], frame));
      end
      ring_send({8'd0, RING_READ_REPLY, 8'h01, 8'h5A});
      ring_receive(frame, "a reply frame");
      if (frame != {8'd0, RING_READ_REPLY, 8'h01, 8'h5A}) fail($sformatf("reply frame came out as %h", frame));
      ring_send({8'd3, RING_COMMIT_DONE, 8'h00, 8'h00});
      ring_receive(frame, "a commit reply frame");
      if (frame != {8'd3, RING_COMMIT_DONE, 8'h00, 8'h00}) fail($sformatf("commit reply came out as %h", frame));

      $display("[%0d] ring: back-pressure on ring_out", cycle);
      ring_out_percent = 40;
      ring_check_batch('{0, 1, 2, 3, 4, 0, 1, 2, 3, 4}, '{0, 0, 0, 0, 0, 1, 1, 1, 1, 1});

      // Stop ring_out until the frames back up to ring_in, then drain them
      ring_out_percent = 0;
      for (int i = 0; i < 12; i++) ring_send({8'(i % NODES), RING_READ, 8'h00, 8'h00});
      wait_cycles(400);
      if (ring_tx_q.size() == 0) fail("ring_in took every frame with ring_out stopped");
      ring_out_percent = 40;
      for (int i = 0; i < 12; i++) begin
        ring_receive(frame, "a frame held by ring_out");
        if (frame != {8'h00, RING_READ_REPLY, 8'h00, register_reset(i % NODES, 0)})
          fail($sformatf("frame %0d held by ring_out came back as %h", i, frame));
      end
      ring_out_percent = 100;

      $display("[%0d] ring: learning disabled by a commit", cycle);
      make_stations(16, sources);
      learn_stations(-1, sources);
      warm_caches(sources, 1);
      ring_write(0, 2, 8'h06);
      ring_commit(0);
      for (int p = 0; p < PIPES; p++) begin
        use_pools(p, sources, sources);
        learn_percent[p] = 5;
        duty[p] = 50;
      end
      wait_cycles(400);
      stop_traffic();
      wait_results(5000);
      ring_write(0, 2, 8'h07);
      ring_commit(0);
      key = fresh_key(VLAN, 0, 0);
      station_port[key] = 8'd17;
      push_packet(1, sources[0], key, 8'd17, 0);
      wait_present(key, 4000, "learning enabled again");

      $display("[%0d] ring: moves disabled by a commit", cycle);
      ring_write(0, 2, 8'h03);
      ring_commit(0);
      push_packet(2, sources[1], sources[2], other_port(station_port[sources[2]]), 1);
      wait_results(5000);
      wait_cycles(300);
      ring_write(0, 2, 8'h07);
      ring_commit(0);

      $display("[%0d] ring: installs disabled in cache 0", cycle);
      key = fresh_key(VLAN, 0, 0);
      host_do(CMD_INSERT_STATIC, key, 8'h44, status);
      ring_write(1, 2, 8'h02);
      ring_commit(1);
      read_counter(1, 0, count_before);
      read_counter(1, 3, installs_before);
      for (int i = 0; i < 4; i++) begin
        push_packet(0, key, sources[3], station_port[sources[3]], 0);
        push_idle(0, 40);
      end
      wait_results(5000);
      wait_cycles(250);
      read_counter(1, 0, count_after);
      read_counter(1, 3, installs_after);
      if (count_after == count_before) fail("cache 0 counted no miss for a key it cannot install");
      if (installs_after != installs_before) fail("cache 0 installed with installs disabled");
      case_filled_after_delete(sources);
      case_filled_answers(sources);
      ring_write(1, 2, 8'h03);
      ring_commit(1);
      key = fresh_key(VLAN, 0, 0);
      host_do(CMD_INSERT_STATIC, key, 8'h45, status);
      for (int i = 0; i < 3; i++) begin
        push_packet(0, key, sources[3], station_port[sources[3]], 0);
        push_idle(0, 40);
      end
      wait_results(5000);
      wait_cycles(250);
      read_counter(1, 3, installs_after);
      if (installs_after == installs_before) fail("cache 0 did not install with installs enabled again");
      read_counter(1, 0, count_before);
      for (int i = 0; i < 3; i++) begin
        push_packet(0, key, sources[3], station_port[sources[3]], 0);
        push_idle(0, 20);
      end
      wait_results(5000);
      wait_cycles(250);
      read_counter(1, 0, count_after);
      if (count_after != count_before)
        fail($sformatf("cache 0 still missed %0d times after installing", count_after - count_before));

      $display("[%0d] ring: counters of every node", cycle);
      nodes.delete();
      checked.delete();
      for (int node = 1; node < NODES; node++)
        for (int n = 0; n < 4; n++) begin
          nodes.push_back(node);
          checked.push_back(8'h10 + 2 * n);
          nodes.push_back(node);
          checked.push_back(8'h11 + 2 * n);
        end
      ring_read_batch(nodes, checked, values);
      for (int i = 0; i < values.size(); i += 2)
        $display("[%0d] ring: node %0d counter %0d = %0d", cycle, nodes[i], (checked[i] - 8'h10) / 2,
                 {values[i + 1], values[i]});
    endtask

    // Error injection
    static task automatic test_ecc();
      bit [59:0] sources [$];
      bit [59:0] neighbours [$];
      bit [59:0] trio [$];
      bit [59:0] spread [$];
      bit [59:0] key;
      int status;
      int count_before;
      int count_after;

      $display("[%0d] ecc: stations", cycle);
      make_stations(16, sources);
      learn_stations(-1, sources);
      warm_caches(sources, 1);

      $display("[%0d] ecc: single-bit error", cycle);
      ring_write(0, 3, 8'h01);
      ring_commit(0);
      key = lone_key(0, 0);
      host_do(CMD_INSERT_STATIC, key, 8'h33, status);
      if (status != 0) fail($sformatf("insert static with a single-bit error replied %0d", status));
      ring_write(0, 3, 8'h00);
      for (int p = 0; p < PIPES; p++) push_lookup(p, key, key, sources[p], sources[p + 1]);
      wait_results(5000);
      host_do(CMD_READ, key, 0, status);
      if (status != 0) fail($sformatf("read after a corrected error replied %0d", status));
      wait_cycles(300);
      read_counter(0, 5, count_after);
      if (count_after == 0) fail("no corrected error counted");

      // A command that hits one word of a bucket while another word of it has an uncorrectable error waits for the
      // repair and is retried
      $display("[%0d] ecc: insert static and delete beside a word with a double-bit error", cycle);
      key = lone_key(0, 0);
      fresh_stations(4, hash_index(key), 11'h7FF, trio);
      host_do(CMD_INSERT_STATIC, trio[0], 8'h34, status);
      host_do(CMD_INSERT_STATIC, trio[1], 8'h35, status);
      ring_write(0, 3, 8'h02);
      ring_commit(0);
      ecc_expected_key = trio[2];
      ecc_expected = 1;
      host_do(CMD_INSERT_STATIC, trio[2], 8'h36, status);
      if (status != 0) fail($sformatf("insert static with a double-bit error replied %0d", status));
      host_do(CMD_INSERT_STATIC, trio[0], 8'h37, status);
      if (status != 0) fail($sformatf("insert static beside an uncorrectable error replied %0d", status));
      ring_commit(0);
      ecc_expected_key = trio[3];
      ecc_expected = 1;
      host_do(CMD_INSERT_STATIC, trio[3], 8'h38, status);
      if (status != 0) fail($sformatf("insert static with a double-bit error replied %0d", status));
      host_do(CMD_DELETE, trio[1], 0, status);
      if (status != 0) fail($sformatf("delete beside an uncorrectable error replied %0d", status));
      ring_write(0, 3, 8'h00);
      ring_commit(0);
      wait_cycles(100);
      if (ecc_expected != 0) fail("no ECC error notification for a word beside a host command");
      foreach (trio[i]) host_do(CMD_READ, trio[i], 0, status);

      $display("[%0d] ecc: double-bit error", cycle);
      ring_commit(0);
      ring_write(0, 3, 8'h02);
      ring_commit(0);
      key = lone_key(0, 0);
      ecc_expected_key = key;
      ecc_expected = 1;
      host_do(CMD_INSERT_STATIC, key, 8'h44, status);
      if (status != 0) fail($sformatf("insert static with a double-bit error replied %0d", status));
      ring_write(0, 3, 8'h00);
      ring_commit(0);
      push_lookup(1, key, key, sources[2], sources[3]);
      wait_results(5000);
      wait_cycles(300);
      host_do(CMD_READ, key, 0, status);
      if (status != 1) fail($sformatf("read of an entry with a double-bit error replied %0d", status));
      if (ecc_expected != 0) fail("no ECC error notification after a double-bit error");

      // Seven neighbours in an empty bucket leave one free way, so the key shares its word with a cached neighbour
      for (int shard = 0; shard < 4; shard++) begin
        $display("[%0d] ecc: R9 double-bit error under traffic, shared bucket in shard %0d", cycle, shard);
        key = lone_key(11'(shard), 11'h003);
        fresh_stations(7, hash_index(key), 11'h7FF, neighbours);
        learn_stations(2, neighbours);
        warm_caches(neighbours, 1);
        for (int p = 0; p < PIPES; p++) begin
          use_pools(p, {neighbours, sources}, {neighbours, sources});
          duty[p] = 70;
        end
        wait_cycles(200);
        ring_write(0, 3, 8'h02);
        ring_commit(0);
        ecc_expected_key = key;
        ecc_expected = 1;
        host_do(CMD_INSERT_STATIC, key, 8'h45, status);
        if (status != 0) fail($sformatf("insert static under traffic replied %0d", status));
        ring_write(0, 3, 8'h00);
        ring_commit(0);
        push_lookup(3, key, neighbours[0], sources[4], sources[5]);
        wait_cycles(800);
        stop_traffic();
        wait_results(5000);
        if (ecc_expected != 0) fail("no ECC error notification under traffic");
        foreach (neighbours[i]) host_do(CMD_READ, neighbours[i], 0, status);

        // Look the neighbours up in every cache, so a cleared one still held by a cache is seen
        for (int p = 0; p < PIPES; p++)
          for (int i = 0; i < 7; i += 2) push_lookup(p, neighbours[i], neighbours[(i + 1) % 7], sources[p], sources[p + 1]);
        wait_results(5000);
        learn_stations(2, neighbours);
        for (int p = 0; p < PIPES; p++) push_lookup(p, neighbours[p], neighbours[p + 1], sources[p], sources[p + 1]);
        wait_results(5000);
      end

      // One pair of keys in every cache set: the cached one shares a home word with a static key stored with a
      // double-bit error, so the repair must invalidate that set in every cache
      $display("[%0d] ecc: a double-bit error in every cache set, beside an entry that every cache holds", cycle);
      for (int set = 0; set < 64; set++) spread.push_back(lone_key(11'(set), 11'h03F));
      foreach (spread[i]) station_port[spread[i]] = 8'd1 + rng_below(250);
      learn_stations(-1, spread);
      ring_write(0, 3, 8'h02);
      foreach (spread[i]) begin
        for (int p = 0; p < PIPES; p++) push_lookup(p, spread[i], sources[p], sources[p + 1], sources[p + 2]);
        wait_results(5000);
        wait_cycles(20);
        key = fresh_key(VLAN, hash_index(spread[i]), 11'h7FF);
        ring_commit(0);
        ecc_expected_key = key;
        ecc_expected = 1;
        host_do(CMD_INSERT_STATIC, key, 8'h47, status);
        if (status != 0) fail($sformatf("insert static beside %h replied %0d", spread[i], status));
        push_lookup(i % PIPES, key, sources[0], sources[1], sources[2]);
        wait_results(5000);
        for (int waited = 0; waited < 500 && ecc_expected != 0; waited++) @(posedge clk);
        if (ecc_expected != 0) fail($sformatf("no ECC error notification for the word of %h", key));

        // Check before the next error, whose set invalidation could hide a missing one
        host_do(CMD_READ, spread[i], 0, status);
        wait_cycles(50);
        for (int p = 0; p < PIPES; p++) push_lookup(p, spread[i], sources[p], sources[p + 1], sources[p + 2]);
        wait_results(5000);
      end
      ring_write(0, 3, 8'h00);
      ring_commit(0);

      $display("[%0d] ecc: cache parity error", cycle);
      key = lone_key(0, 0);
      host_do(CMD_INSERT_STATIC, key, 8'h46, status);
      if (status != 0) fail($sformatf("insert static for the parity error replied %0d", status));
      read_counter(1, 1, count_before);
      ring_write(1, 3, 8'h01);
      ring_commit(1);
      for (int i = 0; i < 8; i++) begin
        push_packet(0, key, sources[i], station_port[sources[i]], 0);
        push_idle(0, 40);
      end
      wait_results(5000);
      ring_write(1, 3, 8'h00);
      ring_commit(1);
      wait_cycles(300);
      read_counter(1, 1, count_after);
      if (count_after == count_before) fail("cache 0 counted no parity error after the injection");
      for (int p = 0; p < PIPES; p++) begin
        use_pools(p, {key, sources}, sources);
        duty[p] = 60;
      end
      wait_cycles(400);
      stop_traffic();
      wait_results(5000);
    endtask

    // Resets alone and together
    // COMMITS counts the automatic commit after rst_n as well, so it must read exactly one more after each rst_n
    static task automatic sync_commit_count(string when, int automatic_commits);
      bit [7:0] values [$];
      ring_read_batch('{0, 1, 2, 3, 4}, '{8'h0F, 8'h0F, 8'h0F, 8'h0F, 8'h0F}, values);
      for (int node = 0; node < NODES; node++) begin
        int expected = commits[node] + commit_offset[node] + automatic_commits;
        if (values[node] != 8'(expected))
          fail($sformatf("node %0d counts %0d commits %s, expected %0d", node, values[node], when, expected));
        commit_offset[node] = int'(values[node]) - commits[node];
      end
      $display("[%0d] COMMITS of every node read %0d %0d %0d %0d %0d %s", cycle, values[0], values[1], values[2],
               values[3], values[4], when);
      commits_known = 1;
    endtask

    static task automatic core_reset(int low_cycles, bit use_ring);
      bit [7:0] data;
      longint released;
      longint host_ready_at;
      bit host_offered;
      longint beats_before [PIPES];
      bit pipe_seen [PIPES];
      bit all_seen;
      @(negedge clk);
      rst_n = 1'b0;
      #(period_ns / 10.0);
      for (int p = 0; p < PIPES; p++)
        if (req_ready[p] !== 1'b0) fail($sformatf("pipe %0d req_ready still high after rst_n fell", p));
      if (host_cmd_tready !== 1'b0) fail("host_cmd_tready still high after rst_n fell");
      reset_model_core();
      commits_known = 0;
      released = cycle;
      if (use_ring) begin
        ring_read(0, 1, data);
        if (data != ring_register[0][1]) fail("ring read during rst_n returned the wrong value");
      end
      while (cycle < released + low_cycles) @(negedge clk);
      for (int p = 0; p < PIPES; p++) begin
        beats_before[p] = accepted_beats[p];
        pipe_seen[p] = 0;
      end
      @(negedge clk);
      rst_n = 1'b1;
      released = cycle;
      host_ready_at = -1;
      first_host_beat = -1;
      host_offered = command_active;
      do begin
        @(posedge clk);
        #(period_ns / 10.0);
        if (host_ready_at < 0 && host_cmd_tready === 1'b1) host_ready_at = cycle;
        all_seen = host_ready_at >= 0;
        for (int p = 0; p < PIPES; p++) begin
          if (!pipe_seen[p] && req_ready[p] === 1'b1) begin
            pipe_seen[p] = 1;
            if (holding[p] && accepted_beats[p] != beats_before[p])
              fail($sformatf("pipe %0d accepted a beat before its ready rose", p));
          end
          if (!pipe_seen[p]) all_seen = 0;
        end
      end while (!all_seen && cycle < released + 5000);
      if (!all_seen) fail("ready did not return after rst_n");
      if (host_ready_at >= 0 && host_ready_at - released < 256)
        fail($sformatf("host_cmd_tready rose %0d cycles after rst_n, before the table was cleared",
                       host_ready_at - released));
      wait_cycles(2);
      if (host_offered && (first_host_beat < 0 || first_host_beat > host_ready_at + 1))
        fail($sformatf("host command offered through rst_n was taken at %0d, ready rose after %0d", first_host_beat,
                       host_ready_at));
      for (int p = 0; p < PIPES; p++)
        if (holding[p] && accepted_beats[p] == beats_before[p])
          fail($sformatf("pipe %0d did not take the beat offered in its first ready cycle", p));
      $display("[%0d] rst_n released at %0d, host ready after %0d cycles", cycle, released, host_ready_at - released);
    endtask

    static task automatic ring_reset_pulse(int low_cycles);
      bit [31:0] frame;
      int count;
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      ring_reset_start = cycle;
      #(ring_period_ns / 10.0);
      if (ring_in_ready !== 1'b0) fail("ring_in_ready still high after ring_rst_n fell");
      fdb_model_pkg::ring_reset();
      for (int node = 0; node < NODES; node++) commit_offset[node] = 0;
      commits_known = 1;
      repeat (low_cycles) @(negedge ring_clk);
      ring_rx_q.delete();
      ring_send({8'd2, RING_READ, 8'h01, 8'h00});
      ring_rst_n = 1'b1;
      count = 0;
      do begin
        @(posedge ring_clk);
        #(ring_period_ns / 10.0);
        count++;
      end while (ring_in_ready !== 1'b1 && count < 100);
      // Two cycles of the top's ring reset synchronizer, then the four stated ring cycles
      if (count != 6) fail($sformatf("ring_in_ready rose %0d ring cycles after ring_rst_n, not 6", count));
      ring_receive(frame, "the frame offered in the first ready cycle");
      if (frame != {8'h00, RING_READ_REPLY, 8'h01, 8'h00})
        fail($sformatf("first frame after ring reset came back as %h", frame));
      $display("[%0d] ring_rst_n released, ring_in_ready after %0d ring cycles", cycle, count);
    endtask

    static task automatic wait_learn(int seen_before, int limit);
      int waited = 0;
      while (learns_seen == seen_before && waited < limit) begin
        @(posedge clk);
        waited++;
      end
    endtask

    // rst_n pulsed low 48 times, high for 3 to 8 cycles between pulses, while a commit to every node crosses the ring,
    // so that a pulse lands in every phase of each node's commit handshake
    static task automatic case_commits_across_pulses();
      bit [31:0] frame;
      int waited = 0;
      bit ready_all;
      bit [7:0] values [$];
      $display("[%0d] resets: rst_n pulsed through a commit of every node", cycle);
      for (int node = 0; node < NODES; node++) ring_send({8'(node), RING_COMMIT, 8'h5C, 8'hA3});
      reset_model_core();
      commits_known = 0;
      for (int pulse = 0; pulse < 48; pulse++) begin
        @(negedge clk);
        rst_n = 1'b0;
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        repeat (3 + pulse % 6) @(negedge clk);
      end

      // Ring traffic goes on through rst_n, so every commit is answered
      for (int node = 0; node < NODES; node++) begin
        ring_receive(frame, $sformatf("a commit of node %0d across rst_n pulses", node));
        if (frame != {8'h00, RING_COMMIT_DONE, 8'h5C, 8'hA3})
          fail($sformatf("commit across rst_n pulses came back as %h", frame));
        fdb_model_pkg::ring_commit(node);
      end
      do begin
        @(posedge clk);
        waited++;
        ready_all = host_cmd_tready === 1'b1;
        for (int p = 0; p < PIPES; p++) if (req_ready[p] !== 1'b1) ready_all = 0;
      end while (!ready_all && waited < 5000);
      if (!ready_all) fail("ports did not become ready after rst_n pulses during commits");

      // Count the automatic commits that the pulses caused, then commit every node again
      ring_read_batch('{0, 1, 2, 3, 4}, '{8'h0F, 8'h0F, 8'h0F, 8'h0F, 8'h0F}, values);
      for (int node = 0; node < NODES; node++) commit_offset[node] = int'(values[node]) - commits[node];
      commits_known = 1;
      for (int node = 0; node < NODES; node++) ring_commit(node);
      ring_check_batch('{0, 1, 2, 3, 4}, '{8'h0F, 8'h0F, 8'h0F, 8'h0F, 8'h0F});
    endtask

    static function automatic longint first_aged(bit [59:0] keys [$], longint after);
      longint first = -1;
      foreach (keys[i])
        if (aged_at.exists(keys[i]) && aged_at[keys[i]] > after && (first < 0 || aged_at[keys[i]] < first))
          first = aged_at[keys[i]];
      return first;
    endfunction

    static function automatic bit all_absent(bit [59:0] keys [$]);
      foreach (keys[i]) if (!is_absent(keys[i])) return 0;
      return 1;
    endfunction

    // Age out 64 stations of shard 1 that cache 1 holds, so that their invalidations keep cache 1's port busy across
    // a period boundary. Lookups of a station of shard 2 wait in cache 1's queue, and the station moves as the
    // age-outs start. From 48 cycles after the move's notification every result of it must give the new port.
    static task automatic case_tick_turns();
      bit [59:0] busy [$];
      bit [59:0] picked [$];
      bit [59:0] anchor;
      bit [59:0] station;
      bit [7:0] old_port;
      longint start;
      longint seen;
      int checked_before;
      int waited;
      int tag;

      $display("[%0d] resets: age-outs of shard 1 at cache 1 across a period boundary while a station of shard 2 moves",
               cycle);
      ring_write(0, 4, 8'd10);
      ring_write(0, 5, 8'd3);
      ring_commit(0);
      core_reset(40, 0);

      // Two stations in every five buckets from bucket 380 to 539. After rst_n the sweep passes them in the 320
      // cycles around a period boundary, which falls as it reaches bucket 504, and they age out a little faster than
      // cache 1 takes their invalidations.
      for (int i = 0; i < 64; i++) begin
        bit [8:0] bucket = 9'((380 + (5 * i) / 2) % 512);
        busy.push_back(fresh_key(VLAN, {bucket, 2'b01}, 11'h7FF));
        station_port[busy[i]] = 8'd1 + rng_below(250);
      end
      fresh_stations(1, 11'd3, 11'h003, picked);
      anchor = picked[0];
      fresh_stations(1, 11'd2, 11'h003, picked);
      station = picked[0];
      learn_stations(-1, {busy, anchor, station});

      // Cache them in cache 1 by destination lookups, which do not refresh them
      for (int i = 0; i < busy.size(); i += 2) begin
        push_lookup(1, busy[i], busy[i + 1], anchor, anchor);
        push_idle(1, 1);
      end
      push_lookup(1, station, station, anchor, anchor);
      wait_results(5000);
      old_port = station_port[station];

      // Queue lookups of the watched station behind cache 1's stopped result port
      rsp_mode[1] = 2;
      for (int k = 0; k < 24; k++) push_lookup(1, station, station, anchor, anchor);
      wait_script(1, 2000);

      // Keep the watched station and the anchor fresh from pipe 0 until the first of the others ages out
      packet_age_checks = 0;
      start = cycle;
      waited = 0;
      while (first_aged(busy, start) < 0 && waited < 4 * 1024) begin
        if (waited % 256 == 0) push_lookup(0, anchor, station, anchor, station);
        @(posedge clk);
        waited++;
      end
      if (first_aged(busy, start) < 0) fail("no station of shard 1 aged out");

      // Move the watched station, and open the result port 48 cycles after the move's notification
      checked_before = expected_checked;
      station_port[station] = move_port(station);
      push_packet(0, anchor, station, station_port[station], 0);
      wait_move(station, start, 1000, seen);
      expect_result(1, station, 1'b1, station_port[station], seen + longint'(invalidate_slack));
      $display("[%0d] resets: first age-out at %0d, station %h moved from port %0d to %0d, notified at %0d",
               cycle, first_aged(busy, start), station, old_port, station_port[station], seen);
      wait_until(seen + longint'(invalidate_slack));
      rsp_mode[1] = 0;
      wait_results(5000);
      waited = 0;
      while (!all_absent(busy) && waited < 2 * 1024) begin
        @(posedge clk);
        waited++;
      end
      $display("[%0d] resets: %0d results of the moved station checked against its new port", cycle,
               expected_checked - checked_before);
      if (expected_checked - checked_before < 40)
        fail($sformatf("only %0d results of station %h were offered 48 cycles after its move",
                       expected_checked - checked_before, station));
      foreach (busy[i]) if (!is_absent(busy[i])) fail($sformatf("station %h of shard 1 did not age out", busy[i]));

      // Delete the stations left and restore the reset period, so that no age-out or tick comes in the final checks
      host_command(CMD_DELETE, station, 0, tag);
      host_command(CMD_DELETE, anchor, 0, tag);
      host_wait_idle(5000);
      ring_write(0, 4, 8'd20);
      ring_commit(0);
      wait_cycles(20);
      packet_age_checks = 1;
    endtask

    static task automatic test_resets();
      bit [59:0] sources [$];
      bit [59:0] fresh [$];
      longint beats_before [PIPES];
      longint beats_quiet [PIPES];
      int learns_before;
      int tag;

      $display("[%0d] resets: stations and traffic", cycle);
      make_stations(24, sources);
      learn_stations(-1, sources);
      warm_caches(sources, 1);
      sync_commit_count("after start-up", 1);

      $display("[%0d] resets: R8 rst_n alone in mid-traffic, with an uncommitted ring write", cycle);
      ring_write(0, 2, 8'h06);
      for (int p = 0; p < PIPES; p++) begin
        use_pools(p, sources, sources);
        learn_percent[p] = 1;
        duty[p] = 90;
      end
      wait_cycles(300);
      host_command(CMD_READ, sources[0], 0, tag);
      core_reset(300, 1);
      wait_cycles(400);
      if (learns_seen != 0) fail("learned after rst_n although the ring registers disable learning");
      stop_traffic();
      wait_results(10000);
      host_wait_idle(5000);
      sync_commit_count("after rst_n", 1);
      ring_write(0, 2, 8'h07);
      ring_commit(0);
      learn_stations(-1, sources);
      warm_caches(sources, 1);

      $display("[%0d] resets: R7 three commits, then ring_rst_n alone in mid-traffic", cycle);
      ring_write(0, 2, 8'h06);
      ring_commit(0);
      ring_write(0, 1, 8'h11);
      ring_commit(0);
      ring_commit(0);
      ring_read_check(0, 8'h0F);
      grow_pool = 0;
      for (int p = 0; p < PIPES; p++) begin
        learn_percent[p] = 1;
        duty[p] = 90;
      end
      learns_before = learns_seen;
      wait_cycles(100);
      for (int p = 0; p < PIPES; p++) beats_before[p] = accepted_beats[p];
      wait_cycles(400);
      for (int p = 0; p < PIPES; p++) beats_quiet[p] = accepted_beats[p] - beats_before[p];
      for (int p = 0; p < PIPES; p++) beats_before[p] = accepted_beats[p];
      ring_reset_pulse(10);
      ring_read_check(0, 2);
      ring_read_check(0, 1);
      ring_read_check(0, 8'h0F);
      ring_read_check(3, 1);
      for (int p = 0; p < PIPES; p++)
        if (accepted_beats[p] - beats_before[p] < beats_quiet[p] * (cycle - ring_reset_start) / 400 * 6 / 10)
          fail($sformatf("pipe %0d accepted %0d beats in the %0d cycles across ring_rst_n, %0d in 400 before", p,
                         accepted_beats[p] - beats_before[p], cycle - ring_reset_start, beats_quiet[p]));
      wait_cycles(400);
      if (learns_seen != learns_before) fail("learning came back after ring_rst_n alone");
      ring_commit(0);
      wait_learn(learns_before, 1500);
      if (learns_seen == learns_before) fail("no learn after committing the default control register");
      stop_traffic();
      grow_pool = 1;
      wait_results(10000);

      $display("[%0d] resets: rsp_ready held low on pipe 2 while the others run", cycle);
      learn_stations(-1, sources);
      for (int p = 0; p < PIPES; p++) begin
        use_pools(p, sources, sources);
        learn_percent[p] = 0;
        duty[p] = 100;
      end
      wait_cycles(100);
      count_beats(600, beats_quiet);
      rsp_mode[2] = 2;
      wait_cycles(100);
      count_beats(600, beats_before);
      for (int p = 0; p < PIPES; p++)
        if (p != 2 && beats_before[p] < beats_quiet[p] * 8 / 10)
          fail($sformatf("pipe %0d accepted %0d beats in 600 cycles while pipe 2 was held, %0d before", p,
                         beats_before[p], beats_quiet[p]));
      if (beats_before[2] > 0) fail("pipe 2 kept accepting with its results held for 700 cycles");
      rsp_mode[2] = 0;
      stop_traffic();
      wait_results(10000);

      $display("[%0d] resets: both resets together", cycle);
      ring_write(0, 2, 8'h06);
      ring_commit(0);
      for (int p = 0; p < PIPES; p++) begin
        learn_percent[p] = 2;
        duty[p] = 90;
      end
      wait_cycles(200);
      @(negedge ring_clk);
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      fdb_model_pkg::ring_reset();
      reset_model_core();
      for (int node = 0; node < NODES; node++) commit_offset[node] = 0;
      wait_cycles(300);
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      @(negedge clk);
      rst_n = 1'b1;
      wait_learn(0, 1200);
      if (learns_seen == 0) fail("no learn after both resets, which load the default control register");
      stop_traffic();
      wait_results(10000);
      sync_commit_count("after both resets", 1);

      // rst_n must also forget the miss CAM's last found fill, or the key would still be answered from it
      $display("[%0d] resets: rst_n just after a found miss on every pipe", cycle);
      fresh_stations(4, 0, 0, fresh);
      for (int p = 0; p < PIPES; p++) learn_one((p + 1) % PIPES, fresh[p], sources[p], "found miss before rst_n");
      for (int p = 0; p < PIPES; p++) push_packet(p, fresh[p], sources[p + 4], station_port[sources[p + 4]], 0);
      wait_results(5000);
      wait_cycles(40);
      core_reset(40, 0);
      for (int p = 0; p < PIPES; p++) push_expected(p, fresh[p], sources[p + 8], 0, 8'd0);
      wait_results(5000);
      sync_commit_count("after the last rst_n", 1);
      case_commits_across_pulses();
      case_tick_turns();
    endtask

    // Recorded beats
    static function automatic int record_beat(ref beat_t beat);
      beat.record = record_count;
      record_count++;
      return beat.record;
    endfunction

    static task automatic wait_record(int record, int limit);
      int waited = 0;
      while (!records.exists(record) && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      if (!records.exists(record)) fail($sformatf("no result for recorded beat %0d", record));
    endtask

    // Learn stations at two learns per 20 cycles and pipe, below the rate the notification stream drains
    static task automatic learn_paced(bit [59:0] keys [$]);
      for (int i = 0; i < keys.size(); i += 2) begin
        bit [59:0] second = keys[(i + 1) % keys.size()];
        int p = (i / 2) % PIPES;
        push_lookup(p, keys[i], second, keys[i], second);
        push_idle(p, 19);
      end
      wait_results(40000);
      wait_cycles(100);
      learn_stations(-1, keys);
    endtask

    // Stations of one shard, each in a bucket of its own
    static function automatic void shard_stations(int count, int shard, output bit [59:0] keys [$]);
      bit [8:0] buckets [$];
      keys.delete();
      while (keys.size() < count) begin
        bit [59:0] key = fresh_key(VLAN, 11'(shard), 11'h003);
        if (key_bucket(key) inside {buckets}) continue;
        buckets.push_back(key_bucket(key));
        station_port[key] = 8'd1 + rng_below(250);
        keys.push_back(key);
      end
    endfunction

    // Stations that each take way 7 of a bucket whose other ways hold the crowd returned beside them
    static task automatic top_stations(int count, output bit [59:0] tops [$], output bit [59:0] crowd [$]);
      bit [10:0] taken [$];
      tops.delete();
      crowd.delete();
      for (int b = 0; b < count; b++) begin
        bit [59:0] bucket [$];
        bit [10:0] index;
        do index = 11'(rng_next()); while (!bucket_free(index) || index inside {taken});
        taken.push_back(index);
        fresh_stations(8, index, 11'h7FF, bucket);
        tops.push_back(bucket[7]);
        for (int i = 0; i < 7; i++) crowd.push_back(bucket[i]);
      end
    endtask

    static task automatic wait_script(int p, int limit);
      int waited = 0;
      while ((script_q[p].size() > 0 || holding[p]) && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= limit) fail($sformatf("pipe %0d did not take its script", p));
    endtask

    // Flush dynamic while pipe 0 moves watched stations that pipes 1 to 3 keep looking up. A shared entry is
    // invalidated in all four caches by the flush, so the caches take a long queue of invalidations while each
    // move is notified. The flush clears way 0 of every bucket first, so the watched stations and the senders of
    // pipes 1 to 3 sit in way 7 and stay until late in the flush. Each moved station is then sent from its new
    // port for 200 cycles.
    static task automatic test_flush_moves();
      bit [59:0] shared [$];
      bit [59:0] crowd [$];
      bit [59:0] tops [$];
      bit [59:0] senders [$];
      bit [59:0] watched [$];
      bit [59:0] pool_keys [$];
      bit crowded [bit [10:0]];
      int shared_count = 600;
      int watched_count = 24;
      int moved = 0;
      int relearned = 0;
      int drops_before;
      int drops_after;
      int waited;
      int tag;
      longint accepted;
      void'($value$plusargs("shared=%d", shared_count));

      $display("[%0d] flush: learning %0d stations and sharing them in every cache", cycle, shared_count);
      top_stations(watched_count + 16, tops, crowd);
      foreach (tops[i]) crowded[hash_index(tops[i])] = 1;
      while (shared.size() < shared_count - crowd.size()) begin
        bit [59:0] key = fresh_key(VLAN, 0, 0);
        if (crowded.exists(hash_index(key))) continue;
        station_port[key] = 8'd1 + rng_below(250);
        shared.push_back(key);
      end
      shared = {shared, crowd};
      learn_paced(shared);
      warm_caches(shared, 1);

      $display("[%0d] flush: %0d watched stations and 16 senders in way 7, looked up by pipes 1 to 3 from here on",
               cycle, watched_count);
      watched = tops[0:watched_count - 1];
      senders = tops[watched_count:watched_count + 15];
      learn_stations(-1, tops);
      warm_caches(tops, 2);
      for (int p = 1; p < PIPES; p++) begin
        use_pools(p, watched, senders);
        duty[p] = 100;
      end
      wait_cycles(100);

      read_counter(0, 4, drops_before);
      watch_old_ports = 1;
      host_command(CMD_FLUSH_DYNAMIC, 0, 0, tag);
      waited = 0;
      while (!pending_command.exists(tag) && waited < 1000) begin
        @(posedge clk);
        waited++;
      end
      accepted = pending_command.exists(tag) ? pending_command[tag].accepted : cycle;
      $display("[%0d] flush: flush dynamic accepted at %0d", cycle, accepted);
      wait_until(accepted + 30);

      // Three times, first 300 cycles after the flush is accepted and then each time the packets before have drained,
      // move one watched station of every shard at once, and let pipes 1 to 3 look up only these four meanwhile.
      // Each shard's own invalidation queue holds the move's invalidations behind those of its flush.
      pool_keys = watched;
      for (int sample = 0; sample < 3; sample++) begin
        bit [59:0] early [$];
        bit [3:0] taken = 4'b0000;
        longint start;
        int packets = 0;
        for (int i = watched.size() - 1; i >= 0; i--) begin
          if (taken[key_shard(watched[i])]) continue;
          taken[key_shard(watched[i])] = 1'b1;
          early.push_back(watched[i]);
          watched.delete(i);
        end
        for (int p = 1; p < PIPES; p++) use_pools(p, early, senders);
        wait_until(accepted + 300 + 250 * sample);
        start = cycle;
        foreach (early[i]) station_port[early[i]] = move_port(early[i]);
        while (packets < 40 && pending_command.exists(tag)) begin
          bit waiting = 0;
          foreach (early[i]) begin
            if (last_move_cycle.exists(early[i]) && last_move_cycle[early[i]] > start) continue;
            if (learned_at.exists(early[i]) && learned_at[early[i]] > start) continue;
            push_packet(0, senders[i], early[i], station_port[early[i]], 0);
            waiting = 1;
          end
          if (!waiting) break;
          packets++;
          wait_cycles(20);
        end

        // Send from the new ports from the notifications on; from 48 cycles after each none may report moved
        for (int k = 0; k < 30; k++) begin
          foreach (early[i]) begin
            beat_t beat = empty_beat();
            if (!(last_move_cycle.exists(early[i]) && last_move_cycle[early[i]] > start)) continue;
            set_lane(beat, 0, watched[(2 * k) % watched.size()], early[i], station_port[early[i]]);
            set_lane(beat, 1, watched[(2 * k + 1) % watched.size()], early[i], station_port[early[i]]);
            beat.unmoved = 2'b11;
            beat.unmoved_from = last_move_cycle[early[i]] + longint'(invalidate_slack);
            push_beat(0, beat);
          end
          push_idle(0, 2);
        end
        wait_script(0, 20000);
        foreach (early[i]) if (last_move_cycle.exists(early[i]) && last_move_cycle[early[i]] > start) moved++;
        $display("[%0d] flush: early round %0d, one station of every shard moved at %0d; %0d old-port results so far, the latest %0d cycles after its move; %0d of %0d later packets reported moved",
                 cycle, sample, start, old_port_results, old_port_latest, unmoved_failed, unmoved_checked);
      end
      for (int p = 1; p < PIPES; p++) use_pools(p, pool_keys, senders);

      foreach (watched[i]) begin
        bit [59:0] key = watched[i];
        longint start = cycle;
        longint seen = -1;
        int packets = 0;
        if (!pending_command.exists(tag)) break;

        // Send from a new port every 20 cycles until the move is notified
        station_port[key] = move_port(key);
        while (seen < 0 && packets < 150 && pending_command.exists(tag)) begin
          push_packet(0, senders[i % 16], key, station_port[key], 0);
          packets++;
          wait_cycles(20);
          if (last_move_cycle.exists(key) && last_move_cycle[key] > start) seen = last_move_cycle[key];
          if (learned_at.exists(key) && learned_at[key] > start) break;
        end
        if (seen < 0) begin
          string outcome = "not moved";
          if (learned_at.exists(key) && learned_at[key] > start) begin
            outcome = "flushed and learned again";
            relearned++;
          end
          $display("[%0d] flush: station %0d was %s after %0d packets", cycle, i, outcome, packets);
          wait_script(0, 20000);
          continue;
        end
        moved++;

        // Look up the watched stations from the new port; from 48 cycles after the notification none may report moved
        for (int k = 0; k < 20; k++) begin
          beat_t beat = empty_beat();
          set_lane(beat, 0, watched[(2 * k) % (i + 1)], key, station_port[key]);
          set_lane(beat, 1, watched[(2 * k + 1) % (i + 1)], key, station_port[key]);
          beat.unmoved = 2'b11;
          beat.unmoved_from = seen + longint'(invalidate_slack);
          push_beat(0, beat);
          push_idle(0, 9);
        end
        wait_script(0, 20000);
        $display("[%0d] flush: station %0d moved, notified at %0d after %0d packets; %0d old-port results so far, the latest %0d cycles after its move; %0d of %0d later packets reported moved",
                 cycle, i, seen, packets, old_port_results, old_port_latest, unmoved_failed, unmoved_checked);
      end

      stop_traffic();
      wait_results(20000);
      host_wait_idle(60000);
      wait_cycles(300);
      read_counter(0, 4, drops_after);
      $display("[%0d] flush: %0d stations moved during the flush, %0d flushed and learned again, %0d moves dropped",
               cycle, moved, relearned, drops_after - drops_before);
      $display("[%0d] flush: %0d results carried an old port, the latest %0d cycles after its move; %0d of %0d packets from a new port reported moved",
               cycle, old_port_results, old_port_latest, unmoved_failed, unmoved_checked);
      if (moved < 4) fail($sformatf("only %0d stations were moved during the flush", moved));
      if (unmoved_checked == 0) fail("no packet from a new port was accepted 48 cycles after its move");
      if (old_port_results > 8)
        fail($sformatf("%0d results carried an old port 48 or more cycles after the move", old_port_results));
      if (unmoved_failed > 8)
        fail($sformatf("%0d packets from a new port reported moved after their move settled", unmoved_failed));
      watch_old_ports = 0;
    endtask

    // New stations of one shard, each in a bucket of its own, learned in one cycle
    static task automatic case_learn_burst(bit [59:0] sources [$], int shard, int count);
      bit [59:0] burst [$];
      beat_t beats [PIPES];
      int records_of [$];
      int learns_before = learns_seen;
      int drops_before;
      int drops_after;
      int learned = 0;
      shard_stations(count, shard, burst);
      read_counter(0, 1, drops_before);
      for (int p = 0; p < PIPES; p++) beats[p] = empty_beat();
      foreach (burst[i]) set_lane(beats[i / 2], i % 2, sources[i], burst[i], station_port[burst[i]]);
      for (int p = 0; p < PIPES; p++) begin
        if (beats[p].valid == 2'b00) continue;
        records_of.push_back(record_beat(beats[p]));
        push_beat(p, beats[p]);
      end
      wait_results(5000);
      wait_cycles(200);
      read_counter(0, 1, drops_after);
      foreach (records_of[i])
        if (records[records_of[i]].accepted != records[records_of[0]].accepted)
          fail("testbench did not offer the burst in one cycle");
      foreach (burst[i]) begin
        int status;
        host_do(CMD_READ, burst[i], 0, status);
        if (status == 0) learned++;
      end
      $display("[%0d] learns: %0d new stations of shard %0d in one cycle, %0d learned and notified, %0d learns dropped",
               cycle, count, shard, learns_seen - learns_before, drops_after - drops_before);
      if (learns_seen - learns_before != count || learned != count || drops_after != drops_before)
        fail($sformatf("%0d new stations of shard %0d sent in one cycle to an idle block: %0d learned, %0d notified, %0d counted dropped",
                       count, shard, learned, learns_seen - learns_before, drops_after - drops_before));
    endtask

    // Known stations of one shard, each in a bucket of its own, moved in one cycle
    static task automatic case_move_burst(bit [59:0] sources [$], int shard, int count);
      bit [59:0] burst [$];
      beat_t beats [PIPES];
      int moves_before;
      int drops_before;
      int drops_after;
      int landed = 0;
      shard_stations(count, shard, burst);

      // Learn them one at a time behind known destinations, so that no cache fetches them and the moves invalidate
      // nothing
      for (int round = 0; round < 4; round++) begin
        foreach (burst[i]) begin
          if (is_present(burst[i])) continue;
          push_packet(0, sources[i], burst[i], station_port[burst[i]], 0);
          push_idle(0, 20);
        end
        wait_results(5000);
        wait_cycles(100);
      end
      foreach (burst[i]) if (!is_present(burst[i])) fail($sformatf("station %h of a move burst was not learned", burst[i]));
      moves_before = moves_seen;
      read_counter(0, 4, drops_before);
      for (int p = 0; p < PIPES; p++) beats[p] = empty_beat();
      foreach (burst[i]) begin
        station_port[burst[i]] = move_port(burst[i]);
        set_lane(beats[(i / 2 + shard) % PIPES], i % 2, sources[i], burst[i], station_port[burst[i]]);
        beats[(i / 2 + shard) % PIPES].expect_moved[i % 2] = 1'b1;
      end
      for (int p = 0; p < PIPES; p++) if (beats[p].valid != 2'b00) push_beat(p, beats[p]);
      wait_results(5000);
      wait_cycles(200);
      read_counter(0, 4, drops_after);
      foreach (burst[i]) begin
        int tag;
        host_command(CMD_READ, burst[i], 0, tag);
        host_wait_idle(5000);
        if (reply_status.exists(tag) && reply_status[tag] == 0 && reply_port[tag] == station_port[burst[i]]) landed++;
      end
      $display("[%0d] learns: %0d stations of shard %0d moved in one cycle, %0d moves notified, %0d moves dropped",
               cycle, count, shard, moves_seen - moves_before, drops_after - drops_before);
      if (moves_seen - moves_before != count || landed != count || drops_after != drops_before)
        fail($sformatf("%0d stations of shard %0d moved in one cycle in an idle block: %0d at the new port, %0d notified, %0d counted dropped",
                       count, shard, landed, moves_seen - moves_before, drops_after - drops_before));
    endtask

    // One unknown station in both lanes of a pipe 0 beat, from two ports. One lane learns it and reports it unknown,
    // the other moves it, in the order of the notifications.
    static task automatic case_learn_pair(bit [59:0] sources [$]);
      $display("[%0d] learns: one unknown station in both lanes of a beat from two ports, eight times", cycle);
      for (int round = 0; round < 8; round++) begin
        beat_t beat = empty_beat();
        bit [59:0] key = fresh_key(VLAN, 0, 0);
        bit [7:0] ports [2];
        longint start = cycle;
        longint seen;
        int record;
        ports[0] = 8'd1 + rng_below(250);
        ports[1] = other_port(ports[0]);
        set_lane(beat, 0, sources[round], key, ports[0]);
        set_lane(beat, 1, sources[round], key, ports[1]);
        record = record_beat(beat);
        push_beat(0, beat);
        wait_present(key, 2000, "learn pair");
        wait_move(key, start, 2000, seen);
        wait_record(record, 2000);
        wait_results(5000);
        if (seen < 0 || !records.exists(record)) continue;
        station_port[key] = state_now(key).port;
        for (int l = 0; l < 2; l++) begin
          bit learner = ports[l] == learned_port[key];
          if (records[record].known[l] != !learner || records[record].moved[l] != !learner)
            fail($sformatf("station %h learned at port %0d and moved to %0d: lane %0d from port %0d gave src_known %0d moved %0d, expected %0d %0d",
                           key, learned_port[key], station_port[key], l, ports[l], records[record].known[l],
                           records[record].moved[l], !learner, !learner));
        end
        $display("[%0d] learns: round %0d learned at port %0d, moved to %0d; lanes gave src_known %b moved %b", cycle,
                 round, learned_port[key], station_port[key], records[record].known, records[record].moved);
      end
    endtask

    // A learning lane waits behind a stopped result port while another station of its cache set, held by cache 0,
    // is moved by pipe 1 or deleted by the host. Its result must still report the station unknown.
    static task automatic case_held_learn(bit [59:0] sources [$]);
      $display("[%0d] learns: a learning lane held while a station of its cache set is invalidated, eight times", cycle);
      for (int round = 0; round < 8; round++) begin
        bit [10:0] set = 11'(6'h20 + round);
        bit [59:0] neighbour = fresh_key(VLAN, set, 11'h03F);
        bit [59:0] key = fresh_key(VLAN, set, 11'h03F);
        beat_t beat = empty_beat();
        int record;
        int count_before;
        int count_after;
        int tag;
        longint seen;
        learn_one(1, neighbour, sources[0], "held learn");
        push_packet(0, neighbour, sources[1], station_port[sources[1]], 0);
        push_idle(0, 40);
        push_packet(0, neighbour, sources[1], station_port[sources[1]], 0);
        wait_results(5000);
        read_counter(1, 2, count_before);

        rsp_mode[0] = 2;
        for (int i = 0; i <= round % 4; i++) push_lookup(0, sources[i], sources[i + 1], sources[i + 2], sources[i + 3]);
        station_port[key] = 8'd1 + rng_below(250);
        set_lane(beat, 0, sources[5], key, station_port[key]);
        record = record_beat(beat);
        push_beat(0, beat);
        wait_present(key, 2000, "held learn");
        wait_cycles(40);
        if (round % 2 == 0) begin
          move_stations(1, {neighbour}, sources[6], 0);
          wait_move(neighbour, cycle - 1, 2000, seen);
        end else begin
          host_command(CMD_DELETE, neighbour, 0, tag);
          host_wait_idle(5000);
        end
        wait_cycles(invalidate_slack + 12);
        rsp_mode[0] = 0;
        wait_results(5000);
        read_counter(1, 2, count_after);
        if (count_after == count_before)
          fail($sformatf("round %0d: cache 0 counted no invalidation of the neighbour %h", round, neighbour));
        if (!records.exists(record)) continue;
        $display("[%0d] learns: round %0d, %s behind %0d beats, learning lane gave src_known %0d moved %0d", cycle,
                 round, round % 2 == 0 ? "move" : "delete", round % 4 + 1, records[record].known[0],
                 records[record].moved[0]);
        if (records[record].known[0] || records[record].moved[0])
          fail($sformatf("station %h learned by its own held lane gave src_known %0d moved %0d, expected 0 0", key,
                         records[record].known[0], records[record].moved[0]));
      end
    endtask

    // Learns and moves of one shard in bursts with the notification stream flowing, and the learning lane's result
    static task automatic test_learns();
      bit [59:0] sources [$];
      $display("[%0d] learns: source stations", cycle);
      make_stations(24, sources);
      learn_paced(sources);
      warm_caches(sources, 2);
      wait_cycles(100);

      $display("[%0d] learns: three new stations of one shard in one cycle, pipe 0 lanes 0 and 1 and pipe 1 lane 0", cycle);
      for (int shard = 0; shard < 4; shard++) case_learn_burst(sources, shard, 3);
      $display("[%0d] learns: eight new stations of one shard in one cycle", cycle);
      for (int shard = 0; shard < 4; shard++) case_learn_burst(sources, shard, 8);
      $display("[%0d] learns: five and eight stations of one shard moved in one cycle", cycle);
      for (int shard = 0; shard < 4; shard++) begin
        case_move_burst(sources, shard, 8);
        case_move_burst(sources, shard, 5);
      end
      case_learn_pair(sources);
      case_held_learn(sources);
    endtask

    // The cache of each pipe in turn holds 24 stations, and 24 back-to-back beats move one of them each in lane 0
    // while both destinations miss and lane 1 sends a known station from its own port. Every move must be notified
    // or counted as dropped.
    static task automatic case_moves_among_misses();
      bit [59:0] stations [$];
      int tag;
      make_stations(4 * 25, stations);
      for (int p = 0; p < PIPES; p++) learn_stations(p, stations[25 * p:25 * p + 24]);
      warm_shares(stations, 25, 2);
      expect_cached(stations, 25, "moves among misses");
      for (int p = 0; p < PIPES; p++) begin
        bit [59:0] movers [$] = stations[25 * p:25 * p + 23];
        bit [59:0] steady = stations[25 * p + 24];
        int drops_before;
        int drops_after;
        int made = 0;
        longint start;

        // Move one cached station a beat, behind two unknown destinations
        read_counter(0, 4, drops_before);
        start = cycle;
        foreach (movers[i]) begin
          beat_t beat = empty_beat();
          station_port[movers[i]] = move_port(movers[i]);
          set_lane(beat, 0, fresh_key(VLAN, 0, 0), movers[i], station_port[movers[i]]);
          set_lane(beat, 1, fresh_key(VLAN, 0, 0), steady, station_port[steady]);
          beat.expect_moved[0] = 1'b1;
          push_beat(p, beat);
        end
        wait_results(5000);
        wait_cycles(300);
        read_counter(0, 4, drops_after);
        foreach (movers[i]) if (moved_after(movers[i], start)) made++;
        $display("[%0d] aging_load: pipe %0d moved 24 cached stations among misses, %0d moves notified, %0d dropped",
                 cycle, p, made, drops_after - drops_before);
        if (made + drops_after - drops_before != movers.size())
          fail($sformatf("pipe %0d moved %0d cached stations in back-to-back beats with missing destinations: %0d moves notified, %0d counted dropped, %0d lost",
                         p, movers.size(), made, drops_after - drops_before,
                         movers.size() - made - (drops_after - drops_before)));
      end

      // Delete the stations, so that none ages out in the aging case
      foreach (stations[i]) host_command(CMD_DELETE, stations[i], 0, tag);
      host_wait_idle(5000);
    endtask

    // Silent stations under a learn load on every pipe must age out between AGE_LIMIT - 1 and AGE_LIMIT periods
    // after their learn
    static task automatic test_aging_load();
      bit [59:0] sources [$];
      bit [59:0] silent [$];
      longint period = 1024;
      longint last_learn = 0;
      bit [59:0] candidates [$];
      int drops_before;
      int drops;
      int full_before;
      int full_after;
      int never_learned;
      int value;

      $display("[%0d] aging_load: 24 cached stations moved among misses on each pipe, MCAM_ENTRIES %0d", cycle,
               MCAM_ENTRIES);
      case_moves_among_misses();

      $display("[%0d] aging_load: period 2^10 and limit 3 committed", cycle);
      ring_write(0, 4, 8'd10);
      ring_write(0, 5, 8'd3);
      ring_commit(0);
      make_stations(32, sources);
      learn_paced(sources);
      warm_caches(sources, 1);

      $display("[%0d] aging_load: every pipe at one beat a cycle, 30%% new sources, 20%% unknown destinations, 5%% moves",
               cycle);
      // Misses wait up to about a thousand cycles for home under this load, so a packet's acceptance no longer bounds
      // when its lookup refreshes the entry. Only the silent stations, which send exactly one packet, are held to the
      // aging bounds here.
      packet_age_checks = 0;
      for (int p = 0; p < PIPES; p++) begin
        use_pools(p, sources, sources);
        learn_percent[p] = 30;
        miss_percent[p] = 20;
        move_percent[p] = 5;
        pair_percent[p] = 100;
        duty[p] = 100;
      end
      wait_cycles(500);

      // Send candidates once each, 4 cycles apart, until eight of them are learned. A candidate whose learn was
      // dropped is never sent again, so every silent station has exactly one packet.
      read_counter(0, 1, drops_before);
      read_counter(0, 2, full_before);
      for (int sent = 0; sent < 1500; sent++) begin
        bit [59:0] candidate = fresh_key(VLAN, 0, 0);
        int learned = 0;
        station_port[candidate] = 8'd1 + rng_below(250);
        candidates.push_back(candidate);
        push_packet(sent % PIPES, sources[sent % sources.size()], candidate, station_port[candidate], 0);
        wait_cycles(4);
        foreach (candidates[i]) if (learned_at.exists(candidates[i])) learned++;
        if (learned >= 8) break;
      end
      wait_cycles(400);
      foreach (candidates[i]) if (learned_at.exists(candidates[i])) silent.push_back(candidates[i]);
      foreach (silent[i]) if (learned_at[silent[i]] > last_learn) last_learn = learned_at[silent[i]];
      read_counter(0, 1, drops);
      $display("[%0d] aging_load: %0d of %0d candidates learned so far, the others still wait for home, learns-dropped counter went from %0d to %0d",
               cycle, silent.size(), candidates.size(), drops_before, drops);
      if (silent.size() < 8) fail($sformatf("only %0d of %0d silent candidates were learned", silent.size(), candidates.size()));

      // Keep the load on until every silent station is gone or a period past its limit
      while (cycle < last_learn + 4 * period) begin
        bit all_gone = 1;
        foreach (silent[i]) if (!aged_at.exists(silent[i])) all_gone = 0;
        if (all_gone) break;
        wait_cycles(64);
      end
      stop_traffic();
      wait_results(20000);

      // Every candidate has its result now, so each must have been learned or counted as dropped or refused
      never_learned = 0;
      foreach (candidates[i]) if (!learned_at.exists(candidates[i])) never_learned++;
      read_counter(0, 1, drops);
      read_counter(0, 2, full_after);
      $display("[%0d] aging_load: %0d of %0d candidates never learned, %0d learns dropped and %0d table-full events counted meanwhile",
               cycle, never_learned, candidates.size(), drops - drops_before, full_after - full_before);
      if (never_learned > drops - drops_before + full_after - full_before)
        fail($sformatf("%0d candidates were never learned, home counted %0d dropped learns and %0d table-full events",
                       never_learned, drops - drops_before, full_after - full_before));

      // The learn lies between the packet's acceptance and its notification, and the removal before its
      // notification. So the lower bound is taken from the acceptance and the upper one from the learn
      // notification, with room for the age-out notification to wait behind every queued one.
      foreach (silent[i]) begin
        longint learned;
        longint accepted;
        longint aged;
        if (!learned_at.exists(silent[i])) continue;
        learned = learned_at[silent[i]];
        accepted = last_sa_cycle[silent[i]];
        if (!aged_at.exists(silent[i])) begin
          fail($sformatf("silent station %h learned at %0d was not removed in 4 periods", silent[i], learned));
          continue;
        end
        aged = aged_at[silent[i]];
        $display("[%0d] aging_load: silent station %0d accepted at %0d, learned at %0d, aged out at %0d, %0d.%02d periods after its learn",
                 cycle, i, accepted, learned, aged, (aged - learned) / period, (aged - learned) % period * 100 / period);
        if (aged - accepted < 2 * period)
          fail($sformatf("silent station %h accepted at %0d aged out at %0d, %0d cycles later, below %0d", silent[i],
                         accepted, aged, aged - accepted, 2 * period));
        if (aged - learned > 3 * period + NOTICE_SLACK)
          fail($sformatf("silent station %h learned at %0d aged out at %0d, %0d cycles later, above %0d", silent[i],
                         learned, aged, aged - learned, 3 * period + NOTICE_SLACK));
      end
      // Stop aging with the clamped maximum period and limit, so that the counters settle before the final checks
      ring_write(0, 4, 8'd200);
      ring_write(0, 5, 8'd9);
      ring_commit(0);
      wait_cycles(1500);
      read_counter(0, 1, drops);
      read_counter(0, 7, value);
      $display("[%0d] aging_load: %0d learns dropped and %0d age-outs counted", cycle, drops, value);
    endtask

    // Run the aging case first, so that it starts from a reset as it does alone and its silent stations are timed
    // without the age-outs of the stations that the learns cases leave. The learns cases need only an idle block,
    // which the aging case's last commit leaves and the counters confirm.
    static task automatic test_aging_load_learns();
      test_aging_load();

      // Confirm idle, restore reset settings
      check_idle_counters();
      clear_pools();
      packet_age_checks = 1;
      $display("[%0d] aging_load_learns: aging case done, learns cases from here", cycle);

      test_learns();
    endtask

    // Age-period boundaries of home's timer in [from, to). The timer counts clk cycles from the release of rst_n and
    // stands still only while a shard owes 12 age steps, which this run never reaches, so a boundary falls every
    // period after the release. A commit that changes the period does not restart the count.
    static function automatic int boundaries_between(longint from, longint to, longint period);
      int count = 0;
      for (longint at = core_released_at + period; at < to; at += period) if (at >= from) count++;
      return count;
    endfunction

    // Every pipe offers a beat each cycle for several age periods, each lane a hit on a cached station sent from its
    // own port. At each boundary every cache must refresh all its stations without costing a beat. Only the result
    // cycle that each invalidation takes may cost one, and only once the result queue has filled.
    static task automatic test_age_rate();
      int per_set = 6;
      int period_log2 = 12;
      int periods = 3;
      bit [59:0] stations [$];
      bit bucket_taken [bit [10:0]];
      int misses_before [$];
      int misses_after [$];
      int taken_before [$];
      int counts_after [$];
      longint read_before [2];
      longint read_after [2];
      bit cached = 0;
      longint period;
      longint first_boundary;
      longint lead_start;
      longint window_start;
      longint window_end;
      int age_outs_before;
      int moves_before;
      int others;
      int fewest = -1;
      int fewest_after_boundary = -1;
      int tag;

      // The age tick of a boundary reaches every cache within this many cycles of the timer's boundary, through the
      // shard's pipeline and the invalidate network, and the result cycle that it costs each pipe shows where it lands.
      // A counter read over the ring returns a copy up to a few hundred nanoseconds old.
      int tick_span = 64;
      int copy_age = 600;

      $display("[%0d] age_rate: period 2^%0d and limit 7 committed, MCAM_ENTRIES %0d", cycle, period_log2,
               MCAM_ENTRIES);
      ring_write(0, 4, 8'(period_log2));
      ring_write(0, 5, 8'd7);
      ring_commit(0);
      ring_check_batch('{0, 0}, '{4, 5});
      period = longint'(1) << age_period_log2();

      // Choose stations by cache set, each in a home bucket of its own
      for (int set = 0; set < 64; set++) begin
        while (stations.size() < per_set * (set + 1)) begin
          bit [59:0] key = fresh_key(VLAN, {5'(rng_next()), 6'(set)}, 11'h7FF);
          if (bucket_taken.exists(hash_index(key))) continue;
          bucket_taken[hash_index(key)] = 1;
          station_port[key] = 8'd1 + rng_below(250);
          stations.push_back(key);
        end
      end
      $display("[%0d] age_rate: learning %0d stations, %0d in each cache set, in %0d home buckets", cycle,
               stations.size(), per_set, bucket_taken.size());
      learn_paced(stations);

      // Look every station up on every pipe until a whole pass misses nowhere
      for (int pass = 0; pass < 6 && !cached; pass++) begin
        wait_cycles(300);
        read_counters('{1, 2, 3, 4}, '{0, 0, 0, 0}, misses_before);
        warm_shares(stations, 0, 1);
        wait_cycles(300);
        read_counters('{1, 2, 3, 4}, '{0, 0, 0, 0}, misses_after);
        cached = misses_after == misses_before;
        $display("[%0d] age_rate: caching pass %0d, lookup misses by cache %0d %0d %0d %0d", cycle, pass,
                 misses_after[0] - misses_before[0], misses_after[1] - misses_before[1],
                 misses_after[2] - misses_before[2], misses_after[3] - misses_before[3]);
      end
      if (!cached) fail($sformatf("the caches still miss on the %0d stations after six passes", stations.size()));

      // Count the invalidations each cache has taken, to compare with the boundaries after the traffic
      read_before[0] = cycle;
      read_counters('{1, 2, 3, 4}, '{2, 2, 2, 2}, taken_before);
      read_before[1] = cycle;

      // Commit the least age limit and start the traffic at once. An entry is then removed two to three periods after
      // its last refresh, so a station whose refreshes are lost ages out while the traffic runs, and none goes
      // two periods unrefreshed between the caching passes and the traffic.
      age_outs_before = age_outs_seen;
      moves_before = moves_seen;
      ring_write(0, 5, 8'd3);
      ring_commit(0);

      // Put the window 32 cycles ahead of the first boundary at least half a period into the traffic, so that the
      // refreshes of the first packets are over and each boundary in the window has its whole aftermath there
      lead_start = cycle;
      first_boundary = core_released_at +
                       period * ((lead_start + period / 2 + 32 - core_released_at + period - 1) / period);
      window_start = first_boundary - 32;
      window_end = window_start + longint'(periods) * period;
      $display("[%0d] age_rate: limit 3 committed, every pipe at one beat a cycle, window %0d to %0d, boundaries every %0d cycles from %0d",
               cycle, window_start, window_end, period, first_boundary);
      for (int p = 0; p < PIPES; p++) begin
        accept_cycles[p].delete();
        result_gap_cycles[p].delete();
        use_pools(p, stations, stations);
        pair_percent[p] = 100;
        miss_percent[p] = 0;
        learn_percent[p] = 0;
        move_percent[p] = 0;
        duty[p] = 100;
      end
      pool_hits = 1;
      watch_rate = 1;
      wait_until(window_end + 8);
      watch_rate = 0;
      stop_traffic();
      pool_hits = 0;
      wait_results(5000);
      others = moves_seen - moves_before + age_outs_seen - age_outs_before;

      // Stop aging with the clamped maximum period at once, because with no traffic the stations would age out two
      // periods after their last refresh, and so that the counters settle before the final checks
      ring_write(0, 4, 8'd200);
      ring_commit(0);

      // Beats against the cycles, less one for each invalidation taken since the traffic started, because the
      // result queue never drains meanwhile. Only shard 0 sends the age tick, so each cache takes one at each
      // boundary, as the counters read below confirm. The bench sends no learn, move or host command here, so any
      // other invalidation follows a move or an age-out that it was notified of.
      for (int p = 0; p < PIPES; p++) begin
        int upto [];
        int beats;
        int ticks = boundaries_between(lead_start - tick_span, window_end, period);
        int allowance = ticks + others;
        int stray = 0;
        upto = new[window_end - window_start + 1];
        foreach (accept_cycles[p][i])
          if (accept_cycles[p][i] >= window_start && accept_cycles[p][i] < window_end)
            upto[accept_cycles[p][i] - window_start + 1]++;
        for (int i = 1; i < upto.size(); i++) upto[i] += upto[i - 1];
        beats = upto[upto.size() - 1];
        $display("[%0d] age_rate: pipe %0d took %0d beats in %0d cycles, %0d boundaries since the traffic started, %0d moves and age-outs, allowance %0d",
                 cycle, p, beats, window_end - window_start, ticks, others, allowance);
        if (fewest < 0 || beats < fewest) fewest = beats;
        if (beats < window_end - window_start - allowance)
          fail($sformatf("pipe %0d took %0d beats in %0d cycles of hits, below %0d", p, beats,
                         window_end - window_start, window_end - window_start - allowance));

        // Take the fewest beats in 128 cycles from any cycle in which the boundary's tick may reach the cache
        for (int k = 0; k < periods; k++) begin
          longint at = first_boundary + longint'(k) * period;
          int least = -1;
          string lost = "";
          for (longint from = at; from <= at + tick_span; from++)
            if (least < 0 || upto[from + 128 - window_start] - upto[from - window_start] < least)
              least = upto[from + 128 - window_start] - upto[from - window_start];
          allowance = boundaries_between(lead_start - tick_span, at + tick_span + 128, period) + others;
          foreach (result_gap_cycles[p][i])
            if (result_gap_cycles[p][i] >= at && result_gap_cycles[p][i] < at + tick_span + 16)
              lost = {lost, $sformatf(" %0d", result_gap_cycles[p][i] - at)};
          $display("[%0d] age_rate: pipe %0d boundary %0d at %0d, fewest beats in 128 cycles from up to %0d after it %0d, result cycles lost after it:%s",
                   cycle, p, k + 1, at, tick_span, least, lost == "" ? " none" : lost);
          if (fewest_after_boundary < 0 || least < fewest_after_boundary) fewest_after_boundary = least;
          if (least < 128 - allowance)
            fail($sformatf("pipe %0d took %0d beats in 128 cycles soon after the boundary at %0d, below %0d", p, least,
                           at, 128 - allowance));
        end

        // A pipe that is owed results offers one every cycle, except for the cycle that an invalidation takes. So each
        // lost result cycle must fall just after a boundary, which also shows that the boundaries are where the bench
        // puts them.
        foreach (result_gap_cycles[p][i]) begin
          longint gap = result_gap_cycles[p][i];
          longint after = (gap - core_released_at) % period;
          if (gap < window_start || gap >= window_end || after < tick_span + 16) continue;
          stray++;
          if (stray <= 4)
            fail($sformatf("pipe %0d offered no result at %0d with results owed, %0d cycles after a boundary", p, gap,
                           after));
        end
      end
      $display("[%0d] age_rate: %0d result lanes hit, each source known and unmoved", cycle, known_checked);
      $display("FIGURE age_rate_fewest_beats %0d", fewest);
      $display("FIGURE age_rate_fewest_beats_after_boundary %0d", fewest_after_boundary);

      // Every lookup must have hit in its cache, and each cache must have taken one invalidation at each boundary
      // between the readings and no other
      wait_cycles(300);
      read_after[0] = cycle;
      read_counters('{1, 2, 3, 4, 1, 2, 3, 4}, '{0, 0, 0, 0, 2, 2, 2, 2}, counts_after);
      read_after[1] = cycle;
      for (int p = 0; p < PIPES; p++) begin
        int taken = counts_after[PIPES + p] - taken_before[p];
        int least = boundaries_between(read_before[1], read_after[0] - copy_age - tick_span + 1, period);
        int most = boundaries_between(read_before[0] - copy_age - tick_span + 1, read_after[1], period) + others;
        $display("[%0d] age_rate: cache %0d took %0d invalidations between the readings at %0d and %0d, %0d to %0d boundaries",
                 cycle, p, taken, read_before[0], read_after[0], least, most);
        if (taken < least || taken > most)
          fail($sformatf("cache %0d took %0d invalidations between cycles %0d and %0d, expected %0d to %0d", p, taken,
                         read_before[0], read_after[1], least, most));
        if (counts_after[p] != misses_before[p])
          fail($sformatf("cache %0d missed %0d times on its cached stations", p, counts_after[p] - misses_before[p]));
      end

      // No station may have aged out, which at limit 3 means that each was refreshed at least every other period
      if (age_outs_seen != age_outs_before)
        fail($sformatf("%0d age-outs while every station sent", age_outs_seen - age_outs_before));
      foreach (stations[i])
        if (aged_at.exists(stations[i]) || !is_present(stations[i]))
          fail($sformatf("station %h aged out at %0d although it sent in every period", stations[i],
                         aged_at.exists(stations[i]) ? aged_at[stations[i]] : -1));
      $display("[%0d] age_rate: %0d age-outs at limit 3 in %0d cycles of traffic", cycle,
               age_outs_seen - age_outs_before, window_end + 8 - lead_start);

      // Read every station back from home, fewer than 256 commands at a time so that no tag repeats
      for (int first = 0; first < stations.size(); first += 128) begin
        int tags [$];
        int count = stations.size() - first < 128 ? stations.size() - first : 128;
        for (int i = first; i < first + count; i++) begin
          host_command(CMD_READ, stations[i], 0, tag);
          tags.push_back(tag);
        end
        host_wait_idle(5000);
        foreach (tags[j]) begin
          if (!reply_status.exists(tags[j]) || reply_status[tags[j]] != 0 ||
              reply_port[tags[j]] != station_port[stations[first + j]])
            fail($sformatf("read of station %h after the run gave status %0d port %0d", stations[first + j],
                           reply_status.exists(tags[j]) ? reply_status[tags[j]] : -1, reply_port[tags[j]]));
          reply_status.delete(tags[j]);
        end
      end
      $display("[%0d] age_rate: all %0d stations read back from home at their ports", cycle, stations.size());
      wait_cycles(300);
    endtask

    // Two-lane beat of two stations, each sent to itself from its own port, with its result recorded
    static task automatic push_station_pair(int p, bit [59:0] first, bit [59:0] second, output int record);
      beat_t beat;
      beat = empty_beat();
      set_lane(beat, 0, first, first, station_port[first]);
      set_lane(beat, 1, second, second, station_port[second]);
      record = record_beat(beat);
      push_beat(p, beat);
    endtask

    // A recorded lane that hit at the station's port with its source known and unmoved
    static function automatic bit plain_hit(int record, int lane, bit [59:0] key);
      if (!records.exists(record)) return 0;
      return records[record].hit[lane] && records[record].port[lane] == station_port[key] &&
             records[record].known[lane] && !records[record].moved[lane];
    endfunction

    static function automatic string lane_result(int record, int lane);
      if (!records.exists(record)) return "no result";
      return $sformatf("hit %0d port %0d known %0d moved %0d", records[record].hit[lane], records[record].port[lane],
                       records[record].known[lane], records[record].moved[lane]);
    endfunction

    // Sixteen stations cached in one cache send in bursts of eight back-to-back beats, each station once a burst and
    // at least once in every age period, so none may age out and every lane must hit
    static task automatic test_refresh_burst();
      int p;
      bit shuffle;
      string order_name = "fixed";
      bit [59:0] stations [$];
      bit set_taken [bit [5:0]];
      int order [16];
      int warm_records [$];
      int burst_records [$];
      bit [59:0] burst_keys [$];
      int record;
      longint period;
      longint start;
      longint next_burst;
      int bursts = 0;
      int learns_before;
      int moves_before;
      int age_outs_before;
      int aged = 0;
      string aged_list = "";
      int bad_lanes = 0;
      int read_ok = 0;
      int tags [$];
      int tag;

      p = rng_below(PIPES);
      shuffle = $test$plusargs("shuffle");
      if (shuffle) order_name = "shuffled";
      $display("[%0d] refresh_burst: period 2^10 and limit 3 committed, pipe %0d, %s order, MCAM_ENTRIES %0d", cycle,
               p, order_name, MCAM_ENTRIES);
      ring_write(0, 4, 8'd10);
      ring_write(0, 5, 8'd3);
      ring_commit(0);
      ring_check_batch('{0, 0}, '{4, 5});
      period = longint'(1) << age_period_log2();

      // Choose stations in cache sets of their own, hence in home buckets of their own
      while (stations.size() < 16) begin
        bit [59:0] key = fresh_key(VLAN, 0, 0);
        if (set_taken.exists(key_cache_set(key))) continue;
        set_taken[key_cache_set(key)] = 1;
        station_port[key] = 8'd1 + rng_below(250);
        stations.push_back(key);
      end

      // Learn each station with one-lane beats, sending again any whose learn is not yet notified
      for (int round = 0; round < 4 && !all_present(stations); round++) begin
        foreach (stations[i]) begin
          if (is_present(stations[i])) continue;
          push_packet(p, stations[i], stations[i], station_port[stations[i]], 0);
          push_idle(p, 3);
        end
        wait_results(5000);
        for (int waited = 0; waited < 300 && !all_present(stations); waited++) @(posedge clk);
      end
      foreach (stations[i]) if (!is_present(stations[i])) fail($sformatf("station %h was never learned", stations[i]));
      $display("[%0d] refresh_burst: %0d stations learned through pipe %0d", cycle, stations.size(), p);

      // Send every station twice more in eight two-lane beats, and require the second pass to hit throughout
      for (int pass = 0; pass < 2; pass++) begin
        for (int i = 0; i < 8; i++) begin
          push_station_pair(p, stations[2 * i], stations[2 * i + 1], record);
          if (pass == 1) warm_records.push_back(record);
        end
        wait_results(5000);
        wait_cycles(100);
      end
      foreach (warm_records[i])
        for (int lane = 0; lane < 2; lane++)
          if (!plain_hit(warm_records[i], lane, stations[2 * i + lane]))
            fail($sformatf("station %h at port %0d not held by cache %0d after two passes: %s", stations[2 * i + lane],
                           station_port[stations[2 * i + lane]], p, lane_result(warm_records[i], lane)));

      // Send a burst at a random cycle in the first half period, then every P/2 to P - 64 cycles
      learns_before = learns_seen;
      moves_before = moves_seen;
      age_outs_before = age_outs_seen;
      start = cycle;
      next_burst = start + rng_below(int'(period / 2));
      $display("[%0d] refresh_burst: stations cached, bursts of eight beats for six periods from cycle %0d", cycle,
               next_burst);
      while (cycle < start + 6 * period) begin
        if (cycle >= next_burst) begin
          foreach (order[i]) order[i] = i;
          if (shuffle) begin
            for (int i = 15; i > 0; i--) begin
              int j = rng_below(i + 1);
              int swap = order[i];
              order[i] = order[j];
              order[j] = swap;
            end
          end
          for (int i = 0; i < 8; i++) begin
            push_station_pair(p, stations[order[2 * i]], stations[order[2 * i + 1]], record);
            burst_records.push_back(record);
            burst_keys.push_back(stations[order[2 * i]]);
            burst_keys.push_back(stations[order[2 * i + 1]]);
          end
          bursts++;
          next_burst = cycle + period / 2 + rng_below(int'(period / 2 - 64 + 1));
        end
        @(posedge clk);
        if ((cycle - start) % period == 0) begin
          int present = 0;
          foreach (stations[i]) if (is_present(stations[i])) present++;
          $display("[%0d] refresh_burst: period %0d, %0d bursts sent, %0d of 16 stations present, %0d age-outs", cycle,
                   (cycle - start) / period, bursts, present, age_outs_seen - age_outs_before);
        end
      end
      wait_results(5000);

      // Stop aging with the clamped maximum period, so that the counters settle before the final checks
      ring_write(0, 4, 8'd200);
      ring_commit(0);

      // Name every station that aged out
      foreach (stations[i]) begin
        if (!aged_at.exists(stations[i])) continue;
        aged++;
        aged_list = {aged_list, $sformatf(" %h (at %0d)", stations[i], aged_at[stations[i]])};
      end
      $display("[%0d] refresh_burst: %0d bursts, %0d age-outs, %0d learns and %0d moves while bursting", cycle, bursts,
               age_outs_seen - age_outs_before, learns_seen - learns_before, moves_seen - moves_before);
      $display("FIGURE refresh_burst_aged_out %0d", aged);
      if (aged > 0)
        fail($sformatf("%0d of 16 stations aged out although each sent in every period:%s", aged, aged_list));
      if (age_outs_seen != age_outs_before)
        fail($sformatf("%0d age-out notifications while the stations sent", age_outs_seen - age_outs_before));
      if (learns_seen != learns_before || moves_seen != moves_before)
        fail($sformatf("%0d learns and %0d moves while the stations sent, each shows a station removed or misplaced",
                       learns_seen - learns_before, moves_seen - moves_before));

      // Require every lane of every burst to be a plain hit
      foreach (burst_records[k]) begin
        for (int lane = 0; lane < 2; lane++) begin
          if (plain_hit(burst_records[k], lane, burst_keys[2 * k + lane])) continue;
          bad_lanes++;
          if (bad_lanes <= 4)
            fail($sformatf("burst %0d beat %0d lane %0d: station %h from port %0d gave %s", k / 8, k % 8, lane,
                           burst_keys[2 * k + lane], station_port[burst_keys[2 * k + lane]],
                           lane_result(burst_records[k], lane)));
        end
      end
      $display("[%0d] refresh_burst: %0d of %0d burst lanes were plain hits", cycle,
               2 * burst_records.size() - bad_lanes, 2 * burst_records.size());
      if (bad_lanes > 0)
        fail($sformatf("%0d of %0d burst lanes were not plain hits", bad_lanes, 2 * burst_records.size()));

      // Read every station back from home
      foreach (stations[i]) begin
        host_command(CMD_READ, stations[i], 0, tag);
        tags.push_back(tag);
      end
      host_wait_idle(5000);
      foreach (tags[i]) begin
        if (reply_status.exists(tags[i]) && reply_status[tags[i]] == 0 &&
            reply_port[tags[i]] == station_port[stations[i]])
          read_ok++;
        else if (i - read_ok < 4)
          fail($sformatf("read of station %h after the run gave status %0d port %0d, expected port %0d", stations[i],
                         reply_status.exists(tags[i]) ? reply_status[tags[i]] : -1,
                         reply_port.exists(tags[i]) ? reply_port[tags[i]] : 0, station_port[stations[i]]));
        reply_status.delete(tags[i]);
      end
      $display("[%0d] refresh_burst: %0d of 16 stations read back from home at their ports", cycle, read_ok);
      if (read_ok < 16) fail($sformatf("%0d of 16 stations missing from home or at another port", 16 - read_ok));
      wait_cycles(300);
    endtask

    // Short run for the four-state simulator: every port moves once
    static task automatic test_controls();
      bit [59:0] sources [$];
      int status;
      bit [7:0] data;
      $display("[%0d] controls: learn, look up, command and read a register", cycle);
      make_stations(8, sources);
      learn_stations(-1, sources);
      for (int p = 0; p < PIPES; p++) push_lookup(p, sources[p], sources[p + 1], sources[p + 2], sources[p + 3]);
      host_do(CMD_READ, sources[0], 0, status);
      ring_read(1, 1, data);
      wait_results(5000);
    endtask

    // Random traffic with everything mixed
    static task automatic test_random();
      bit [59:0] sources [$];
      bit [59:0] statics [$];
      longint start;
      int tag;
      bit [7:0] data;

      $display("[%0d] random: stations", cycle);
      make_stations(48, sources);
      learn_stations(-1, sources);
      warm_caches(sources, 1);
      $display("[%0d] random: mixed traffic", cycle);
      for (int p = 0; p < PIPES; p++) begin
        use_pools(p, sources, sources);
        miss_percent[p] = 3;
        learn_percent[p] = 1;
        pair_percent[p] = 80;
        duty[p] = 85;
        rsp_mode[p] = 1;
        rsp_percent[p] = 85;
      end
      ntf_mode = 1;
      ntf_percent = 90;
      ring_out_percent = 70;
      start = cycle;
      while (cycle < start + 4000) begin
        wait_cycles(150);
        case (rng_below(6))
          0: station_port[sources[rng_below(sources.size())]] = 8'd1 + rng_below(250);
          1: host_command(CMD_READ, sources[rng_below(sources.size())], 0, tag);
          2: begin
            statics.push_back(fresh_key(VLAN, 0, 0));
            host_command(CMD_INSERT_STATIC, statics[statics.size() - 1], 8'd1 + rng_below(250), tag);
            for (int p = 0; p < PIPES; p++) da_pool[p].push_back(statics[statics.size() - 1]);
          end
          3: if (statics.size() > 0) host_command(CMD_DELETE, statics[rng_below(statics.size())], 0, tag);
          4: ring_read(rng_below(NODES), 1, data);
          default: begin
            int p = rng_below(PIPES);
            rsp_mode[p] = 2;
            wait_cycles(80);
            rsp_mode[p] = 1;
          end
        endcase
      end
      stop_traffic();
      wait_results(20000);
      host_wait_idle(10000);
    endtask

  endclass

  // Core clock
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) core_released_at = cycle;
    for (int p = 0; p < PIPES; p++) bench::pipe_step(p);
    bench::host_step();
    bench::notification_step();
    bench::run_checks(0);
    bench::control_step();
  end

  // Drive inputs half a cycle after the sampling edge, so that clock-gated registers never race them
  always @(negedge clk) begin
    for (int p = 0; p < PIPES; p++) begin
      req_valid[p] <= next_valid[p];
      req_vlan[p] <= next_vlan[p];
      req_da[p] <= next_da[p];
      req_sa[p] <= next_sa[p];
      req_port[p] <= next_port[p];
      rsp_ready[p] <= next_rsp_ready[p];
    end
    host_cmd_tvalid <= next_cmd_valid;
    host_cmd_tdata <= next_cmd_data;
    host_cmd_tlast <= next_cmd_last;
    host_ntf_tready <= next_ntf_ready;
  end

  // Ring driver and monitor
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      if (cycle > 20 && ring_in_ready === 1'b1) bench::fail("ring_in_ready high during ring_rst_n");
      if (cycle > 8 && $isunknown({ring_in_ready, ring_out_valid})) bench::fail("ring handshake unknown in ring reset");
      ring_rx_bytes.delete();
      while (ring_tx_sent != 0 && ring_tx_q.size() > 0) begin
        void'(ring_tx_q.pop_front());
        ring_tx_sent = (ring_tx_sent + 1) % 4;
      end
      ring_tx_sent = 0;
    end else begin
      if (ring_in_valid && ring_in_ready === 1'b1) begin
        void'(ring_tx_q.pop_front());
        ring_tx_sent = (ring_tx_sent + 1) % 4;
      end
      if ($isunknown(ring_in_ready) || $isunknown(ring_out_valid)) bench::fail("ring handshake unknown");
      ring_control_cycles++;
      if (ring_out_valid === 1'b1 && ring_out_ready) begin
        ring_rx_bytes.push_back(ring_out_data);
        if (ring_rx_bytes.size() == 4) begin
          ring_rx_q.push_back({ring_rx_bytes[0], ring_rx_bytes[1], ring_rx_bytes[2], ring_rx_bytes[3]});
          ring_rx_bytes.delete();
        end
      end
    end
    next_ring_valid = ring_tx_q.size() > 0;
    next_ring_data = ring_tx_q.size() > 0 ? ring_tx_q[0] : 8'h00;
    next_ring_out_ready = rng_percent(ring_out_percent);
  end

  // Drive ring inputs half a cycle after the sampling edge
  always @(negedge ring_clk) begin
    ring_in_valid <= next_ring_valid;
    ring_in_data <= next_ring_data;
    ring_out_ready <= next_ring_out_ready;
  end

  // Watchdog
  initial begin
    string name = "workload";
    void'($value$plusargs("test=%s", name));
    case (name)
      "misses": watchdog_cycles = 70000;
      "ecc": watchdog_cycles = 60000;
      "learn": watchdog_cycles = 80000;
      "host", "resets": watchdog_cycles = 40000;
      "flush_moves": watchdog_cycles = 80000;
      "learns": watchdog_cycles = 60000;
      "aging": watchdog_cycles = 70000;
      "aging_load": watchdog_cycles = 40000;
      "aging_load_learns": watchdog_cycles = 80000;
      "age_rate": watchdog_cycles = 60000;
      "refresh_burst": watchdog_cycles = 20000;
      default: watchdog_cycles = 30000;
    endcase
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (cycle >= watchdog_cycles);
    bench::fail("watchdog expired");
    $display("BENCH FAIL watchdog after %0d cycles", cycle);
    $finish;
  end

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    rng_seed(seed);
    $display("[0] test %s seed %0d clk %0.3f ns ring_clk %0.3f ns", test_name, seed, period_ns, ring_period_ns);
    bench::start_up();
    case (test_name)
      "workload": bench::test_workload();
      "misses": bench::test_misses();
      "learn": bench::test_learn();
      "aging": bench::test_aging();
      "host": bench::test_host();
      "ring": bench::test_ring();
      "ecc": bench::test_ecc();
      "resets": bench::test_resets();
      "random": bench::test_random();
      "controls": bench::test_controls();
      "flush_moves": bench::test_flush_moves();
      "learns": bench::test_learns();
      "aging_load": bench::test_aging_load();
      "aging_load_learns": bench::test_aging_load_learns();
      "age_rate": bench::test_age_rate();
      "refresh_burst": bench::test_refresh_burst();
      default: bench::fail($sformatf("unknown test %s", test_name));
    endcase
    bench::finish_test();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
