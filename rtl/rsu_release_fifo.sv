module rsu_release_fifo #(
  parameter int DEPTH = 8,
  parameter int MERGE_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic [127:0] push_data,
  input  logic [3:0]   push_slot,
  input  logic [4:0]   push_row,
  output logic         pop,
  output logic         sum_valid,
  output logic [127:0] sum_data,
  output logic [3:0]   sum_slot,
  output logic [4:0]   sum_row,
  input  logic         sum_credit
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(MERGE_DEPTH + 1);

  logic [127:0]            entry_data [DEPTH];
  logic [3:0]              entry_slot [DEPTH];
  logic [4:0]              entry_row [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [CREDIT_BITS-1:0]  credits;

  // send the oldest entry whenever the merge has room for it
  assign pop = (count != '0) & (credits != '0);

  // entry writes
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    rsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == POINTER_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [127:0] data;
    logic [3:0]   slot;
    logic [4:0]   row;

    always_ff @(posedge entry_clk) begin
      data <= push_data;
      slot <= push_slot;
      row <= push_row;
    end

    assign entry_data[i] = data;
    assign entry_slot[i] = slot;
    assign entry_row[i] = row;
  end

  // output register
  logic output_clk;

  rsu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    sum_data <= entry_data[read_pointer];
    sum_slot <= entry_slot[read_pointer];
    sum_row <= entry_row[read_pointer];
  end

  // pointers, count and merge credits
  // both sides start full after reset, and the credit count starts at the
  // depth of the merge FIFO without initial credit pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      credits <= CREDIT_BITS'(MERGE_DEPTH);
    end else begin
      sum_valid <= pop;
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
      credits <= credits + CREDIT_BITS'(sum_credit) - CREDIT_BITS'(pop);
    end
  end

endmodule
