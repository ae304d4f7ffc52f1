module rsu_peer_stage (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // staging writes from the peer ingress head
  input  logic         write_ready,
  input  logic         write_valid,
  input  logic         write_buffer,
  input  logic         write_allocate,
  input  logic [3:0]   write_src,
  input  logic [3:0]   write_slot,
  input  logic [5:0]   write_row,
  input  logic [255:0] write_data,

  // buffer tags
  output logic [1:0]      buffer_busy,
  output logic [1:0][3:0] buffer_src,
  output logic [1:0][3:0] buffer_slot,
  output logic [1:0]      buffer_complete,

  // drain
  input  logic [1:0]   drain_allow,
  output logic         drain_valid,
  output logic [255:0] drain_data,
  output logic [3:0]   drain_slot,
  output logic [15:0]  drain_slot_hot,
  output logic [5:0]   drain_row,
  output logic [15:0]  drain_slots,
  input  logic         lane_take
);

  logic [1:0][63:0] arrived_q;
  logic [1:0][3:0]  src_q;
  logic [1:0][3:0]  slot_q;
  logic [1:0]       younger_q;
  logic [1:0]       busy_q;
  logic [1:0][6:0]  waiting_q;
  logic [1:0][6:0]  written_q;

  logic         write_enable_q;
  logic [6:0]   write_address_q;
  logic [255:0] write_data_q;

  logic       read_valid_q;
  logic       read_buffer_q;
  logic [5:0] read_row_q;
  logic [3:0] read_slot_q;

  logic         out_valid_q;
  logic [5:0]   out_row_q;
  logic [3:0]   out_slot_q;
  logic [15:0]  out_slot_hot_q;
  logic [255:0] out_data;

  logic         skid_valid_q;
  logic [5:0]   skid_row_q;
  logic [3:0]   skid_slot_q;
  logic [15:0]  skid_slot_hot_q;
  logic [255:0] skid_data_q;

  logic read_issue;
  logic drain_take;

  rsu_stage_ram u_stage_ram (
    .clk           (clk),
    .read_enable   (read_issue),
    .read_address  ({read_buffer_q, read_row_q}),
    .read_data     (out_data),
    .write_enable  (write_enable_q),
    .write_address (write_address_q),
    .write_data    (write_data_q)
  );

  // buffer tags
  assign buffer_busy = busy_q;
  assign buffer_src = src_q;
  assign buffer_slot = slot_q;
  assign buffer_complete = {written_q[1][6], written_q[0][6]};

  // a buffer counts the beats written since its allocation, to tell when
  // its contribution is complete
  always_ff @(posedge clk) begin
    if (write_valid & write_allocate) begin
      src_q[write_buffer] <= write_src;
      slot_q[write_buffer] <= write_slot;
      written_q[write_buffer] <= 7'd1;
    end else if (write_valid) begin
      written_q[write_buffer] <= written_q[write_buffer] + 7'd1;
    end
  end

  // age of two buffers of one source and slot
  // the younger one holds that source's next contribution, so it may drain
  // only after the older one has gone and the drain pipeline is empty, by
  // which time the older contribution has ended its step
  logic       pipe_empty;
  logic [1:0] older_same;

  assign pipe_empty = ~read_valid_q & ~out_valid_q & ~skid_valid_q;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      older_same[b] = buffer_busy[1 - b]
                    & ~younger_q[1 - b]
                    & (src_q[1 - b] == src_q[b])
                    & (slot_q[1 - b] == slot_q[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      younger_q <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (write_valid & write_allocate & (write_buffer == 1'(b))) begin
          younger_q[b] <= buffer_busy[1 - b] & (src_q[1 - b] == write_src) & (slot_q[1 - b] == write_slot);
        end else if (~older_same[b] & pipe_empty) begin
          younger_q[b] <= 1'b0;
        end
      end
    end
  end

  // write register
  logic write_clk;

  rsu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_ready),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data_q <= write_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable_q <= 1'b0;
    end else begin
      write_enable_q <= write_valid;
    end
    write_address_q <= {write_buffer, write_row};
  end

  // drain selection
  // each buffer offers one row, found a cycle ahead from registers, and the
  // drain permission is registered, so the choice of a read is shallow; a
  // row that arrives meanwhile is offered later, since the order of the
  // beats of one step is free
  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    lowest_of_eight = '0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_of_eight = 3'(i);
      end
    end
  endfunction

  logic [1:0]      allow_q;
  logic [1:0][5:0] offer_row_q;
  logic [1:0]      offer_valid_q;
  logic [1:0]      candidate;
  logic            pick;
  logic            prefer_q;
  logic            select;
  logic [1:0]      selected;
  logic [1:0][5:0] other_row;
  logic [1:0]      other_valid;

  assign candidate = allow_q & offer_valid_q & ~younger_q;
  assign pick = candidate[prefer_q] ? prefer_q : candidate[1];
  assign read_issue = read_valid_q & ~skid_valid_q;
  assign select = (|candidate) & (~read_valid_q | read_issue);
  assign selected = {select & pick, select & ~pick};

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic [63:0]     rest;
      logic [7:0]      group_any;
      logic [7:0][2:0] group_row;
      logic [2:0]      first_group;
      rest = arrived_q[b] & ~({63'd0, offer_valid_q[b]} << offer_row_q[b]);
      for (int g = 0; g < 8; g++) begin
        group_any[g] = |rest[8*g +: 8];
        group_row[g] = lowest_of_eight(rest[8*g +: 8]);
      end
      first_group = lowest_of_eight(group_any);
      other_row[b] = {first_group, group_row[first_group]};
      other_valid[b] = |group_any;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allow_q <= '0;
      offer_valid_q <= '0;
    end else begin
      allow_q <= drain_allow;
      for (int b = 0; b < 2; b++) begin
        if (~offer_valid_q[b] | selected[b]) begin
          offer_valid_q[b] <= other_valid[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (~offer_valid_q[b] | selected[b]) begin
        offer_row_q[b] <= other_row[b];
      end
    end
  end

  // busy flags
  // the beats waiting in each buffer are counted, so that busy comes from a
  // flop and not from an OR of the 64 arrival bits; a buffer also stays
  // busy while its last read waits to issue, so that a new contribution
  // can't overwrite that row first
  logic [1:0]      written;
  logic [1:0]      read_held;
  logic [1:0][6:0] waiting_next;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      written[b] = write_valid & (write_buffer == 1'(b));
      read_held[b] = selected[b] | (read_valid_q & ~read_issue & (read_buffer_q == 1'(b)));
      waiting_next[b] = waiting_q[b] + 7'(written[b]) - 7'(selected[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_q <= '0;
      busy_q <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        waiting_q[b] <= waiting_next[b];
        busy_q[b] <= (waiting_next[b] != 7'd0) | read_held[b];
      end
    end
  end

  // arrival bits
  logic [1:0][63:0] arrived_next;

  for (genvar b = 0; b < 2; b++) begin : g_arrival
    assign arrived_next[b] = (arrived_q[b] & ~({64{selected[b]}} & (64'd1 << offer_row_q[b])))
                           | ({64{written[b]}} & (64'd1 << write_row));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived_q <= '0;
      prefer_q <= 1'b0;
    end else begin
      arrived_q <= arrived_next;
      if (select) begin
        prefer_q <= pick;
      end
    end
  end

  // read request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else if (~read_valid_q | read_issue) begin
      read_valid_q <= select;
    end
  end

  always_ff @(posedge clk) begin
    if (select) begin
      read_buffer_q <= pick;
      read_row_q <= offer_row_q[pick];
      read_slot_q <= slot_q[pick];
    end
  end

  // macro output and skid
  // the macro output holds while no read issues, so it serves as the first
  // entry and the skid register as the second
  logic skid_clk;

  rsu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (read_issue & out_valid_q),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data_q <= out_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (skid_valid_q) begin
      skid_valid_q <= ~drain_take;
    end else if (read_issue) begin
      out_valid_q <= 1'b1;
      skid_valid_q <= out_valid_q & ~drain_take;
    end else begin
      out_valid_q <= out_valid_q & ~drain_take;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      out_row_q <= read_row_q;
      out_slot_q <= read_slot_q;
      out_slot_hot_q <= 16'd1 << read_slot_q;
    end
    if (read_issue & out_valid_q) begin
      skid_row_q <= out_row_q;
      skid_slot_q <= out_slot_q;
      skid_slot_hot_q <= out_slot_hot_q;
    end
  end

  assign drain_valid = skid_valid_q | out_valid_q;
  assign drain_take = lane_take & drain_valid;
  assign drain_slots = ({16{read_valid_q}} & (16'd1 << read_slot_q))
                     | ({16{out_valid_q}} & out_slot_hot_q)
                     | ({16{skid_valid_q}} & skid_slot_hot_q);
  assign drain_data = skid_valid_q ? skid_data_q : out_data;
  assign drain_slot = skid_valid_q ? skid_slot_q : out_slot_q;
  assign drain_slot_hot = skid_valid_q ? skid_slot_hot_q : out_slot_hot_q;
  assign drain_row = skid_valid_q ? skid_row_q : out_row_q;

endmodule
