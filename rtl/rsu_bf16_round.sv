module rsu_bf16_round (
  input  logic [31:0] value,
  output logic [15:0] rounded
);

  logic        nan;
  logic        round_up;
  logic [15:0] nearest;

  assign nan = (&value[30:23]) & (|value[22:0]);

  // round to nearest even on bit 16
  // the carry into the exponent field gives the next binade, and infinity
  // above the largest finite value
  assign round_up = value[15] & ((|value[14:0]) | value[16]);
  assign nearest = value[31:16] + {15'd0, round_up};

  assign rounded = nan ? 16'h7FC0 : nearest;

endmodule
