module four_state_sim_tb;

  localparam int IdleCycles = 300;
  localparam logic [15:0] RegCtrl = 16'h0000;
  localparam logic [15:0] RegCommit = 16'h000C;
  localparam logic [15:0] RegSchedNext = 16'h0100;

  // clocks, asynchronous to each other
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;

  // time unit 100 ps
  always #5 clk_core = ~clk_core;
  always #21 clk_reg = ~clk_reg;

  // ports
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         mwb_valid = 1'b0;
  logic         mwb_ready;
  logic [511:0] mwb_data = '0;
  logic [3:0]   mwb_slot = '0;
  logic [5:0]   mwb_row = '0;
  logic         peer_valid = 1'b0;
  logic [255:0] peer_data = '0;
  logic [3:0]   peer_slot = '0;
  logic [5:0]   peer_row = '0;
  logic [3:0]   peer_src = '0;
  logic         peer_credit;
  logic         rel_valid;
  logic         rel_ready = 1'b0;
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
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [22:0]  scan_in = '0;
  logic [22:0]  scan_out;

  rsu_top dut (.*);

  // control outputs, the slices' own included
  localparam int Controls = 13;
  logic [Controls-1:0] control;

  function automatic string control_name(input int index);
    case (index)
      0: return "mwb_ready";
      1: return "peer_credit";
      2: return "rel_valid";
      3: return "rel_last";
      4: return "reg_ack";
      5, 6, 7, 8: return $sformatf("u_slice%0d.grp_credit", index - 5);
      default: return $sformatf("u_slice%0d.sum_valid", index - 9);
    endcase
  endfunction

  assign control = {
    dut.u_slice3.sum_valid, dut.u_slice2.sum_valid, dut.u_slice1.sum_valid, dut.u_slice0.sum_valid,
    dut.u_slice3.grp_credit, dut.u_slice2.grp_credit, dut.u_slice1.grp_credit, dut.u_slice0.grp_credit,
    reg_ack, rel_last, rel_valid, peer_credit, mwb_ready
  };

  // unknown values from the end of reset
  int reset_ns = 20;
  bit watching = 1'b0;
  int cycle = 0;
  int unknown_samples = 0;
  int unknown_count [Controls];
  int first_unknown [Controls];

  initial begin
    foreach (unknown_count[index]) begin
      unknown_count[index] = 0;
      first_unknown[index] = -1;
    end
  end

  always @(negedge clk_core) begin
    if (watching) begin
      cycle <= cycle + 1;
      if ($isunknown(control)) begin
        unknown_samples <= unknown_samples + 1;
        for (int index = 0; index < Controls; index++) begin
          if ($isunknown(control[index])) begin
            unknown_count[index] += 1;
            if (first_unknown[index] < 0) begin
              first_unknown[index] = cycle;
            end
          end
        end
      end
    end
  end

  // idle inputs
  // With +unknown_inputs the data and tag inputs of both ingress ports are
  // unknown whenever their valid is low, as a neighbour may leave them.
  bit unknown_inputs = 1'b0;

  initial begin
    unknown_inputs = $test$plusargs("unknown_inputs");
    if (unknown_inputs) begin
      mwb_data = 'x;
      mwb_slot = 'x;
      mwb_row = 'x;
      peer_data = 'x;
      peer_slot = 'x;
      peer_row = 'x;
      peer_src = 'x;
    end
  end

  // release sink
  int released = 0;

  always @(posedge clk_core) begin
    if (rel_valid === 1'b1 && rel_ready === 1'b1) begin
      released <= released + 1;
    end
    rel_ready <= ($urandom_range(0, 3) != 0);
  end

  // register port, four-phase on clk_reg
  int register_timeouts = 0;

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    int waited;
    @(posedge clk_reg);
    reg_we <= 1'b1;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 200);
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 200);
    if (waited >= 200 || reg_ack !== 1'b0) begin
      register_timeouts++;
    end
  endtask

  // writeback beats, valid/ready
  int local_sent = 0;
  int writeback_timeouts = 0;

  task automatic send_local(input logic [3:0] slot);
    int waited;
    for (int row = 0; row < 64; row++) begin
      mwb_valid <= 1'b1;
      mwb_slot <= slot;
      mwb_row <= row[5:0];
      for (int word = 0; word < 16; word++) begin
        mwb_data[32*word +: 32] <= {2'b00, 30'($urandom)};
      end
      waited = 0;
      do begin
        @(posedge clk_core);
        waited++;
      end while (mwb_ready !== 1'b1 && waited < 200);
      if (mwb_ready !== 1'b1) begin
        writeback_timeouts++;
        break;
      end
      local_sent++;
    end
    mwb_valid <= 1'b0;
    if (unknown_inputs) begin
      mwb_data <= 'x;
      mwb_slot <= 'x;
      mwb_row <= 'x;
    end
  endtask

  // peer beats, one credit each
  int credits = 0;
  int peer_sent = 0;
  int peer_wanted = 0;
  logic [3:0] peer_target = '0;

  int available;

  always @(posedge clk_core) begin
    available = credits + (peer_credit === 1'b1 ? 1 : 0);
    peer_valid <= 1'b0;
    if (unknown_inputs) begin
      peer_data <= 'x;
      peer_slot <= 'x;
      peer_row <= 'x;
      peer_src <= 'x;
    end
    if (rst_core_n && peer_sent < peer_wanted && available > 0) begin
      peer_valid <= 1'b1;
      peer_slot <= peer_target;
      peer_row <= peer_sent[5:0];
      peer_src <= 4'd1;
      for (int word = 0; word < 8; word++) begin
        peer_data[32*word +: 32] <= {2'b00, 14'($urandom), 2'b00, 14'($urandom)};
      end
      peer_sent <= peer_sent + 1;
      available--;
    end
    credits <= available;
  end

  initial begin
    void'($value$plusargs("reset_ns=%d", reset_ns));

    // both resets at their minimum length, from an unknown start; a length
    // of 0 leaves them out altogether
    if (reset_ns > 0) begin
      #(reset_ns * 10);
      @(negedge clk_reg);
    end
    rst_reg_n = 1'b1;
    if (reset_ns > 0) begin
      @(negedge clk_core);
    end
    rst_core_n = 1'b1;
    watching = 1'b1;

    // idle
    repeat (200) @(posedge clk_core);

    // slot 0: one local step; slot 1: local, then peer 1
    register_write(RegSchedNext + 16'h00, 32'h0000_0010);
    for (int word = 1; word < 4; word++) begin
      register_write(RegSchedNext + 16'(4 * word), 32'h0);
    end
    register_write(RegSchedNext + 16'h10, 32'h0000_1100);
    for (int word = 1; word < 4; word++) begin
      register_write(RegSchedNext + 16'h10 + 16'(4 * word), 32'h0);
    end
    register_write(RegCommit, 32'h0000_0003);
    register_write(RegCtrl, 32'h0000_0001);

    // a little traffic
    peer_target = 4'd1;
    peer_wanted = 64;
    send_local(4'd0);
    send_local(4'd1);

    // idle to the end
    repeat (IdleCycles) @(posedge clk_core);

    $display("four_state: cycles %0d, unknown samples %0d, local beats %0d, peer beats %0d, released %0d, timeouts %0d",
             cycle, unknown_samples, local_sent, peer_sent, released, register_timeouts + writeback_timeouts);
    for (int index = 0; index < Controls; index++) begin
      if (unknown_count[index] > 0) begin
        $display("four_state: unknown %s in %0d cycles, first at cycle %0d",
                 control_name(index), unknown_count[index], first_unknown[index]);
      end
    end
    $finish;
  end

endmodule
