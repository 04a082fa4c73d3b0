// Nine-input sorting network

module gms_sort9 (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         cancel_valid,
  input  wire         cancel_first,
  input  wire [3:0]   cancel_sector,
  input  wire [431:0] cancel_cand,
  input  wire [116:0] cancel_key,
  input  wire [89:0]  cancel_sphi,
  output wire         sort_valid,
  output wire         sort_first,
  output wire [383:0] sort_cand,
  output wire [103:0] sort_key,
  output wire [63:0]  sort_pos,
  output wire [79:0]  sort_sphi
);

  // Record: key [74:62], region and index [61:58], sphi [57:48], candidate [47:0]
  localparam WIDTH = 75;
  localparam ROW = 9 * WIDTH;

  // Depth-7 network of 25 compare-exchanges, one byte per pair, layer 1 in the low word
  localparam [223:0] NETWORK = {
    32'h12_34_56_00,
    32'h23_45_67_00,
    32'h01_24_35_68,
    32'h14_36_57_00,
    32'h02_13_45_78,
    32'h07_24_38_56,
    32'h03_17_25_48
  };

  function integer partner;
    input integer layer;
    input integer position;
    integer slot;
    integer low;
    integer high;
    begin
      partner = position;
      for (slot = 0; slot < 4; slot = slot + 1) begin
        high = {28'd0, NETWORK[32*layer+8*slot+4+:4]};
        low = {28'd0, NETWORK[32*layer+8*slot+:4]};
        if (high != low) begin
          if (high == position) begin
            partner = low;
          end
          if (low == position) begin
            partner = high;
          end
        end
      end
    end
  endfunction

  reg         valid1;
  reg         valid2;
  reg         valid3;
  reg         valid4;
  reg         first1;
  reg         first2;
  reg         first3;
  reg         first4;
  reg [3:0]   sector1;
  reg [3:0]   sector2;
  reg [3:0]   sector3;
  reg [3:0]   sector4;
  reg [ROW-1:0] stage1;
  reg [ROW-1:0] stage2;
  reg [ROW-WIDTH-1:0] stage3;
  reg [ROW-WIDTH-1:0] stage4;

  wire clk1;
  wire clk2;
  wire clk3;
  wire clk4;

  // Build the records of the list
  wire [ROW-1:0] records;

  genvar i;
  genvar l;
  generate
    for (i = 0; i < 9; i = i + 1) begin : g_record
      localparam integer REGION = i / 3;
      localparam integer INDEX = i % 3;
      assign records[WIDTH*i+74:WIDTH*i+62] = cancel_key[13*i+12:13*i];
      assign records[WIDTH*i+61:WIDTH*i+60] = REGION[1:0];
      assign records[WIDTH*i+59:WIDTH*i+58] = INDEX[1:0];
      assign records[WIDTH*i+57:WIDTH*i+48] = cancel_sphi[10*i+9:10*i];
      assign records[WIDTH*i+47:WIDTH*i] = cancel_cand[48*i+47:48*i];
    end
  endgenerate

  // Run the seven layers, two between registers. Every list holds one sector, so the
  // comparators order equal keys on region and index alone. The worst of the nine leaves
  // after layer 5.
  generate
    for (l = 0; l < 7; l = l + 1) begin : g_layer
      localparam integer IN_COUNT = (l >= 5) ? 8 : 9;
      localparam integer COUNT = (l >= 4) ? 8 : 9;
      wire [IN_COUNT*WIDTH-1:0] layer_in;
      wire [COUNT*WIDTH-1:0]    layer_out;

      if (l == 0) begin : g_in0
        assign layer_in = records;
      end else if (l == 2) begin : g_in2
        assign layer_in = stage1;
      end else if (l == 4) begin : g_in4
        assign layer_in = stage2;
      end else if (l == 6) begin : g_in6
        assign layer_in = stage3;
      end else begin : g_in
        assign layer_in = g_layer[l-1].layer_out;
      end

      for (i = 0; i < COUNT; i = i + 1) begin : g_position
        localparam integer P = partner(l, i);
        wire [WIDTH-1:0] own = layer_in[WIDTH*i+WIDTH-1:WIDTH*i];

        if (P > i) begin : g_upper
          wire [WIDTH-1:0] other = layer_in[WIDTH*P+WIDTH-1:WIDTH*P];
          wire [16:0]      own_rank = {own[74:62], ~own[61:58]};
          wire [16:0]      other_rank = {other[74:62], ~other[61:58]};
          wire             swap = (other_rank > own_rank);
          assign layer_out[WIDTH*i+WIDTH-1:WIDTH*i] = swap ? other : own;
        end else if (P < i) begin : g_lower
          wire [WIDTH-1:0] other = layer_in[WIDTH*P+WIDTH-1:WIDTH*P];
          wire [16:0]      own_rank = {own[74:62], ~own[61:58]};
          wire [16:0]      other_rank = {other[74:62], ~other[61:58]};
          wire             swap = (own_rank > other_rank);
          assign layer_out[WIDTH*i+WIDTH-1:WIDTH*i] = swap ? other : own;
        end else begin : g_pass
          assign layer_out[WIDTH*i+WIDTH-1:WIDTH*i] = own;
        end
      end
    end
  endgenerate

  // Register the four stages
  always @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      first1 <= 1'b0;
      first2 <= 1'b0;
      first3 <= 1'b0;
      first4 <= 1'b0;
    end else begin
      valid1 <= cancel_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      first1 <= cancel_first;
      first2 <= first1;
      first3 <= first2;
      first4 <= first3;
    end
  end

  gms_clock_gate u_gate1 (
    .clk         (clk),
    .enable      (cancel_valid),
    .test_enable (scan_en),
    .gated_clk   (clk1)
  );

  gms_clock_gate u_gate2 (
    .clk         (clk),
    .enable      (valid1),
    .test_enable (scan_en),
    .gated_clk   (clk2)
  );

  gms_clock_gate u_gate3 (
    .clk         (clk),
    .enable      (valid2),
    .test_enable (scan_en),
    .gated_clk   (clk3)
  );

  gms_clock_gate u_gate4 (
    .clk         (clk),
    .enable      (valid3),
    .test_enable (scan_en),
    .gated_clk   (clk4)
  );

  always @(posedge clk1) begin
    stage1 <= g_layer[1].layer_out;
    sector1 <= cancel_sector;
  end

  always @(posedge clk2) begin
    stage2 <= g_layer[3].layer_out;
    sector2 <= sector1;
  end

  always @(posedge clk3) begin
    stage3 <= g_layer[5].layer_out;
    sector3 <= sector2;
  end

  always @(posedge clk4) begin
    stage4 <= g_layer[6].layer_out;
    sector4 <= sector3;
  end

  // Split the best eight into fields
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_field
      assign sort_key[13*i+12:13*i] = stage4[WIDTH*i+74:WIDTH*i+62];
      assign sort_pos[8*i+7:8*i] = {sector4, stage4[WIDTH*i+61:WIDTH*i+58]};
      assign sort_sphi[10*i+9:10*i] = stage4[WIDTH*i+57:WIDTH*i+48];
      assign sort_cand[48*i+47:48*i] = stage4[WIDTH*i+47:WIDTH*i];
    end
  endgenerate

  assign sort_valid = valid4;
  assign sort_first = first4;

endmodule
