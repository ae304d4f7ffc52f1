module rsu_sequencer (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic enable,

  // writeback head
  input  logic        wb_valid,
  input  logic [15:0] wb_slot_hot,
  output logic        wb_turn,
  output logic [1:0]  wb_op,

  // peer ingress head
  input  logic        peer_valid,
  input  logic [3:0]  peer_src,
  input  logic [15:0] peer_src_hot,
  input  logic [3:0]  peer_slot,
  input  logic [15:0] peer_slot_hot,
  input  logic        next_from_second,
  input  logic        next_from_port,
  input  logic [3:0]  second_slot,
  input  logic [15:0] second_slot_hot,
  input  logic [3:0]  second_src,
  input  logic [15:0] second_src_hot,
  input  logic [3:0]  port_slot,
  input  logic [3:0]  port_src,
  output logic        peer_pop,
  output logic        stage_write,
  output logic        stage_buffer,
  output logic        stage_allocate,

  // staging buffers
  input  logic [1:0]      buffer_busy,
  input  logic [1:0][3:0] buffer_src,
  input  logic [1:0][3:0] buffer_slot,
  input  logic [1:0]      buffer_complete,
  output logic [1:0]      drain_allow,
  input  logic            drain_valid,
  input  logic [15:0]     drain_slots,
  input  logic            release_room,

  // peer lane into the crossbar
  input  logic [15:0] lane_slot_hot,
  output logic        lane_valid,
  output logic [1:0]  lane_op,

  // crossbar results
  input  logic wb_take,
  input  logic lane_take,

  // release merge
  input  logic       tile_done,
  input  logic [3:0] tile_done_slot,

  // register block
  input  logic        commit_valid,
  input  logic [15:0] commit_slots,
  input  logic        window_request,
  input  logic        window_write,
  input  logic [5:0]  window_address,
  input  logic [31:0] window_wdata,
  output logic        window_done,
  output logic [31:0] window_rdata,
  input  logic [15:0] stall_limit,
  output logic        peer_stall_event,
  output logic        bad_source_event,
  output logic [15:0] slot_busy,
  output logic [15:0] slot_scheduled,
  output logic [15:0] slot_pending
);

  // slot state
  logic [15:0]       scheduled_q;
  logic [15:0]       busy_q;
  logic [15:0]       releasing_q;
  logic [15:0]       pending_q;
  logic [15:0]       cur_last_q;
  logic [15:0]       next_last_q;
  logic [15:0]       first_last;
  logic [15:0]       fetch_request_q;
  logic [15:0][3:0]  step_q;
  logic [15:0][3:0]  cur_src_q;
  logic [15:0][3:0]  next_src_q;
  logic [15:0][3:0]  first_src;
  logic [15:0][5:0]  count_q;
  logic [15:0][15:0] member;

  // table port
  logic        table_enable_q;
  logic        table_write_q;
  logic [7:0]  table_address_q;
  logic [31:0] table_wdata_q;
  logic [31:0] table_rdata;

  // schedule loader
  logic        loader_active_q;
  logic [2:0]  loader_phase_q;
  logic [3:0]  loader_slot_q;
  logic [15:0] loader_mask_q;
  logic        loader_ended_q;
  logic [4:0]  loader_first_q;
  logic [4:0]  loader_second_q;

  // read returns
  logic        fetch_issued_q;
  logic        fetch_return_q;
  logic [3:0]  fetch_issued_slot_q;
  logic [3:0]  fetch_return_slot_q;
  logic [1:0]  fetch_issued_byte_q;
  logic [1:0]  fetch_return_byte_q;
  logic        window_busy_q;
  logic        window_issued_q;
  logic        window_return_q;
  logic        window_done_q;
  logic [31:0] window_rdata_q;

  // status
  logic [15:0] stall_count_q;
  logic        peer_stall_event_q;
  logic        bad_source_event_q;

  rsu_table_ram u_table_ram (
    .clk          (clk),
    .enable       (table_enable_q),
    .write_enable (table_write_q),
    .address      (table_address_q),
    .write_data   (table_wdata_q),
    .read_data    (table_rdata)
  );

  // index decode and one-hot selection
  function automatic logic [15:0] decode(input logic [3:0] index);
    decode = 16'd1 << index;
  endfunction

  function automatic logic [15:0] first_one(input logic [15:0] requests);
    first_one = requests & (~requests + 16'd1);
  endfunction

  function automatic logic [3:0] pick_nibble(input logic [15:0] hot, input logic [15:0][3:0] values);
    pick_nibble = '0;
    for (int s = 0; s < 16; s++) begin
      pick_nibble = pick_nibble | ({4{hot[s]}} & values[s]);
    end
  endfunction

  function automatic logic [15:0] pick_mask(input logic [15:0] hot, input logic [15:0][15:0] values);
    pick_mask = '0;
    for (int s = 0; s < 16; s++) begin
      pick_mask = pick_mask | ({16{hot[s]}} & values[s]);
    end
  endfunction

  // slot conditions, registered from next-state values
  logic [15:0] loading_q;
  logic [15:0] slot_open_q;
  logic [15:0] slot_accepts_q;
  logic [15:0] cur_local_q;
  logic [15:0] first_step_q;
  logic [15:0] count_full_q;

  // writeback turn
  logic wb_last;
  logic wb_first;

  assign wb_last = |(wb_slot_hot & cur_last_q);
  assign wb_first = |(wb_slot_hot & first_step_q);
  assign wb_turn = enable & wb_valid & (|(wb_slot_hot & slot_accepts_q & cur_local_q));
  // op 0 first, 1 middle, 2 last, 3 single
  assign wb_op = {wb_last, ~(wb_last ^ wb_first)};

  // peer head flags, looked up a cycle ahead
  // the schedule membership and the source compares of the next head are
  // found in the cycle before it reaches the head, against the current,
  // next and first source of its slot; the slot events of the edge between
  // then choose the compare that holds, so the decision starts from flops
  logic [2:0][15:0] candidate_slot_hot;
  logic [2:0][3:0]  candidate_slot;
  logic [2:0][3:0]  candidate_src;
  logic [2:0][15:0] candidate_src_hot;
  logic [2:0][3:0]  candidate_flags;
  logic [2:0][3:0]  candidate_flags_q;
  logic [2:0][2:0]  candidate_tags;
  logic [2:0][2:0]  candidate_tags_q;
  logic [2:0]       head_tags;
  logic [1:0]       allocated_q;
  logic             from_second_q;
  logic             from_port_q;
  logic [3:0]       head_flags;
  logic [15:0]      advanced_q;
  logic [15:0]      restarted_q;

  always_comb begin
    candidate_slot_hot[0] = peer_slot_hot;
    candidate_slot[0] = peer_slot;
    candidate_src[0] = peer_src;
    candidate_src_hot[0] = peer_src_hot;
    candidate_slot_hot[1] = second_slot_hot;
    candidate_slot[1] = second_slot;
    candidate_src[1] = second_src;
    candidate_src_hot[1] = second_src_hot;
    candidate_slot_hot[2] = decode(port_slot);
    candidate_slot[2] = port_slot;
    candidate_src[2] = port_src;
    candidate_src_hot[2] = decode(port_src);
  end

  for (genvar c = 0; c < 3; c++) begin : g_candidate
    assign candidate_flags[c][0] = candidate_src_hot[c][0]
                                 | ~(|(pick_mask(candidate_slot_hot[c], member) & candidate_src_hot[c]));
    assign candidate_flags[c][1] = (pick_nibble(candidate_slot_hot[c], cur_src_q) == candidate_src[c]);
    assign candidate_flags[c][2] = (pick_nibble(candidate_slot_hot[c], next_src_q) == candidate_src[c]);
    assign candidate_flags[c][3] = (pick_nibble(candidate_slot_hot[c], first_src) == candidate_src[c]);
    assign candidate_tags[c][0] = (candidate_src[c] == buffer_src[0]) & (candidate_slot[c] == buffer_slot[0]);
    assign candidate_tags[c][1] = (candidate_src[c] == buffer_src[1]) & (candidate_slot[c] == buffer_slot[1]);
    assign candidate_tags[c][2] = (candidate_src[c] == peer_src) & (candidate_slot[c] == peer_slot);
  end

  // the choice among the candidates is registered too, so that the pop
  // does not reach back into the lookups
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      candidate_flags_q[c] <= candidate_flags[c];
      candidate_tags_q[c] <= candidate_tags[c];
    end
    from_second_q <= next_from_second;
    from_port_q <= next_from_port;
    allocated_q[0] <= stage_allocate & ~stage_buffer;
    allocated_q[1] <= stage_allocate & stage_buffer;
  end

  always_comb begin
    head_flags = candidate_flags_q[0];
    head_tags = candidate_tags_q[0];
    if (from_second_q) begin
      head_flags = candidate_flags_q[1];
      head_tags = candidate_tags_q[1];
    end else if (from_port_q) begin
      head_flags = candidate_flags_q[2];
      head_tags = candidate_tags_q[2];
    end
  end

  // peer head classification
  // a source sends its contributions to a slot in tile order, so a beat
  // that meets a buffer already holding all 64 beats of the same source
  // and slot starts that source's next contribution and needs a buffer of
  // its own, even when the source is in turn
  logic       peer_open;
  logic       peer_source_now;
  logic       peer_in_turn;
  logic       peer_bad;
  logic [1:0] buffer_same;
  logic [1:0] buffer_open;
  logic       peer_next;
  logic       peer_go;
  logic       peer_joins;
  logic       peer_new;
  logic       peer_stall;

  always_comb begin
    peer_open = |(peer_slot_hot & slot_open_q);
    if (|(peer_slot_hot & advanced_q)) begin
      peer_source_now = head_flags[2];
    end else if (|(peer_slot_hot & restarted_q)) begin
      peer_source_now = head_flags[3];
    end else begin
      peer_source_now = head_flags[1];
    end
    peer_in_turn = (|(peer_slot_hot & slot_accepts_q)) & peer_source_now;
    peer_bad = head_flags[0];
    for (int b = 0; b < 2; b++) begin
      buffer_same[b] = buffer_busy[b] & (allocated_q[b] ? head_tags[2] : head_tags[b]);
    end
    buffer_open = buffer_same & ~buffer_complete;
    peer_next = |(buffer_same & buffer_complete);
    peer_go = enable & peer_valid & peer_open & ~peer_bad;
    peer_joins = peer_go & (|buffer_open);
    peer_new = peer_go & ~(|buffer_open) & (peer_next | ~peer_in_turn);
    peer_stall = peer_new & (&buffer_busy);
  end

  logic peer_discard;
  logic peer_direct;

  assign peer_discard = enable & peer_valid & peer_open & peer_bad;
  assign peer_direct = peer_go & ~(|buffer_open) & ~peer_next & peer_in_turn & ~drain_valid;
  assign stage_allocate = peer_new & ~(&buffer_busy);
  assign stage_write = peer_joins | stage_allocate;
  assign stage_buffer = peer_joins ? buffer_open[1] : buffer_busy[0];
  assign peer_pop = peer_discard | stage_write | (lane_take & ~drain_valid);

  // peer lane op
  logic lane_last;
  logic lane_first;

  assign lane_last = |(lane_slot_hot & cur_last_q);
  assign lane_first = |(lane_slot_hot & first_step_q);
  assign lane_valid = drain_valid | peer_direct;
  assign lane_op = {lane_last, ~(lane_last ^ lane_first)};

  // drain permission
  // a staged last step feeds the release port alone, so it is held back
  // while the release path is full to keep the slice queues moving
  logic [1:0][15:0] buffer_hot;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buffer_hot[b] = decode(buffer_slot[b]);
      drain_allow[b] = (|(buffer_hot[b] & slot_accepts_q))
                     & (pick_nibble(buffer_hot[b], cur_src_q) == buffer_src[b])
                     & (~(|(buffer_hot[b] & cur_last_q)) | release_room);
    end
  end

  // slot events
  logic [15:0] beat_hit;
  logic [15:0] step_end;
  logic [15:0] advance;
  logic [15:0] finish;
  logic [15:0] restart;

  always_comb begin
    beat_hit = ({16{wb_take}} & wb_slot_hot) | ({16{lane_take}} & lane_slot_hot);
    restart = tile_done ? decode(tile_done_slot) : 16'd0;
    step_end = beat_hit & count_full_q;
    advance = step_end & ~cur_last_q;
    finish = step_end & cur_last_q;
  end

  always_ff @(posedge clk) begin
    advanced_q <= advance;
    restarted_q <= restart;
  end

  // table arbitration
  logic        fetch_any;
  logic [15:0] fetch_hot;
  logic [3:0]  fetch_slot;
  logic [3:0]  fetch_step;
  logic [15:0] load_candidates;
  logic        load_any;
  logic [15:0] load_hot;
  logic [3:0]  load_slot;
  logic        use_loader;
  logic        use_fetch;
  logic        use_window;
  logic        use_start;
  logic [1:0]  loader_word;
  logic        loader_write;

  always_comb begin
    fetch_slot = '0;
    load_slot = '0;
    for (int s = 0; s < 16; s++) begin
      if (fetch_hot[s]) begin
        fetch_slot = fetch_slot | 4'(s);
      end
      if (load_hot[s]) begin
        load_slot = load_slot | 4'(s);
      end
    end
  end

  assign fetch_any = |fetch_request_q;
  assign fetch_hot = first_one(fetch_request_q);
  assign fetch_step = pick_nibble(fetch_hot, step_q) + 4'd1;
  assign load_candidates = pending_q & ~busy_q & ~drain_slots;
  assign load_hot = first_one(load_candidates);
  assign load_any = |load_candidates;
  assign use_loader = loader_active_q;
  assign use_fetch = ~loader_active_q & fetch_any;
  // A register access waits until no copy is waiting, so that a slot whose
  // copy queues behind other slots' copies still takes its next schedule
  // as it stood when the slot became free.
  assign use_window = ~loader_active_q & ~fetch_any & ~load_any & window_request & ~window_busy_q;
  assign use_start = ~loader_active_q & ~fetch_any & load_any;

  // loader order R0 R1 W0 W1 R2 R3 W2 W3: each copy write comes two cycles
  // after its read, which is when that read's word is on the macro output
  assign loader_word = {loader_phase_q[2], loader_phase_q[0]};
  assign loader_write = loader_phase_q[1];

  // schedule scan of the word being copied
  logic [15:0] scan_mask;
  logic        scan_ended;
  logic [31:0] copy_word;

  always_comb begin
    scan_mask = loader_mask_q;
    scan_ended = loader_ended_q;
    for (int j = 0; j < 4; j++) begin
      if (!scan_ended) begin
        scan_mask[table_rdata[8*j +: 4]] = 1'b1;
      end
      scan_ended = scan_ended | table_rdata[8*j + 4] | ((loader_word == 2'd3) & (j == 3));
    end
    copy_word = table_rdata;
    if (loader_word == 2'd3) begin
      copy_word[28] = 1'b1;
    end
  end

  logic        load_done;
  logic [15:0] load_done_hit;

  assign load_done = loader_active_q & (loader_phase_q == 3'd7);

  assign load_done_hit = {16{load_done}} & loading_q;

  // table port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_enable_q <= 1'b0;
      table_write_q <= 1'b0;
    end else begin
      table_enable_q <= use_loader | use_fetch | use_window | use_start;
      table_write_q <= (use_loader & loader_write) | (use_window & window_write);
    end
  end

  always_ff @(posedge clk) begin
    if (use_loader) begin
      table_address_q <= {1'b0, loader_write, loader_slot_q, loader_word};
      table_wdata_q <= copy_word;
    end else if (use_fetch) begin
      table_address_q <= {2'b01, fetch_slot, fetch_step[3:2]};
    end else if (use_window) begin
      table_address_q <= {2'b00, window_address};
      table_wdata_q <= window_wdata;
    end else if (use_start) begin
      table_address_q <= {2'b00, load_slot, 2'b00};
    end
  end

  // loader sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loader_active_q <= 1'b0;
      loader_phase_q <= '0;
    end else if (use_start) begin
      loader_active_q <= 1'b1;
      loader_phase_q <= 3'd1;
    end else if (use_loader) begin
      loader_active_q <= ~load_done;
      loader_phase_q <= loader_phase_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (use_start) begin
      loader_slot_q <= load_slot;
      loader_mask_q <= '0;
      loader_ended_q <= 1'b0;
    end else if (use_loader & loader_write) begin
      loader_mask_q <= scan_mask;
      loader_ended_q <= scan_ended;
    end
    if (use_loader & (loader_phase_q == 3'd2)) begin
      loader_first_q <= table_rdata[4:0];
      loader_second_q <= table_rdata[12:8];
    end
  end

  // read returns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_issued_q <= 1'b0;
      fetch_return_q <= 1'b0;
      window_busy_q <= 1'b0;
      window_issued_q <= 1'b0;
      window_return_q <= 1'b0;
      window_done_q <= 1'b0;
    end else begin
      fetch_issued_q <= use_fetch;
      fetch_return_q <= fetch_issued_q;
      window_busy_q <= (window_busy_q | use_window) & window_request;
      window_issued_q <= use_window;
      window_return_q <= window_issued_q;
      window_done_q <= window_return_q;
    end
  end

  always_ff @(posedge clk) begin
    fetch_issued_slot_q <= fetch_slot;
    fetch_issued_byte_q <= fetch_step[1:0];
    fetch_return_slot_q <= fetch_issued_slot_q;
    fetch_return_byte_q <= fetch_issued_byte_q;
    if (window_return_q) begin
      window_rdata_q <= table_rdata;
    end
  end

  assign window_done = window_done_q;
  assign window_rdata = window_rdata_q;

  logic [4:0]  fetch_byte;
  logic [15:0] fetch_return_hot;

  assign fetch_byte = table_rdata[8*fetch_return_byte_q +: 5];
  assign fetch_return_hot = fetch_return_q ? decode(fetch_return_slot_q) : 16'd0;

  // slot control
  logic [15:0]      scheduled_d;
  logic [15:0]      busy_d;
  logic [15:0]      releasing_d;
  logic [15:0]      pending_d;
  logic [15:0]      fetch_request_d;
  logic [15:0]      loading_d;
  logic [15:0]      slot_open_d;
  logic [15:0][5:0] count_d;
  logic [15:0]      count_full_d;

  always_comb begin
    scheduled_d = scheduled_q | load_done_hit;
    busy_d = (busy_q & ~restart) | beat_hit;
    releasing_d = (releasing_q & ~restart) | finish;
    pending_d = (pending_q & ~({16{use_start}} & load_hot)) | ({16{commit_valid}} & commit_slots);
    loading_d = use_start ? load_hot : (loading_q & ~load_done_hit);
    slot_open_d = scheduled_d & ~(pending_d & ~busy_d) & ~loading_d & ~loading_q;
    for (int s = 0; s < 16; s++) begin
      fetch_request_d[s] = fetch_request_q[s] & ~(use_fetch & fetch_hot[s]) & ~load_done_hit[s];
      if (restart[s]) begin
        fetch_request_d[s] = ~first_last[s];
      end
      if (advance[s]) begin
        fetch_request_d[s] = ~next_last_q[s];
      end
      count_d[s] = beat_hit[s] ? count_q[s] + 6'd1 : count_q[s];
      count_full_d[s] = beat_hit[s] ? (count_q[s] == 6'd62) : count_full_q[s];
      if (load_done_hit[s]) begin
        count_d[s] = '0;
        count_full_d[s] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scheduled_q <= '0;
      busy_q <= '0;
      releasing_q <= '0;
      pending_q <= '0;
      fetch_request_q <= '0;
      loading_q <= '0;
      slot_open_q <= '0;
      slot_accepts_q <= '0;
      count_full_q <= '0;
      for (int s = 0; s < 16; s++) begin
        count_q[s] <= '0;
      end
    end else begin
      scheduled_q <= scheduled_d;
      busy_q <= busy_d;
      releasing_q <= releasing_d;
      pending_q <= pending_d;
      fetch_request_q <= fetch_request_d;
      loading_q <= loading_d;
      slot_open_q <= slot_open_d;
      slot_accepts_q <= slot_open_d & ~releasing_d;
      count_full_q <= count_full_d;
      for (int s = 0; s < 16; s++) begin
        count_q[s] <= count_d[s];
      end
    end
  end

  // schedule taken at load, gated per slot
  for (genvar s = 0; s < 16; s++) begin : g_schedule
    logic        schedule_clk;
    logic [15:0] member_q;
    logic [3:0]  first_src_q;
    logic        first_last_q;

    rsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_done_hit[s]),
      .test_enable (scan_en),
      .gated_clk   (schedule_clk)
    );

    always_ff @(posedge schedule_clk) begin
      member_q <= scan_mask;
      first_src_q <= loader_first_q[3:0];
      first_last_q <= loader_first_q[4];
    end

    assign member[s] = member_q;
    assign first_src[s] = first_src_q;
    assign first_last[s] = first_last_q;
  end

  // slot schedule position
  logic [15:0][3:0] step_d;
  logic [15:0][3:0] cur_src_d;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      step_d[s] = step_q[s];
      cur_src_d[s] = cur_src_q[s];
      if (load_done_hit[s]) begin
        step_d[s] = '0;
        cur_src_d[s] = loader_first_q[3:0];
      end
      if (restart[s]) begin
        step_d[s] = '0;
        cur_src_d[s] = first_src[s];
      end
      if (advance[s]) begin
        step_d[s] = step_q[s] + 4'd1;
        cur_src_d[s] = next_src_q[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 16; s++) begin
      step_q[s] <= step_d[s];
      cur_src_q[s] <= cur_src_d[s];
      if (advance[s]) begin
        first_step_q[s] <= 1'b0;
        cur_local_q[s] <= (next_src_q[s] == 4'd0);
      end else if (restart[s]) begin
        first_step_q[s] <= 1'b1;
        cur_local_q[s] <= (first_src[s] == 4'd0);
      end else if (load_done_hit[s]) begin
        first_step_q[s] <= 1'b1;
        cur_local_q[s] <= (loader_first_q[3:0] == 4'd0);
      end
      if (load_done_hit[s]) begin
        cur_last_q[s] <= loader_first_q[4];
        next_src_q[s] <= loader_second_q[3:0];
        next_last_q[s] <= loader_second_q[4];
      end
      if (restart[s]) begin
        cur_last_q[s] <= first_last[s];
      end
      if (advance[s]) begin
        cur_last_q[s] <= next_last_q[s];
      end
      if (fetch_return_hot[s]) begin
        next_src_q[s] <= fetch_byte[3:0];
        next_last_q[s] <= fetch_byte[4];
      end
    end
  end

  // stall watch and status events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_count_q <= '0;
      peer_stall_event_q <= 1'b0;
      bad_source_event_q <= 1'b0;
    end else begin
      if (peer_stall) begin
        stall_count_q <= stall_count_q + {15'd0, ~(&stall_count_q)};
      end else begin
        stall_count_q <= '0;
      end
      peer_stall_event_q <= peer_stall & (stall_count_q >= stall_limit);
      bad_source_event_q <= peer_discard;
    end
  end

  assign peer_stall_event = peer_stall_event_q;
  assign bad_source_event = bad_source_event_q;
  assign slot_busy = busy_q;
  assign slot_scheduled = scheduled_q;
  assign slot_pending = pending_q;

endmodule
