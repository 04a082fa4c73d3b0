// Quality remap and sort key

module gms_rank (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire [63:0]  cfg_qremap,
  input  wire [3:0]   cfg_qmin,
  input  wire [35:0]  cfg_mask,
  input  wire         frame_valid,
  input  wire [3:0]   frame_sector,
  input  wire         frame_wrap,
  input  wire [431:0] frame_cand,
  output wire         rank_valid,
  output wire [3:0]   rank_sector,
  output wire         rank_wrap,
  output wire [431:0] rank_cand,
  output wire [116:0] rank_key,
  output wire [89:0]  rank_sphi
);

  reg         valid_reg;
  reg [3:0]   sector_reg;
  reg         wrap_reg;
  reg [431:0] cand_reg;
  reg [116:0] key_reg;

  wire rank_clk;

  // Look up the sector mask of each track finder
  // Sector values 12 to 15 never arrive, and read as unmasked.
  wire [2:0] finder_masked;

  genvar finder;
  generate
    for (finder = 0; finder < 3; finder = finder + 1) begin : g_mask
      wire [15:0] sector_mask = {4'd0, cfg_mask[12*finder+:12]};
      assign finder_masked[finder] = sector_mask[frame_sector];
    end
  endgenerate

  // Form the sort keys
  wire [116:0] key_next;
  wire [89:0]  local_phi;

  genvar i;
  generate
    for (i = 0; i < 9; i = i + 1) begin : g_key
      wire [8:0] pt = frame_cand[48*i+8:48*i];
      wire [3:0] quality = frame_cand[48*i+12:48*i+9];
      wire [3:0] remapped = cfg_qremap[4*quality+:4];
      wire       kept = (pt != 9'd0) & (remapped >= cfg_qmin) & ~finder_masked[i/3];
      assign key_next[13*i+12:13*i] = kept ? {remapped, pt} : 13'd0;
      assign local_phi[10*i+9:10*i] = frame_cand[48*i+31:48*i+22];
    end
  endgenerate

  // Register the keys and the candidates
  always @(posedge clk) begin
    if (rst) begin
      valid_reg <= 1'b0;
      sector_reg <= 4'd0;
      wrap_reg <= 1'b0;
    end else begin
      valid_reg <= frame_valid;
      sector_reg <= frame_sector;
      wrap_reg <= frame_wrap;
    end
  end

  gms_clock_gate u_gate (
    .clk         (clk),
    .enable      (frame_valid),
    .test_enable (scan_en),
    .gated_clk   (rank_clk)
  );

  always @(posedge rank_clk) begin
    cand_reg <= frame_cand;
    key_reg <= key_next;
  end

  // Scale phi in the same stage
  gms_scale u_scale (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .enable     (frame_valid),
    .local_phi  (local_phi),
    .scaled_phi (rank_sphi)
  );

  assign rank_valid = valid_reg;
  assign rank_sector = sector_reg;
  assign rank_wrap = wrap_reg;
  assign rank_cand = cand_reg;
  assign rank_key = key_reg;

endmodule
