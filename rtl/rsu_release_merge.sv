module rsu_release_merge (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // rounded groups from the slices
  input  logic [3:0]        sum_valid,
  input  logic [3:0][127:0] sum_data,
  input  logic [1:0][3:0]   pair_slot,
  input  logic [1:0][4:0]   pair_row,
  output logic [3:0]        sum_credit,

  // release-bound beats entering the slices, one flag per half
  input  logic [1:0] release_entering,
  output logic       release_room,

  // release port
  output logic         rel_valid,
  input  logic         rel_ready,
  output logic [255:0] rel_data,
  output logic [3:0]   rel_slot,
  output logic [5:0]   rel_row,
  output logic         rel_last,

  // slot completion
  output logic       tile_done,
  output logic [3:0] tile_done_slot
);

  localparam int MergeDepth = 4;

  // beats of one half between the crossbar and the release register at
  // which staged last steps stop draining; the path holds about 12 over
  // both halves when it flows freely
  localparam logic [6:0] ReleaseWindow = 7'd8;

  logic [3:0][MergeDepth-1:0][127:0] entry_data;
  logic [1:0][MergeDepth-1:0][3:0]   entry_slot;
  logic [1:0][MergeDepth-1:0][4:0]   entry_row;
  logic [3:0][1:0]                   write_pointer_q;
  logic [3:0][3:0]                   read_select_q;
  logic [3:0][2:0]                   fill_q;
  logic [3:0]                        filled_q;
  logic [3:0]                        pop;

  // per-slice fifos
  // the two slices of a pair send the same slot and row in the same cycle,
  // so only the even slice's fifo keeps them
  for (genvar s = 0; s < 4; s++) begin : g_slice
    for (genvar i = 0; i < MergeDepth; i++) begin : g_entry
      logic         entry_clk;
      logic [127:0] data_q;

      rsu_clock_gate u_gate (
        .clk         (clk),
        .enable      (sum_valid[s] & (write_pointer_q[s] == 2'(i))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data_q <= sum_data[s];
      end

      assign entry_data[s][i] = data_q;

      if (s % 2 == 0) begin : g_tags
        logic [3:0] slot_q;
        logic [4:0] row_q;

        always_ff @(posedge entry_clk) begin
          slot_q <= pair_slot[s / 2];
          row_q <= pair_row[s / 2];
        end

        assign entry_slot[s / 2][i] = slot_q;
        assign entry_row[s / 2][i] = row_q;
      end
    end

    logic [2:0] fill_kept;
    logic [2:0] fill_popped;

    assign fill_kept = fill_q[s] + 3'(sum_valid[s]);
    assign fill_popped = fill_kept - 3'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer_q[s] <= '0;
        read_select_q[s] <= 4'b0001;
        fill_q[s] <= '0;
        filled_q[s] <= 1'b0;
        sum_credit[s] <= 1'b0;
      end else begin
        write_pointer_q[s] <= write_pointer_q[s] + 2'(sum_valid[s]);
        if (pop[s]) begin
          read_select_q[s] <= {read_select_q[s][2:0], read_select_q[s][3]};
        end
        fill_q[s] <= pop[s] ? fill_popped : fill_kept;
        filled_q[s] <= pop[s] ? (fill_popped != 3'd0) : (fill_kept != 3'd0);
        sum_credit[s] <= pop[s];
      end
    end
  end

  // pair head tags
  logic [1:0][3:0] head_slot;
  logic [1:0][4:0] head_row;

  for (genvar h = 0; h < 2; h++) begin : g_pair
    logic [3:0] slot;
    logic [4:0] row;

    always_comb begin
      slot = '0;
      row = '0;
      for (int i = 0; i < MergeDepth; i++) begin
        slot = slot | ({4{read_select_q[2*h][i]}} & entry_slot[h][i]);
        row = row | ({5{read_select_q[2*h][i]}} & entry_row[h][i]);
      end
    end

    assign head_slot[h] = slot;
    assign head_row[h] = row;
  end

  // round robin between the halves
  logic [1:0] pair_ready;
  logic       pair_any;
  logic       pick;
  logic       load;
  logic       prefer_q;
  logic       out_room_q;

  assign pair_ready[0] = filled_q[0] & filled_q[1];
  assign pair_ready[1] = filled_q[2] & filled_q[3];
  assign pair_any = |pair_ready;
  assign pick = pair_ready[1] & (prefer_q | ~pair_ready[0]);
  assign load = pair_any & out_room_q;
  assign pop[0] = load & ~pick;
  assign pop[1] = load & ~pick;
  assign pop[2] = load & pick;
  assign pop[3] = load & pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_q <= 1'b0;
    end else if (load) begin
      prefer_q <= ~pick;
    end
  end

  // pair head data, selected for the chosen pair
  logic [3:0][127:0] head_data;
  logic [127:0]      low_data;
  logic [127:0]      high_data;

  for (genvar s = 0; s < 4; s++) begin : g_head
    logic [127:0] data;

    always_comb begin
      data = '0;
      for (int i = 0; i < MergeDepth; i++) begin
        data = data | ({128{(pick == 1'(s / 2)) & read_select_q[s][i]}} & entry_data[s][i]);
      end
    end

    assign head_data[s] = data;
  end

  assign low_data = head_data[0] | head_data[2];
  assign high_data = head_data[1] | head_data[3];

  // released beats per slot
  // both pair heads look up their slot's count in parallel, and the pair
  // choice comes last
  logic [15:0][5:0] released_q;
  logic [1:0][15:0] head_slot_hot;
  logic [1:0][5:0]  head_released;
  logic [1:0]       head_last;
  logic [3:0]       pick_slot;
  logic [15:0]      pick_slot_hot;
  logic [5:0]       pick_released;
  logic             pick_last;

  for (genvar h = 0; h < 2; h++) begin : g_count
    logic [5:0] count;

    assign head_slot_hot[h] = 16'd1 << head_slot[h];

    always_comb begin
      count = '0;
      for (int t = 0; t < 16; t++) begin
        count = count | ({6{head_slot_hot[h][t]}} & released_q[t]);
      end
    end

    assign head_released[h] = count + 6'd1;
    assign head_last[h] = (count == 6'd63);
  end

  assign pick_slot = pick ? head_slot[1] : head_slot[0];
  assign pick_slot_hot = pick ? head_slot_hot[1] : head_slot_hot[0];
  assign pick_released = pick ? head_released[1] : head_released[0];
  assign pick_last = pick ? head_last[1] : head_last[0];

  always_ff @(posedge clk) begin
    for (int t = 0; t < 16; t++) begin
      if (!rst_n) begin
        released_q[t] <= '0;
      end else if (load & pick_slot_hot[t]) begin
        released_q[t] <= pick_released;
      end
    end
  end

  // release queue
  // Two entries, of which the free one at the write pointer is clocked every
  // cycle that the queue has room. rel_ready moves only the read pointer, the
  // count and the flags, and never a clock gate enable or a wide enable, so
  // the outputs are selected from the entries by the registered read pointer.
  logic [1:0][255:0] out_data;
  logic [1:0][3:0]   out_slot;
  logic [1:0][5:0]   out_row;
  logic [1:0]        out_last;
  logic              out_write_q;
  logic [7:0]        out_read_q;
  logic [1:0]        out_fill_q;
  logic              out_valid_q;
  logic              out_pop;
  logic [1:0]        out_fill_next;

  for (genvar i = 0; i < 2; i++) begin : g_out
    logic         entry_clk;
    logic [255:0] data_q;
    logic [3:0]   slot_q;
    logic [5:0]   row_q;
    logic         last_q;

    rsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (out_room_q & (out_write_q == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= {high_data, low_data};
      slot_q <= pick_slot;
      row_q <= {head_row[pick], pick};
      last_q <= pick_last;
    end

    assign out_data[i] = data_q;
    assign out_slot[i] = slot_q;
    assign out_row[i] = row_q;
    assign out_last[i] = last_q;
  end

  assign out_pop = out_valid_q & rel_ready;
  assign out_fill_next = out_fill_q + 2'(load) - 2'(out_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_write_q <= 1'b0;
      out_read_q <= '0;
      out_fill_q <= '0;
      out_room_q <= 1'b1;
      out_valid_q <= 1'b0;
    end else begin
      out_write_q <= out_write_q ^ load;
      out_read_q <= out_read_q ^ {8{out_pop}};
      out_fill_q <= out_fill_next;
      out_room_q <= (out_fill_next != 2'd2);
      out_valid_q <= (out_fill_next != 2'd0);
    end
  end

  // The read pointer has a copy for each 32 bits of rel_data, so that no
  // select net drives all 267 outputs.
  assign rel_valid = out_valid_q;

  for (genvar k = 0; k < 8; k++) begin : g_select
    assign rel_data[32*k +: 32] = out_read_q[k] ? out_data[1][32*k +: 32] : out_data[0][32*k +: 32];
  end

  assign rel_slot = out_read_q[0] ? out_slot[1] : out_slot[0];
  assign rel_row = out_read_q[0] ? out_row[1] : out_row[0];
  // an idle entry holds whatever it last captured, so rel_last is qualified
  assign rel_last = out_valid_q & (out_read_q[0] ? out_last[1] : out_last[0]);

  // tile completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_done <= 1'b0;
    end else begin
      tile_done <= out_pop & rel_last;
    end
    tile_done_slot <= rel_slot;
  end

  // release path occupancy
  // Each half is counted on its own, because a drain's groups of a full
  // half wait in its slices for release credits and back up into the
  // crossbar however empty the other half is. The counts run from a
  // registered copy of the loads, a cycle high, which only delays a drain.
  logic [1:0][6:0] outstanding_q;
  logic [1:0][6:0] outstanding_next;
  logic [1:0]      unload_q;
  logic            room_q;

  for (genvar h = 0; h < 2; h++) begin : g_outstanding
    assign outstanding_next[h] = outstanding_q[h]
                               + 7'(release_entering[h])
                               - 7'(unload_q[h]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= '0;
      room_q <= 1'b1;
      unload_q <= '0;
    end else begin
      outstanding_q <= outstanding_next;
      room_q <= (outstanding_next[0] < ReleaseWindow) & (outstanding_next[1] < ReleaseWindow);
      unload_q[0] <= load & ~pick;
      unload_q[1] <= load & pick;
    end
  end

  assign release_room = room_q;

endmodule
