// Isolation sums

module gms_iso (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  input  wire         vertex_valid,
  input  wire         vertex_first,
  input  wire         vertex_nonempty,
  input  wire [4:0]   vertex_row,
  input  wire [5:0]   vertex_column,
  input  wire [11:0]  vertex_bx,
  input  wire [1:0]   vertex_tag,

  input  wire         bank_write_enable,
  input  wire [6:0]   bank_write_address,
  input  wire [255:0] bank_write_data,
  input  wire [3:0]   slot_complete,
  input  wire [47:0]  slot_bx,

  input  wire [53:0]  cfg_iso_thr,

  output wire         iso_valid,
  output wire [1:0]   iso_bits,
  output wire         iso_miss
);

  // Queue the window of each muon until its reads
  reg  [2:0] write_count;
  wire [2:0] write_index = vertex_first ? 3'd0 : write_count;

  always @(posedge clk) begin
    if (rst) begin
      write_count <= 3'd0;
    end else if (vertex_valid) begin
      write_count <= write_index + 3'd1;
    end
  end

  wire [7:0]  queue_nonempty;
  wire [39:0] queue_row;
  wire [47:0] queue_column;

  genvar entry;
  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : gen_queue
      reg       nonempty;
      reg [4:0] row;
      reg [5:0] column;
      wire      entry_clk;

      gms_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (vertex_valid & (write_index == entry)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        nonempty <= vertex_nonempty;
        row <= vertex_row;
        column <= vertex_column;
      end

      assign queue_nonempty[entry] = nonempty;
      assign queue_row[5*entry +: 5] = row;
      assign queue_column[6*entry +: 6] = column;
    end
  endgenerate

  // Read each muon in two cycles, the first one straight from the extrapolation
  reg       read_active;
  reg [3:0] read_count;

  wire       read_now = vertex_first | read_active;
  wire [2:0] read_muon = vertex_first ? 3'd0 : read_count[3:1];
  wire       read_phase = ~vertex_first & read_count[0];

  always @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_count <= 4'd0;
    end else if (vertex_first) begin
      read_active <= 1'b1;
      read_count <= 4'd1;
    end else if (read_active) begin
      read_active <= (read_count != 4'd15);
      read_count <= read_count + 4'd1;
    end
  end

  wire       muon_nonempty = vertex_first ? vertex_nonempty : queue_nonempty[read_muon];
  wire [4:0] muon_row = vertex_first ? vertex_row : queue_row[5*read_muon +: 5];
  wire [5:0] muon_column = vertex_first ? vertex_column : queue_column[6*read_muon +: 6];

  // Split the centre column into segment and index
  // The index subtracts 0, 12 or 24 in four bits, which is exact because the result is below 12.
  wire [1:0] centre_segment = (muon_column >= 6'd24) ? 2'd2 : ((muon_column >= 6'd12) ? 2'd1 : 2'd0);
  wire [3:0] centre_offset = (muon_column >= 6'd24) ? 4'd8 : ((muon_column >= 6'd12) ? 4'd12 : 4'd0);
  wire [3:0] centre_index = muon_column[3:0] - centre_offset;
  wire       centre_first = (centre_index == 4'd0);
  wire       centre_last = (centre_index == 4'd11);

  // Place the left column in the first read and the right column in the second
  wire [1:0] left_segment = ~centre_first ? centre_segment : ((centre_segment == 2'd0) ? 2'd2 : centre_segment - 2'd1);
  wire [1:0] right_segment = ~centre_last ? centre_segment : ((centre_segment == 2'd2) ? 2'd0 : centre_segment + 2'd1);
  wire [3:0] left_index = centre_first ? 4'd11 : centre_index - 4'd1;
  wire [3:0] right_index = centre_last ? 4'd0 : centre_index + 4'd1;
  wire [1:0] read_segment = read_phase ? right_segment : left_segment;
  wire [3:0] outer_index = read_phase ? right_index : left_index;
  wire       centre_here = read_phase ? centre_first : ~centre_first;

  // Find the row group of each bank and whether its row is inside the calorimeter
  // The window is rows muon_row - 2 to muon_row + 1. Counting in rows plus four keeps the numbers positive.
  wire [2:0] row_quad = muon_row[4:2] + {2'd0, muon_row[1]};
  wire [1:0] row_phase = {~muon_row[1], muon_row[0]};
  wire [3:0] row_wrap = {1'b0, (row_phase == 2'd3), row_phase[1], (row_phase != 2'd0)};
  wire [3:0] bank_valid;
  wire [27:0] bank_address;

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : gen_window
      wire [3:0] group_plus_one = {1'b0, row_quad} + {3'd0, row_wrap[bank]};
      wire [2:0] group = group_plus_one[2:0] - 3'd1;

      assign bank_valid[bank] = (group_plus_one != 4'd0) & (group_plus_one != 4'd8);
      assign bank_address[7*bank +: 7] = {vertex_bx[1:0], group, read_segment};
    end
  endgenerate

  wire [3:0] bank_read = {4{read_now & muon_nonempty}} & bank_valid;

  // Check the slot just before each read edge
  wire [1:0]  slot = vertex_bx[1:0];
  wire [11:0] slot_number = slot_bx[12*slot +: 12];
  wire        slot_match = slot_complete[slot] & (slot_number == vertex_bx);

  // Read the banks
  wire [255:0] bank_read_data;

  gms_calo_bank u_bank0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (bank_read[0]),
    .read_address  (bank_address[6:0]),
    .read_data     (bank_read_data[63:0]),
    .write_enable  (bank_write_enable),
    .write_address (bank_write_address),
    .write_data    (bank_write_data[63:0])
  );

  gms_calo_bank u_bank1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (bank_read[1]),
    .read_address  (bank_address[13:7]),
    .read_data     (bank_read_data[127:64]),
    .write_enable  (bank_write_enable),
    .write_address (bank_write_address),
    .write_data    (bank_write_data[127:64])
  );

  gms_calo_bank u_bank2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (bank_read[2]),
    .read_address  (bank_address[20:14]),
    .read_data     (bank_read_data[191:128]),
    .write_enable  (bank_write_enable),
    .write_address (bank_write_address),
    .write_data    (bank_write_data[191:128])
  );

  gms_calo_bank u_bank3 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (bank_read[3]),
    .read_address  (bank_address[27:21]),
    .read_data     (bank_read_data[255:192]),
    .write_enable  (bank_write_enable),
    .write_address (bank_write_address),
    .write_data    (bank_write_data[255:192])
  );

  // Register the column selects with the read
  reg        info_valid;
  reg        info_phase;
  reg        info_nonempty;
  reg        info_match;
  reg [3:0]  info_rows;
  reg [11:0] info_outer;
  reg [11:0] info_centre;
  wire       info_clk;

  always @(posedge clk) begin
    if (rst) begin
      info_valid <= 1'b0;
      info_phase <= 1'b0;
    end else begin
      info_valid <= read_now;
      info_phase <= read_phase;
    end
  end

  gms_clock_gate u_info_gate (
    .clk         (clk),
    .enable      (read_now),
    .test_enable (scan_en),
    .gated_clk   (info_clk)
  );

  always @(posedge info_clk) begin
    info_nonempty <= muon_nonempty;
    info_match <= slot_match;
    info_rows <= bank_valid;
    info_outer <= 12'd1 << outer_index;
    info_centre <= centre_here ? (12'd1 << centre_index) : 12'd0;
  end

  // Pick the outer and centre sums of each row from the read words
  reg [19:0] select_outer;
  reg [19:0] select_centre;
  wire [15:0] unused_bank_bits;

  integer row_index;
  integer column_index;

  always @(*) begin
    select_outer = 20'd0;
    select_centre = 20'd0;
    for (row_index = 0; row_index < 4; row_index = row_index + 1) begin
      for (column_index = 0; column_index < 12; column_index = column_index + 1) begin
        select_outer[5*row_index +: 5] = select_outer[5*row_index +: 5] | ({5{info_outer[column_index] & info_rows[row_index]}} & bank_read_data[64*row_index + 5*column_index +: 5]);
        select_centre[5*row_index +: 5] = select_centre[5*row_index +: 5] | ({5{info_centre[column_index] & info_rows[row_index]}} & bank_read_data[64*row_index + 5*column_index +: 5]);
      end
    end
  end

  assign unused_bank_bits = {bank_read_data[255:252], bank_read_data[191:188], bank_read_data[127:124], bank_read_data[63:60]};

  reg        pick_valid;
  reg        pick_phase;
  reg        pick_nonempty;
  reg        pick_match;
  reg [19:0] pick_outer;
  reg [19:0] pick_centre;
  wire       pick_clk;

  always @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      pick_phase <= 1'b0;
    end else begin
      pick_valid <= info_valid;
      pick_phase <= info_phase;
    end
  end

  gms_clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (info_valid),
    .test_enable (scan_en),
    .gated_clk   (pick_clk)
  );

  always @(posedge pick_clk) begin
    pick_nonempty <= info_nonempty;
    pick_match <= info_match;
    pick_outer <= select_outer;
    pick_centre <= select_centre;
  end

  // Keep the first read of the muon
  reg        hold_match;
  reg [19:0] hold_outer;
  reg [19:0] hold_centre;
  wire       hold_clk;
  wire       hold_load = pick_valid & ~pick_phase;

  gms_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always @(posedge hold_clk) begin
    hold_match <= pick_match;
    hold_outer <= pick_outer;
    hold_centre <= pick_centre;
  end

  // Sum the three columns of each row
  reg        row_valid;
  reg        row_nonempty;
  reg        row_match;
  reg [27:0] row_sum;
  wire       row_clk;
  wire       row_load = pick_valid & pick_phase;
  wire [27:0] row_total;

  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : gen_row_sum
      wire [6:0] left = {2'd0, hold_outer[5*bank +: 5]};
      wire [6:0] centre = {2'd0, hold_centre[5*bank +: 5] | pick_centre[5*bank +: 5]};
      wire [6:0] right = {2'd0, pick_outer[5*bank +: 5]};

      assign row_total[7*bank +: 7] = left + centre + right;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= row_load;
    end
  end

  gms_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always @(posedge row_clk) begin
    row_nonempty <= pick_nonempty;
    row_match <= hold_match & pick_match;
    row_sum <= row_total;
  end

  // Sum the four rows
  reg       total_valid;
  reg       total_nonempty;
  reg       total_match;
  reg [8:0] total_sum;
  wire      total_clk;

  always @(posedge clk) begin
    if (rst) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= row_valid;
    end
  end

  gms_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always @(posedge total_clk) begin
    total_nonempty <= row_nonempty;
    total_match <= row_match;
    total_sum <= {2'd0, row_sum[6:0]} + {2'd0, row_sum[13:7]} + {2'd0, row_sum[20:14]} + {2'd0, row_sum[27:21]};
  end

  // Compare with the thresholds of the crossing's snapshot
  wire [17:0] threshold = (vertex_tag == 2'd2) ? cfg_iso_thr[53:36] : ((vertex_tag == 2'd1) ? cfg_iso_thr[35:18] : cfg_iso_thr[17:0]);
  wire        counted = total_nonempty & total_match;

  reg       result_valid;
  reg       result_miss;
  reg [1:0] result_bits;
  wire      result_clk;

  always @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_miss <= 1'b0;
    end else begin
      result_valid <= total_valid;
      result_miss <= total_valid & total_nonempty & ~total_match;
    end
  end

  gms_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (total_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always @(posedge result_clk) begin
    result_bits[0] <= counted & (total_sum <= threshold[8:0]);
    result_bits[1] <= counted & (total_sum <= threshold[17:9]);
  end

  assign iso_valid = result_valid;
  assign iso_bits = result_bits;
  assign iso_miss = result_miss;

endmodule
