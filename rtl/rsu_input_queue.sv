module rsu_input_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         grp_valid,
  input  logic [255:0] grp_data,
  input  logic [3:0]   grp_slot,
  input  logic [4:0]   grp_row,
  input  logic [1:0]   grp_op,
  input  logic         issue,
  output logic         grp_credit,
  output logic         e2_valid,
  output logic [255:0] e2_data,
  output logic [3:0]   e2_slot,
  output logic [4:0]   e2_row,
  output logic [1:0]   e2_op
);

  // three entries behind the E2 register
  logic [255:0] entry_data [3];
  logic [3:0]   entry_slot [3];
  logic [4:0]   entry_row [3];
  logic [1:0]   entry_op [3];
  logic [1:0]   read_pointer;
  logic [1:0]   write_pointer;
  logic [1:0]   count;

  // queue moves
  logic head_free;
  logic head_load;
  logic from_input;
  logic push;
  logic pop;

  assign head_free = ~e2_valid | issue;
  assign from_input = head_free & (count == 2'd0) & grp_valid;
  assign pop = head_free & (count != 2'd0);
  assign head_load = pop | from_input;
  assign push = grp_valid & ~from_input;

  // entry writes
  // an arriving group is always written at the write pointer, and only a
  // push advances it, which keeps the issue decision off the wide enables
  for (genvar i = 0; i < 3; i++) begin : g_entry
    logic entry_clk;

    rsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (grp_valid & (write_pointer == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [255:0] data;
    logic [3:0]   slot;
    logic [4:0]   row;
    logic [1:0]   op;

    always_ff @(posedge entry_clk) begin
      data <= grp_data;
      slot <= grp_slot;
      row <= grp_row;
      op <= grp_op;
    end

    assign entry_data[i] = data;
    assign entry_slot[i] = slot;
    assign entry_row[i] = row;
    assign entry_op[i] = op;
  end

  // E2 input register
  logic head_clk;

  rsu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (count != 2'd0) begin
      e2_data <= entry_data[read_pointer];
      e2_slot <= entry_slot[read_pointer];
      e2_row <= entry_row[read_pointer];
      e2_op <= entry_op[read_pointer];
    end else begin
      e2_data <= grp_data;
      e2_slot <= grp_slot;
      e2_row <= grp_row;
      e2_op <= grp_op;
    end
  end

  // pointers, valid and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      count <= 2'd0;
      grp_credit <= 1'b0;
    end else begin
      e2_valid <= head_load | (e2_valid & ~issue);
      if (pop) begin
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      end
      if (push) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      end
      count <= count + {1'b0, push} - {1'b0, pop};
      grp_credit <= issue;
    end
  end

endmodule
