// Phi scaling to the global unit

module gms_scale (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        enable,
  input  wire [89:0] local_phi,
  output wire [89:0] scaled_phi
);

  reg [89:0] scaled_reg;

  wire scale_clk;

  // Multiply by shift and add in canonic signed digit form, with shared terms, as in
  // 'FPGA based FIR filter for Satellite Application', section 2.2 'The CSD and FCSD
  // Representation', and 'Design of Low Power Optimized Filter Architecture using VLSI
  // Technique', section III.c 'MCM Form'. Overlap: 437 = 512 - 16 x 5 + 5, with the term
  // 5 x phi built once. Endcap: 546 = 2 x 273 and 273 = 256 + 17, with 17 x phi built once.
  wire [89:0] scaled_next;

  genvar i;
  generate
    for (i = 0; i < 3; i = i + 1) begin : g_barrel
      assign scaled_next[10*i+9:10*i] = local_phi[10*i+9:10*i];
    end

    for (i = 3; i < 6; i = i + 1) begin : g_overlap
      wire signed [9:0]  phi = local_phi[10*i+9:10*i];
      wire signed [21:0] wide = {{12{phi[9]}}, phi};
      wire signed [21:0] times5 = wide + (wide <<< 2);
      wire signed [21:0] times437 = (wide <<< 9) - (times5 <<< 4) + times5;
      wire signed [21:0] rounded = times437 + 22'sd2048;
      assign scaled_next[10*i+9:10*i] = rounded[21:12];
    end

    for (i = 6; i < 9; i = i + 1) begin : g_endcap
      wire signed [9:0]  phi = local_phi[10*i+9:10*i];
      wire signed [21:0] wide = {{12{phi[9]}}, phi};
      wire signed [21:0] times17 = wide + (wide <<< 4);
      wire signed [21:0] times273 = (wide <<< 8) + times17;
      wire signed [21:0] rounded = times273 + 22'sd1024;
      assign scaled_next[10*i+9:10*i] = rounded[20:11];
    end
  endgenerate

  // Register the scaled phi
  gms_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always @(posedge scale_clk) begin
    scaled_reg <= scaled_next;
  end

  assign scaled_phi = scaled_reg;

endmodule
