`timescale 1ns/1ps

module rsu_tb;

  import rsu_fp_pkg::*;
  import rsu_tb_pkg::*;

  // cycles after which the bench takes a slot, a step or a quiet port as settled
  localparam longint SLOT_MARGIN = 8;
  localparam longint STEP_MARGIN = 4;
  localparam longint QUIET_MARGIN = 32;
  localparam int MAX_ERRORS = 20;
  // a beat held back next to a window's edge can land on either side of it
  localparam longint WINDOW_SLACK = 4;

  function automatic real real_plusarg(string name, real fallback);
    real value;
    if ($value$plusargs({name, "=%f"}, value)) return value;
    return fallback;
  endfunction

  // clocks
  real core_period_ns = real_plusarg("period_ns", 1.0);
  real reg_period_ns = 4.0;
  real reg_phase_ns = 1.37;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;

  longint core_rises = 0;
  longint reg_rises = 0;

  initial begin
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
      if (clk_core) core_rises++;
    end
  end

  initial begin
    #(reg_phase_ns);
    forever begin
      #(reg_period_ns / 2.0);
      clk_reg = ~clk_reg;
      if (clk_reg) reg_rises++;
    end
  end

  // the simulator must not lose a clock edge; a run that did is not a result
  function automatic bit clocks_intact();
    longint core_expected;
    longint reg_expected;
    core_expected = longint'($floor(($realtime / core_period_ns) + 0.5));
    reg_expected = longint'($floor((($realtime - reg_phase_ns) / reg_period_ns)));
    if (core_rises < core_expected - 1 || core_rises > core_expected + 1 ||
        reg_rises < reg_expected - 1 || reg_rises > reg_expected + 1) begin
      $display("ERROR: %0d core and %0d register clock edges by %0.1f ns, expected %0d and %0d",
               core_rises, reg_rises, $realtime, core_expected, reg_expected);
      return 0;
    end
    return 1;
  endfunction

  // ports
  logic         mwb_valid = 1'b0;
  logic         mwb_ready;
  logic [511:0] mwb_data = '0;
  logic [3:0]   mwb_slot = '0;
  logic [5:0]   mwb_row = '0;
  logic         peer_valid = 1'b0;
  logic [255:0] peer_data = '0;
  logic [3:0]   peer_slot = '0;
  logic [5:0]   peer_row = '0;
  logic [3:0]   peer_src = '0;
  logic         peer_credit;
  logic         rel_valid;
  logic         rel_ready = 1'b0;
  logic [255:0] rel_data;
  logic [3:0]   rel_slot;
  logic [5:0]   rel_row;
  logic         rel_last;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_out;

  rsu_top dut (
    .clk_core    (clk_core),
    .clk_reg     (clk_reg),
    .rst_core_n  (rst_core_n),
    .rst_reg_n   (rst_reg_n),
    .mwb_valid   (mwb_valid),
    .mwb_ready   (mwb_ready),
    .mwb_data    (mwb_data),
    .mwb_slot    (mwb_slot),
    .mwb_row     (mwb_row),
    .peer_valid  (peer_valid),
    .peer_data   (peer_data),
    .peer_slot   (peer_slot),
    .peer_row    (peer_row),
    .peer_src    (peer_src),
    .peer_credit (peer_credit),
    .rel_valid   (rel_valid),
    .rel_ready   (rel_ready),
    .rel_data    (rel_data),
    .rel_slot    (rel_slot),
    .rel_row     (rel_row),
    .rel_last    (rel_last),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .scan_mode   (scan_mode),
    .scan_in     ({SCAN_CHAINS{1'b0}}),
    .scan_out    (scan_out)
  );

  // run selection
  string test_name;
  int seed;
  string peer_order;
  rsu_random random;

  bit trace = $test$plusargs("trace");

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "order";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("order=%s", peer_order)) peer_order = "local_first";
  end

  // errors
  int errors = 0;
  bit finished = 0;

  function automatic void dump_state();
    rsu_tile tile;
    string line;
    $display("state at cycle %0d: %0d credits, %0d peer beats outstanding, %0d early contributions, writeback queue %0d",
             cycle, credits, outstanding_tile.size(), early_count(), mwb_queue.size());
    foreach (active[index]) begin
      tile = active[index];
      if (tile.done) continue;
      line = $sformatf("  %s: released %0d;", tile.describe(), tile.release_count);
      for (int step = 0; step < tile.steps; step++) begin
        line = {line, $sformatf(" [sent %0d left %0d%s done %0d]", tile.sent[step], tile.left_ingress[step],
                                tile.early[step] ? " early" : "", tile.done_at[step])};
      end
      $display("%s", line);
    end
  endfunction

  function automatic void fail_now(string reason);
    $display("ERROR at %0.1f ns: %s", $realtime, reason);
    dump_state();
    $display("BENCH FAIL");
    finished = 1;
    $finish;
  endfunction

  function automatic void error(string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS) fail_now("too many errors");
  endfunction

  // traffic model
  rsu_tile tiles[$];
  rsu_tile active[$];
  rsu_tile slot_tiles[SLOTS][$];
  rsu_tile local_order[$];
  rsu_tile mwb_queue[$];
  int next_tile_id = 0;
  int generators = 0;

  // traffic knobs, set by each test
  int mwb_gap_pct = 0;
  int peer_gap_pct = 0;
  int rel_ready_pct = 100;
  int early_pct = 50;
  bit rel_block = 0;
  bit peer_oldest_first = 0;
  bit mwb_interleave = 0;
  bit send_unscheduled = 0;
  bit stall_expected = 0;
  bit bubble_check = 0;
  int uncredited_beats = 0;
  bit uncredited_until_credit = 0;
  rsu_tile uncredited_tile;
  int uncredited_step;

  // time and knowledge
  longint cycle = 0;
  longint quiet_cycles = 0;
  longint last_progress = 0;
  longint slot_sched_at[SLOTS];
  bit enabled = 0;

  // peer link state
  int credits = 0;
  int initial_credits_left = 0;
  int first_credit_edge = -1;
  int last_initial_edge = -1;
  rsu_tile outstanding_tile[$];
  int outstanding_step[$];
  bit outstanding_in_turn[$];
  longint outstanding_cycle[$];
  int rogue_slot[$];
  int rogue_row[$];
  int rogue_src[$];
  int credit_returns = 0;
  int peer_beats_sent = 0;

  // writeback driver state
  bit mwb_transfer_next = 0;
  rsu_tile mwb_tile = null;
  int mwb_transfers = 0;

  // port statistics for the workload
  longint stat_mwb_refused = 0;
  longint stat_mwb_idle = 0;
  longint stat_peer_no_credit = 0;
  longint stat_peer_nothing = 0;
  longint stat_rel_idle = 0;
  longint stat_credit_loop = 0;
  longint stat_credit_count = 0;

  // release monitor state
  bit rel_stalled = 0;
  rsu_tile last_beat_tile = null;
  int last_beat_edge = 0;
  bit last_beat_on_second = 0;
  event last_beat_offered;
  logic [255:0] rel_held_data;
  logic [3:0] rel_held_slot;
  logic [5:0] rel_held_row;
  logic rel_held_last;
  longint release_beats = 0;
  int rel_stall_cycles = 0;
  int bubble_watch = 0;
  int bubble_events = 0;
  int uncredited_sent = 0;

  // round-robin between the halves
  bit alternation_watch = 0;
  int alternation_owed[2];
  int alternation_taken = 0;
  int alternation_last_half = 0;
  int alternation_checked = 0;

  // reset bookkeeping
  int core_edges_in_reset = 0;
  int core_edges_since_release = 0;
  int reg_edges_in_core_reset = 0;
  int reg_edges_in_reg_reset = 0;
  int core_resets = 0;
  int reg_resets = 0;

  // tile creation

  function automatic rsu_tile add_tile(int slot, int steps, bit [63:0] code, data_kind_t kind);
    rsu_tile tile;
    int sources[MAX_STEPS];
    for (int step = 0; step < MAX_STEPS; step++) sources[step] = int'(code[4*step +: 4]);
    tile = new(next_tile_id, slot, steps, sources);
    next_tile_id++;
    fill_tile(tile, random, kind);
    tile.restart_traffic(random);
    tiles.push_back(tile);
    active.push_back(tile);
    slot_tiles[slot].push_back(tile);
    if (tile.local_step >= 0) begin
      local_order.push_back(tile);
      mwb_queue.push_back(tile);
    end
    return tile;
  endfunction

  function automatic int tiles_open();
    int count = 0;
    foreach (active[index]) if (!active[index].done) count++;
    return count;
  endfunction

  function automatic void prune_active();
    rsu_tile kept[$];
    foreach (active[index]) if (!active[index].done) kept.push_back(active[index]);
    active = kept;
  endfunction

  // knowledge of turns, from what is seen at the ports

  function automatic bit slot_ready(rsu_tile tile);
    rsu_tile other;
    longint free_at = -1000;
    for (int index = 0; index < slot_tiles[tile.slot].size(); index++) begin
      other = slot_tiles[tile.slot][index];
      if (other == tile) break;
      if (!other.done) return 0;
      free_at = other.done_cycle;
    end
    if (cycle < free_at + SLOT_MARGIN) return 0;
    if (send_unscheduled) return 1;
    return slot_sched_at[tile.slot] >= 0 && cycle >= slot_sched_at[tile.slot] + SLOT_MARGIN;
  endfunction

  function automatic bit known_current(rsu_tile tile, int step);
    if (!slot_ready(tile)) return 0;
    if (step == 0) return 1;
    return tile.done_at[step - 1] >= 0 && cycle >= tile.done_at[step - 1] + STEP_MARGIN;
  endfunction

  function automatic void mark_done(rsu_tile tile, int step);
    for (int earlier = 0; earlier <= step; earlier++) begin
      if (tile.done_at[earlier] < 0) tile.done_at[earlier] = cycle;
    end
  endfunction

  function automatic void update_knowledge();
    rsu_tile tile;
    int step;
    foreach (active[index]) begin
      tile = active[index];
      if (tile.done) continue;
      step = tile.local_step;
      if (step < 0 || tile.done_at[step] >= 0) continue;

      // a third writeback transfer means the first beat of the step left the ingress
      if (tile.sent[step] >= 3 && step > 0) mark_done(tile, step - 1);

      // all beats in and the port quiet for a while
      if (tile.sent[step] == BEATS && known_current(tile, step)) begin
        if (tile.quiet_mark[step] < 0) tile.quiet_mark[step] = quiet_cycles;
        else if (quiet_cycles - tile.quiet_mark[step] >= QUIET_MARGIN) mark_done(tile, step);
      end
    end
  endfunction

  function automatic int early_count();
    int count = 0;
    foreach (active[index]) begin
      if (active[index].done) continue;
      for (int step = 0; step < active[index].steps; step++) begin
        if (active[index].early[step] && active[index].done_at[step] < 0) count++;
      end
    end
    return count;
  endfunction

  function automatic bit drainable(rsu_tile tile, int step);
    return step == tile.steps - 1 || tile.source[step + 1] == 0;
  endfunction

  // a peer sends its contributions to one slot in tile order
  function automatic bit source_free(rsu_tile tile, int step);
    rsu_tile other;
    for (int index = 0; index < slot_tiles[tile.slot].size(); index++) begin
      other = slot_tiles[tile.slot][index];
      if (other == tile) return 1;
      if (other.done) continue;
      for (int earlier = 0; earlier < other.steps; earlier++) begin
        if (other.source[earlier] == tile.source[step] && other.sent[earlier] != BEATS) return 0;
      end
    end
    return 1;
  endfunction

  // the matrix unit may interleave its contributions to different slots
  function automatic rsu_tile mwb_next_tile();
    rsu_tile tile;
    if (!mwb_interleave) return mwb_queue[0];
    foreach (mwb_queue[index]) begin
      tile = mwb_queue[index];
      if (tile.sent[tile.local_step] < tile.send_limit[tile.local_step]) return tile;
    end
    return mwb_queue[0];
  endfunction

  // next peer beat

  rsu_tile pick_tile;
  int pick_step;
  bit pick_in_turn;

  function automatic bit pick_peer_beat();
    rsu_tile tile;
    rsu_tile candidate_tile[$];
    int candidate_step[$];
    bit candidate_in_turn[$];
    bit in_turn;
    bit allow_early;
    int choice;
    int budget;

    budget = early_count();
    allow_early = early_pct > 0 && random.chance(early_pct);
    foreach (active[index]) begin
      tile = active[index];
      if (tile.done) continue;
      for (int step = 0; step < tile.steps; step++) begin
        if (tile.source[step] == 0) continue;
        if (tile.sent[step] >= BEATS || tile.sent[step] >= tile.send_limit[step]) continue;
        if (!source_free(tile, step)) continue;
        in_turn = known_current(tile, step);
        if (!in_turn) begin
          if (!tile.force_early[step]) begin
            if (!allow_early || !tile.early_ok) continue;
            if (!send_unscheduled && slot_sched_at[tile.slot] < 0) continue;
            if (!drainable(tile, step)) continue;
            if (!tile.early[step] && budget >= 2) continue;
          end
        end
        candidate_tile.push_back(tile);
        candidate_step.push_back(step);
        candidate_in_turn.push_back(in_turn);
        if (peer_oldest_first) break;
      end
      if (peer_oldest_first && candidate_tile.size() > 0) break;
    end
    if (candidate_tile.size() == 0) return 0;
    choice = peer_oldest_first ? 0 : random.below(candidate_tile.size());
    pick_tile = candidate_tile[choice];
    pick_step = candidate_step[choice];
    pick_in_turn = candidate_in_turn[choice];
    return 1;
  endfunction

  // core reset seen by the matrix unit and the link receive block

  function automatic void model_core_reset();
    mwb_valid = 1'b0;
    peer_valid = 1'b0;
    mwb_transfer_next = 0;
    mwb_tile = null;
    credits = 0;
    initial_credits_left = PEER_CREDITS;
    first_credit_edge = -1;
    last_initial_edge = -1;
    outstanding_tile.delete();
    outstanding_step.delete();
    outstanding_in_turn.delete();
    outstanding_cycle.delete();
    rogue_slot.delete();
    rogue_row.delete();
    rogue_src.delete();
    rel_stalled = 0;
    enabled = 0;
    for (int slot = 0; slot < SLOTS; slot++) slot_sched_at[slot] = -1;
    prune_active();
    foreach (active[index]) active[index].restart_traffic(random);
    mwb_queue.delete();
    foreach (local_order[index]) if (!local_order[index].done) mwb_queue.push_back(local_order[index]);
  endfunction

  // the senders drop out at once, while a release beat taken on the first edge of the reset still counts
  bit core_reset_pending = 0;

  always @(negedge rst_core_n) begin
    core_resets++;
    mwb_valid = 1'b0;
    peer_valid = 1'b0;
    mwb_transfer_next = 0;
    core_reset_pending = 1;
  end

  always @(negedge rst_reg_n) begin
    reg_resets++;
    reg_req = 1'b0;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_edges_in_reset++;
      core_edges_since_release = 0;
    end else begin
      core_edges_in_reset = 0;
      core_edges_since_release++;
    end
  end

  // release checks

  // beats of tiles whose contributions were all accepted long ago, which the
  // unit holds somewhere behind the release port
  localparam longint SUPPLY_MARGIN = 100;

  function automatic int waiting_beats();
    int count = 0;
    foreach (active[index]) begin
      if (active[index].done || active[index].all_sent_at < 0) continue;
      if (cycle - active[index].all_sent_at < SUPPLY_MARGIN) continue;
      count += BEATS - active[index].release_count;
    end
    return count;
  endfunction

  function automatic void mark_all_sent();
    bit all;
    foreach (active[index]) begin
      if (active[index].done || active[index].all_sent_at >= 0) continue;
      all = 1;
      for (int step = 0; step < active[index].steps; step++) begin
        if (active[index].sent[step] != BEATS) all = 0;
      end
      if (all) active[index].all_sent_at = cycle;
    end
  endfunction

  function automatic rsu_tile releasing_tile(int slot);
    foreach (slot_tiles[slot][index]) begin
      if (!slot_tiles[slot][index].done) return slot_tiles[slot][index];
    end
    return null;
  endfunction

  function automatic void check_release_beat();
    rsu_tile tile;
    int row;
    int misses;
    bit [15:0] got;
    tile = releasing_tile(int'(rel_slot));
    row = int'(rel_row);
    if (trace) $display("%0d release slot %0d row %0d: %s", cycle, rel_slot, rel_row, tile == null ? "no tile" : tile.describe());
    if (tile == null) begin
      error($sformatf("release of slot %0d row %0d with no tile in that slot", rel_slot, rel_row));
      return;
    end
    for (int step = 0; step < tile.steps; step++) begin
      if (!tile.row_sent[step][row]) begin
        error($sformatf("%s released row %0d before step %0d sent it", tile.describe(), row, step));
        break;
      end
    end
    if (tile.released[row]) begin
      error($sformatf("%s row %0d released twice", tile.describe(), row));
      return;
    end
    misses = 0;
    for (int element = 0; element < ELEMENTS; element++) begin
      got = rel_data[16*element +: 16];
      if (got != tile.expected[row][element]) begin
        misses++;
        if (misses <= 3) begin
          error($sformatf("%s row %0d element %0d: got %04h, expected %04h", tile.describe(), row,
                          element, got, tile.expected[row][element]));
        end
      end
    end
    tile.released[row] = 1;
    tile.release_count++;
    if (rel_last != (tile.release_count == BEATS)) begin
      error($sformatf("%s beat %0d of the release has rel_last %0b", tile.describe(), tile.release_count, rel_last));
    end
    release_beats++;
    if (tile.release_count == BEATS) begin
      tile.done = 1;
      tile.done_cycle = cycle;
      mark_done(tile, tile.steps - 1);
    end
  endfunction

  // The first beats after a stall were picked into the release queue while
  // the others were still arriving, so the comparison starts after them.
  function automatic void check_alternation();
    int half;
    half = int'(rel_row[0]);
    alternation_taken++;
    if (alternation_taken > RELEASE_QUEUE + 1 && alternation_owed[0] > 0 && alternation_owed[1] > 0) begin
      alternation_checked++;
      if (half == alternation_last_half) begin
        error($sformatf("release beat %0d after the stall is of half %0d again while both halves have beats waiting",
                        alternation_taken, half));
      end
    end
    alternation_last_half = half;
    if (alternation_owed[half] > 0) alternation_owed[half]--;
  endfunction

  // per-cycle driver and monitor of the core side

  always @(negedge clk_core) begin
    bit in_reset;
    rsu_tile tile;
    int beat;
    int step;
    int credit_quiet;

    cycle++;
    in_reset = !rst_core_n;

    // outputs while the core is in reset
    if (in_reset && core_edges_in_reset >= 2) begin
      if (mwb_ready !== 1'b0) error("mwb_ready high during core reset");
      if (rel_valid !== 1'b0) error("rel_valid high during core reset");
      if (peer_credit !== 1'b0) error("peer_credit high during core reset");
    end

    if (in_reset) begin
      mwb_valid = 1'b0;
      peer_valid = 1'b0;
      if (core_edges_in_reset == 0 && rel_valid === 1'b1 && rel_ready === 1'b1) check_release_beat();
      if (core_edges_in_reset == 1 && last_beat_on_second) begin
        rel_ready = 1'b1;
        last_beat_on_second = 0;
      end
      if (core_edges_in_reset >= 1 && core_reset_pending) begin
        core_reset_pending = 0;
        model_core_reset();
      end
    end else begin

      // credits
      // in capture mode the reset port reaches the domain without the synchroniser's two stages
      credit_quiet = CREDIT_START - ((scan_mode === 1'b1) ? 2 : 0);
      if (initial_credits_left > 0) begin
        if (peer_credit === 1'b1) begin
          if (core_edges_since_release <= credit_quiet) begin
            error($sformatf("initial credit in cycle %0d after core reset", core_edges_since_release));
          end
          if (first_credit_edge < 0) begin
            first_credit_edge = core_edges_since_release;
          end else if (core_edges_since_release != last_initial_edge + 1) begin
            error("initial credits not on consecutive cycles");
          end
          last_initial_edge = core_edges_since_release;
          initial_credits_left--;
          credits++;
          last_progress = cycle;
        end else if (first_credit_edge < 0 && core_edges_since_release >= credit_quiet + 2) begin
          error($sformatf("no initial credit by cycle %0d after core reset", credit_quiet + 2));
          first_credit_edge = core_edges_since_release;
        end else if (first_credit_edge >= 0 && core_edges_since_release > last_initial_edge + 1) begin
          error("initial credits not on consecutive cycles");
          last_initial_edge = core_edges_since_release;
        end
      end else if (peer_credit === 1'b1) begin
        credits++;
        credit_returns++;
        last_progress = cycle;
        if (outstanding_tile.size() == 0) begin
          error("credit returned with no peer beat outstanding");
        end else begin
          tile = outstanding_tile.pop_front();
          step = outstanding_step.pop_front();
          if (tile != null) begin
            tile.left_ingress[step]++;
            if (tile.left_ingress[step] == BEATS && outstanding_in_turn[0]) mark_done(tile, step);
          end
          void'(outstanding_in_turn.pop_front());
          stat_credit_loop += cycle - outstanding_cycle.pop_front();
          stat_credit_count++;
        end
      end
      if (credits > PEER_CREDITS) begin
        error($sformatf("%0d credits held, more than %0d", credits, PEER_CREDITS));
        credits = PEER_CREDITS;
      end

      // writeback transfer at the edge just passed
      if (mwb_transfer_next) begin
        if (trace) $display("%0d writeback %s row %0d", cycle, mwb_tile.describe(), mwb_row);
        mwb_tile.row_sent[mwb_tile.local_step][mwb_row] = 1;
        mwb_tile.sent[mwb_tile.local_step]++;
        mwb_transfers++;
        last_progress = cycle;
        if (mwb_tile.sent[mwb_tile.local_step] == BEATS) begin
          for (int index = 0; index < mwb_queue.size(); index++) begin
            if (mwb_queue[index] == mwb_tile) begin
              mwb_queue.delete(index);
              break;
            end
          end
        end
        mwb_tile = null;
        mwb_valid = 1'b0;
      end

      if (enabled && !(rel_valid === 1'b1 && rel_ready === 1'b0)) quiet_cycles++;
      update_knowledge();

      // release hold check and ready for the coming edge
      if (rel_stalled) begin
        if (rel_valid !== 1'b1) error("rel_valid withdrawn without a transfer");
        else if (rel_data !== rel_held_data || rel_slot !== rel_held_slot || rel_row !== rel_held_row ||
                 rel_last !== rel_held_last) error("rel outputs changed while rel_ready was low");
      end

      // no bubble in the two cycles after a stall ends with beats waiting
      mark_all_sent();
      if (bubble_watch > 0) begin
        if (rel_valid !== 1'b1) begin
          error($sformatf("rel_valid low %0d cycles after a stall ended with %0d beats waiting", 3 - bubble_watch,
                          waiting_beats()));
        end
        bubble_watch--;
      end

      rel_ready = (!rel_block && random.chance(rel_ready_pct)) || bubble_watch > 0;
      if (last_beat_tile != null && rel_valid === 1'b1 && rel_last === 1'b1 &&
          releasing_tile(int'(rel_slot)) == last_beat_tile) begin
        rel_ready = last_beat_edge == 1;
        last_beat_on_second = last_beat_edge == 2;
        last_beat_tile = null;
        -> last_beat_offered;
      end
      rel_stalled = 0;
      if (rel_valid === 1'b1) begin
        if (rel_ready) begin
          // in the middle of a tile, after three or more stalled cycles
          if (bubble_check && rel_stall_cycles >= 3 && waiting_beats() >= 4) begin
            tile = releasing_tile(int'(rel_slot));
            if (tile != null && tile.release_count > 0 && tile.release_count < BEATS - 2) begin
              bubble_watch = 2;
              bubble_events++;
            end
          end
          rel_stall_cycles = 0;
          if (alternation_watch) check_alternation();
          check_release_beat();
          last_progress = cycle;
        end else begin
          rel_stall_cycles++;
          rel_stalled = 1;
          rel_held_data = rel_data;
          rel_held_slot = rel_slot;
          rel_held_row = rel_row;
          rel_held_last = rel_last;
        end
      end else if (rel_valid !== 1'b0) begin
        error("rel_valid unknown");
      end

      // writeback beat, held until taken
      if (!mwb_valid && mwb_queue.size() > 0 && !random.chance(mwb_gap_pct)) begin
        tile = mwb_next_tile();
        step = tile.local_step;
        if (tile.sent[step] < tile.send_limit[step]) begin
          beat = tile.order[step][tile.sent[step]];
          for (int element = 0; element < ELEMENTS; element++) begin
            mwb_data[32*element +: 32] = tile.value(step, beat, element);
          end
          mwb_slot = 4'(tile.slot);
          mwb_row = 6'(beat);
          mwb_valid = 1'b1;
          mwb_tile = tile;
        end
      end
      mwb_transfer_next = mwb_valid && (mwb_ready === 1'b1);
      if (mwb_valid && mwb_ready !== 1'b1) stat_mwb_refused++;
      if (!mwb_valid && mwb_queue.size() > 0) stat_mwb_idle++;

      // peer beat, one credit each
      peer_valid = 1'b0;
      if (credits > 0 && !random.chance(peer_gap_pct)) begin
        if (rogue_slot.size() > 0) begin
          peer_slot = 4'(rogue_slot.pop_front());
          peer_row = 6'(rogue_row.pop_front());
          peer_src = 4'(rogue_src.pop_front());
          peer_data = {8{32'h3F80_3F80}};
          peer_valid = 1'b1;
          outstanding_tile.push_back(null);
          outstanding_step.push_back(0);
          outstanding_in_turn.push_back(0);
          outstanding_cycle.push_back(cycle);
        end else if (pick_peer_beat()) begin
          tile = pick_tile;
          step = pick_step;
          beat = tile.order[step][tile.sent[step]];
          for (int element = 0; element < ELEMENTS; element++) begin
            peer_data[16*element +: 16] = 16'(tile.value(step, beat, element) >> 16);
          end
          peer_slot = 4'(tile.slot);
          peer_row = 6'(beat);
          peer_src = 4'(tile.source[step]);
          peer_valid = 1'b1;
          if (!pick_in_turn) tile.early[step] = 1;
          tile.row_sent[step][beat] = 1;
          tile.sent[step]++;
          outstanding_tile.push_back(tile);
          outstanding_step.push_back(step);
          outstanding_in_turn.push_back(pick_in_turn);
          outstanding_cycle.push_back(cycle);
        end
        if (!peer_valid) stat_peer_nothing++;
        if (peer_valid) begin
          credits--;
          peer_beats_sent++;
          last_progress = cycle;
        end
      end

      // a beat without a credit, which the unit must drop
      if (!peer_valid && credits == 0 && (uncredited_beats > 0 || uncredited_until_credit)) begin
        peer_slot = 4'(uncredited_tile.slot);
        peer_src = 4'(uncredited_tile.source[uncredited_step]);
        peer_row = 6'(uncredited_tile.order[uncredited_step][uncredited_tile.sent[uncredited_step]]);
        peer_data = {16{16'h7FC0}};
        peer_valid = 1'b1;
        uncredited_sent++;
        if (uncredited_beats > 0) uncredited_beats--;
      end
      if (peer_credit === 1'b1) uncredited_until_credit = 0;

      if (credits == 0) stat_peer_no_credit++;
      if (rel_valid !== 1'b1) stat_rel_idle++;

      // progress watchdog
      if (!stall_expected && tiles_open() > 0 && cycle - last_progress > 20000) begin
        fail_now("no traffic moved for 20000 cycles");
      end
    end
  end

  // register port monitor, sampled on the rising edge where the bench changes nothing

  logic reg_ack_seen = 1'b0;
  logic reg_req_seen = 1'b0;

  // an acknowledge that the core gave before its reset can still rise on the third
  // register clock edge of the reset, after the two synchroniser stages
  always @(posedge clk_reg) begin
    if (reg_ack === 1'b1 && reg_ack_seen === 1'b0) begin
      if (!reg_req_seen && rst_reg_n) error("reg_ack rose with no request");
      if (reg_edges_in_core_reset > 3) begin
        error($sformatf("reg_ack rose on register clock edge %0d of a core reset", reg_edges_in_core_reset));
      end
    end
    if (reg_edges_in_reg_reset >= 1 && reg_ack !== 1'b0) error("reg_ack high during register reset");
    // four-phase: the acknowledge falls only after the request has fallen
    if (reg_ack_seen === 1'b1 && reg_ack === 1'b0 && reg_req_seen === 1'b1 && rst_reg_n && reg_edges_in_reg_reset == 0) begin
      error("reg_ack fell while reg_req was still high");
    end
    reg_ack_seen = reg_ack;
    reg_req_seen = reg_req;
    reg_edges_in_core_reset = rst_core_n ? 0 : reg_edges_in_core_reset + 1;
    reg_edges_in_reg_reset = rst_reg_n ? 0 : reg_edges_in_reg_reset + 1;
  end

  // register access on clk_reg, abandoned when rst_reg_n asserts
  localparam int ACK_LIMIT = 200;
  bit reg_busy = 0;
  // register cycles for which the requester keeps reg_req high after it has
  // seen reg_ack; the port's rules allow any number
  int reg_hold_after_ack = 0;
  longint reg_request_cycle;
  longint reg_ack_cycle;

  task automatic reg_access(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit completed, input bit immediate = 0);
    int resets_at_start;
    int waited;
    rdata = '0;
    completed = 0;
    // a register reset also resets the requester, so an access that was still
    // waiting to be raised is dropped and can't overwrite a later request
    resets_at_start = reg_resets;
    if (!immediate) begin
      @(negedge clk_reg);
      while (!rst_reg_n || reg_ack !== 1'b0) @(negedge clk_reg);
      if (reg_resets != resets_at_start) return;
    end
    reg_busy = 1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1'b1;
    reg_request_cycle = cycle;
    waited = 0;
    forever begin
      @(negedge clk_reg);
      if (reg_resets != resets_at_start) begin
        reg_busy = 0;
        return;
      end
      if (reg_ack === 1'b1) break;
      if (rst_core_n) waited++;
      if (waited > ACK_LIMIT) fail_now($sformatf("no acknowledge for %04h in %0d register cycles", address, ACK_LIMIT));
    end
    reg_ack_cycle = cycle;
    rdata = reg_rdata;
    for (int hold = 0; hold < reg_hold_after_ack; hold++) begin
      @(negedge clk_reg);
      if (reg_resets != resets_at_start) begin
        reg_busy = 0;
        return;
      end
      if (reg_ack !== 1'b1) begin
        error($sformatf("reg_ack of %04h fell %0d register cycles after it rose, with reg_req still high", address, hold + 1));
        break;
      end
      if (!write && reg_rdata !== rdata) begin
        error($sformatf("reg_rdata of %04h changed from %08h to %08h while reg_ack was high", address, rdata, reg_rdata));
      end
    end
    reg_req = 1'b0;
    completed = 1;
    waited = 0;
    forever begin
      @(negedge clk_reg);
      if (reg_resets != resets_at_start) break;
      if (reg_ack === 1'b0) break;
      if (rst_core_n) waited++;
      if (waited > ACK_LIMIT) fail_now($sformatf("acknowledge for %04h still high after %0d register cycles", address, ACK_LIMIT));
    end
    reg_busy = 0;
  endtask

  task automatic reg_write(input bit [15:0] address, input bit [31:0] wdata, input bit immediate = 0);
    bit [31:0] unused;
    bit completed;
    reg_access(1'b1, address, wdata, unused, completed, immediate);
    if (!completed) error($sformatf("write of %04h not acknowledged", address));
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] rdata, input bit immediate = 0);
    bit completed;
    reg_access(1'b0, address, '0, rdata, completed, immediate);
    if (!completed) error($sformatf("read of %04h not acknowledged", address));
  endtask

  task automatic reg_expect(input bit [15:0] address, input bit [31:0] expected, input string what);
    bit [31:0] value;
    reg_read(address, value);
    if (value !== expected) error($sformatf("%s: %04h reads %08h, expected %08h", what, address, value, expected));
  endtask

  // schedule table

  bit [31:0] table_word[SLOTS][4];
  bit table_written[SLOTS][4];

  task automatic program_slot(input int slot, input int steps, input bit [63:0] code, input bit no_last = 0,
                              input bit all_words = 0);
    bit [7:0] entry;
    bit [31:0] word;
    int words;
    words = (no_last || all_words) ? 4 : (steps + 3) / 4;
    for (int index = 0; index < words; index++) begin
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        int step = 4 * index + byte_index;
        entry[7:5] = 3'(random.next32());
        if (step < steps) begin
          entry[3:0] = code[4*step +: 4];
          entry[4] = !no_last && step == steps - 1;
        end else begin
          // past the last step, whatever is stored must not matter
          entry[4:0] = 5'(random.next32());
        end
        word[8*byte_index +: 8] = entry;
      end
      reg_write(REG_SCHED_NEXT + 16'(16 * slot + 4 * index), word);
      table_word[slot][index] = word;
      table_written[slot][index] = 1;
    end
  endtask

  task automatic check_table();
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int index = 0; index < 4; index++) begin
        if (table_written[slot][index]) begin
          reg_expect(REG_SCHED_NEXT + 16'(16 * slot + 4 * index), table_word[slot][index], "schedule table");
        end
      end
    end
  endtask

  task automatic commit(input bit [15:0] slots);
    reg_write(REG_SCHED_COMMIT, {16'h0, slots});
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slots[slot] && slot_sched_at[slot] < 0) slot_sched_at[slot] = cycle;
    end
  endtask

  task automatic set_enable(input bit on);
    reg_write(REG_CTRL, {31'h0, on});
    enabled = on;
  endtask

  task automatic check_reset_registers();
    reg_expect(REG_CTRL, 32'h0, "CTRL after reset");
    reg_expect(REG_STATUS, 32'h0, "STATUS after reset");
    reg_expect(REG_STALL_LIMIT, STALL_LIMIT_RESET, "STALL_LIMIT after reset");
    reg_expect(REG_SCHED_COMMIT, 32'h0, "SCHED_COMMIT after reset");
    reg_expect(REG_SLOT_BUSY, 32'h0, "SLOT_BUSY after reset");
    reg_expect(REG_SLOT_SCHEDULED, 32'h0, "SLOT_SCHEDULED after reset");
  endtask

  // resets

  task automatic wait_core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // a point inside the cycle that is on no clock edge
  task automatic random_phase();
    #((0.05 + 0.01 * real'(random.below(40))) * core_period_ns);
  endtask

  // The resets start high and fall before the first clock edge. A reset that
  // is low from time 0 gives the synchronisers no falling edge, so a netlist
  // from a random start would leave reset one edge later than the interface
  // says.
  task automatic power_on(input real length_ns);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    #(0.1 * core_period_ns);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #(length_ns);
    random_phase();
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    wait_core_cycles(4);
  endtask

  task automatic pulse_core_reset(input real length_ns);
    rst_core_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(input real length_ns);
    rst_reg_n = 1'b0;
    #(length_ns);
    rst_reg_n = 1'b1;
  endtask

  // register set-up after a core reset, the first access in the first cycle
  bit [15:0] used_slots = '0;
  bit [31:0] stall_limit = STALL_LIMIT_RESET;

  task automatic restore_after_core_reset(input bit first_access_now);
    bit [31:0] value;
    reg_read(REG_CTRL, value, first_access_now);
    if (value !== 32'h0) error($sformatf("CTRL reads %08h after core reset", value));
    if (stall_limit != STALL_LIMIT_RESET) reg_write(REG_STALL_LIMIT, stall_limit);
    commit(used_slots);
    set_enable(1);
  endtask

  // finish

  task automatic wait_all_done();
    while (generators > 0 || tiles_open() > 0) wait_core_cycles(16);
    prune_active();
  endtask

  task automatic finish_test();
    wait_all_done();
    wait_core_cycles(200);
    reg_expect(REG_SLOT_BUSY, 32'h0, "no slot busy at the end");
    if (rel_valid !== 1'b0) error("release beat left over at the end");
    if (credits != PEER_CREDITS) error($sformatf("%0d credits at the end, expected %0d", credits, PEER_CREDITS));
    if (outstanding_tile.size() != 0) error("peer beats still outstanding at the end");
    if (!clocks_intact()) errors++;
    $display("%s: %0d tiles, %0d release beats, %0d writeback and %0d peer beats, %0d core resets, %0d cycles",
             test_name, tiles.size(), release_beats, mwb_transfers, peer_beats_sent, core_resets, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    finished = 1;
    $finish;
  endtask

  // schedules and tiles

  bit [63:0] slot_code[SLOTS];
  int slot_steps[SLOTS];

  function automatic bit [63:0] random_code(int steps, bit with_local);
    int pool[$];
    int local_position;
    int pick;
    bit [63:0] code = '0;
    for (int source = 1; source < SLOTS; source++) pool.push_back(source);
    local_position = with_local ? random.below(steps) : -1;
    for (int step = 0; step < steps; step++) begin
      if (step == local_position) continue;
      pick = random.below(pool.size());
      code[4*step +: 4] = 4'(pool[pick]);
      pool.delete(pick);
    end
    return code;
  endfunction

  task automatic program_and_record(input int slot, input int steps, input bit [63:0] code, input bit no_last = 0,
                                    input bit all_words = 0);
    program_slot(slot, steps, code, no_last, all_words);
    slot_code[slot] = code;
    slot_steps[slot] = steps;
  endtask

  // random schedules of two to four steps on a range of slots
  task automatic program_random_slots(input int count, input int min_steps, input int max_steps, input int local_pct);
    for (int slot = 0; slot < count; slot++) begin
      int steps = random.range(min_steps, max_steps);
      program_and_record(slot, steps, random_code(steps, random.chance(local_pct)));
    end
  endtask

  // a source pair that the two orders put the other way round gets +2^k and -2^k
  function automatic void order_sensitive(rsu_tile tile, bit [63:0] alt_code);
    int alt_step[MAX_STEPS];
    int plus_step = -1;
    int minus_step = -1;
    int differ = 0;
    int exponent;
    bit [31:0] value;
    bit [31:0] sum;
    for (int step = 0; step < tile.steps; step++) begin
      for (int other = 0; other < tile.steps; other++) begin
        if (tile.source[other] == int'(alt_code[4*step +: 4])) alt_step[step] = other;
      end
      if (plus_step < 0 && alt_step[step] != step) begin
        plus_step = step;
        minus_step = alt_step[step];
      end
    end
    for (int beat = 0; beat < BEATS; beat++) begin
      for (int element = 0; element < ELEMENTS; element++) begin
        exponent = random.range(17, 24);
        for (int step = 0; step < tile.steps; step++) begin
          if (step == plus_step) value = {1'b0, 8'(127 + exponent), 23'h0};
          else if (step == minus_step) value = {1'b1, 8'(127 + exponent), 23'h0};
          else if (tile.source[step] == 0) value = {1'b0, 8'd127, 23'(random.next32())};
          else value = {1'b0, 8'(random.range(120, 126)), 7'(random.next32()), 16'h0};
          tile.data[tile.index(step, beat, element)] = value;
        end
      end
    end
    tile.compute_expected();
    for (int beat = 0; beat < BEATS; beat++) begin
      for (int element = 0; element < ELEMENTS; element++) begin
        sum = FP32_NEG_ZERO;
        for (int step = 0; step < tile.steps; step++) sum = fp32_add(sum, tile.value(alt_step[step], beat, element));
        if (fp32_to_bf16(sum) != tile.expected[beat][element]) differ++;
      end
    end
    if (differ < BEATS * ELEMENTS / 4) begin
      fail_now($sformatf("%s: only %0d sums tell the two orders apart", tile.describe(), differ));
    end
  endfunction

  // keeps a number of tiles open on the programmed slots
  task automatic generate_tiles(input int total, input int open_limit, input int slot_count, input data_kind_t kind);
    int slot;
    generators++;
    for (int created = 0; created < total; ) begin
      if (tiles_open() < open_limit) begin
        slot = random.below(slot_count);
        void'(add_tile(slot, slot_steps[slot], slot_code[slot], kind));
        created++;
      end
      wait_core_cycles(8);
    end
    generators--;
  endtask

  task automatic wait_tile(input rsu_tile tile);
    while (!tile.done) wait_core_cycles(4);
  endtask

  task automatic wait_sent(input rsu_tile tile, input int step, input int count);
    while (tile.sent[step] < count) wait_core_cycles(1);
  endtask

  task automatic wait_left(input rsu_tile tile, input int step, input int count);
    while (tile.left_ingress[step] < count) wait_core_cycles(1);
  endtask

  task automatic standard_start(input bit check_registers);
    power_on(40.0);
    if (check_registers) check_reset_registers();
  endtask

  task automatic commit_programmed(input int count);
    bit [15:0] slots = '0;
    for (int slot = 0; slot < count; slot++) slots[slot] = 1'b1;
    commit(slots);
    used_slots = used_slots | slots;
  endtask

  task automatic poll_peer_stall(input longint since, input longint limit);
    bit [31:0] value;
    longint seen;
    forever begin
      reg_read(REG_STATUS, value);
      if (value[0]) break;
      if (cycle - since > 4 * limit + 2000) begin
        error("PEER_STALL never set");
        return;
      end
    end
    seen = reg_ack_cycle - since;
    $display("stall_rule: PEER_STALL read set %0d cycles after the blocked beat was sent (limit %0d)", seen, limit);
    if (seen < limit) error($sformatf("PEER_STALL set after %0d cycles, before STALL_LIMIT %0d", seen, limit));
    if (seen > limit + 150) error($sformatf("PEER_STALL set only after %0d cycles, STALL_LIMIT %0d", seen, limit));
  endtask

  // runs

  task automatic test_order();
    standard_start(1);
    program_random_slots(12, 2, 4, 85);
    commit_programmed(12);
    set_enable(1);
    mwb_gap_pct = 10;
    peer_gap_pct = 10;
    rel_ready_pct = 85;
    early_pct = 60;
    for (int index = 0; index < 28; index++) begin
      int slot = random.below(12);
      void'(add_tile(slot, slot_steps[slot], slot_code[slot], DATA_RANDOM));
    end
    wait_all_done();

    // on every slot, a peer's contribution to the next tile follows the last
    // beat of its step at once and must be staged, not added to the local step
    for (int slot = 0; slot < SLOTS; slot++) program_and_record(slot, 2, 64'(1 + slot % 15));
    commit_programmed(SLOTS);
    wait_core_cycles(300);
    mwb_gap_pct = 0;
    peer_gap_pct = 0;
    rel_ready_pct = 100;
    early_pct = 100;
    for (int slot = 0; slot < SLOTS; slot++) begin
      rsu_tile tile;
      void'(add_tile(slot, 2, slot_code[slot], DATA_RANDOM));
      tile = add_tile(slot, 2, slot_code[slot], DATA_RANDOM);
      wait_tile(tile);
    end
    finish_test();
  endtask

  task automatic test_schedule();
    rsu_tile first;
    rsu_tile second;
    rsu_tile tile;
    int transfers;
    int returns;
    bit [31:0] value;

    standard_start(1);

    // bring-up with ENABLE set before the table is written and traffic waiting
    set_enable(1);
    send_unscheduled = 1;
    early_pct = 100;
    void'(add_tile(0, 2, 64'h10, DATA_RANDOM));
    void'(add_tile(1, 2, 64'h02, DATA_RANDOM));
    void'(add_tile(2, 3, 64'h430, DATA_RANDOM));
    wait_core_cycles(300);
    if (mwb_transfers > 2) error($sformatf("%0d writeback beats taken with no schedule", mwb_transfers));
    if (credit_returns != 0) error("peer beats taken with no schedule");
    if (release_beats != 0) error("release with no schedule");
    reg_expect(REG_SLOT_SCHEDULED, 32'h0, "no slot scheduled before a commit");
    reg_expect(REG_SLOT_BUSY, 32'h0, "no slot busy before a schedule");
    program_and_record(0, 2, 64'h10);
    program_and_record(1, 2, 64'h02);
    program_and_record(2, 3, 64'h430);
    check_table();
    commit_programmed(3);
    reg_expect(REG_SLOT_SCHEDULED, 32'h7, "slots scheduled by the commit");
    wait_all_done();
    send_unscheduled = 0;
    reg_expect(REG_SCHED_COMMIT, 32'h0, "commits to free slots taken at once");

    // busy slot rewritten, this tile keeps 0,1,2,3 and the next takes 0,1,3,2
    program_and_record(4, 4, 64'h3210);
    commit(16'h0010);
    used_slots[4] = 1'b1;
    first = add_tile(4, 4, 64'h3210, DATA_RANDOM);
    order_sensitive(first, 64'h2310);
    first.send_limit[0] = 20;
    wait_sent(first, 0, 20);
    wait_core_cycles(30);
    reg_expect(REG_SLOT_BUSY, 32'h10, "slot 4 busy in step 0");
    program_and_record(4, 4, 64'h2310);
    commit(16'h0010);
    reg_expect(REG_SCHED_COMMIT, 32'h10, "commit pending on the busy slot");
    second = add_tile(4, 4, 64'h2310, DATA_RANDOM);
    second.early_ok = 0;
    order_sensitive(second, 64'h3210);
    first.send_limit[0] = BEATS;
    wait_tile(first);
    wait_tile(second);
    reg_expect(REG_SCHED_COMMIT, 32'h0, "pending commit taken when the slot became free");

    // a table write to a free slot without a commit changes nothing
    program_and_record(5, 3, 64'h650);
    commit(16'h0020);
    used_slots[5] = 1'b1;
    tile = add_tile(5, 3, 64'h650, DATA_RANDOM);
    wait_tile(tile);
    program_slot(5, 3, 64'h560);
    tile = add_tile(5, 3, 64'h650, DATA_RANDOM);
    order_sensitive(tile, 64'h560);
    wait_tile(tile);
    commit(16'h0020);
    tile = add_tile(5, 3, 64'h560, DATA_RANDOM);
    order_sensitive(tile, 64'h650);
    wait_tile(tile);

    // two commits and a last rewrite while busy, the table as it stands is taken
    program_and_record(6, 3, 64'h870);
    commit(16'h0040);
    used_slots[6] = 1'b1;
    first = add_tile(6, 3, 64'h870, DATA_RANDOM);
    first.send_limit[0] = 10;
    wait_sent(first, 0, 10);
    wait_core_cycles(30);
    program_slot(6, 3, 64'h780);
    commit(16'h0040);
    program_slot(6, 3, 64'h790);
    commit(16'h0040);
    program_and_record(6, 3, 64'h970);
    second = add_tile(6, 3, 64'h970, DATA_RANDOM);
    second.early_ok = 0;
    order_sensitive(second, 64'h790);
    first.send_limit[0] = BEATS;
    wait_tile(second);

    // ENABLE cleared in mid-traffic stops the ingress heads
    program_and_record(7, 2, 64'hA0);
    program_and_record(8, 3, 64'hC0B);
    commit(16'h0180);
    used_slots[8:7] = 2'b11;
    mwb_gap_pct = 10;
    peer_gap_pct = 10;
    early_pct = 50;
    for (int index = 0; index < 4; index++) void'(add_tile(7 + index % 2, slot_steps[7 + index % 2], slot_code[7 + index % 2], DATA_RANDOM));
    wait_core_cycles(150);
    set_enable(0);
    wait_core_cycles(60);
    transfers = mwb_transfers;
    returns = credit_returns;
    wait_core_cycles(300);
    if (mwb_transfers != transfers) error("writeback beats taken while ENABLE was clear");
    if (credit_returns != returns) error("peer beats taken while ENABLE was clear");
    set_enable(1);
    wait_all_done();

    // bad sources are discarded with their credit returned and set BAD_SOURCE
    reg_expect(REG_STATUS, 32'h0, "STATUS before a bad source");
    rogue_slot.push_back(7);
    rogue_row.push_back(5);
    rogue_src.push_back(0);
    wait_core_cycles(60);
    if (credits != PEER_CREDITS) error("credit of a source-0 beat not returned");
    reg_expect(REG_STATUS, STATUS_BAD_SOURCE, "BAD_SOURCE after a source-0 beat");
    reg_write(REG_STATUS, 32'h0);
    reg_expect(REG_STATUS, STATUS_BAD_SOURCE, "BAD_SOURCE kept by writing 0");
    reg_write(REG_STATUS, STATUS_BAD_SOURCE);
    reg_expect(REG_STATUS, 32'h0, "BAD_SOURCE cleared by writing 1");
    rogue_slot.push_back(7);
    rogue_row.push_back(40);
    rogue_src.push_back(13);
    wait_core_cycles(60);
    if (credits != PEER_CREDITS) error("credit of an unscheduled-source beat not returned");
    reg_expect(REG_STATUS, STATUS_BAD_SOURCE, "BAD_SOURCE after a source outside the schedule");
    reg_write(REG_STATUS, STATUS_BAD_SOURCE);
    tile = add_tile(8, slot_steps[8], slot_code[8], DATA_RANDOM);
    wait_sent(tile, 0, 30);
    rogue_slot.push_back(8);
    rogue_row.push_back(0);
    rogue_src.push_back(14);
    wait_tile(tile);
    reg_expect(REG_STATUS, STATUS_BAD_SOURCE, "BAD_SOURCE after a bad beat in mid-traffic");
    reg_write(REG_STATUS, STATUS_BAD_SOURCE);

    // schedules reloaded on idle slots without a break, so that the step
    // fetches of the busy slots wait behind the copies
    for (int slot = 9; slot < SLOTS; slot++) begin
      int steps = random.range(3, 4);
      program_and_record(slot, steps, random_code(steps, 1));
    end
    commit(16'hFE00);
    used_slots[15:9] = 7'h7F;
    wait_core_cycles(100);
    for (int index = 0; index < 14; index++) begin
      int slot = 9 + index % 7;
      void'(add_tile(slot, slot_steps[slot], slot_code[slot], DATA_RANDOM));
    end
    while (tiles_open() > 0) commit(16'h01F7);
    wait_all_done();
    reg_expect(REG_STATUS, 32'h0, "STATUS after the reloads");

    // register map corners
    reg_expect(16'h0018, 32'h0, "unmapped read");
    reg_write(16'h0018, 32'hFFFF_FFFF);
    reg_expect(16'h0018, 32'h0, "unmapped write ignored");
    reg_write(16'h0200, 32'hFFFF_FFFF);
    reg_expect(16'h0200, 32'h0, "unmapped read above the table");
    reg_expect(16'hFFFC, 32'h0, "unmapped read at the top");
    reg_write(REG_STALL_LIMIT, 32'h0000_1234);
    reg_expect(REG_STALL_LIMIT | 16'h3, 32'h0000_1234, "address bits 1:0 ignored");
    reg_expect(REG_CTRL, 32'h1, "CTRL");
    reg_expect(REG_SLOT_SCHEDULED, {16'h0, used_slots}, "SLOT_SCHEDULED");
    reg_expect(REG_SLOT_BUSY, 32'h0, "SLOT_BUSY when idle");
    reg_read(REG_STATUS, value);
    if (value != 32'h0) error($sformatf("STATUS %08h at the end", value));
    check_table();
    finish_test();
  endtask

  // how many expected sums fall in each class, so that a thin draw shows
  function automatic void report_special_sums();
    int nan_count = 0;
    int inf_count = 0;
    int subnormal_count = 0;
    int negative_zero_count = 0;
    int positive_zero_count = 0;
    int tie_count = 0;
    int overflow_count = 0;
    bit [31:0] sum;
    foreach (tiles[index]) begin
      for (int beat = 0; beat < BEATS; beat++) begin
        for (int element = 0; element < ELEMENTS; element++) begin
          sum = FP32_NEG_ZERO;
          for (int step = 0; step < tiles[index].steps; step++) sum = fp32_add(sum, tiles[index].value(step, beat, element));
          if (fp32_is_nan(sum)) nan_count++;
          else if (fp32_is_inf(sum)) inf_count++;
          else if (sum[30:23] == 0 && sum[22:0] != 0) subnormal_count++;
          else if (sum == FP32_NEG_ZERO) negative_zero_count++;
          else if (sum == 32'h0) positive_zero_count++;
          if (!fp32_is_nan(sum) && sum[15:0] == 16'h8000) tie_count++;
          if (!fp32_is_inf(sum) && fp32_is_inf({fp32_to_bf16(sum), 16'h0})) overflow_count++;
        end
      end
    end
    $display("special: sums %0d NaN, %0d infinite, %0d subnormal, %0d -0, %0d +0, %0d bf16 ties, %0d overflowing at rounding",
             nan_count, inf_count, subnormal_count, negative_zero_count, positive_zero_count, tie_count, overflow_count);
    if (nan_count == 0 || inf_count == 0 || subnormal_count == 0 || negative_zero_count == 0 ||
        positive_zero_count == 0 || tie_count == 0 || overflow_count == 0) begin
      error("special values not all drawn");
    end
  endfunction

  task automatic test_special();
    int carry_slots[] = '{1, 2, 3, 5, 6, 7, 1, 7};
    standard_start(0);
    program_and_record(0, 1, 64'h0);
    program_and_record(1, 2, 64'h10);
    program_and_record(2, 2, 64'h01);
    program_and_record(3, 3, 64'h210);
    program_and_record(4, 1, 64'h2);
    program_and_record(5, 3, 64'h403);
    program_and_record(6, 2, 64'h76);
    program_and_record(7, 2, 64'h80);
    commit_programmed(8);
    set_enable(1);
    mwb_gap_pct = 5;
    peer_gap_pct = 5;
    rel_ready_pct = 90;
    for (int index = 0; index < 16; index++) begin
      rsu_tile tile = add_tile(index % 8, slot_steps[index % 8], slot_code[index % 8], DATA_SPECIAL);
      tile.ascending = index >= 8;
      tile.restart_traffic(random);
    end
    report_special_sums();
    wait_all_done();

    // sums that round up into the next binade, in every lane, across the exponent range
    foreach (carry_slots[index]) begin
      int slot = carry_slots[index];
      void'(add_tile(slot, slot_steps[slot], slot_code[slot], DATA_CARRY));
    end

    // exact cancellations that normalise by every shift length in every lane
    for (int index = 0; index < 4; index++) void'(add_tile(1 + index % 2, 2, slot_code[1 + index % 2], DATA_CANCEL));
    finish_test();
  endtask

  task automatic test_sizes();
    standard_start(0);
    program_and_record(0, 1, 64'h0);
    program_and_record(1, 1, 64'h9);
    // sixteen steps and no last flag: step 15 ends the schedule
    program_and_record(2, 16, 64'h5A3C_7E1F_9D2B_0864, 1);
    program_and_record(3, 16, 64'h0FED_CBA9_8765_4321);
    program_and_record(4, 2, 64'hB0);
    commit_programmed(5);
    set_enable(1);
    mwb_gap_pct = 5;
    peer_gap_pct = 5;
    rel_ready_pct = 90;
    early_pct = 60;
    void'(add_tile(0, 1, 64'h0, DATA_RANDOM));
    void'(add_tile(1, 1, 64'h9, DATA_RANDOM));
    void'(add_tile(2, 16, slot_code[2], DATA_RANDOM));
    void'(add_tile(0, 1, 64'h0, DATA_SPECIAL));
    void'(add_tile(3, 16, slot_code[3], DATA_RANDOM));
    void'(add_tile(1, 1, 64'h9, DATA_SPECIAL));
    for (int index = 0; index < 3; index++) void'(add_tile(4, 2, 64'hB0, DATA_RANDOM));
    finish_test();
  endtask

  // One single local contribution is sent up to a count of beats of each half
  // while the release port is blocked, starting with one beat of each half.
  // Every beat sent then fits in the release queue and the two release FIFOs
  // of its pair, so after the stall both pairs hold beats until one runs out.
  task automatic release_alternation(input int slot, input int first_half, input int low_beats, input int high_beats);
    rsu_tile tile;
    int count[2];
    int next_row[2];
    int half;
    int position;
    bit placed[BEATS];
    int checked_before;

    count[0] = low_beats;
    count[1] = high_beats;
    if (low_beats > RELEASE_QUEUE / 2 + MERGE_DEPTH || high_beats > RELEASE_QUEUE / 2 + MERGE_DEPTH) begin
      fail_now("more beats of a half than the release merge holds");
    end
    rel_block = 1;
    wait_core_cycles(4);
    tile = add_tile(slot, 1, 64'h0, DATA_RANDOM);

    // beat order: halves in turn, then the rest of the tile
    next_row[0] = 0;
    next_row[1] = 1;
    half = first_half;
    position = 0;
    for (int beat = 0; beat < BEATS; beat++) placed[beat] = 0;
    while (count[0] > 0 || count[1] > 0) begin
      if (count[half] == 0) half = 1 - half;
      tile.order[0][position] = next_row[half];
      placed[next_row[half]] = 1;
      next_row[half] += 2;
      count[half]--;
      position++;
      half = 1 - half;
    end
    for (int row = 0; row < BEATS; row++) begin
      if (!placed[row]) begin
        tile.order[0][position] = row;
        position++;
      end
    end

    tile.send_limit[0] = low_beats + high_beats;
    wait_sent(tile, 0, low_beats + high_beats);
    wait_core_cycles(int'(SUPPLY_MARGIN));

    alternation_owed[0] = low_beats;
    alternation_owed[1] = high_beats;
    alternation_taken = 0;
    checked_before = alternation_checked;
    alternation_watch = 1;
    rel_block = 0;
    while (tile.release_count < low_beats + high_beats) wait_core_cycles(1);
    alternation_watch = 0;
    if (alternation_checked == checked_before) error($sformatf("%s: no release beat compared for its half", tile.describe()));

    tile.send_limit[0] = BEATS;
    wait_tile(tile);
  endtask

  task automatic test_backpressure();
    standard_start(0);
    stall_limit = 32'h0000_FFFF;
    reg_write(REG_STALL_LIMIT, stall_limit);
    program_random_slots(10, 2, 3, 85);
    commit_programmed(10);
    set_enable(1);
    rel_ready_pct = 90;
    early_pct = 60;
    bubble_check = 1;
    for (int index = 0; index < 24; index++) begin
      int slot = random.below(10);
      void'(add_tile(slot, slot_steps[slot], slot_code[slot], DATA_RANDOM));
    end
    // long stretches with the memory write path refusing every beat
    wait_core_cycles(100);
    while (tiles_open() > 0) begin
      rel_block = 1;
      wait_core_cycles(random.range(600, 2000));
      rel_block = 0;
      wait_core_cycles(random.range(100, 400));
    end
    wait_all_done();

    // with the release port ready in a third of the cycles the slices' input
    // queues stay full, and single local contributions whose every low bit
    // decides the rounding show each bit of every queue entry
    for (int slot = 10; slot < SLOTS; slot++) program_and_record(slot, 1, 64'h0);
    commit_programmed(SLOTS);
    rel_ready_pct = 35;
    for (int index = 0; index < 16; index++) void'(add_tile(10 + index % 6, 1, 64'h0, DATA_STICKY));
    wait_all_done();

    // the halves in turn after a stall
    rel_ready_pct = 60;
    release_alternation(10, 0, 5, 5);
    release_alternation(11, 1, 5, 5);
    release_alternation(12, 0, 5, 3);
    release_alternation(13, 1, 2, 5);
    $display("backpressure: %0d release beats compared with the half before", alternation_checked);

    reg_expect(REG_STATUS, 32'h0, "no stall or bad source under back-pressure");
    $display("backpressure: %0d stalls of three or more cycles ended with beats waiting", bubble_events);
    if (bubble_events == 0) error("no stall ended with beats waiting, so no bubble was checked");
    finish_test();
  endtask

  task automatic test_stall_rule();
    rsu_tile first;
    rsu_tile second;
    rsu_tile third;
    longint blocked_at;

    standard_start(0);
    stall_limit = 200;
    reg_write(REG_STALL_LIMIT, stall_limit);
    program_and_record(0, 2, 64'h10);
    program_and_record(1, 2, 64'h20);
    program_and_record(2, 2, 64'h30);
    program_and_record(3, 3, 64'h540);
    program_and_record(4, 3, 64'h640);
    program_and_record(5, 3, 64'h740);
    commit_programmed(6);
    set_enable(1);
    early_pct = 0;

    // three early contributions with the writeback held back; the third waits
    first = add_tile(0, 2, 64'h10, DATA_RANDOM);
    second = add_tile(1, 2, 64'h20, DATA_RANDOM);
    third = add_tile(2, 2, 64'h30, DATA_RANDOM);
    first.send_limit[0] = 0;
    second.send_limit[0] = 0;
    third.send_limit[0] = 0;
    first.force_early[1] = 1;
    second.force_early[1] = 1;
    third.send_limit[1] = 0;
    wait_left(first, 1, BEATS);
    wait_left(second, 1, BEATS);
    stall_expected = 1;
    third.force_early[1] = 1;
    third.send_limit[1] = BEATS;
    wait_sent(third, 1, 1);
    blocked_at = cycle;
    poll_peer_stall(blocked_at, longint'(stall_limit));
    if (third.left_ingress[1] != 0) error("third early contribution taken with both staging buffers held");

    // a beat without a credit while eight are held; it is lost and returns
    // no credit, and so are those sent in every cycle until the first credit
    if (credits != 0 || outstanding_tile.size() != PEER_CREDITS) begin
      error($sformatf("%0d credits and %0d beats held before the uncredited beat", credits, outstanding_tile.size()));
    end
    uncredited_tile = third;
    uncredited_step = 1;
    uncredited_beats = 1;
    while (uncredited_beats > 0) wait_core_cycles(1);
    wait_core_cycles(50);
    uncredited_until_credit = 1;

    // the writeback frees the staging buffers and everything completes
    first.send_limit[0] = BEATS;
    second.send_limit[0] = BEATS;
    third.send_limit[0] = BEATS;
    wait_all_done();
    $display("stall_rule: %0d peer beats sent without a credit", uncredited_sent);
    if (uncredited_sent < 2) error("no peer beat was sent without a credit");
    stall_expected = 0;
    reg_expect(REG_STATUS, STATUS_PEER_STALL, "PEER_STALL is sticky");
    reg_write(REG_STATUS, STATUS_PEER_STALL);
    reg_expect(REG_STATUS, 32'h0, "PEER_STALL cleared by writing 1");

    // the unit-wide rule broken so that peer 4 can never arrive
    first = add_tile(3, 3, 64'h540, DATA_RANDOM);
    second = add_tile(4, 3, 64'h640, DATA_RANDOM);
    third = add_tile(5, 3, 64'h740, DATA_RANDOM);
    foreach (active[index]) active[index].send_limit[1] = 0;
    first.force_early[2] = 1;
    second.force_early[2] = 1;
    third.send_limit[2] = 0;
    wait_sent(first, 0, BEATS);
    wait_sent(second, 0, BEATS);
    wait_sent(third, 0, BEATS);
    wait_left(first, 2, BEATS);
    wait_left(second, 2, BEATS);
    stall_expected = 1;
    third.force_early[2] = 1;
    third.send_limit[2] = BEATS;
    wait_sent(third, 2, 1);
    blocked_at = cycle;
    first.send_limit[1] = BEATS;
    second.send_limit[1] = BEATS;
    third.send_limit[1] = BEATS;
    poll_peer_stall(blocked_at, longint'(stall_limit));
    wait_core_cycles(500);
    if (first.done || second.done || third.done) error("a tile completed although the rule was broken");
    if (credits != 0) error("credits returned while the unit is blocked");

    // only a core reset recovers, and the tiles are then sent again under the rule
    random_phase();
    pulse_core_reset(20.0 + real'(random.below(20)));
    stall_expected = 0;
    foreach (active[index]) begin
      for (int step = 0; step < MAX_STEPS; step++) active[index].force_early[step] = 0;
    end
    early_pct = 50;
    restore_after_core_reset(1);
    reg_expect(REG_STATUS, 32'h0, "STATUS cleared by the core reset");
    finish_test();
  endtask

  task automatic test_core_reset();
    bit [31:0] value;
    int done_before;
    longint assert_cycle;
    longint release_cycle;
    bit pending_write;
    bit [31:0] write_value;

    standard_start(0);
    stall_limit = 32'h0000_0777;
    reg_write(REG_STALL_LIMIT, stall_limit);
    program_random_slots(10, 2, 3, 85);
    commit_programmed(10);
    set_enable(1);
    send_unscheduled = 1;
    mwb_gap_pct = 10;
    peer_gap_pct = 10;
    rel_ready_pct = 90;
    early_pct = 50;
    fork
      generate_tiles(40, 8, 10, DATA_RANDOM);
    join_none

    for (int iteration = 0; iteration < 4; iteration++) begin
      wait_core_cycles(random.range(300, 900));
      done_before = tiles.size() - tiles_open();
      pending_write = iteration % 2 == 1;
      write_value = 32'h0000_0555 + 32'(iteration);
      if (pending_write) begin
        fork
          reg_write(REG_STALL_LIMIT, write_value);
        join_none
        #(real'(random.below(8)));
      end
      random_phase();
      assert_cycle = cycle;
      pulse_core_reset(20.0 + real'(random.below(30)));
      release_cycle = cycle;
      $display("core_reset: reset %0d at cycle %0d with %0d tiles open, %0d released so far",
               iteration, assert_cycle, tiles_open(), done_before);
      if (pending_write) begin
        // a write still waiting when the reset ends is carried out after it; one acknowledged
        // before then may or may not be repeated
        while (reg_busy) @(negedge clk_reg);
        reg_read(REG_STALL_LIMIT, value);
        if (reg_ack_cycle <= release_cycle) begin
          if (value != write_value && value != STALL_LIMIT_RESET) error("STALL_LIMIT neither the written nor the reset value");
        end else if (value != write_value) begin
          error($sformatf("write waiting at the core reset not carried out: STALL_LIMIT %08h", value));
        end
        restore_after_core_reset(0);
      end else begin
        restore_after_core_reset(1);
      end
    end

    // a tile's 64th release beat on the first edge of a core reset counts as
    // released and is not sent again; held to the second edge, it is lost with the tile
    for (int edge_index = 1; edge_index <= 2; edge_index++) begin
      rsu_tile target;
      wait_core_cycles(random.range(100, 300));
      for (int index = 0; index < 3; index++) begin
        int slot = random.below(10);
        rsu_tile tile = add_tile(slot, slot_steps[slot], slot_code[slot], DATA_RANDOM);
        if (index == 0) target = tile;
      end
      last_beat_edge = edge_index;
      last_beat_tile = target;
      @(last_beat_offered);
      random_phase();
      pulse_core_reset(20.0 + real'(random.below(30)));
      $display("core_reset: reset on the last release beat of %s, taken on edge %0d", target.describe(), edge_index);
      restore_after_core_reset(1);
    end
    finish_test();
  endtask

  task automatic test_reg_reset();
    bit [31:0] value;
    bit [31:0] written;

    standard_start(0);
    program_random_slots(8, 2, 3, 85);
    commit_programmed(8);
    set_enable(1);
    mwb_gap_pct = 10;
    peer_gap_pct = 10;
    rel_ready_pct = 90;
    fork
      generate_tiles(30, 6, 8, DATA_RANDOM);
    join_none

    for (int iteration = 0; iteration < 12; iteration++) begin
      // the last four in capture mode, where the reset ports act directly
      if (iteration == 8) scan_mode = 1'b1;
      wait_core_cycles(random.range(100, 400));
      fork
        begin
          bit [31:0] unused;
          bit completed;
          case (iteration % 3)
            0: reg_access(1'b1, REG_STALL_LIMIT, 32'h0000_2000 + 32'(iteration), unused, completed);
            1: reg_access(1'b0, REG_SCHED_NEXT, '0, unused, completed);
            default: reg_access(1'b0, REG_SLOT_BUSY, '0, unused, completed);
          endcase
        end
      join_none
      #(real'(random.below(60)));
      random_phase();
      rst_reg_n = 1'b0;
      #(20.0 + real'(random.below(20)));
      // a new request in the first cycle after the reset
      written = 32'h0000_3000 + 32'(iteration);
      rst_reg_n = 1'b1;
      reg_write(REG_STALL_LIMIT, written, 1);
      reg_expect(REG_STALL_LIMIT, written, "write right after the register reset");
      reg_expect(REG_SCHED_NEXT, table_word[0][0], "table read after the register reset");
    end

    // a core reset in capture mode, with the first access in its first cycle
    for (int index = 0; index < 4; index++) begin
      int slot = random.below(8);
      void'(add_tile(slot, slot_steps[slot], slot_code[slot], DATA_RANDOM));
    end
    wait_core_cycles(random.range(100, 400));
    random_phase();
    $display("reg_reset: core reset in capture mode at cycle %0d with %0d tiles open", cycle, tiles_open());
    pulse_core_reset(20.0 + real'(random.below(20)));
    restore_after_core_reset(1);
    wait_all_done();
    scan_mode = 1'b0;
    finish_test();
  endtask

  // resets of 20 ns at every cycle of a register write
  bit background_completed;
  longint background_ack_cycle;
  bit background_done;

  task automatic background_write(input bit [15:0] address, input bit [31:0] wdata);
    bit [31:0] unused;
    background_done = 0;
    reg_access(1'b1, address, wdata, unused, background_completed);
    background_ack_cycle = reg_ack_cycle;
    background_done = 1;
  endtask

  task automatic test_reset_min();
    bit [31:0] value;
    bit [31:0] write_value;
    longint start;
    longint release_cycle;
    int length;
    int iteration = 0;

    reg_period_ns = 4.014;
    power_on(20.0);
    program_and_record(0, 1, 64'h0);
    program_and_record(1, 2, 64'h10);
    program_and_record(2, 2, 64'h02);
    program_and_record(3, 1, 64'h3);
    commit_programmed(4);
    set_enable(1);
    send_unscheduled = 1;
    early_pct = 50;
    fork
      generate_tiles(60, 3, 4, DATA_RANDOM);
    join_none

    start = cycle;
    reg_write(REG_STALL_LIMIT, 32'h0000_0100);
    length = int'(cycle - start) + 4;
    $display("reset_min: a register write takes up to %0d core cycles", length);

    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= length; offset++) begin
        iteration++;
        write_value = 32'h0000_0200 + 32'(iteration);
        fork
          background_write(REG_STALL_LIMIT, write_value);
        join_none
        wait (reg_req === 1'b1);
        wait_core_cycles(offset);
        random_phase();
        if (kind != 1) rst_core_n = 1'b0;
        if (kind != 0) rst_reg_n = 1'b0;
        #20.0;
        release_cycle = cycle;
        if (kind != 0) begin
          rst_core_n = 1'b1;
          rst_reg_n = 1'b1;
          // abandoned by the register reset; a new write in the first cycle after it
          write_value = 32'h0000_0800 + 32'(iteration);
          reg_write(REG_STALL_LIMIT, write_value, 1);
        end else begin
          rst_core_n = 1'b1;
        end
        while (!background_done) @(negedge clk_reg);
        reg_read(REG_STALL_LIMIT, value);
        if (kind == 0 && background_completed && background_ack_cycle <= release_cycle) begin
          if (value != write_value && value != STALL_LIMIT_RESET) error($sformatf("STALL_LIMIT %08h after a core reset", value));
        end else if (value != write_value) begin
          error($sformatf("reset kind %0d at offset %0d: STALL_LIMIT %08h, expected %08h", kind, offset, value, write_value));
        end
        if (kind != 1) restore_after_core_reset(0);
        wait_core_cycles(random.range(10, 60));
      end
    end
    finish_test();
  endtask

  task automatic test_workload();
    int total = 48;
    int reordered = 32;
    longint mark_cycle[2];
    longint lost;
    longint percent;
    bit local_first;

    local_first = peer_order != "peer_first";
    standard_start(0);
    for (int slot = 0; slot < SLOTS; slot++) program_and_record(slot, 2, local_first ? 64'h10 : 64'h01);
    commit_programmed(SLOTS);
    set_enable(1);
    peer_oldest_first = 1;
    early_pct = 100;
    for (int index = 0; index < total + reordered; index++) begin
      rsu_tile tile = add_tile(index % SLOTS, 2, slot_code[index % SLOTS], DATA_RANDOM);
      tile.ascending = 1;
      if (index >= total) tile.odd_rows_first = 1;
      tile.restart_traffic(random);
    end

    // steady window from the 8th to the 40th tile's worth of release beats
    while (release_beats < 8 * BEATS) @(negedge clk_core);
    mark_cycle[0] = cycle;
    stat_mwb_refused = 0;
    stat_mwb_idle = 0;
    stat_peer_no_credit = 0;
    stat_peer_nothing = 0;
    stat_rel_idle = 0;
    stat_credit_loop = 0;
    stat_credit_count = 0;
    while (release_beats < 40 * BEATS) @(negedge clk_core);
    mark_cycle[1] = cycle;
    $display("workload %s: in the window, writeback refused %0d and idle %0d cycles, peer without credit %0d and without a beat %0d cycles, release idle %0d cycles",
             peer_order, stat_mwb_refused, stat_mwb_idle, stat_peer_no_credit, stat_peer_nothing, stat_rel_idle);
    $display("workload %s: a peer credit came back on average %0.1f cycles after its beat was sent",
             peer_order, real'(stat_credit_loop) / real'(stat_credit_count > 0 ? stat_credit_count : 1));
    percent = (100 * 32 * BEATS) / (mark_cycle[1] - mark_cycle[0]);
    $display("workload %s: %0d release beats in %0d cycles, each the sum of a 16-element local and peer beat",
             peer_order, 32 * BEATS, mark_cycle[1] - mark_cycle[0]);
    $display("FIGURE sustained_pct %0d", percent);

    // the same traffic with every contribution sent odd rows first; in each
    // slice the first step's writes then meet the last step's reads on one
    // bank, where the read goes first and the write waits one cycle in the
    // bank's write queue, so no release cycle may be lost except to a beat
    // that the bench itself held back
    while (release_beats < (total + 8) * BEATS) @(negedge clk_core);
    mark_cycle[0] = cycle;
    stat_mwb_idle = 0;
    stat_peer_nothing = 0;
    while (release_beats < (total + reordered - 8) * BEATS) @(negedge clk_core);
    mark_cycle[1] = cycle;
    lost = mark_cycle[1] - mark_cycle[0] - (reordered - 16) * BEATS;
    $display("workload %s: odd rows first, %0d release beats in %0d cycles, the bench held back a beat in %0d",
             peer_order, (reordered - 16) * BEATS, mark_cycle[1] - mark_cycle[0], stat_peer_nothing + stat_mwb_idle);
    lost = lost - stat_peer_nothing - stat_mwb_idle;
    if (lost > WINDOW_SLACK) error($sformatf("odd rows first: %0d release cycles lost to the design", lost));
    finish_test();
  endtask

  task automatic test_random();
    standard_start(0);
    for (int slot = 0; slot < SLOTS; slot++) begin
      int peer = random.range(1, 15);
      if (slot % 4 == 3) program_and_record(slot, 3, random_code(3, 1));
      else if (slot % 2 == 0) program_and_record(slot, 2, 64'(peer));
      else program_and_record(slot, 2, 64'(peer) << 4);
    end
    commit_programmed(SLOTS);
    set_enable(1);
    mwb_gap_pct = 10;
    peer_gap_pct = 10;
    rel_ready_pct = 90;
    early_pct = 50;
    for (int index = 0; index < 48; index++) begin
      int slot = random.below(SLOTS);
      void'(add_tile(slot, slot_steps[slot], slot_code[slot], DATA_RANDOM));
    end
    finish_test();
  endtask

  // schedule rewrites behind a commit

  // local beats between two peers, so that a rotation moves every step
  function automatic bit [63:0] three_step_code(int slot);
    return {52'h0, 4'(1 + (slot + 7) % 15), 4'h0, 4'(1 + slot % 15)};
  endfunction

  function automatic bit [63:0] rotate_code(bit [63:0] code, int steps);
    bit [63:0] rotated = '0;
    for (int step = 0; step < steps; step++) rotated[4*step +: 4] = code[4*((step + 1) % steps) +: 4];
    return rotated;
  endfunction

  task automatic test_commit_rewrite();
    string case_name;
    rsu_tile first;
    rsu_tile second;
    rsu_tile ending[SLOTS];
    bit [63:0] committed;
    bit [63:0] rotated;

    if (!$value$plusargs("case=%s", case_name)) case_name = "both";
    standard_start(0);
    for (int slot = 0; slot < SLOTS; slot++) program_and_record(slot, 3, three_step_code(slot), 0, 1);
    set_enable(1);
    early_pct = 0;
    committed = slot_code[15];
    rotated = rotate_code(committed, 3);

    // every slot free at the commit, slot 15 rewritten for its second tile
    // right behind it; the first tile keeps the committed order
    if (case_name != "busy") begin
      commit_programmed(SLOTS);
      program_slot(15, 3, rotated, 0, 1);
      first = add_tile(15, 3, committed, DATA_RANDOM);
      order_sensitive(first, rotated);
      wait_tile(first);
      commit(16'h8000);
      second = add_tile(15, 3, rotated, DATA_RANDOM);
      order_sensitive(second, committed);
      wait_tile(second);
      $display("commit_rewrite: free slots, %s, then %s after its own commit", first.describe(), second.describe());
    end

    // sixteen busy slots with a commit pending each, whose last release
    // beats are held and then leave in slot order within a few cycles
    if (case_name != "free") begin
      for (int slot = 0; slot < SLOTS; slot++) program_and_record(slot, 1, 64'(1 + slot % 15), 0, 1);
      commit_programmed(SLOTS);
      wait_core_cycles(300);
      peer_oldest_first = 1;
      for (int slot = 0; slot < SLOTS; slot++) begin
        ending[slot] = add_tile(slot, 1, slot_code[slot], DATA_RANDOM);
        ending[slot].ascending = 1;
        ending[slot].restart_traffic(random);
        ending[slot].send_limit[0] = BEATS - 1;
      end
      foreach (ending[slot]) while (ending[slot].release_count < BEATS - 1) wait_core_cycles(1);
      reg_expect(REG_SLOT_BUSY, 32'h0000_FFFF, "every slot busy before its last beat");
      program_and_record(15, 3, committed, 0, 1);
      commit(16'hFFFF);
      reg_expect(REG_SCHED_COMMIT, 32'h0000_FFFF, "commits pending on the busy slots");

      // every last beat is of half 1, so they leave in the order sent
      rel_block = 1;
      foreach (ending[slot]) ending[slot].send_limit[0] = BEATS;
      foreach (ending[slot]) wait_sent(ending[slot], 0, BEATS);
      wait_core_cycles(200);
      rel_block = 0;
      while (!ending[15].done) @(negedge clk_core);
      program_slot(15, 3, rotated, 0, 1);
      $display("commit_rewrite: busy slots, slots 0 and 15 free at cycles %0d and %0d, slot 15 rewritten by cycle %0d",
               ending[0].done_cycle, ending[15].done_cycle, cycle);
      second = add_tile(15, 3, committed, DATA_RANDOM);
      order_sensitive(second, rotated);
      wait_tile(second);
    end
    finish_test();
  endtask

  // A register reset while a table write waits behind the schedule copies,
  // with other fields driven on the idle port during the reset. Only the
  // abandoned word may change, and a read raised at once after the reset
  // must be carried out.
  localparam int WINDOW_TRIALS = 48;

  task automatic test_reg_reset_window();
    bit [31:0] known[SLOTS][4];
    bit [31:0] limit;
    bit [31:0] written;
    bit [31:0] stray;
    bit [31:0] value;
    bit [15:0] target;
    bit [15:0] stray_address;
    real offset_ns;
    int changed = 0;

    // the register clock drifts across the core clock, so that the
    // synchronisers see another phase in each trial
    reg_period_ns = 4.014;
    standard_start(0);
    target = REG_SCHED_NEXT + 16'(16 * 1 + 4 * 3);
    stray_address = REG_SCHED_NEXT + 16'(16 * 6 + 4 * 1);
    limit = 32'h0000_0A5C;
    stall_limit = limit;
    reg_write(REG_STALL_LIMIT, limit);
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int index = 0; index < 4; index++) begin
        known[slot][index] = random.next32();
        reg_write(REG_SCHED_NEXT + 16'(16 * slot + 4 * index), known[slot][index]);
      end
    end
    set_enable(1);

    for (int trial = 0; trial < WINDOW_TRIALS; trial++) begin
      // the write is raised while the copies of the commit run, and the
      // reset falls 3 to 10 ns after it
      offset_ns = 3.0 + 7.0 * real'(trial / 4) / real'(WINDOW_TRIALS / 4 - 1);
      written = random.next32();
      stray = random.next32();
      commit(16'hFFFF);
      repeat (trial % 4) @(negedge clk_reg);
      fork
        begin
          bit [31:0] unused;
          bit completed;
          reg_access(1'b1, target, written, unused, completed);
        end
      join_none
      wait (reg_req === 1'b1);
      #(offset_ns);
      rst_reg_n = 1'b0;
      #1.0;
      reg_we = 1'b1;
      reg_addr = stray_address;
      reg_wdata = stray;
      #19.0;
      rst_reg_n = 1'b1;

      reg_read(REG_STALL_LIMIT, value, 1);
      if (value !== limit) begin
        error($sformatf("reg_reset_window trial %0d: STALL_LIMIT read in the first register cycle after the reset returns %08h, expected %08h",
                        trial, value, limit));
      end

      // every word keeps its value, the abandoned one may hold the write
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int index = 0; index < 4; index++) begin
          reg_read(REG_SCHED_NEXT + 16'(16 * slot + 4 * index), value);
          if (value === known[slot][index]) continue;
          if (REG_SCHED_NEXT + 16'(16 * slot + 4 * index) == target && value === written) begin
            changed++;
          end else begin
            error($sformatf("reg_reset_window trial %0d, reset %0.2f ns after the request: slot %0d word %0d reads %08h, expected %08h%s",
                            trial, offset_ns, slot, index, value, known[slot][index],
                            value === stray ? " (the data on the idle port during the reset)" : ""));
          end
          known[slot][index] = value;
        end
      end
      reg_expect(REG_STALL_LIMIT, limit, $sformatf("reg_reset_window trial %0d", trial));
    end
    $display("reg_reset_window: the abandoned write took effect in %0d of %0d trials", changed, WINDOW_TRIALS);
    finish_test();
  endtask

  // With the release port stopped, a staged drain that ends a tile must wait
  // for room in the release merge and leave the writeback moving.
  task automatic drain_room_round(input int half);
    rsu_tile filler;
    rsu_tile staged;
    rsu_tile behind;
    int position;
    longint start;
    longint last_taken;
    int taken;

    rel_block = 1;
    wait_core_cycles(4);
    filler = add_tile(0, 1, 64'h0, DATA_RANDOM);
    staged = add_tile(1, 2, 64'h30, DATA_RANDOM);
    behind = add_tile(2, 2, 64'h40, DATA_RANDOM);

    // the filler's first eight beats are all of one half
    position = 0;
    for (int row = half; row < BEATS; row += 2) begin
      filler.order[0][position] = row;
      position++;
    end
    for (int row = 1 - half; row < BEATS; row += 2) begin
      filler.order[0][position] = row;
      position++;
    end
    filler.send_limit[0] = 8;
    staged.send_limit[0] = 0;
    staged.force_early[1] = 1;
    behind.send_limit[0] = 0;
    behind.send_limit[1] = 0;

    wait_sent(filler, 0, 8);
    wait_left(staged, 1, BEATS);
    staged.send_limit[0] = BEATS;
    wait_sent(staged, 0, BEATS);

    // a first step that only writes the banks
    behind.send_limit[0] = BEATS;
    start = cycle;
    last_taken = cycle;
    taken = 0;
    while (behind.sent[0] < BEATS && cycle - start < 1500) begin
      wait_core_cycles(1);
      if (behind.sent[0] != taken) begin
        taken = behind.sent[0];
        last_taken = cycle;
      end
    end
    if (behind.sent[0] < BEATS) begin
      error($sformatf("drain_room half %0d: the writeback took %0d of slot 2's 64 beats in 1500 cycles, none in the last %0d (mwb_ready %0b)",
                      half, behind.sent[0], cycle - last_taken, mwb_ready));
    end else begin
      $display("drain_room half %0d: slot 2's 64 beats taken in %0d cycles with the release stopped", half, cycle - start);
    end

    rel_block = 0;
    filler.send_limit[0] = BEATS;
    behind.send_limit[1] = BEATS;
    wait_tile(filler);
    wait_tile(staged);
    wait_tile(behind);
  endtask

  task automatic test_drain_room();
    standard_start(0);
    program_and_record(0, 1, 64'h0);
    program_and_record(1, 2, 64'h30);
    program_and_record(2, 2, 64'h40);
    commit_programmed(3);
    set_enable(1);
    early_pct = 0;
    mwb_interleave = 1;
    drain_room_round(1);
    drain_room_round(0);
    finish_test();
  endtask

  // a requester that keeps reg_req high for 0 to 23 register cycles after
  // reg_ack rises: the acknowledge must stay high until the request falls,
  // and read data must hold while it is high
  task automatic test_reg_slow_requester();
    bit [31:0] known[SLOTS][4];
    bit [31:0] limit;
    int accesses = 0;

    // the register clock drifts across the core clock, so that the
    // synchronisers see another phase in each access
    reg_period_ns = 4.014;
    standard_start(0);
    reg_hold_after_ack = 23;
    check_reset_registers();
    accesses += 6;
    for (int slot = 0; slot < SLOTS; slot += 3) begin
      for (int index = 0; index < 4; index++) begin
        reg_hold_after_ack = random.below(24);
        known[slot][index] = random.next32();
        reg_write(REG_SCHED_NEXT + 16'(16 * slot + 4 * index), known[slot][index]);
        accesses++;
      end
    end
    for (int slot = 0; slot < SLOTS; slot += 3) begin
      for (int index = 0; index < 4; index++) begin
        reg_hold_after_ack = random.below(24);
        reg_expect(REG_SCHED_NEXT + 16'(16 * slot + 4 * index), known[slot][index], "schedule table, slow requester");
        accesses++;
      end
    end
    for (int trial = 0; trial < 12; trial++) begin
      reg_hold_after_ack = random.below(24);
      limit = {16'h0, 16'(random.next32())};
      reg_write(REG_STALL_LIMIT, limit);
      stall_limit = limit;
      reg_hold_after_ack = random.below(24);
      reg_expect(REG_STALL_LIMIT, limit, "STALL_LIMIT, slow requester");
      accesses += 2;
    end
    // an unmapped address is acknowledged and reads zero
    reg_hold_after_ack = 17;
    reg_write(16'h0040, 32'hFFFF_FFFF);
    reg_expect(16'h0040, 32'h0, "unmapped address, slow requester");
    accesses += 2;
    reg_hold_after_ack = 0;
    $display("reg_slow_requester: %0d accesses, reg_req held up to 23 register cycles after reg_ack", accesses);
    finish_test();
  endtask

  // run selection and watchdog

  initial begin
    bit [63:0] name_hash;
    real watchdog_ns;
    name_hash = 64'hCBF2_9CE4_8422_2325;
    for (int index = 0; index < test_name.len(); index++) name_hash = (name_hash ^ 64'(test_name[index])) * 64'h100_0000_01B3;
    random = new(name_hash ^ 64'(seed));
    model_core_reset();
    watchdog_ns = (test_name == "reset_min" || test_name == "reg_reset_window") ? 400000.0 : 200000.0;
    fork
      begin
        #(watchdog_ns);
        fail_now($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
      end
    join_none
    case (test_name)
      "order": test_order();
      "schedule": test_schedule();
      "special": test_special();
      "sizes": test_sizes();
      "backpressure": test_backpressure();
      "stall_rule": test_stall_rule();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "reset_min": test_reset_min();
      "workload": test_workload();
      "random": test_random();
      "commit_rewrite": test_commit_rewrite();
      "reg_reset_window": test_reg_reset_window();
      "drain_room": test_drain_room();
      "reg_slow_requester": test_reg_slow_requester();
      default: fail_now($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
