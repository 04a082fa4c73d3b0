// Bitonic merge of two lists of eight

module gms_merge8 (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         in_valid,
  input  wire [383:0] a_cand,
  input  wire [103:0] a_key,
  input  wire [63:0]  a_pos,
  input  wire [79:0]  a_sphi,
  input  wire [383:0] b_cand,
  input  wire [103:0] b_key,
  input  wire [63:0]  b_pos,
  input  wire [79:0]  b_sphi,
  output wire [383:0] out_cand,
  output wire [103:0] out_key,
  output wire [63:0]  out_pos,
  output wire [79:0]  out_sphi
);

  // Record: key [78:66], position [65:58], sphi [57:48], candidate [47:0]
  localparam WIDTH = 79;
  localparam ROW = 8 * WIDTH;

  reg           half_valid;
  reg [ROW-1:0] half;
  reg [ROW-1:0] merged;

  wire half_clk;
  wire out_clk;

  // Build the records of both lists
  wire [ROW-1:0] list_a;
  wire [ROW-1:0] list_b;

  genvar i;
  genvar l;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_record
      assign list_a[WIDTH*i+WIDTH-1:WIDTH*i] = {a_key[13*i+12:13*i], a_pos[8*i+7:8*i], a_sphi[10*i+9:10*i], a_cand[48*i+47:48*i]};
      assign list_b[WIDTH*i+WIDTH-1:WIDTH*i] = {b_key[13*i+12:13*i], b_pos[8*i+7:8*i], b_sphi[10*i+9:10*i], b_cand[48*i+47:48*i]};
    end
  endgenerate

  // Keep the better of A[i] and B[7-i], which leaves the best eight as a bitonic list
  wire [ROW-1:0] best;

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_best
      wire [WIDTH-1:0] own = list_a[WIDTH*i+WIDTH-1:WIDTH*i];
      wire [WIDTH-1:0] other = list_b[WIDTH*(7-i)+WIDTH-1:WIDTH*(7-i)];
      wire [20:0]      own_rank = {own[78:66], ~own[65:58]};
      wire [20:0]      other_rank = {other[78:66], ~other[65:58]};
      assign best[WIDTH*i+WIDTH-1:WIDTH*i] = (other_rank > own_rank) ? other : own;
    end
  endgenerate

  // Sort the bitonic list by half-cleaners at distance 4, 2 and 1
  wire [4*ROW-1:0] levels;

  assign levels[ROW-1:0] = best;

  generate
    for (l = 0; l < 3; l = l + 1) begin : g_clean
      localparam integer DISTANCE = 4 >> l;
      wire [ROW-1:0] clean_in;

      if (l == 1) begin : g_in_half
        assign clean_in = half;
      end else begin : g_in
        assign clean_in = levels[ROW*l+ROW-1:ROW*l];
      end

      for (i = 0; i < 8; i = i + 1) begin : g_position
        if ((i / DISTANCE) % 2 == 0) begin : g_upper
          wire [WIDTH-1:0] upper = clean_in[WIDTH*i+WIDTH-1:WIDTH*i];
          wire [WIDTH-1:0] lower = clean_in[WIDTH*(i+DISTANCE)+WIDTH-1:WIDTH*(i+DISTANCE)];
          wire [20:0]      upper_rank = {upper[78:66], ~upper[65:58]};
          wire [20:0]      lower_rank = {lower[78:66], ~lower[65:58]};
          wire             swap = (lower_rank > upper_rank);
          assign levels[ROW*(l+1)+WIDTH*i+WIDTH-1:ROW*(l+1)+WIDTH*i] = swap ? lower : upper;
          assign levels[ROW*(l+1)+WIDTH*(i+DISTANCE)+WIDTH-1:ROW*(l+1)+WIDTH*(i+DISTANCE)] = swap ? upper : lower;
        end
      end
    end
  endgenerate

  // Register the two stages
  always @(posedge clk) begin
    if (rst) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= in_valid;
    end
  end

  gms_clock_gate u_half_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  gms_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (half_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always @(posedge half_clk) begin
    half <= levels[2*ROW-1:ROW];
  end

  always @(posedge out_clk) begin
    merged <= levels[4*ROW-1:3*ROW];
  end

  // Split the merged list into fields
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_field
      assign out_key[13*i+12:13*i] = merged[WIDTH*i+78:WIDTH*i+66];
      assign out_pos[8*i+7:8*i] = merged[WIDTH*i+65:WIDTH*i+58];
      assign out_sphi[10*i+9:10*i] = merged[WIDTH*i+57:WIDTH*i+48];
      assign out_cand[48*i+47:48*i] = merged[WIDTH*i+47:WIDTH*i];
    end
  endgenerate

endmodule
