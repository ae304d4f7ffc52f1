module rsu_bank_ram (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // macro k holds elements 2k and 2k+1 of every group
  for (genvar k = 0; k < 4; k++) begin : g_macro
    fakeram_256x64 u_ram (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (wdata[64*k +: 64]),
      .rd_out  (rdata[64*k +: 64])
    );
  end

endmodule
