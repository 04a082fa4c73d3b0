// Vertex extrapolation

module gms_extrap (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  input  wire         final_valid,
  input  wire         final_keep,
  input  wire [11:0]  final_bx,
  input  wire [1:0]   final_tag,
  input  wire [383:0] final_cand,
  input  wire [103:0] final_key,
  input  wire [63:0]  final_pos,
  input  wire [79:0]  final_sphi,

  input  wire         table_request,
  input  wire         table_write,
  input  wire         table_select,
  input  wire [7:0]   table_address,
  input  wire [31:0]  table_write_data,
  output wire         table_done,
  output wire [31:0]  table_read_data,

  output wire         vertex_valid,
  output wire         vertex_first,
  output wire [63:0]  vertex_muon,
  output wire         vertex_nonempty,
  output wire [4:0]   vertex_row,
  output wire [5:0]   vertex_column,
  output wire [11:0]  vertex_bx,
  output wire [1:0]   vertex_tag
);

  // Unpack the final list
  wire [71:0]  final_pt;
  wire [31:0]  final_quality;
  wire [71:0]  final_eta;
  wire [15:0]  final_charge;
  wire [7:0]   final_nonempty;
  wire [191:0] unused_final_bits;

  genvar muon;
  generate
    for (muon = 0; muon < 8; muon = muon + 1) begin : gen_unpack
      assign final_pt[9*muon +: 9] = final_cand[48*muon +: 9];
      assign final_quality[4*muon +: 4] = final_cand[48*muon+9 +: 4];
      assign final_eta[9*muon +: 9] = final_cand[48*muon+13 +: 9];
      assign final_charge[2*muon +: 2] = final_cand[48*muon+32 +: 2];
      assign final_nonempty[muon] = |final_key[13*muon +: 13];
      assign unused_final_bits[24*muon +: 24] = {final_cand[48*muon+34 +: 14], final_cand[48*muon+22 +: 10]};
    end
  endgenerate

  wire load = final_valid & final_keep;

  // Step through the eight lookups
  reg       lookup_valid;
  reg [2:0] lookup_count;

  wire lookup_last = (lookup_count == 3'd7);
  wire lookup_next = lookup_valid & ~lookup_last;

  always @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      lookup_count <= 3'd0;
    end else if (load) begin
      lookup_valid <= 1'b1;
      lookup_count <= 3'd0;
    end else if (lookup_valid) begin
      lookup_valid <= ~lookup_last;
      lookup_count <= lookup_count + 3'd1;
    end
  end

  // Hold the crossing
  reg [11:0] crossing_bx;
  reg [1:0]  crossing_tag;
  wire       crossing_clk;

  gms_clock_gate u_crossing_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (crossing_clk)
  );

  always @(posedge crossing_clk) begin
    crossing_bx <= final_bx;
    crossing_tag <= final_tag;
  end

  // Shift the muons past the lookup, one a cycle
  reg [71:0] buffer_pt;
  reg [31:0] buffer_quality;
  reg [71:0] buffer_eta;
  reg [15:0] buffer_charge;
  reg [63:0] buffer_pos;
  reg [7:0]  buffer_nonempty;
  reg [79:0] buffer_sphi;
  wire       buffer_clk;

  gms_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (load | lookup_next),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always @(posedge buffer_clk) begin
    buffer_pt <= load ? final_pt : {final_pt[71:63], buffer_pt[71:9]};
    buffer_quality <= load ? final_quality : {final_quality[31:28], buffer_quality[31:4]};
    buffer_eta <= load ? final_eta : {final_eta[71:63], buffer_eta[71:9]};
    buffer_charge <= load ? final_charge : {final_charge[15:14], buffer_charge[15:2]};
    buffer_pos <= load ? final_pos : {final_pos[63:56], buffer_pos[63:8]};
    buffer_nonempty <= load ? final_nonempty : {final_nonempty[7], buffer_nonempty[7:1]};
    buffer_sphi <= load ? final_sphi : {final_sphi[79:70], buffer_sphi[79:10]};
  end

  // Form the table address of the next muon
  wire [8:0] next_pt = load ? final_pt[8:0] : buffer_pt[17:9];
  wire [8:0] next_eta = load ? final_eta[8:0] : buffer_eta[17:9];
  wire       next_nonempty = load ? final_nonempty[0] : buffer_nonempty[1];
  wire [8:0] next_eta_magnitude = next_eta[8] ? (9'd0 - next_eta) : next_eta;
  wire [3:0] next_pt_class = (next_pt[8:7] != 2'd0) ? 4'd15 : next_pt[6:3];
  wire [3:0] next_eta_class = next_eta_magnitude[8] ? 4'd15 : next_eta_magnitude[7:4];

  reg [7:0] lookup_address;
  reg       lookup_nonempty;
  wire      address_clk;

  gms_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (load | lookup_next),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always @(posedge address_clk) begin
    lookup_address <= {next_pt_class, next_eta_class};
    lookup_nonempty <= next_nonempty;
  end

  // Share the tables with bus accesses in cycles without a lookup
  reg  table_granted;
  wire table_grant = table_request & ~lookup_valid & ~table_granted;

  always @(posedge clk) begin
    if (rst) begin
      table_granted <= 1'b0;
    end else begin
      table_granted <= table_grant;
    end
  end

  wire        eta_enable = lookup_valid ? lookup_nonempty : (table_grant & ~table_select);
  wire        phi_enable = lookup_valid ? lookup_nonempty : (table_grant & table_select);
  wire        ram_write = ~lookup_valid & table_write;
  wire [7:0]  ram_address = lookup_valid ? lookup_address : table_address;
  wire [31:0] eta_read_data;
  wire [31:0] phi_read_data;

  gms_table_ram u_eta_table (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (eta_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (table_write_data),
    .read_data  (eta_read_data)
  );

  gms_table_ram u_phi_table (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (phi_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (table_write_data),
    .read_data  (phi_read_data)
  );

  assign table_done = table_granted;
  assign table_read_data = table_select ? phi_read_data : eta_read_data;

  // Compute the global phi while the tables are read
  wire [3:0]  sector = buffer_pos[7:4];
  wire [11:0] sector_base = {8'd0, sector} * 12'd48 + 12'd24;
  wire [11:0] sector_base_up = sector_base + 12'd576;
  wire [11:0] sector_base_down = sector_base - 12'd576;
  wire [11:0] sphi_wide = {{2{buffer_sphi[9]}}, buffer_sphi[9:0]};
  wire [11:0] gphi_sum = sector_base + sphi_wide;
  wire [11:0] gphi_up = sector_base_up + sphi_wide;
  wire [11:0] gphi_down = sector_base_down + sphi_wide;
  wire [9:0]  gphi = gphi_sum[11] ? gphi_up[9:0] : (gphi_down[11] ? gphi_sum[9:0] : gphi_down[9:0]);

  reg       b_valid;
  reg       b_first;
  reg [8:0] b_pt;
  reg [3:0] b_quality;
  reg [8:0] b_eta;
  reg [1:0] b_charge;
  reg [7:0] b_pos;
  reg       b_nonempty;
  reg [9:0] b_gphi;
  wire      b_clk;

  always @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
      b_first <= 1'b0;
    end else begin
      b_valid <= lookup_valid;
      b_first <= lookup_valid & (lookup_count == 3'd0);
    end
  end

  gms_clock_gate u_b_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  always @(posedge b_clk) begin
    b_pt <= buffer_pt[8:0];
    b_quality <= buffer_quality[3:0];
    b_eta <= buffer_eta[8:0];
    b_charge <= buffer_charge[1:0];
    b_pos <= buffer_pos[7:0];
    b_nonempty <= buffer_nonempty[0];
    b_gphi <= gphi;
  end

  // Register the table words
  reg       c_valid;
  reg       c_first;
  reg [8:0] c_deta;
  reg [9:0] c_dphi;
  reg [8:0] c_pt;
  reg [3:0] c_quality;
  reg [8:0] c_eta;
  reg [1:0] c_charge;
  reg [7:0] c_pos;
  reg       c_nonempty;
  reg [9:0] c_gphi;
  wire      c_clk;

  always @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
      c_first <= 1'b0;
    end else begin
      c_valid <= b_valid;
      c_first <= b_first;
    end
  end

  gms_clock_gate u_c_gate (
    .clk         (clk),
    .enable      (b_valid),
    .test_enable (scan_en),
    .gated_clk   (c_clk)
  );

  always @(posedge c_clk) begin
    c_deta <= eta_read_data[8:0];
    c_dphi <= phi_read_data[9:0];
    c_pt <= b_pt;
    c_quality <= b_quality;
    c_eta <= b_eta;
    c_charge <= b_charge;
    c_pos <= b_pos;
    c_nonempty <= b_nonempty;
    c_gphi <= b_gphi;
  end

  // Add the eta offset away from zero and limit the sum
  // The row number sent on is (limited eta + 232) >> 4, two rows above the first window row, to keep it positive.
  wire        eta_negative = c_eta[8];
  wire [11:0] eta_wide = {{3{c_eta[8]}}, c_eta};
  wire [11:0] deta_term = {{3{c_deta[8]}}, c_deta} ^ {12{eta_negative}};
  wire [11:0] deta_carry = {11'd0, eta_negative};
  wire [11:0] veta_sum = eta_wide + deta_term + deta_carry;
  wire [11:0] veta_high = eta_wide + deta_term + deta_carry - 12'd224;
  wire [11:0] veta_low = eta_wide + deta_term + deta_carry + 12'd223;
  wire [11:0] row_sum = eta_wide + deta_term + deta_carry + 12'd232;
  wire [11:0] row_high = eta_wide + deta_term + deta_carry - 12'd216;
  wire [11:0] row_low = eta_wide + deta_term + deta_carry + 12'd232;
  wire [8:0]  veta = ~veta_high[11] ? 9'd223 : (veta_low[11] ? 9'h121 : veta_sum[8:0]);
  wire [4:0]  row = ~row_high[11] ? 5'd28 : (row_low[11] ? 5'd0 : row_sum[8:4]);

  // Add the phi offset by charge sign, modulo 576
  wire        phi_negative = c_charge[0];
  wire [11:0] gphi_wide = {2'd0, c_gphi};
  wire [11:0] dphi_term = {{2{c_dphi[9]}}, c_dphi} ^ {12{phi_negative}};
  wire [11:0] dphi_carry = {11'd0, phi_negative};
  wire [11:0] vphi_sum = gphi_wide + dphi_term + dphi_carry;
  wire [11:0] vphi_up = gphi_wide + dphi_term + dphi_carry + 12'd576;
  wire [11:0] vphi_down = gphi_wide + dphi_term + dphi_carry - 12'd576;
  wire [9:0]  vphi = vphi_sum[11] ? vphi_up[9:0] : (vphi_down[11] ? vphi_sum[9:0] : vphi_down[9:0]);

  // Assemble the output word, zero for an empty muon
  reg        d_valid;
  reg        d_first;
  reg [63:0] d_muon;
  reg [4:0]  d_row;
  wire       d_clk;

  always @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
      d_first <= 1'b0;
    end else begin
      d_valid <= c_valid;
      d_first <= c_first;
    end
  end

  gms_clock_gate u_d_gate (
    .clk         (clk),
    .enable      (c_valid),
    .test_enable (scan_en),
    .gated_clk   (d_clk)
  );

  always @(posedge d_clk) begin
    d_muon <= c_nonempty ? {c_gphi, c_eta, 1'b1, c_pos, 2'b00, c_charge, vphi, veta, c_quality, c_pt} : 64'd0;
    d_row <= row;
  end

  wire [68:0] unused_sum_bits = {next_pt[2:0], next_eta_magnitude[3:0], gphi_sum[10], gphi_up[11:10], gphi_down[10],
                                 veta_sum[11:9], veta_high[10:0], veta_low[10:0], row_sum[11:9], row_sum[3:0],
                                 row_high[10:0], row_low[10:0], vphi_sum[10], vphi_up[11:10], vphi_down[10]};

  assign vertex_valid = d_valid;
  assign vertex_first = d_first;
  assign vertex_muon = d_muon;
  assign vertex_nonempty = d_muon[44];
  assign vertex_row = d_row;
  assign vertex_column = d_muon[31:26];
  assign vertex_bx = crossing_bx;
  assign vertex_tag = crossing_tag;

endmodule
