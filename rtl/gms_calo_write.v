// Calorimeter writer

module gms_calo_write (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  input  wire [255:0] calo_data,
  input  wire         calo_valid,
  input  wire [4:0]   calo_beat,
  input  wire [11:0]  calo_bx,

  output wire         bank_write_enable,
  output wire [6:0]   bank_write_address,
  output wire [255:0] bank_write_data,
  output wire [3:0]   slot_complete,
  output wire [47:0]  slot_bx,
  output wire         calo_frame_error
);

  // Load the timeout at the edge before the write of beat 0, so that it ends 200 edges after that write
  localparam [7:0] TIMEOUT_LOAD = 8'd201;

  // Register the port
  reg         beat_valid;
  reg [255:0] beat_data;
  reg [4:0]   beat_number;
  reg [11:0]  beat_bx;
  wire        port_clk;

  always @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= calo_valid;
    end
  end

  gms_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (calo_valid),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always @(posedge port_clk) begin
    beat_data <= calo_data;
    beat_number <= calo_beat;
    beat_bx <= calo_bx;
  end

  // Check the beat order
  reg        taking;
  reg [4:0]  next_beat;
  reg [11:0] crossing_bx;

  wire beat_start = beat_valid & (beat_number == 5'd0);
  wire beat_in_order = beat_valid & taking & (beat_number == next_beat) & (beat_bx == crossing_bx);
  wire beat_accept = beat_start | beat_in_order;
  wire beat_error = beat_valid & taking & ~beat_in_order;
  wire beat_last = beat_in_order & (next_beat == 5'd20);

  always @(posedge clk) begin
    if (rst) begin
      taking <= 1'b0;
      next_beat <= 5'd0;
    end else if (beat_start) begin
      taking <= 1'b1;
      next_beat <= 5'd1;
    end else if (beat_in_order) begin
      taking <= ~beat_last;
      next_beat <= next_beat + 5'd1;
    end else if (beat_error) begin
      taking <= 1'b0;
    end
  end

  wire start_clk;

  gms_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (beat_start),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always @(posedge start_clk) begin
    crossing_bx <= beat_bx;
  end

  // Map the beat to its row group and segment
  reg [2:0] beat_group;
  reg [1:0] beat_segment;

  always @(*) begin
    case (beat_number)
      5'd0:    {beat_group, beat_segment} = {3'd0, 2'd0};
      5'd1:    {beat_group, beat_segment} = {3'd0, 2'd1};
      5'd2:    {beat_group, beat_segment} = {3'd0, 2'd2};
      5'd3:    {beat_group, beat_segment} = {3'd1, 2'd0};
      5'd4:    {beat_group, beat_segment} = {3'd1, 2'd1};
      5'd5:    {beat_group, beat_segment} = {3'd1, 2'd2};
      5'd6:    {beat_group, beat_segment} = {3'd2, 2'd0};
      5'd7:    {beat_group, beat_segment} = {3'd2, 2'd1};
      5'd8:    {beat_group, beat_segment} = {3'd2, 2'd2};
      5'd9:    {beat_group, beat_segment} = {3'd3, 2'd0};
      5'd10:   {beat_group, beat_segment} = {3'd3, 2'd1};
      5'd11:   {beat_group, beat_segment} = {3'd3, 2'd2};
      5'd12:   {beat_group, beat_segment} = {3'd4, 2'd0};
      5'd13:   {beat_group, beat_segment} = {3'd4, 2'd1};
      5'd14:   {beat_group, beat_segment} = {3'd4, 2'd2};
      5'd15:   {beat_group, beat_segment} = {3'd5, 2'd0};
      5'd16:   {beat_group, beat_segment} = {3'd5, 2'd1};
      5'd17:   {beat_group, beat_segment} = {3'd5, 2'd2};
      5'd18:   {beat_group, beat_segment} = {3'd6, 2'd0};
      5'd19:   {beat_group, beat_segment} = {3'd6, 2'd1};
      default: {beat_group, beat_segment} = {3'd6, 2'd2};
    endcase
  end

  // Register the bank write
  reg         write_enable;
  reg         write_last;
  reg [6:0]   write_address;
  reg [255:0] write_data;
  reg         frame_error;
  wire        write_clk;

  always @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
      write_last <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      write_enable <= beat_accept;
      write_last <= beat_last;
      frame_error <= beat_error;
    end
  end

  gms_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (beat_accept),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always @(posedge write_clk) begin
    write_address <= {beat_bx[1:0], beat_group, beat_segment};
    write_data <= beat_data;
  end

  // Keep a flag, a bunch-crossing number and a timeout for each slot
  wire [3:0]  slot_flag;
  wire [47:0] slot_number;

  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : gen_slot
      reg        flag;
      reg [7:0]  timer;
      reg [11:0] number;
      wire       number_clk;

      wire start = beat_start & (beat_bx[1:0] == slot);
      wire expire = (timer == 8'd1);
      wire running = (timer != 8'd0);
      wire set = write_last & (write_address[6:5] == slot) & running;

      // Clear on beat 0 or on timeout, which both win over the set by beat 20
      // A beat 20 written after the timeout finds the timer at 0 and leaves the slot empty.
      always @(posedge clk) begin
        if (rst) begin
          flag <= 1'b0;
        end else if (start | expire) begin
          flag <= 1'b0;
        end else if (set) begin
          flag <= 1'b1;
        end
      end

      always @(posedge clk) begin
        if (rst) begin
          timer <= 8'd0;
        end else if (start) begin
          timer <= TIMEOUT_LOAD;
        end else if (timer != 8'd0) begin
          timer <= timer - 8'd1;
        end
      end

      gms_clock_gate u_number_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (number_clk)
      );

      always @(posedge number_clk) begin
        number <= beat_bx;
      end

      assign slot_flag[slot] = flag;
      assign slot_number[12*slot +: 12] = number;
    end
  endgenerate

  assign bank_write_enable = write_enable;
  assign bank_write_address = write_address;
  assign bank_write_data = write_data;
  assign slot_complete = slot_flag;
  assign slot_bx = slot_number;
  assign calo_frame_error = frame_error;

endmodule
