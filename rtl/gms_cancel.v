// Duplicate cancellation

module gms_cancel (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire [5:0]   cfg_cancel_eta,
  input  wire [5:0]   cfg_cancel_phi,
  input  wire         rank_valid,
  input  wire [3:0]   rank_sector,
  input  wire         rank_wrap,
  input  wire [431:0] rank_cand,
  input  wire [116:0] rank_key,
  input  wire [89:0]  rank_sphi,
  output wire         cancel_valid,
  output wire         cancel_first,
  output wire [3:0]   cancel_sector,
  output wire [431:0] cancel_cand,
  output wire [116:0] cancel_key,
  output wire [89:0]  cancel_sphi
);

  // Pair stage, one sector behind rank
  reg         pair_valid;
  reg [3:0]   pair_sector;
  reg         pair_wrap;
  reg [431:0] pair_cand;
  reg [116:0] pair_key;
  reg [89:0]  pair_sphi;
  reg [98:0]  pair_shift;
  reg [17:0]  inner_match;
  reg [17:0]  inner_win;
  reg [26:0]  cross_match;
  reg [26:0]  cross_win;

  // Drop stage
  reg         drop_valid;
  reg [3:0]   drop_sector;
  reg         drop_wrap;
  reg [431:0] drop_cand;
  reg [116:0] drop_key;
  reg [89:0]  drop_sphi;
  reg [8:0]   drop_early;
  reg [8:0]   sector0_drop;

  // Output stage
  reg         out_valid;
  reg         out_first;
  reg [3:0]   out_sector;
  reg [431:0] out_cand;
  reg [116:0] out_key;
  reg [89:0]  out_sphi;

  wire pair_clk;
  wire drop_clk;
  wire sector0_clk;
  wire out_clk;

  wire signed [10:0] eta_window = {5'd0, cfg_cancel_eta};
  wire signed [11:0] phi_window = {6'd0, cfg_cancel_phi};

  // Judge every barrel-overlap and overlap-endcap pair of the ranked sector
  wire [17:0] inner_match_next;
  wire [17:0] inner_win_next;

  genvar k;
  genvar j;
  generate
    for (k = 0; k < 18; k = k + 1) begin : g_inner
      localparam integer A = (k < 9) ? k / 3 : 3 + (k - 9) / 3;
      localparam integer B = (k < 9) ? 3 + k % 3 : 6 + (k - 9) % 3;
      wire [12:0]        key_a = rank_key[13*A+12:13*A];
      wire [12:0]        key_b = rank_key[13*B+12:13*B];
      wire signed [10:0] eta_a = {{2{rank_cand[48*A+21]}}, rank_cand[48*A+21:48*A+13]};
      wire signed [10:0] eta_b = {{2{rank_cand[48*B+21]}}, rank_cand[48*B+21:48*B+13]};
      wire signed [11:0] phi_a = {{2{rank_sphi[10*A+9]}}, rank_sphi[10*A+9:10*A]};
      wire signed [11:0] phi_b = {{2{rank_sphi[10*B+9]}}, rank_sphi[10*B+9:10*B]};
      wire signed [10:0] eta_upper = eta_b + eta_window - eta_a;
      wire signed [10:0] eta_lower = eta_a + eta_window - eta_b;
      wire signed [11:0] phi_upper = phi_b + phi_window - phi_a;
      wire signed [11:0] phi_lower = phi_a + phi_window - phi_b;
      wire               occupied = (key_a != 13'd0) & (key_b != 13'd0);
      wire               near = (eta_upper >= 11'sd0) & (eta_lower >= 11'sd0) & (phi_upper >= 12'sd0) & (phi_lower >= 12'sd0);
      assign inner_match_next[k] = occupied & near;
      // The first of the pair has the lower position, so it wins a tie
      assign inner_win_next[k] = (key_a >= key_b);
    end
  endgenerate

  // Judge every pair of one region in the ranked and the previous sector
  wire        cross_enable = rank_valid & pair_valid;
  wire [26:0] cross_match_next;
  wire [26:0] cross_win_next;

  generate
    for (k = 0; k < 27; k = k + 1) begin : g_cross
      localparam integer P = 3 * (k / 9) + (k / 3) % 3;
      localparam integer C = 3 * (k / 9) + k % 3;
      wire [12:0]        key_p = pair_key[13*P+12:13*P];
      wire [12:0]        key_c = rank_key[13*C+12:13*C];
      wire signed [10:0] eta_p = {{2{pair_cand[48*P+21]}}, pair_cand[48*P+21:48*P+13]};
      wire signed [10:0] eta_c = {{2{rank_cand[48*C+21]}}, rank_cand[48*C+21:48*C+13]};
      wire signed [11:0] phi_p = {pair_shift[11*P+10], pair_shift[11*P+10:11*P]};
      wire signed [11:0] phi_c = {{2{rank_sphi[10*C+9]}}, rank_sphi[10*C+9:10*C]};
      wire signed [10:0] eta_upper = eta_c + eta_window - eta_p;
      wire signed [10:0] eta_lower = eta_p + eta_window - eta_c;
      wire signed [11:0] phi_upper = phi_c + phi_window - phi_p;
      wire signed [11:0] phi_lower = phi_p + phi_window - phi_c;
      wire               occupied = (key_p != 13'd0) & (key_c != 13'd0);
      wire               near = (eta_upper >= 11'sd0) & (eta_lower >= 11'sd0) & (phi_upper >= 12'sd0) & (phi_lower >= 12'sd0);
      assign cross_match_next[k] = cross_enable & occupied & near;
      // The earlier sector wins a tie, except sector 11 against sector 0
      assign cross_win_next[k] = ({key_p, ~rank_wrap} > {key_c, 1'b0});
    end
  endgenerate

  // Move the previous sector's phi back by one sector width
  wire [98:0] shift_next;

  generate
    for (j = 0; j < 9; j = j + 1) begin : g_shift
      wire signed [10:0] phi = {rank_sphi[10*j+9], rank_sphi[10*j+9:10*j]};
      assign shift_next[11*j+10:11*j] = phi - 11'sd48;
    end
  endgenerate

  // Register the pair results
  always @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
      pair_sector <= 4'd0;
      pair_wrap <= 1'b0;
    end else begin
      pair_valid <= rank_valid;
      pair_sector <= rank_sector;
      pair_wrap <= rank_wrap;
    end
  end

  gms_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (rank_valid),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always @(posedge pair_clk) begin
    pair_cand <= rank_cand;
    pair_key <= rank_key;
    pair_sphi <= rank_sphi;
    pair_shift <= shift_next;
    inner_match <= inner_match_next;
    inner_win <= inner_win_next;
    cross_match <= cross_match_next;
    cross_win <= cross_win_next;
  end

  // Collect the drops of each candidate
  wire [8:0] early_next;
  wire [8:0] late_drop;

  generate
    for (j = 0; j < 9; j = j + 1) begin : g_drop
      wire [17:0] inner_hits;
      wire [26:0] later_hits;
      wire [26:0] earlier_hits;

      for (k = 0; k < 18; k = k + 1) begin : g_inner_hit
        localparam integer A = (k < 9) ? k / 3 : 3 + (k - 9) / 3;
        localparam integer B = (k < 9) ? 3 + k % 3 : 6 + (k - 9) % 3;
        if (A == j) begin : g_first
          assign inner_hits[k] = inner_match[k] & ~inner_win[k];
        end else if (B == j) begin : g_second
          assign inner_hits[k] = inner_match[k] & inner_win[k];
        end else begin : g_none
          assign inner_hits[k] = 1'b0;
        end
      end

      for (k = 0; k < 27; k = k + 1) begin : g_cross_hit
        localparam integer P = 3 * (k / 9) + (k / 3) % 3;
        localparam integer C = 3 * (k / 9) + k % 3;
        if (C == j) begin : g_later
          assign later_hits[k] = cross_match[k] & cross_win[k];
        end else begin : g_later_none
          assign later_hits[k] = 1'b0;
        end
        if (P == j) begin : g_earlier
          assign earlier_hits[k] = cross_match[k] & ~cross_win[k];
        end else begin : g_earlier_none
          assign earlier_hits[k] = 1'b0;
        end
      end

      assign early_next[j] = (|inner_hits) | (|later_hits);
      // The pair bits are stale when no sector follows, so qualify them
      assign late_drop[j] = pair_valid & (|earlier_hits);
    end
  endgenerate

  // Register the sector with its early drops
  always @(posedge clk) begin
    if (rst) begin
      drop_valid <= 1'b0;
      drop_sector <= 4'd0;
      drop_wrap <= 1'b0;
    end else begin
      drop_valid <= pair_valid;
      drop_sector <= pair_sector;
      drop_wrap <= pair_wrap;
    end
  end

  gms_clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gated_clk   (drop_clk)
  );

  always @(posedge drop_clk) begin
    drop_cand <= pair_cand;
    drop_key <= pair_key;
    drop_sphi <= pair_sphi;
    drop_early <= early_next;
  end

  // Keep the drops of sector 0 for its second pass
  wire first_pass = drop_valid & (drop_sector == 4'd0) & ~drop_wrap;
  wire [8:0] sector_drop = drop_early | late_drop;

  gms_clock_gate u_sector0_gate (
    .clk         (clk),
    .enable      (first_pass),
    .test_enable (scan_en),
    .gated_clk   (sector0_clk)
  );

  always @(posedge sector0_clk) begin
    sector0_drop <= sector_drop;
  end

  // Clear the keys of dropped candidates
  wire [8:0]   total_drop = drop_wrap ? (sector_drop | sector0_drop) : sector_drop;
  wire [116:0] kept_key;

  generate
    for (j = 0; j < 9; j = j + 1) begin : g_clear
      assign kept_key[13*j+12:13*j] = total_drop[j] ? 13'd0 : drop_key[13*j+12:13*j];
    end
  endgenerate

  // Register the list, sectors 1 to 11 and then sector 0
  wire out_next = drop_valid & ~first_pass;

  always @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_sector <= 4'd0;
    end else begin
      out_valid <= out_next;
      out_first <= drop_valid & (drop_sector == 4'd1);
      out_sector <= drop_sector;
    end
  end

  gms_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_next),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always @(posedge out_clk) begin
    out_cand <= drop_cand;
    out_key <= kept_key;
    out_sphi <= drop_sphi;
  end

  assign cancel_valid = out_valid;
  assign cancel_first = out_first;
  assign cancel_sector = out_sector;
  assign cancel_cand = out_cand;
  assign cancel_key = out_key;
  assign cancel_sphi = out_sphi;

endmodule
