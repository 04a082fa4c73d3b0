// Muon stream input and framing

module gms_input (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire [143:0] mu_b_data,
  input  wire [143:0] mu_o_data,
  input  wire [143:0] mu_e_data,
  input  wire         mu_valid,
  input  wire         mu_first,
  input  wire [11:0]  mu_bx,
  output wire         crossing_start,
  output wire [1:0]   crossing_tag,
  output wire         mu_frame_error,
  output wire         frame_valid,
  output wire [3:0]   frame_sector,
  output wire         frame_wrap,
  output wire [431:0] frame_cand,
  output wire [11:0]  frame_bx,
  output wire [1:0]   frame_tag,
  output wire         frame_keep
);

  reg         port_valid;
  reg         port_first;
  reg [431:0] port_cand;
  reg [11:0]  port_bx;
  reg [4:0]   sector_count;
  reg [1:0]   tag_next;
  reg         error_reg;
  reg         keep_reg;
  reg         valid_reg;
  reg [3:0]   sector_reg;
  reg         wrap_reg;
  reg [431:0] cand_reg;
  reg [431:0] hold_cand;
  reg [11:0]  bx_reg;
  reg [1:0]   tag_reg;

  wire port_clk;
  wire frame_clk;
  wire hold_clk;

  // Register the streams at the ports
  gms_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (mu_valid),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_first <= 1'b0;
    end else begin
      port_valid <= mu_valid;
      port_first <= mu_first;
    end
  end

  always @(posedge port_clk) begin
    port_cand <= {mu_e_data, mu_o_data, mu_b_data};
    port_bx <= mu_bx;
  end

  // Decode the crossing window
  wire busy = (sector_count != 5'd0);
  wire in_sectors = busy & (sector_count <= 5'd11);
  wire in_tail = (sector_count >= 5'd12);
  wire last_count = (sector_count == 5'd24);
  wire wrap_next = (sector_count == 5'd12);

  assign crossing_start = port_first & port_valid & ~busy;

  // Check framing
  wire sector_error = in_sectors & (port_first | ~port_valid);
  wire tail_error = in_tail & port_first;

  // Count the crossing and its tag
  always @(posedge clk) begin
    if (rst) begin
      sector_count <= 5'd0;
      tag_next <= 2'd0;
      error_reg <= 1'b0;
      keep_reg <= 1'b0;
    end else begin
      error_reg <= sector_error | tail_error;
      if (crossing_start) begin
        sector_count <= 5'd1;
        tag_next <= (tag_next == 2'd2) ? 2'd0 : tag_next + 2'd1;
        keep_reg <= 1'b1;
      end else begin
        if (last_count) begin
          sector_count <= 5'd0;
        end else if (busy) begin
          sector_count <= sector_count + 5'd1;
        end
        if (sector_error) begin
          keep_reg <= 1'b0;
        end
      end
    end
  end

  // Keep the crossing number and sector 0
  gms_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (crossing_start),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always @(posedge hold_clk) begin
    hold_cand <= port_cand;
    bx_reg <= port_bx;
    tag_reg <= tag_next;
  end

  // Send sectors 0 to 11, then sector 0 again
  wire frame_next = crossing_start | (in_sectors | wrap_next);

  always @(posedge clk) begin
    if (rst) begin
      valid_reg <= 1'b0;
      sector_reg <= 4'd0;
      wrap_reg <= 1'b0;
    end else begin
      valid_reg <= frame_next;
      sector_reg <= in_sectors ? sector_count[3:0] : 4'd0;
      wrap_reg <= wrap_next;
    end
  end

  gms_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_next),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always @(posedge frame_clk) begin
    cand_reg <= wrap_next ? hold_cand : port_cand;
  end

  assign crossing_tag = tag_next;
  assign mu_frame_error = error_reg;
  assign frame_valid = valid_reg;
  assign frame_sector = sector_reg;
  assign frame_wrap = wrap_reg;
  assign frame_cand = cand_reg;
  assign frame_bx = bx_reg;
  assign frame_tag = tag_reg;
  assign frame_keep = keep_reg;

endmodule
