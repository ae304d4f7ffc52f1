`timescale 1ns/1ps

module latency_tb;

  import rsu_tb_pkg::*;

  localparam int LIMIT = 11;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  always #0.5 clk_core = ~clk_core;

  initial begin
    #1.37;
    forever #2.0 clk_reg = ~clk_reg;
  end

  logic         mwb_valid = 1'b0;
  logic         mwb_ready;
  logic [511:0] mwb_data = '0;
  logic [3:0]   mwb_slot = '0;
  logic [5:0]   mwb_row = '0;
  logic         peer_credit;
  logic         rel_valid;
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
    .peer_valid  (1'b0),
    .peer_data   ('0),
    .peer_slot   ('0),
    .peer_row    ('0),
    .peer_src    ('0),
    .peer_credit (peer_credit),
    .rel_valid   (rel_valid),
    .rel_ready   (1'b1),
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
    .scan_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // time of the last bank write in each slice and bank
  real write_time[4][2];

  // macro 0 of each bank stands for all four, which share enable and write
  `define RSU_BANK_PROBE(SLICE, BANK) \
    always @(posedge clk_core) begin \
      if (dut.u_slice``SLICE``.g_bank[BANK].u_bank.g_macro[0].u_ram.ce_in === 1'b1 && \
          dut.u_slice``SLICE``.g_bank[BANK].u_bank.g_macro[0].u_ram.we_in === 1'b1) \
        write_time[SLICE][BANK] = $realtime; \
    end

  `RSU_BANK_PROBE(0, 0)
  `RSU_BANK_PROBE(0, 1)
  `RSU_BANK_PROBE(1, 0)
  `RSU_BANK_PROBE(1, 1)
  `RSU_BANK_PROBE(2, 0)
  `RSU_BANK_PROBE(2, 1)
  `RSU_BANK_PROBE(3, 0)
  `RSU_BANK_PROBE(3, 1)

  task automatic reg_write(input bit [15:0] address, input bit [31:0] value);
    @(negedge clk_reg);
    reg_we = 1'b1;
    reg_addr = address;
    reg_wdata = value;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1) @(negedge clk_reg);
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) @(negedge clk_reg);
  endtask

  int worst = 0;
  int failures = 0;

  // one beat into the idle unit; returns the cycles from the accepting edge to the bank write
  task automatic measure(input bit [5:0] row);
    real accept_time;
    int first_slice;
    int bank;
    int latency;
    first_slice = 2 * int'(row[0]);
    bank = int'(row[1]);
    for (int slice = 0; slice < 4; slice++) begin
      write_time[slice][0] = -1.0;
      write_time[slice][1] = -1.0;
    end

    @(negedge clk_core);
    for (int element = 0; element < ELEMENTS; element++) mwb_data[32*element +: 32] = 32'h3F80_0000 + 32'(element);
    mwb_slot = 4'd0;
    mwb_row = row;
    mwb_valid = 1'b1;
    while (mwb_ready !== 1'b1) @(negedge clk_core);
    accept_time = $realtime + 0.5;
    @(negedge clk_core);
    mwb_valid = 1'b0;

    repeat (40) @(negedge clk_core);
    for (int slice = first_slice; slice < first_slice + 2; slice++) begin
      if (write_time[slice][bank] < 0.0) begin
        $display("latency: row tag %0d, no bank write in slice %0d bank %0d", row, slice, bank);
        failures++;
      end else begin
        latency = int'(write_time[slice][bank] - accept_time);
        $display("latency: row tag %0d, slice %0d bank %0d written %0d cycles after the accepting edge",
                 row, slice, bank, latency);
        if (latency > worst) worst = latency;
      end
    end
  endtask

  initial begin
    #20.0;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;

    // two steps, local first, so that the first step writes the bank
    reg_write(REG_SCHED_NEXT, 32'h0000_1100);
    reg_write(REG_SCHED_COMMIT, 32'h1);
    reg_write(REG_CTRL, 32'h1);
    repeat (20) @(negedge clk_core);

    measure(6'd0);
    measure(6'd3);

    $display("latency: worst %0d cycles, limit %0d", worst, LIMIT);
    if (failures != 0 || worst > LIMIT) begin
      $display("BENCH FAIL");
      $fatal(1);
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #20000.0;
    $display("latency: watchdog");
    $display("BENCH FAIL");
    $fatal(1);
  end

endmodule
