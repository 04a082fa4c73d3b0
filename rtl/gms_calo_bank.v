// Calorimeter bank

module gms_calo_bank (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        read_enable,
  input  wire [6:0]  read_address,
  output wire [63:0] read_data,
  input  wire        write_enable,
  input  wire [6:0]  write_address,
  input  wire [63:0] write_data
);

  wire ram_read_enable = read_enable & ~scan_en;
  wire ram_write_enable = write_enable & ~scan_en;
  wire read_clk;
  wire write_clk;

  // Clock each port only on an access
  gms_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (ram_read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  gms_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (ram_write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 u_ram (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .ren_in    (ram_read_enable),
    .wen_in    (ram_write_enable),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
