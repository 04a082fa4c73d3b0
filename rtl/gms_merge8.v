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

  // Keep the better of A[i] and B[7-i] and half-clean the result at distance 4
  // The best eight form a bitonic list. The cleaner's compare is taken from four compares of
  // the inputs, made beside the first ones, so that the stage has one compare in series.
  wire [3*ROW-1:0] levels;

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_first
      wire [WIDTH-1:0] a_upper = list_a[WIDTH*i+WIDTH-1:WIDTH*i];
      wire [WIDTH-1:0] b_upper = list_b[WIDTH*(7-i)+WIDTH-1:WIDTH*(7-i)];
      wire [WIDTH-1:0] a_lower = list_a[WIDTH*(i+4)+WIDTH-1:WIDTH*(i+4)];
      wire [WIDTH-1:0] b_lower = list_b[WIDTH*(3-i)+WIDTH-1:WIDTH*(3-i)];
      wire [20:0]      a_upper_rank = {a_upper[78:66], ~a_upper[65:58]};
      wire [20:0]      b_upper_rank = {b_upper[78:66], ~b_upper[65:58]};
      wire [20:0]      a_lower_rank = {a_lower[78:66], ~a_lower[65:58]};
      wire [20:0]      b_lower_rank = {b_lower[78:66], ~b_lower[65:58]};
      wire             take_b_upper = (b_upper_rank > a_upper_rank);
      wire             take_b_lower = (b_lower_rank > a_lower_rank);
      wire             a_over_a = (a_lower_rank > a_upper_rank);
      wire             a_over_b = (a_lower_rank > b_upper_rank);
      wire             b_over_a = (b_lower_rank > a_upper_rank);
      wire             b_over_b = (b_lower_rank > b_upper_rank);
      wire             swap_a = take_b_upper ? a_over_b : a_over_a;
      wire             swap_b = take_b_upper ? b_over_b : b_over_a;
      wire             swap = take_b_lower ? swap_b : swap_a;
      wire [WIDTH-1:0] upper = take_b_upper ? b_upper : a_upper;
      wire [WIDTH-1:0] lower = take_b_lower ? b_lower : a_lower;
      assign levels[WIDTH*i+WIDTH-1:WIDTH*i] = swap ? lower : upper;
      assign levels[WIDTH*(i+4)+WIDTH-1:WIDTH*(i+4)] = swap ? upper : lower;
    end
  endgenerate

  // Half-clean at distance 2 and 1
  generate
    for (l = 1; l < 3; l = l + 1) begin : g_clean
      localparam integer DISTANCE = 4 >> l;
      wire [ROW-1:0] clean_in;

      if (l == 1) begin : g_in_half
        assign clean_in = half;
      end else begin : g_in
        assign clean_in = levels[ROW*(l-1)+ROW-1:ROW*(l-1)];
      end

      for (i = 0; i < 8; i = i + 1) begin : g_position
        if ((i / DISTANCE) % 2 == 0) begin : g_upper
          wire [WIDTH-1:0] upper = clean_in[WIDTH*i+WIDTH-1:WIDTH*i];
          wire [WIDTH-1:0] lower = clean_in[WIDTH*(i+DISTANCE)+WIDTH-1:WIDTH*(i+DISTANCE)];
          wire [20:0]      upper_rank = {upper[78:66], ~upper[65:58]};
          wire [20:0]      lower_rank = {lower[78:66], ~lower[65:58]};
          wire             swap = (lower_rank > upper_rank);
          assign levels[ROW*l+WIDTH*i+WIDTH-1:ROW*l+WIDTH*i] = swap ? lower : upper;
          assign levels[ROW*l+WIDTH*(i+DISTANCE)+WIDTH-1:ROW*l+WIDTH*(i+DISTANCE)] = swap ? upper : lower;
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
    half <= levels[ROW-1:0];
  end

  always @(posedge out_clk) begin
    merged <= levels[3*ROW-1:2*ROW];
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
