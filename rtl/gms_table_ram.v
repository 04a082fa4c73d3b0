// Extrapolation table RAM

module gms_table_ram (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        enable,
  input  wire        write,
  input  wire [7:0]  address,
  input  wire [31:0] write_data,
  output wire [31:0] read_data
);

  wire ram_enable = enable & ~scan_en;
  wire ram_clk;

  // Clock the macro only on an access
  gms_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ram_enable),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  fakeram7_256x32 u_ram (
    .clk     (ram_clk),
    .ce_in   (ram_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
