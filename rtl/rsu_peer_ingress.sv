module rsu_peer_ingress (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // peer port
  input  logic         peer_valid,
  input  logic [255:0] peer_data,
  input  logic [3:0]   peer_slot,
  input  logic [5:0]   peer_row,
  input  logic [3:0]   peer_src,
  output logic         peer_credit,

  // fifo head
  output logic         head_valid,
  output logic [255:0] head_data,
  output logic [3:0]   head_slot,
  output logic [15:0]  head_slot_hot,
  output logic [5:0]   head_row,
  output logic [3:0]   head_src,
  output logic [15:0]  head_src_hot,
  input  logic         head_pop,

  // next head candidates, for the decisions made a cycle ahead
  output logic        next_from_second,
  output logic        next_from_port,
  output logic [3:0]  second_head_slot,
  output logic [15:0] second_head_slot_hot,
  output logic [3:0]  second_head_src,
  output logic [15:0] second_head_src_hot,

  // staging drain
  input  logic        drain_valid,
  input  logic [3:0]  drain_slot,
  input  logic [15:0] drain_slot_hot,
  input  logic [5:0]  drain_row,

  // peer lane tags
  output logic [3:0]  lane_slot,
  output logic [15:0] lane_slot_hot,
  output logic [5:0]  lane_row
);

  localparam int PeerCredits = 8;

  // the reset synchroniser and the registered reset copy take three cycles,
  // so counting to 13 sends the first initial credit on cycle 17 after
  // rst_core_n deasserts, within the window of cycles 16 to 18
  localparam logic [4:0] CreditDelay = 5'd13;

  logic [PeerCredits-1:0][255:0] entry_data;
  logic [PeerCredits-1:0][3:0]   entry_slot;
  logic [PeerCredits-1:0][5:0]   entry_row;
  logic [PeerCredits-1:0][3:0]   entry_src;
  logic [PeerCredits-1:0]        write_select_q;
  logic [PeerCredits-1:0]        read_select_q;
  logic [3:0]                    fill_q;
  logic                          full_q;
  logic                          accept;
  logic [3:0]                    fill_next;

  // A beat sent without a credit while every entry is held is dropped, and
  // moves neither the pointer nor the count.
  assign accept = peer_valid & ~full_q;
  assign fill_next = fill_q + 4'(accept) - 4'(head_pop);

  // entries
  // The free entry at the write pointer is clocked every cycle, so
  // peer_valid moves only the pointer and the count and never a clock gate
  // enable.
  for (genvar i = 0; i < PeerCredits; i++) begin : g_entry
    logic         entry_clk;
    logic [255:0] data_q;
    logic [3:0]   slot_q;
    logic [5:0]   row_q;
    logic [3:0]   src_q;

    rsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_select_q[i] & ~full_q),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= peer_data;
      slot_q <= peer_slot;
      row_q <= peer_row;
      src_q <= peer_src;
    end

    assign entry_data[i] = data_q;
    assign entry_slot[i] = slot_q;
    assign entry_row[i] = row_q;
    assign entry_src[i] = src_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select_q <= PeerCredits'(1);
      read_select_q <= PeerCredits'(1);
      fill_q <= '0;
      full_q <= 1'b0;
    end else begin
      if (accept) begin
        write_select_q <= {write_select_q[PeerCredits-2:0], write_select_q[PeerCredits-1]};
      end
      if (head_pop) begin
        read_select_q <= {read_select_q[PeerCredits-2:0], read_select_q[PeerCredits-1]};
      end
      fill_q <= fill_next;
      full_q <= (fill_next == 4'(PeerCredits));
    end
  end

  // head data
  always_comb begin
    head_data = '0;
    for (int i = 0; i < PeerCredits; i++) begin
      head_data = head_data | ({256{read_select_q[i]}} & entry_data[i]);
    end
  end

  // head tags
  // the tags of the next head are chosen a cycle ahead and held in flops,
  // decoded, so the turn decision starts from registers; the last step of
  // that choice is the pop itself
  logic [PeerCredits-1:0] second_select;
  logic [3:0]             second_slot;
  logic [5:0]             second_row;
  logic [3:0]             second_src;
  logic [3:0]             head_slot_q;
  logic [15:0]            head_slot_hot_q;
  logic [5:0]             head_row_q;
  logic [3:0]             head_src_q;
  logic [15:0]            head_src_hot_q;
  logic                   head_valid_q;
  logic                   take_second;
  logic                   take_incoming;

  assign second_select = {read_select_q[PeerCredits-2:0], read_select_q[PeerCredits-1]};

  always_comb begin
    second_slot = '0;
    second_row = '0;
    second_src = '0;
    for (int i = 0; i < PeerCredits; i++) begin
      second_slot = second_slot | ({4{second_select[i]}} & entry_slot[i]);
      second_row = second_row | ({6{second_select[i]}} & entry_row[i]);
      second_src = second_src | ({4{second_select[i]}} & entry_src[i]);
    end
  end

  assign take_second = head_pop & (fill_q[3:1] != 3'd0);
  assign take_incoming = head_pop ? (fill_q == 4'd1) : (fill_q == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else begin
      head_valid_q <= (fill_next != 4'd0);
    end
    if (take_second) begin
      head_slot_q <= second_slot;
      head_slot_hot_q <= second_head_slot_hot;
      head_row_q <= second_row;
      head_src_q <= second_src;
      head_src_hot_q <= second_head_src_hot;
    end else if (take_incoming) begin
      head_slot_q <= peer_slot;
      head_slot_hot_q <= 16'd1 << peer_slot;
      head_row_q <= peer_row;
      head_src_q <= peer_src;
      head_src_hot_q <= 16'd1 << peer_src;
    end
  end

  assign next_from_second = take_second;
  assign next_from_port = take_incoming;
  assign second_head_slot = second_slot;
  assign second_head_slot_hot = 16'd1 << second_slot;
  assign second_head_src = second_src;
  assign second_head_src_hot = 16'd1 << second_src;

  assign head_valid = head_valid_q;
  assign head_slot = head_slot_q;
  assign head_slot_hot = head_slot_hot_q;
  assign head_row = head_row_q;
  assign head_src = head_src_q;
  assign head_src_hot = head_src_hot_q;

  // credit return
  logic [4:0] credit_wait_q;
  logic [3:0] credit_owed_q;
  logic       credit_q;
  logic [4:0] credit_total;
  logic       credit_send;

  assign credit_total = {1'b0, credit_owed_q}
                      + ((credit_wait_q == CreditDelay) ? 5'(PeerCredits) : 5'd0)
                      + 5'(head_pop);
  assign credit_send = (credit_total != 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_wait_q <= '0;
      credit_owed_q <= '0;
      credit_q <= 1'b0;
    end else begin
      if (credit_wait_q <= CreditDelay) begin
        credit_wait_q <= credit_wait_q + 5'd1;
      end
      credit_owed_q <= 4'(credit_total - 5'(credit_send));
      credit_q <= credit_send;
    end
  end

  assign peer_credit = credit_q;

  // lane tags
  assign lane_slot = drain_valid ? drain_slot : head_slot_q;
  assign lane_slot_hot = drain_valid ? drain_slot_hot : head_slot_hot_q;
  assign lane_row = drain_valid ? drain_row : head_row_q;

endmodule
