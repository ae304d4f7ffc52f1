module rsu_top (
  input  logic clk_core,
  input  logic clk_reg,
  input  logic rst_core_n,
  input  logic rst_reg_n,

  // matrix writeback
  input  logic         mwb_valid,
  output logic         mwb_ready,
  input  logic [511:0] mwb_data,
  input  logic [3:0]   mwb_slot,
  input  logic [5:0]   mwb_row,

  // peer arrivals
  input  logic         peer_valid,
  input  logic [255:0] peer_data,
  input  logic [3:0]   peer_slot,
  input  logic [5:0]   peer_row,
  input  logic [3:0]   peer_src,
  output logic         peer_credit,

  // shard release
  output logic         rel_valid,
  input  logic         rel_ready,
  output logic [255:0] rel_data,
  output logic [3:0]   rel_slot,
  output logic [5:0]   rel_row,
  output logic         rel_last,

  // register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // test
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [22:0] scan_in,
  output logic [22:0] scan_out
);

  // resets
  logic core_reset_n;
  logic reg_reset_n;
  logic rst_sync_n;

  rsu_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_reset_n)
  );

  rsu_reset_sync u_reg_reset_sync (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .scan_mode (scan_mode),
    .rst_out_n (reg_reset_n)
  );

  // one registered copy serves the slices and the top core logic, so both
  // leave reset on the same edge
  always_ff @(posedge clk_core) begin
    rst_sync_n <= core_reset_n;
  end

  // register block
  logic        enable;
  logic [15:0] stall_limit;
  logic        commit_valid;
  logic [15:0] commit_slots;
  logic        window_request;
  logic        window_write;
  logic [5:0]  window_address;
  logic [31:0] window_wdata;
  logic        window_done;
  logic [31:0] window_rdata;
  logic        peer_stall_event;
  logic        bad_source_event;
  logic [15:0] slot_busy;
  logic [15:0] slot_scheduled;
  logic [15:0] slot_pending;

  rsu_reg_block u_reg_block (
    .clk_reg          (clk_reg),
    .reg_rst_n        (reg_reset_n),
    .clk_core         (clk_core),
    .core_rst_n       (rst_sync_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .enable           (enable),
    .stall_limit      (stall_limit),
    .commit_valid     (commit_valid),
    .commit_slots     (commit_slots),
    .window_request   (window_request),
    .window_write     (window_write),
    .window_address   (window_address),
    .window_wdata     (window_wdata),
    .window_done      (window_done),
    .window_rdata     (window_rdata),
    .peer_stall_event (peer_stall_event),
    .bad_source_event (bad_source_event),
    .slot_busy        (slot_busy),
    .slot_scheduled   (slot_scheduled),
    .slot_pending     (slot_pending)
  );

  // writeback ingress
  logic         wb_head_valid;
  logic [511:0] wb_head_data;
  logic [3:0]   wb_head_slot;
  logic [15:0]  wb_head_slot_hot;
  logic [5:0]   wb_head_row;
  logic         wb_take;

  rsu_wb_ingress u_wb_ingress (
    .clk           (clk_core),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .mwb_valid     (mwb_valid),
    .mwb_ready     (mwb_ready),
    .mwb_data      (mwb_data),
    .mwb_slot      (mwb_slot),
    .mwb_row       (mwb_row),
    .head_valid    (wb_head_valid),
    .head_data     (wb_head_data),
    .head_slot     (wb_head_slot),
    .head_slot_hot (wb_head_slot_hot),
    .head_row      (wb_head_row),
    .head_pop      (wb_take)
  );

  // peer ingress
  logic         peer_head_valid;
  logic [255:0] peer_head_data;
  logic [3:0]   peer_head_slot;
  logic [15:0]  peer_head_slot_hot;
  logic [5:0]   peer_head_row;
  logic [3:0]   peer_head_src;
  logic [15:0]  peer_head_src_hot;
  logic         next_from_second;
  logic         next_from_port;
  logic [3:0]   second_head_slot;
  logic [15:0]  second_head_slot_hot;
  logic [3:0]   second_head_src;
  logic [15:0]  second_head_src_hot;
  logic         peer_head_pop;
  logic         drain_valid;
  logic [255:0] drain_data;
  logic [3:0]   drain_slot;
  logic [15:0]  drain_slot_hot;
  logic [5:0]   drain_row;
  logic [3:0]   lane_slot;
  logic [15:0]  lane_slot_hot;
  logic [5:0]   lane_row;

  rsu_peer_ingress u_peer_ingress (
    .clk                  (clk_core),
    .rst_n                (rst_sync_n),
    .scan_en              (scan_en),
    .peer_valid           (peer_valid),
    .peer_data            (peer_data),
    .peer_slot            (peer_slot),
    .peer_row             (peer_row),
    .peer_src             (peer_src),
    .peer_credit          (peer_credit),
    .head_valid           (peer_head_valid),
    .head_data            (peer_head_data),
    .head_slot            (peer_head_slot),
    .head_slot_hot        (peer_head_slot_hot),
    .head_row             (peer_head_row),
    .head_src             (peer_head_src),
    .head_src_hot         (peer_head_src_hot),
    .head_pop             (peer_head_pop),
    .next_from_second     (next_from_second),
    .next_from_port       (next_from_port),
    .second_head_slot     (second_head_slot),
    .second_head_slot_hot (second_head_slot_hot),
    .second_head_src      (second_head_src),
    .second_head_src_hot  (second_head_src_hot),
    .drain_valid          (drain_valid),
    .drain_slot           (drain_slot),
    .drain_slot_hot       (drain_slot_hot),
    .drain_row            (drain_row),
    .lane_slot            (lane_slot),
    .lane_slot_hot        (lane_slot_hot),
    .lane_row             (lane_row)
  );

  // peer staging
  logic            stage_write;
  logic            stage_buffer;
  logic            stage_allocate;
  logic [1:0]      buffer_busy;
  logic [1:0][3:0] buffer_src;
  logic [1:0][3:0] buffer_slot;
  logic [1:0]      buffer_complete;
  logic [1:0]      drain_allow;
  logic [15:0]     drain_slots;
  logic            lane_take;

  rsu_peer_stage u_peer_stage (
    .clk             (clk_core),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .write_ready     (peer_head_valid),
    .write_valid     (stage_write),
    .write_buffer    (stage_buffer),
    .write_allocate  (stage_allocate),
    .write_src       (peer_head_src),
    .write_slot      (peer_head_slot),
    .write_row       (peer_head_row),
    .write_data      (peer_head_data),
    .buffer_busy     (buffer_busy),
    .buffer_src      (buffer_src),
    .buffer_slot     (buffer_slot),
    .buffer_complete (buffer_complete),
    .drain_allow     (drain_allow),
    .drain_valid     (drain_valid),
    .drain_data      (drain_data),
    .drain_slot      (drain_slot),
    .drain_slot_hot  (drain_slot_hot),
    .drain_row       (drain_row),
    .drain_slots     (drain_slots),
    .lane_take       (lane_take)
  );

  // sequencer
  logic       wb_turn;
  logic [1:0] wb_op;
  logic       lane_valid;
  logic [1:0] lane_op;
  logic       release_room;
  logic       tile_done;
  logic [3:0] tile_done_slot;

  rsu_sequencer u_sequencer (
    .clk              (clk_core),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .enable           (enable),
    .wb_valid         (wb_head_valid),
    .wb_slot_hot      (wb_head_slot_hot),
    .wb_turn          (wb_turn),
    .wb_op            (wb_op),
    .peer_valid       (peer_head_valid),
    .peer_src         (peer_head_src),
    .peer_src_hot     (peer_head_src_hot),
    .peer_slot        (peer_head_slot),
    .peer_slot_hot    (peer_head_slot_hot),
    .next_from_second (next_from_second),
    .next_from_port   (next_from_port),
    .second_slot      (second_head_slot),
    .second_slot_hot  (second_head_slot_hot),
    .second_src       (second_head_src),
    .second_src_hot   (second_head_src_hot),
    .port_slot        (peer_slot),
    .port_src         (peer_src),
    .peer_pop         (peer_head_pop),
    .stage_write      (stage_write),
    .stage_buffer     (stage_buffer),
    .stage_allocate   (stage_allocate),
    .buffer_busy      (buffer_busy),
    .buffer_src       (buffer_src),
    .buffer_slot      (buffer_slot),
    .buffer_complete  (buffer_complete),
    .drain_allow      (drain_allow),
    .drain_valid      (drain_valid),
    .drain_slots      (drain_slots),
    .release_room     (release_room),
    .lane_slot_hot    (lane_slot_hot),
    .lane_valid       (lane_valid),
    .lane_op          (lane_op),
    .wb_take          (wb_take),
    .lane_take        (lane_take),
    .tile_done        (tile_done),
    .tile_done_slot   (tile_done_slot),
    .commit_valid     (commit_valid),
    .commit_slots     (commit_slots),
    .window_request   (window_request),
    .window_write     (window_write),
    .window_address   (window_address),
    .window_wdata     (window_wdata),
    .window_done      (window_done),
    .window_rdata     (window_rdata),
    .stall_limit      (stall_limit),
    .peer_stall_event (peer_stall_event),
    .bad_source_event (bad_source_event),
    .slot_busy        (slot_busy),
    .slot_scheduled   (slot_scheduled),
    .slot_pending     (slot_pending)
  );

  // crossbar
  logic [3:0]        group_valid;
  logic [3:0][255:0] group_data;
  logic [3:0][3:0]   group_slot;
  logic [3:0][4:0]   group_row;
  logic [3:0][1:0]   group_op;
  logic [3:0]        group_credit;
  logic [1:0]        release_entering;

  rsu_crossbar u_crossbar (
    .clk              (clk_core),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .wb_valid         (wb_turn),
    .wb_data          (wb_head_data),
    .wb_slot          (wb_head_slot),
    .wb_row           (wb_head_row),
    .wb_op            (wb_op),
    .wb_take          (wb_take),
    .lane_valid       (lane_valid),
    .drain_valid      (drain_valid),
    .drain_data       (drain_data),
    .head_data        (peer_head_data),
    .lane_slot        (lane_slot),
    .lane_row         (lane_row),
    .lane_op          (lane_op),
    .lane_take        (lane_take),
    .group_valid      (group_valid),
    .group_data       (group_data),
    .group_slot       (group_slot),
    .group_row        (group_row),
    .group_op         (group_op),
    .group_credit     (group_credit),
    .release_entering (release_entering)
  );

  // slices
  // slices 1 and 3 send the same slot and row as their pair partners, so
  // those two outputs are left open
  logic [3:0]        sum_valid;
  logic [3:0][127:0] sum_data;
  logic [1:0][3:0]   pair_slot;
  logic [1:0][4:0]   pair_row;
  logic [3:0]        sum_credit;

  rsu_slice u_slice0 (
    .clk_core   (clk_core),
    .rst_sync_n (rst_sync_n),
    .grp_valid  (group_valid[0]),
    .grp_data   (group_data[0]),
    .grp_slot   (group_slot[0]),
    .grp_row    (group_row[0]),
    .grp_op     (group_op[0]),
    .grp_credit (group_credit[0]),
    .sum_valid  (sum_valid[0]),
    .sum_data   (sum_data[0]),
    .sum_slot   (pair_slot[0]),
    .sum_row    (pair_row[0]),
    .sum_credit (sum_credit[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  rsu_slice u_slice1 (
    .clk_core   (clk_core),
    .rst_sync_n (rst_sync_n),
    .grp_valid  (group_valid[1]),
    .grp_data   (group_data[1]),
    .grp_slot   (group_slot[1]),
    .grp_row    (group_row[1]),
    .grp_op     (group_op[1]),
    .grp_credit (group_credit[1]),
    .sum_valid  (sum_valid[1]),
    .sum_data   (sum_data[1]),
    .sum_slot   (),
    .sum_row    (),
    .sum_credit (sum_credit[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  rsu_slice u_slice2 (
    .clk_core   (clk_core),
    .rst_sync_n (rst_sync_n),
    .grp_valid  (group_valid[2]),
    .grp_data   (group_data[2]),
    .grp_slot   (group_slot[2]),
    .grp_row    (group_row[2]),
    .grp_op     (group_op[2]),
    .grp_credit (group_credit[2]),
    .sum_valid  (sum_valid[2]),
    .sum_data   (sum_data[2]),
    .sum_slot   (pair_slot[1]),
    .sum_row    (pair_row[1]),
    .sum_credit (sum_credit[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  rsu_slice u_slice3 (
    .clk_core   (clk_core),
    .rst_sync_n (rst_sync_n),
    .grp_valid  (group_valid[3]),
    .grp_data   (group_data[3]),
    .grp_slot   (group_slot[3]),
    .grp_row    (group_row[3]),
    .grp_op     (group_op[3]),
    .grp_credit (group_credit[3]),
    .sum_valid  (sum_valid[3]),
    .sum_data   (sum_data[3]),
    .sum_slot   (),
    .sum_row    (),
    .sum_credit (sum_credit[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  // top chains are stitched after synthesis
  assign scan_out[22:16] = '0;

  // release merge
  rsu_release_merge u_release_merge (
    .clk              (clk_core),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .sum_valid        (sum_valid),
    .sum_data         (sum_data),
    .pair_slot        (pair_slot),
    .pair_row         (pair_row),
    .sum_credit       (sum_credit),
    .release_entering (release_entering),
    .release_room     (release_room),
    .rel_valid        (rel_valid),
    .rel_ready        (rel_ready),
    .rel_data         (rel_data),
    .rel_slot         (rel_slot),
    .rel_row          (rel_row),
    .rel_last         (rel_last),
    .tile_done        (tile_done),
    .tile_done_slot   (tile_done_slot)
  );

endmodule
