module rsu_reg_block (
  input  logic clk_reg,
  input  logic reg_rst_n,
  input  logic clk_core,
  input  logic core_rst_n,

  // register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core controls
  output logic        enable,
  output logic [15:0] stall_limit,
  output logic        commit_valid,
  output logic [15:0] commit_slots,

  // table window
  output logic        window_request,
  output logic        window_write,
  output logic [5:0]  window_address,
  output logic [31:0] window_wdata,
  input  logic        window_done,
  input  logic [31:0] window_rdata,

  // core status
  input  logic        peer_stall_event,
  input  logic        bad_source_event,
  input  logic [15:0] slot_busy,
  input  logic [15:0] slot_scheduled,
  input  logic [15:0] slot_pending
);

  localparam logic [15:0] StallLimitReset = 16'h0400;

  logic        request_q;
  logic        ack_q;
  logic        hold_write_q;
  logic [13:0] hold_index_q;
  logic [31:0] hold_wdata_q;
  logic        ack_seen;

  logic        request_seen;
  logic        core_ack_q;
  logic [31:0] core_rdata_q;

  // register clock side
  // the request is held up, with the address and data in the hold
  // registers, until the core acknowledge has been seen; a new request is
  // taken only after the core acknowledge has fallen again
  rsu_sync u_ack_sync (
    .clk      (clk_reg),
    .rst_n    (reg_rst_n),
    .async_in (core_ack_q),
    .sync_out (ack_seen)
  );

  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      request_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      if (!request_q && !ack_q && reg_req && !ack_seen) begin
        request_q <= 1'b1;
      end
      if (request_q && !ack_q && ack_seen) begin
        ack_q <= 1'b1;
      end
      if (request_q && ack_q && !reg_req) begin
        request_q <= 1'b0;
      end
      if (!request_q && ack_q && !ack_seen) begin
        ack_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_reg) begin
    if (!request_q && !ack_q) begin
      hold_write_q <= reg_we;
      hold_index_q <= reg_addr[15:2];
      hold_wdata_q <= reg_wdata;
    end
    if (request_q && !ack_q && ack_seen) begin
      reg_rdata <= core_rdata_q;
    end
  end

  assign reg_ack = ack_q;

  // core clock side
  rsu_sync u_request_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .async_in (request_q),
    .sync_out (request_seen)
  );

  logic window_request_q;
  logic window_live_q;
  logic window_write_q;
  logic [5:0] window_address_q;
  logic [31:0] window_wdata_q;
  logic start;
  logic is_ctrl;
  logic is_status;
  logic is_limit;
  logic is_commit;
  logic is_busy;
  logic is_scheduled;
  logic is_window;

  assign start = request_seen & ~core_ack_q & ~window_request_q;
  assign is_ctrl = (hold_index_q == 14'h0000);
  assign is_status = (hold_index_q == 14'h0001);
  assign is_limit = (hold_index_q == 14'h0002);
  assign is_commit = (hold_index_q == 14'h0003);
  assign is_busy = (hold_index_q == 14'h0004);
  assign is_scheduled = (hold_index_q == 14'h0005);
  assign is_window = (hold_index_q[13:6] == 8'h01);

  // registers
  logic        enable_q;
  logic [1:0]  status_q;
  logic [15:0] stall_limit_q;
  logic        commit_valid_q;
  logic [15:0] commit_slots_q;
  logic [1:0]  status_clear;
  logic        write_start;

  assign write_start = start & hold_write_q;
  assign status_clear = (write_start & is_status) ? hold_wdata_q[1:0] : 2'b00;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      enable_q <= 1'b0;
      status_q <= '0;
      stall_limit_q <= StallLimitReset;
      commit_valid_q <= 1'b0;
    end else begin
      if (write_start & is_ctrl) begin
        enable_q <= hold_wdata_q[0];
      end
      if (write_start & is_limit) begin
        stall_limit_q <= hold_wdata_q[15:0];
      end
      status_q <= (status_q & ~status_clear) | {bad_source_event, peer_stall_event};
      commit_valid_q <= write_start & is_commit;
    end
  end

  always_ff @(posedge clk_core) begin
    if (write_start & is_commit) begin
      commit_slots_q <= hold_wdata_q[15:0];
    end
  end

  // access and acknowledge
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (!hold_write_q) begin
      if (is_ctrl) begin
        read_value[0] = enable_q;
      end
      if (is_status) begin
        read_value[1:0] = status_q;
      end
      if (is_limit) begin
        read_value[15:0] = stall_limit_q;
      end
      if (is_commit) begin
        read_value[15:0] = slot_pending;
      end
      if (is_busy) begin
        read_value[15:0] = slot_busy;
      end
      if (is_scheduled) begin
        read_value[15:0] = slot_scheduled;
      end
    end
  end

  // A table access can wait in the core after its request has fallen (a
  // register reset alone), so it keeps its own copy of the fields, and it
  // acknowledges only if its request was seen throughout.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_ack_q <= 1'b0;
      window_request_q <= 1'b0;
      window_live_q <= 1'b0;
    end else begin
      if (start & is_window) begin
        window_request_q <= 1'b1;
        window_live_q <= 1'b1;
      end else if (start) begin
        core_ack_q <= 1'b1;
      end
      if (!request_seen) begin
        window_live_q <= 1'b0;
      end
      if (window_request_q & window_done) begin
        window_request_q <= 1'b0;
        core_ack_q <= window_live_q & request_seen;
      end
      if (!request_seen & core_ack_q) begin
        core_ack_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (start) begin
      window_write_q <= hold_write_q;
      window_address_q <= hold_index_q[5:0];
      window_wdata_q <= hold_wdata_q;
    end
  end

  always_ff @(posedge clk_core) begin
    if (start) begin
      core_rdata_q <= read_value;
    end
    if (window_request_q & window_done & ~window_write_q) begin
      core_rdata_q <= window_rdata;
    end
  end

  assign enable = enable_q;
  assign stall_limit = stall_limit_q;
  assign commit_valid = commit_valid_q;
  assign commit_slots = commit_slots_q;
  assign window_request = window_request_q;
  assign window_write = window_write_q;
  assign window_address = window_address_q;
  assign window_wdata = window_wdata_q;

endmodule
