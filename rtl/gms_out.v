// Output muon pairs

module gms_out (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  input  wire        vertex_valid,
  input  wire        vertex_first,
  input  wire [63:0] vertex_muon,
  input  wire [11:0] vertex_bx,

  input  wire        iso_valid,
  input  wire [1:0]  iso_bits,

  output wire [63:0] gm_muon0,
  output wire [63:0] gm_muon1,
  output wire        gm_valid,
  output wire        gm_first,
  output wire [11:0] gm_bx
);

  // Store the muon words in arrival order
  reg  [2:0] word_count;
  wire [2:0] word_index = vertex_first ? 3'd0 : word_count;
  wire [1:0] unused_iso_field = vertex_muon[35:34];

  always @(posedge clk) begin
    if (rst) begin
      word_count <= 3'd0;
    end else if (vertex_valid) begin
      word_count <= word_index + 3'd1;
    end
  end

  wire [495:0] word_store;

  genvar entry;
  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : gen_word
      reg [61:0] word;
      wire       word_clk;

      gms_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (vertex_valid & (word_index == entry)),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always @(posedge word_clk) begin
        word <= {vertex_muon[63:36], vertex_muon[33:0]};
      end

      assign word_store[62*entry +: 62] = word;
    end
  endgenerate

  // Store the isolation bits in arrival order
  reg [2:0]  iso_count;
  reg [15:0] iso_store;
  wire       iso_clk;

  always @(posedge clk) begin
    if (rst) begin
      iso_count <= 3'd0;
    end else if (vertex_first) begin
      iso_count <= 3'd0;
    end else if (iso_valid) begin
      iso_count <= iso_count + 3'd1;
    end
  end

  gms_clock_gate u_iso_gate (
    .clk         (clk),
    .enable      (iso_valid),
    .test_enable (scan_en),
    .gated_clk   (iso_clk)
  );

  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : gen_iso
      always @(posedge iso_clk) begin
        if (iso_count == entry) begin
          iso_store[2*entry +: 2] <= iso_bits;
        end
      end
    end
  endgenerate

  // Send the pairs 18 to 21 cycles after the first vertex
  reg  [4:0] pair_count;
  wire       pair_load = (pair_count >= 5'd18);
  wire [1:0] pair_index = pair_count[1:0] + 2'd2;

  always @(posedge clk) begin
    if (rst) begin
      pair_count <= 5'd0;
    end else if (vertex_first) begin
      pair_count <= 5'd1;
    end else if (pair_count == 5'd21) begin
      pair_count <= 5'd0;
    end else if (pair_count != 5'd0) begin
      pair_count <= pair_count + 5'd1;
    end
  end

  wire [61:0] even_word = word_store[124*pair_index +: 62];
  wire [61:0] odd_word = word_store[124*pair_index + 62 +: 62];
  wire [1:0]  even_iso = iso_store[4*pair_index +: 2];
  wire [1:0]  odd_iso = iso_store[4*pair_index + 2 +: 2];
  wire [63:0] even_muon = {even_word[61:34], even_iso, even_word[33:0]};
  wire [63:0] odd_muon = {odd_word[61:34], odd_iso, odd_word[33:0]};

  // Drive zeros whenever no pair is sent
  wire       send = pair_load & ~rst;
  reg        out_valid;
  reg        out_first;
  reg [63:0] out_muon0;
  reg [63:0] out_muon1;
  reg [11:0] out_bx;
  wire       out_clk;

  always @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= send;
      out_first <= send & (pair_index == 2'd0);
    end
  end

  // Clock the data also in reset and in the cycle after the last pair, so that it returns to zero
  gms_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (send | out_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always @(posedge out_clk) begin
    out_muon0 <= send ? even_muon : 64'd0;
    out_muon1 <= send ? odd_muon : 64'd0;
    out_bx <= send ? vertex_bx : 12'd0;
  end

  assign gm_muon0 = out_muon0;
  assign gm_muon1 = out_muon1;
  assign gm_valid = out_valid;
  assign gm_first = out_first;
  assign gm_bx = out_bx;

endmodule
