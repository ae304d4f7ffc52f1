module rsu_wb_ingress (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // writeback port
  input  logic         mwb_valid,
  output logic         mwb_ready,
  input  logic [511:0] mwb_data,
  input  logic [3:0]   mwb_slot,
  input  logic [5:0]   mwb_row,

  // head
  output logic         head_valid,
  output logic [511:0] head_data,
  output logic [3:0]   head_slot,
  output logic [15:0]  head_slot_hot,
  output logic [5:0]   head_row,
  input  logic         head_pop
);

  logic [1:0][511:0] entry_data;
  logic [1:0][3:0]   entry_slot;
  logic [1:0][15:0]  entry_slot_hot;
  logic [1:0][5:0]   entry_row;
  logic              write_pointer_q;
  logic [1:0]        read_select_q;
  logic [1:0]        tag_select_q;
  logic [1:0]        fill_q;
  logic              ready_q;
  logic              push;
  logic [1:0]        fill_next;

  assign push = mwb_valid & ready_q;
  assign fill_next = fill_q + 2'(push) - 2'(head_pop);

  // entries
  // The free entry at the write pointer is clocked whenever the queue is
  // ready, so mwb_valid moves only the pointer and the count and never a
  // clock gate enable.
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic         entry_clk;
    logic [511:0] data_q;
    logic [3:0]   slot_q;
    logic [15:0]  slot_hot_q;
    logic [5:0]   row_q;

    rsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (ready_q & (write_pointer_q == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= mwb_data;
      slot_q <= mwb_slot;
      slot_hot_q <= 16'd1 << mwb_slot;
      row_q <= mwb_row;
    end

    assign entry_data[i] = data_q;
    assign entry_slot[i] = slot_q;
    assign entry_slot_hot[i] = slot_hot_q;
    assign entry_row[i] = row_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= 1'b0;
      read_select_q <= 2'b01;
      tag_select_q <= 2'b01;
      fill_q <= '0;
      ready_q <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_q ^ push;
      if (head_pop) begin
        read_select_q <= {read_select_q[0], read_select_q[1]};
        tag_select_q <= {tag_select_q[0], tag_select_q[1]};
      end
      fill_q <= fill_next;
      ready_q <= (fill_next != 2'd2);
    end
  end

  assign mwb_ready = ready_q;
  assign head_valid = (fill_q != 2'd0);
  assign head_data = ({512{read_select_q[0]}} & entry_data[0]) | ({512{read_select_q[1]}} & entry_data[1]);
  assign head_slot = ({4{read_select_q[0]}} & entry_slot[0]) | ({4{read_select_q[1]}} & entry_slot[1]);
  // the turn decision reads the slot through its own copy of the select,
  // away from the fanout of the 512-bit data select
  assign head_slot_hot = ({16{tag_select_q[0]}} & entry_slot_hot[0]) | ({16{tag_select_q[1]}} & entry_slot_hot[1]);
  assign head_row = ({6{read_select_q[0]}} & entry_row[0]) | ({6{read_select_q[1]}} & entry_row[1]);

endmodule
