// Behavioural model of the kit's integrated clock gate, which its Liberty
// describes only as a clock_gating_integrated_cell and so gives no function.
// The enable is caught by a latch that is open while the clock is low and
// ANDed with the clock, as for latch_posedge_precontrol.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
