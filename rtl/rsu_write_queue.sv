module rsu_write_queue (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  // read from the issue stage, always served first
  input  logic            read,
  input  logic [7:0]      read_address,
  // write from the write register
  input  logic            arrival,
  input  logic [7:0]      arrival_address,
  input  logic [255:0]    arrival_data,
  // bank pins
  output logic            ram_enable,
  output logic            ram_write,
  output logic [7:0]      ram_address,
  output logic [255:0]    ram_wdata,
  // held writes, for the hazard check and the issue stall
  output logic [1:0]      held_valid,
  output logic [1:0][7:0] held_address,
  output logic            full
);

  logic [255:0] held_data [2];
  logic         head;
  logic         tail;
  logic         waiting;
  logic         drain;
  logic         push;

  assign waiting = |held_valid;
  assign full = &held_valid;

  // bank port: the read, else the oldest held write, else the arrival
  assign ram_enable = read | waiting | arrival;
  assign ram_write = ~read;
  assign ram_address = read ? read_address : (waiting ? held_address[head] : arrival_address);
  assign ram_wdata = waiting ? held_data[head] : arrival_data;

  assign drain = ~read & waiting;
  assign push = arrival & (read | waiting);

  // entry writes
  // the arrival is always written at the tail, and only a push advances it
  // when a full queue drains and pushes in one cycle, the tail is the head
  // that the bank writes at this same edge
  // the issue stage never lets a full queue meet a read and an arrival
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic entry_clk;

    rsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (arrival & (tail == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [255:0] data;
    logic [7:0]   address;

    always_ff @(posedge entry_clk) begin
      data <= arrival_data;
      address <= arrival_address;
    end

    assign held_data[i] = data;
    assign held_address[i] = address;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 2'b00;
      head <= 1'b0;
      tail <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (push && tail == 1'(i)) begin
          held_valid[i] <= 1'b1;
        end else if (drain && head == 1'(i)) begin
          held_valid[i] <= 1'b0;
        end
      end
      head <= head ^ drain;
      tail <= tail ^ push;
    end
  end

endmodule
