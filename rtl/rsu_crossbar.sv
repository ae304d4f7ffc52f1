module rsu_crossbar (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // writeback lane
  input  logic         wb_valid,
  input  logic [511:0] wb_data,
  input  logic [3:0]   wb_slot,
  input  logic [5:0]   wb_row,
  input  logic [1:0]   wb_op,
  output logic         wb_take,

  // peer lane, from the staging drain when it has a beat, else the fifo head
  input  logic         lane_valid,
  input  logic         drain_valid,
  input  logic [255:0] drain_data,
  input  logic [255:0] head_data,
  input  logic [3:0]   lane_slot,
  input  logic [5:0]   lane_row,
  input  logic [1:0]   lane_op,
  output logic         lane_take,

  // slice inputs
  output logic [3:0]        group_valid,
  output logic [3:0][255:0] group_data,
  output logic [3:0][3:0]   group_slot,
  output logic [3:0][4:0]   group_row,
  output logic [3:0][1:0]   group_op,
  input  logic [3:0]        group_credit,

  // release-bound beats entering the slices, one flag per half
  output logic [1:0] release_entering
);

  localparam logic [2:0] SliceQueue = 3'd4;

  logic [3:0][2:0] credit_count_q;
  logic [3:0]      has_credit_q;
  logic            lane_first_q;

  // credits and conflicts
  logic [1:0] half_credit;
  logic       wb_half;
  logic       lane_half;
  logic       wb_go;
  logic       lane_go;
  logic       clash;

  assign half_credit[0] = has_credit_q[0] & has_credit_q[1];
  assign half_credit[1] = has_credit_q[2] & has_credit_q[3];
  assign wb_half = wb_row[0];
  assign lane_half = lane_row[0];
  assign wb_go = wb_valid & half_credit[wb_half];
  assign lane_go = lane_valid & half_credit[lane_half];
  assign clash = wb_go & lane_go & (wb_half == lane_half);
  assign wb_take = wb_go & ~(clash & lane_first_q);
  assign lane_take = lane_go & ~(clash & ~lane_first_q);

  // the beat that lost a conflict goes first at the next one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_first_q <= 1'b0;
    end else if (clash) begin
      lane_first_q <= wb_take;
    end
  end

  // bf16 widening
  logic [511:0] drain_wide;
  logic [511:0] head_wide;

  for (genvar e = 0; e < 16; e++) begin : g_widen
    assign drain_wide[32*e +: 32] = {drain_data[16*e +: 16], 16'h0000};
    assign head_wide[32*e +: 32] = {head_data[16*e +: 16], 16'h0000};
  end

  // group registers
  logic [3:0]      slice_load;
  logic [3:0]      slice_from_wb;
  logic [3:0]      slice_from_drain;
  logic [3:0]      slice_from_head;
  logic [3:0]      slice_wanted;
  logic [3:0][2:0] credit_next;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slice_from_wb[s] = wb_take & (wb_half == 1'(s / 2));
      slice_from_drain[s] = ~slice_from_wb[s] & drain_valid;
      slice_from_head[s] = ~slice_from_wb[s] & ~drain_valid;
      slice_load[s] = slice_from_wb[s] | (lane_take & (lane_half == 1'(s / 2)));
      slice_wanted[s] = (wb_valid & (wb_half == 1'(s / 2))) | (lane_valid & (lane_half == 1'(s / 2)));
      credit_next[s] = credit_count_q[s] - 3'(slice_load[s]) + 3'(group_credit[s]);
    end
  end

  // slice credits
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!rst_n) begin
        credit_count_q[s] <= SliceQueue;
        has_credit_q[s] <= 1'b1;
      end else begin
        credit_count_q[s] <= credit_next[s];
        has_credit_q[s] <= (credit_next[s] != 3'd0);
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic         group_clk;
    logic         valid_q;
    logic [255:0] data_q;
    logic [3:0]   slot_q;
    logic [4:0]   row_q;
    logic [1:0]   op_q;

    rsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (slice_wanted[s]),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      data_q <= ({256{slice_from_wb[s]}} & wb_data[256*(s % 2) +: 256])
              | ({256{slice_from_drain[s]}} & drain_wide[256*(s % 2) +: 256])
              | ({256{slice_from_head[s]}} & head_wide[256*(s % 2) +: 256]);
      if (slice_from_wb[s]) begin
        slot_q <= wb_slot;
        row_q <= wb_row[5:1];
        op_q <= wb_op;
      end else begin
        slot_q <= lane_slot;
        row_q <= lane_row[5:1];
        op_q <= lane_op;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= slice_load[s];
      end
    end

    assign group_valid[s] = valid_q;
    assign group_data[s] = data_q;
    assign group_slot[s] = slot_q;
    assign group_row[s] = row_q;
    assign group_op[s] = op_q;
  end

  assign release_entering = {group_valid[2] & group_op[2][1], group_valid[0] & group_op[0][1]};

endmodule
