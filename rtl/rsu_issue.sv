module rsu_issue #(
  parameter int STATIONS = 7,
  parameter int RELEASE_DEPTH = 8,
  parameter bit TWO_PASS = 1'b0
) (
  input  logic                         clk,
  input  logic                         rst_n,
  // E2 input register
  input  logic                         e2_valid,
  input  logic [3:0]                   e2_slot,
  input  logic [4:0]                   e2_row,
  input  logic [1:0]                   e2_op,
  // write queues, per bank
  input  logic [1:0][1:0]              held_valid,
  input  logic [1:0][1:0][7:0]         held_address,
  input  logic [1:0]                   queue_full,
  // release FIFO
  input  logic                         release_pop,
  // decision
  output logic                         issue,
  output logic [1:0]                   read,
  output logic [7:0]                   read_address,
  // groups in flight, E3 first
  output logic [STATIONS-1:0]          station_valid,
  output logic [STATIONS-1:0]          station_write,
  output logic [STATIONS-1:0][1:0]     station_op,
  output logic [STATIONS-1:0][3:0]     station_slot,
  output logic [STATIONS-1:0][4:0]     station_row
);

  localparam int LAST = STATIONS - 1;
  localparam int COUNT_BITS = $clog2(RELEASE_DEPTH + 1);

  // op decode: 0 and 1 write the bank, 1 and 2 read it, 2 and 3 release
  logic       reads;
  logic       writes;
  logic       releases;
  logic       bank;
  logic [7:0] word;

  assign reads = e2_op[0] ^ e2_op[1];
  assign writes = ~e2_op[1];
  assign releases = e2_op[1];
  assign bank = e2_row[0];
  assign word = {e2_slot, e2_row[4:1]};

  // hazard check against every write in flight or held
  logic [STATIONS-1:0] station_match;
  logic [3:0]          held_match;
  logic                hazard;

  for (genvar i = 0; i < STATIONS; i++) begin : g_station
    assign station_match[i] = station_write[i] & (station_slot[i] == e2_slot) & (station_row[i] == e2_row);
  end

  for (genvar j = 0; j < 2; j++) begin : g_held
    assign held_match[j] = held_valid[0][j] & (held_address[0][j] == word) & ~bank;
    assign held_match[2 + j] = held_valid[1][j] & (held_address[1][j] == word) & bank;
  end

  assign hazard = reads & ((|station_match) | (|held_match));

  // bank reservation
  // a read takes the bank for its cycle, and a full write queue that also
  // receives a write from the write register would then overflow
  logic [1:0] arrival;
  logic       bank_stall;

  assign arrival[0] = station_write[LAST] & ~station_row[LAST][0];
  assign arrival[1] = station_write[LAST] & station_row[LAST][0];
  assign bank_stall = reads & queue_full[bank] & arrival[bank];

  // release reservation
  logic [COUNT_BITS-1:0] reserved;
  logic                  release_room;
  logic                  release_stall;

  assign release_stall = releases & ~release_room;

  // two adder passes a group leave every other cycle free
  logic pass_stall;

  assign pass_stall = TWO_PASS & station_valid[0];

  assign issue = e2_valid & ~hazard & ~bank_stall & ~release_stall & ~pass_stall;
  assign read[0] = issue & reads & ~bank;
  assign read[1] = issue & reads & bank;
  assign read_address = word;

  // station records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      station_valid <= '0;
      station_write <= '0;
    end else begin
      station_valid <= {station_valid[LAST-1:0], issue};
      station_write <= {station_write[LAST-1:0], issue & writes};
    end
  end

  always_ff @(posedge clk) begin
    station_op <= {station_op[LAST-1:0], e2_op};
    station_slot <= {station_slot[LAST-1:0], e2_slot};
    station_row <= {station_row[LAST-1:0], e2_row};
  end

  // reservations count groups from issue until they leave the release FIFO
  logic [COUNT_BITS-1:0] reserved_next;

  assign reserved_next = reserved + COUNT_BITS'(issue & releases) - COUNT_BITS'(release_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      release_room <= 1'b1;
    end else begin
      reserved <= reserved_next;
      release_room <= reserved_next < COUNT_BITS'(RELEASE_DEPTH);
    end
  end

endmodule
