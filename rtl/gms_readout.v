// Readout bus stages

module gms_readout (
  input  wire         clk,
  input  wire [287:0] ro_in,
  output wire [287:0] ro_out
);

  // Keep both stages free-running, with no reset and no clock gate
  reg [287:0] stage1_reg;
  reg [287:0] stage2_reg;

  always @(posedge clk) begin
    stage1_reg <= ro_in;
    stage2_reg <= stage1_reg;
  end

  assign ro_out = stage2_reg;

endmodule
