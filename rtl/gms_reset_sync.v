// Core reset synchronizer

module gms_reset_sync (
  input  wire clk,
  input  wire rst_n,
  output wire rst
);

  reg stage1;
  reg stage2;
  reg rst_reg;

  // Take rst_n through two stages, then one distribution register
  always @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
    rst_reg <= ~stage2;
  end

  assign rst = rst_reg;

endmodule
