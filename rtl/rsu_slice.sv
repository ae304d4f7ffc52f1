module rsu_slice #(
  parameter int LANES = 8
) (
  input  logic         clk_core,
  input  logic         rst_sync_n,
  input  logic         grp_valid,
  input  logic [255:0] grp_data,
  input  logic [3:0]   grp_slot,
  input  logic [4:0]   grp_row,
  input  logic [1:0]   grp_op,
  output logic         grp_credit,
  output logic         sum_valid,
  output logic [127:0] sum_data,
  output logic [3:0]   sum_slot,
  output logic [4:0]   sum_row,
  input  logic         sum_credit,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // below 8 lanes a group takes two adder passes one cycle apart, and the
  // write register moves from E9 to E10
  localparam bit TWO_PASS = LANES < 8;
  localparam int SECOND = 8 - LANES;
  localparam int STATIONS = TWO_PASS ? 8 : 7;
  localparam int LAST = STATIONS - 1;
  localparam int RELEASE_DEPTH = 8;
  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;

  // chains are stitched after synthesis
  assign scan_out = 4'b0000;

  // input queue
  logic         issue;
  logic         e2_valid;
  logic [255:0] e2_data;
  logic [3:0]   e2_slot;
  logic [4:0]   e2_row;
  logic [1:0]   e2_op;

  rsu_input_queue u_input_queue (
    .clk        (clk_core),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .grp_valid  (grp_valid),
    .grp_data   (grp_data),
    .grp_slot   (grp_slot),
    .grp_row    (grp_row),
    .grp_op     (grp_op),
    .issue      (issue),
    .grp_credit (grp_credit),
    .e2_valid   (e2_valid),
    .e2_data    (e2_data),
    .e2_slot    (e2_slot),
    .e2_row     (e2_row),
    .e2_op      (e2_op)
  );

  // issue stage
  logic [1:0][1:0]           held_valid;
  logic [1:0][1:0][7:0]      held_address;
  logic [1:0]                queue_full;
  logic                      release_pop;
  logic [1:0]                read;
  logic [7:0]                read_address;
  logic [STATIONS-1:0]       station_valid;
  logic [STATIONS-1:0]       station_write;
  logic [STATIONS-1:0][1:0]  station_op;
  logic [STATIONS-1:0][3:0]  station_slot;
  logic [STATIONS-1:0][4:0]  station_row;

  rsu_issue #(
    .STATIONS      (STATIONS),
    .RELEASE_DEPTH (RELEASE_DEPTH),
    .TWO_PASS      (TWO_PASS)
  ) u_issue (
    .clk           (clk_core),
    .rst_n         (rst_sync_n),
    .e2_valid      (e2_valid),
    .e2_slot       (e2_slot),
    .e2_row        (e2_row),
    .e2_op         (e2_op),
    .held_valid    (held_valid),
    .held_address  (held_address),
    .queue_full    (queue_full),
    .release_pop   (release_pop),
    .issue         (issue),
    .read          (read),
    .read_address  (read_address),
    .station_valid (station_valid),
    .station_write (station_write),
    .station_op    (station_op),
    .station_slot  (station_slot),
    .station_row   (station_row)
  );

  // banks
  logic [1:0]         bank_enable;
  logic [1:0]         bank_write;
  logic [1:0][7:0]    bank_address;
  logic [1:0][255:0]  bank_wdata;
  logic [1:0][255:0]  bank_rdata;

  // data registers, gated in element pairs that follow the macro columns
  logic [255:0] e4_addend;
  logic [255:0] e4_read;
  logic         e3_reads;
  logic         e3_bank;

  assign e3_reads = station_op[0][0] ^ station_op[0][1];
  assign e3_bank = station_row[0][0];

  for (genvar k = 0; k < 4; k++) begin : g_pair
    logic e3_clk;
    logic e4_clk;

    rsu_clock_gate u_e3_gate (
      .clk         (clk_core),
      .enable      (e2_valid),
      .test_enable (scan_en),
      .gated_clk   (e3_clk)
    );

    rsu_clock_gate u_e4_gate (
      .clk         (clk_core),
      .enable      (station_valid[0]),
      .test_enable (scan_en),
      .gated_clk   (e4_clk)
    );

    // E3 addend register
    logic [63:0] e3_pair;

    always_ff @(posedge e3_clk) begin
      e3_pair <= e2_data[64*k +: 64];
    end

    // E4 read data and addend registers
    // groups that do not read add -0.0, the identity under round to nearest
    // even, and every value passes the adder unchanged
    logic [63:0] addend_pair;
    logic [63:0] read_pair;

    always_ff @(posedge e4_clk) begin
      addend_pair <= e3_pair;
      if (!e3_reads) begin
        read_pair <= {NEGATIVE_ZERO, NEGATIVE_ZERO};
      end else if (e3_bank) begin
        read_pair <= bank_rdata[1][64*k +: 64];
      end else begin
        read_pair <= bank_rdata[0][64*k +: 64];
      end
    end

    assign e4_addend[64*k +: 64] = addend_pair;
    assign e4_read[64*k +: 64] = read_pair;
  end

  // adder lanes
  logic [LANES-1:0][31:0] lane_sum;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [3:0]  stage_clk;
    logic [31:0] operand_read;
    logic [31:0] operand_addend;

    for (genvar s = 0; s < 4; s++) begin : g_stage
      logic stage_enable;

      if (TWO_PASS) begin : g_two
        assign stage_enable = station_valid[s + 1] | station_valid[s + 2];
      end else begin : g_one
        assign stage_enable = station_valid[s + 1];
      end

      rsu_clock_gate u_gate (
        .clk         (clk_core),
        .enable      (stage_enable),
        .test_enable (scan_en),
        .gated_clk   (stage_clk[s])
      );
    end

    // the second pass feeds the upper elements to the low lanes
    if (i < SECOND) begin : g_shared
      assign operand_read = station_valid[2] ? e4_read[32*(LANES + i) +: 32] : e4_read[32*i +: 32];
      assign operand_addend = station_valid[2] ? e4_addend[32*(LANES + i) +: 32] : e4_addend[32*i +: 32];
    end else begin : g_single
      assign operand_read = e4_read[32*i +: 32];
      assign operand_addend = e4_addend[32*i +: 32];
    end

    rsu_fp32_add u_add (
      .stage_clk (stage_clk),
      .a         (operand_read),
      .b         (operand_addend),
      .sum       (lane_sum[i])
    );
  end

  // write register (E9, or E10 with two passes)
  logic [255:0] write_data;

  for (genvar k = 0; k < 4; k++) begin : g_write
    logic write_clk;

    rsu_clock_gate u_write_gate (
      .clk         (clk_core),
      .enable      (station_valid[LAST - 1]),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    if (!TWO_PASS) begin : g_one
      logic [63:0] write_pair;

      always_ff @(posedge write_clk) begin
        write_pair <= {lane_sum[2*k + 1], lane_sum[2*k]};
      end

      assign write_data[64*k +: 64] = write_pair;
    end else begin : g_two
      for (genvar e = 2 * k; e < 2 * k + 2; e++) begin : g_element
        if (e < LANES) begin : g_first
          logic        first_clk;
          logic [31:0] first_sum;

          rsu_clock_gate u_first_gate (
            .clk         (clk_core),
            .enable      (station_valid[LAST - 2]),
            .test_enable (scan_en),
            .gated_clk   (first_clk)
          );

          logic [31:0] write_element;

          always_ff @(posedge first_clk) begin
            first_sum <= lane_sum[e];
          end

          always_ff @(posedge write_clk) begin
            write_element <= first_sum;
          end

          assign write_data[32*e +: 32] = write_element;
        end else begin : g_second
          logic [31:0] write_element;

          always_ff @(posedge write_clk) begin
            write_element <= lane_sum[e - LANES];
          end

          assign write_data[32*e +: 32] = write_element;
        end
      end
    end
  end

  // write queues and bank ports
  logic       write_valid;
  logic       write_bank;
  logic [7:0] write_address;

  assign write_valid = station_write[LAST];
  assign write_bank = station_row[LAST][0];
  assign write_address = {station_slot[LAST], station_row[LAST][4:1]};

  for (genvar b = 0; b < 2; b++) begin : g_bank
    rsu_write_queue u_write_queue (
      .clk             (clk_core),
      .rst_n           (rst_sync_n),
      .scan_en         (scan_en),
      .read            (read[b]),
      .read_address    (read_address),
      .arrival         (write_valid & (write_bank == 1'(b))),
      .arrival_address (write_address),
      .arrival_data    (write_data),
      .ram_enable      (bank_enable[b]),
      .ram_write       (bank_write[b]),
      .ram_address     (bank_address[b]),
      .ram_wdata       (bank_wdata[b]),
      .held_valid      (held_valid[b]),
      .held_address    (held_address[b]),
      .full            (queue_full[b])
    );

    rsu_bank_ram u_bank (
      .clk     (clk_core),
      .enable  (bank_enable[b]),
      .write   (bank_write[b]),
      .address (bank_address[b]),
      .wdata   (bank_wdata[b]),
      .rdata   (bank_rdata[b])
    );
  end

  // rounding to BF16 and release
  logic         release_push;
  logic [127:0] release_data;

  assign release_push = station_valid[LAST] & station_op[LAST][1];

  for (genvar e = 0; e < 8; e++) begin : g_round
    rsu_bf16_round u_round (
      .value   (write_data[32*e +: 32]),
      .rounded (release_data[16*e +: 16])
    );
  end

  rsu_release_fifo #(
    .DEPTH       (RELEASE_DEPTH),
    .MERGE_DEPTH (4)
  ) u_release_fifo (
    .clk        (clk_core),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .push       (release_push),
    .push_data  (release_data),
    .push_slot  (station_slot[LAST]),
    .push_row   (station_row[LAST]),
    .pop        (release_pop),
    .sum_valid  (sum_valid),
    .sum_data   (sum_data),
    .sum_slot   (sum_slot),
    .sum_row    (sum_row),
    .sum_credit (sum_credit)
  );

endmodule
