`timescale 1ns/1ps

package rsu_tb_pkg;

  import rsu_fp_pkg::*;

  // interface parameters of the built design
  localparam int PEER_CREDITS = 8;
  localparam int CREDIT_START = 16;
  localparam int SCAN_CHAINS = 23;
  localparam int SLOTS = 16;
  localparam int MAX_STEPS = 16;
  localparam int BEATS = 64;
  localparam int ELEMENTS = 16;
  localparam int MERGE_DEPTH = 4;
  localparam int RELEASE_QUEUE = 2;

  // register map
  localparam bit [15:0] REG_CTRL = 16'h0000;
  localparam bit [15:0] REG_STATUS = 16'h0004;
  localparam bit [15:0] REG_STALL_LIMIT = 16'h0008;
  localparam bit [15:0] REG_SCHED_COMMIT = 16'h000C;
  localparam bit [15:0] REG_SLOT_BUSY = 16'h0010;
  localparam bit [15:0] REG_SLOT_SCHEDULED = 16'h0014;
  localparam bit [15:0] REG_SCHED_NEXT = 16'h0100;
  localparam bit [31:0] STALL_LIMIT_RESET = 32'h0000_0400;
  localparam bit [31:0] STATUS_PEER_STALL = 32'h1;
  localparam bit [31:0] STATUS_BAD_SOURCE = 32'h2;

  // data kinds for generated contributions
  typedef enum int {
    DATA_RANDOM,
    DATA_SPECIAL,
    DATA_CARRY,
    DATA_STICKY,
    DATA_CANCEL
  } data_kind_t;

  // xorshift generator, so that every simulator draws the same traffic
  class rsu_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'd1;
      void'(next32());
      void'(next32());
    endfunction

    function bit [31:0] next32();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next32() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  class rsu_tile;
    int id;
    int slot;
    int steps;
    int source[MAX_STEPS];
    int local_step;
    bit [31:0] data[];
    bit [15:0] expected[BEATS][ELEMENTS];

    // traffic state, cleared again by a core reset
    int order[MAX_STEPS][BEATS];
    int sent[MAX_STEPS];
    int left_ingress[MAX_STEPS];
    bit row_sent[MAX_STEPS][BEATS];
    bit early[MAX_STEPS];
    longint done_at[MAX_STEPS];
    longint quiet_mark[MAX_STEPS];
    longint all_sent_at;

    // release state
    bit released[BEATS];
    int release_count;
    bit done;
    longint done_cycle;

    // test controls
    int send_limit[MAX_STEPS];
    bit force_early[MAX_STEPS];
    bit early_ok;
    bit ascending;
    bit odd_rows_first;

    function new(int id, int slot, int steps, int sources[MAX_STEPS]);
      this.id = id;
      this.slot = slot;
      this.steps = steps;
      local_step = -1;
      for (int step = 0; step < MAX_STEPS; step++) begin
        source[step] = sources[step];
        if (step < steps && sources[step] == 0) local_step = step;
        send_limit[step] = BEATS;
        force_early[step] = 0;
      end
      data = new[steps * BEATS * ELEMENTS];
      early_ok = 1;
      ascending = 0;
      odd_rows_first = 0;
      done = 0;
      done_cycle = -1;
    endfunction

    function int index(int step, int beat, int element);
      return (step * BEATS + beat) * ELEMENTS + element;
    endfunction

    function bit [31:0] value(int step, int beat, int element);
      return data[index(step, beat, element)];
    endfunction

    // sum in step order from -0.0, then round to bf16
    function void compute_expected();
      bit [31:0] sum;
      for (int beat = 0; beat < BEATS; beat++) begin
        for (int element = 0; element < ELEMENTS; element++) begin
          sum = FP32_NEG_ZERO;
          for (int step = 0; step < steps; step++) begin
            sum = fp32_add(sum, data[index(step, beat, element)]);
          end
          expected[beat][element] = fp32_to_bf16(sum);
        end
      end
    endfunction

    function void restart_traffic(rsu_random random);
      int swap;
      int temp;
      for (int step = 0; step < MAX_STEPS; step++) begin
        for (int beat = 0; beat < BEATS; beat++) begin
          if (!odd_rows_first) order[step][beat] = beat;
          else if (beat < BEATS / 2) order[step][beat] = 4 * (beat >> 1) + 2 + beat % 2;
          else order[step][beat] = 4 * ((beat - BEATS / 2) >> 1) + beat % 2;
        end
        if (!ascending) begin
          for (int beat = BEATS - 1; beat > 0; beat--) begin
            swap = random.below(beat + 1);
            temp = order[step][beat];
            order[step][beat] = order[step][swap];
            order[step][swap] = temp;
          end
        end
        sent[step] = 0;
        left_ingress[step] = 0;
        for (int beat = 0; beat < BEATS; beat++) row_sent[step][beat] = 0;
        early[step] = 0;
        done_at[step] = -1;
        quiet_mark[step] = -1;
      end
      for (int beat = 0; beat < BEATS; beat++) released[beat] = 0;
      release_count = 0;
      all_sent_at = -1;
    endfunction

    function string describe();
      string text;
      text = $sformatf("tile %0d slot %0d order", id, slot);
      for (int step = 0; step < steps; step++) text = {text, $sformatf(" %0d", source[step])};
      return text;
    endfunction
  endclass

  // operand pools for the special-value tiles
  localparam int SPECIAL_FP32_COUNT = 36;
  localparam bit [31:0] SPECIAL_FP32[SPECIAL_FP32_COUNT] = '{
    32'h0000_0000, 32'h8000_0000, 32'h0000_0001, 32'h8000_0001,
    32'h007F_FFFF, 32'h807F_FFFF, 32'h0080_0000, 32'h8080_0000,
    32'h0080_0001, 32'h3F80_0000, 32'hBF80_0000, 32'h3F80_0001,
    32'h7F7F_FFFF, 32'hFF7F_FFFF, 32'h7F7F_8000, 32'hFF7F_8000,
    32'h7F7F_7FFF, 32'h7F80_0000, 32'hFF80_0000, 32'h7FC0_0000,
    32'hFFC0_0000, 32'h7F80_0001, 32'h7FC1_2345, 32'hFF81_2345,
    32'h3F80_8000, 32'h3F81_8000, 32'h3F80_8001, 32'h3F80_7FFF,
    32'hBF81_8000, 32'h0000_8000, 32'h0001_8000, 32'h8001_8000,
    32'h0000_8001, 32'h7F00_0000, 32'hFF00_0000, 32'h0040_0000
  };

  localparam int SPECIAL_BF16_COUNT = 22;
  localparam bit [15:0] SPECIAL_BF16[SPECIAL_BF16_COUNT] = '{
    16'h0000, 16'h8000, 16'h0001, 16'h8001, 16'h007F, 16'h807F,
    16'h0080, 16'h8080, 16'h3F80, 16'hBF80, 16'h7F7F, 16'hFF7F,
    16'h7F80, 16'hFF80, 16'h7FC0, 16'hFFC0, 16'h7F81, 16'hFFA5,
    16'h7F00, 16'hFF00, 16'h3381, 16'hB381
  };

  // ordinary values with exponents close enough to cancel and round often
  function automatic bit [31:0] random_fp32(rsu_random random);
    return {random.next32() % 2 == 1, 8'(random.range(118, 136)), 23'(random.next32())};
  endfunction

  function automatic bit [31:0] special_fp32(rsu_random random);
    if (random.chance(40)) return SPECIAL_FP32[random.below(SPECIAL_FP32_COUNT)];
    if (random.chance(30)) return {random.next32() % 2 == 1, 8'(random.range(0, 2)), 23'(random.next32())};
    if (random.chance(30)) return {random.next32() % 2 == 1, 8'(random.range(250, 254)), 23'(random.next32())};
    return random_fp32(random);
  endfunction

  function automatic bit [15:0] special_bf16(rsu_random random);
    if (random.chance(45)) return SPECIAL_BF16[random.below(SPECIAL_BF16_COUNT)];
    if (random.chance(30)) return {random.next32() % 2 == 1, 8'(random.range(0, 2)), 7'(random.next32())};
    if (random.chance(30)) return {random.next32() % 2 == 1, 8'(random.range(250, 254)), 7'(random.next32())};
    return 16'(random_fp32(random) >> 16);
  endfunction

  // a significand of all ones and an addend of a half to one unit in its last
  // place, so that the sum rounds up into the next binade; where both steps
  // are peers the ones fill only the bf16 significand and the carry comes at
  // release rounding
  function automatic void carry_pair(rsu_random random, bit first_peer, bit second_peer,
                                     output bit [31:0] first, output bit [31:0] second);
    bit sign;
    int exponent;
    bit [6:0] fraction;
    bit [31:0] ones;
    bit [31:0] nudge;
    sign = random.next32() % 2 == 1;
    exponent = random.range(25, 252);
    fraction = random.chance(25) ? 7'h00 : 7'(random.range(1, 127));
    if (first_peer && second_peer) begin
      ones = {sign, 8'(exponent), 7'h7F, 16'h0};
      nudge = {sign, 8'(exponent - 8), fraction, 16'h0};
    end else begin
      ones = {sign, 8'(exponent), 23'h7F_FFFF};
      nudge = {sign, 8'(exponent - 24), fraction, 16'h0};
    end
    if (first_peer) begin
      first = nudge;
      second = ones;
    end else begin
      first = ones;
      second = nudge;
    end
  endfunction

  // bits 15:0 of a local value are one half unit in the bf16 last place with a
  // single bit below it, or an exact tie, so the bit at that position decides
  // how the element rounds at release
  function automatic bit [31:0] sticky_fp32(rsu_random random, int position);
    bit [31:0] value;
    value = random_fp32(random);
    value[16] = random.chance(25);
    value[15:0] = 16'h8000 | (16'h1 << position);
    return value;
  endfunction

  // a peer value of 2^e against a local value k units of 2^(e-24) below it,
  // of opposite sign, so that the sum k * 2^(e-24) is exact and normalises
  // by a left shift that grows as k gets shorter
  function automatic void cancel_pair(rsu_random random, int length, output bit [15:0] peer, output bit [31:0] local_value);
    bit sign;
    int exponent;
    int units;
    sign = random.next32() % 2 == 1;
    exponent = random.chance(20) ? random.range(2, 30) : random.range(31, 254);
    units = (length >= 24) ? (1 << 23) : random.range(1 << (length - 1), (1 << length) - 1);
    peer = {sign, 8'(exponent), 7'h00};
    local_value = {~sign, 8'(exponent - 1), 23'((1 << 23) - units)};
  endfunction

  // peer values are bf16, held widened
  function automatic void fill_tile(rsu_tile tile, rsu_random random, data_kind_t kind);
    bit [31:0] value;
    bit [31:0] first;
    bit [31:0] carry_first;
    bit [31:0] carry_second;
    bit [15:0] cancel_peer;
    bit [31:0] cancel_local;
    bit carry;
    int mode;
    for (int beat = 0; beat < BEATS; beat++) begin
      for (int element = 0; element < ELEMENTS; element++) begin
        mode = (kind == DATA_SPECIAL) ? random.below(10) : 9;
        carry = kind == DATA_CARRY && tile.steps >= 2 && random.chance(80);
        if (carry) carry_pair(random, tile.source[0] != 0, tile.source[1] != 0, carry_first, carry_second);
        // every shift length in every lane of both halves
        if (kind == DATA_CANCEL) cancel_pair(random, 1 + ((beat >> 1) + element) % 24, cancel_peer, cancel_local);
        for (int step = 0; step < tile.steps; step++) begin
          if (carry && step < 2) begin
            value = (step == 0) ? carry_first : carry_second;
          end else if (kind == DATA_CANCEL) begin
            value = (tile.source[step] == 0) ? cancel_local : {cancel_peer, 16'h0};
          end else if (kind == DATA_STICKY && tile.source[step] == 0) begin
            // sixteen tiles in a row put every position in every element
            value = sticky_fp32(random, (tile.id + element) % 16);
          end else if (mode == 0) begin
            // signed zeros only
            value = {random.next32() % 2 == 1, 31'h0};
          end else if (mode == 1 && step > 0) begin
            // exact or near cancellation of the first step
            value = first ^ 32'h8000_0000;
          end else if (tile.source[step] == 0) begin
            value = (kind == DATA_SPECIAL) ? special_fp32(random) : random_fp32(random);
          end else begin
            value = (kind == DATA_SPECIAL) ? {special_bf16(random), 16'h0} : random_fp32(random);
          end
          if (tile.source[step] != 0) value[15:0] = 16'h0;
          if (step == 0) first = value;
          tile.data[tile.index(step, beat, element)] = value;
        end
      end
    end
    tile.compute_expected();
  endfunction

endpackage
