// Merge schedule and list buffer

module gms_merge_sched #(
  parameter NUM_MERGE = 2
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         sort_valid,
  input  wire         sort_first,
  input  wire [383:0] sort_cand,
  input  wire [103:0] sort_key,
  input  wire [63:0]  sort_pos,
  input  wire [79:0]  sort_sphi,
  input  wire [11:0]  frame_bx,
  input  wire [1:0]   frame_tag,
  input  wire         frame_keep,
  output wire         final_valid,
  output wire         final_keep,
  output wire [11:0]  final_bx,
  output wire [1:0]   final_tag,
  output wire [383:0] final_cand,
  output wire [103:0] final_key,
  output wire [63:0]  final_pos,
  output wire [79:0]  final_sphi
);

  // List: key [631:528], position [527:464], sphi [463:384], candidates [383:0]
  localparam WIDTH = 632;

  // The first level runs on unit 0, the second level on SECOND, P and the final merge on LAST
  localparam integer SECOND = (NUM_MERGE > 1) ? 1 : 0;
  localparam integer LAST = NUM_MERGE - 1;

  reg [4:0]  step;
  reg        issue_m;
  reg        issue_n;
  reg        issue_p;
  reg        issue_f;
  reg        final_valid_reg;
  reg [11:0] held_bx;
  reg [1:0]  held_tag;
  reg        held_keep;
  reg [WIDTH-1:0] final_list;
  reg [11:0] final_bx_reg;
  reg [1:0]  final_tag_reg;
  reg        final_keep_reg;

  wire held_clk;
  wire final_clk;

  wire [WIDTH-1:0]           sorted = {sort_key, sort_pos, sort_sphi, sort_cand};
  wire [NUM_MERGE*WIDTH-1:0] operand;
  wire [NUM_MERGE*WIDTH-1:0] unit_out;
  wire [WIDTH-1:0]           out_first = unit_out[WIDTH-1:0];
  wire [WIDTH-1:0]           out_second = unit_out[WIDTH*SECOND+WIDTH-1:WIDTH*SECOND];
  wire [WIDTH-1:0]           out_last = unit_out[WIDTH*LAST+WIDTH-1:WIDTH*LAST];

  // Count the cycles from the first list, which is in the sort register in cycle 1.
  // Lists L0 to L11 are there in cycles 1 to 12.
  wire start = sort_valid & sort_first;
  wire counting = (step != 5'd0);
  wire [4:0] step_next = start ? 5'd2 : ((counting & (step != 5'd18)) ? step + 5'd1 : 5'd0);
  wire even_list = sort_valid & (sort_first | step[0]);
  wire held_write = (step == 5'd12);
  wire final_write = (step == 5'd18);

  // Issue the merges in fixed cycles: L(2k) and L(2k+1) in cycle 2k + 2, N0 in 7, N1 in 11,
  // P in 13, N2 in 14 and the final merge in 16
  always @(posedge clk) begin
    if (rst) begin
      step <= 5'd0;
      issue_m <= 1'b0;
      issue_n <= 1'b0;
      issue_p <= 1'b0;
      issue_f <= 1'b0;
      final_valid_reg <= 1'b0;
    end else begin
      step <= step_next;
      issue_m <= even_list;
      issue_n <= (step == 5'd6) | (step == 5'd10) | (step == 5'd13);
      issue_p <= (step == 5'd12);
      issue_f <= (step == 5'd15);
      final_valid_reg <= final_write;
    end
  end

  // Load the first operand of each unit in the cycle before its merge. The second operand
  // comes straight from the register that made it, so the merges on the path from L11 to
  // the final list follow each other without a cycle between them.
  generate
    if (NUM_MERGE == 1) begin : g_buffer1
      reg [WIDTH-1:0] operand0;
      reg [WIDTH-1:0] hold_x;
      reg [WIDTH-1:0] hold_y;
      wire operand0_clk;
      wire x_clk;
      wire y_clk;

      // Fill operand 0 with L(2k), M0, M2, N0, M4 and P
      wire operand0_write = even_list | (step == 5'd6) | (step == 5'd10) | (step == 5'd12) | (step == 5'd13) | (step == 5'd15);

      gms_clock_gate u_operand0_gate (
        .clk         (clk),
        .enable      (operand0_write),
        .test_enable (scan_en),
        .gated_clk   (operand0_clk)
      );

      always @(posedge operand0_clk) begin
        if (even_list) begin
          operand0 <= sorted;
        end else if (step == 5'd12) begin
          operand0 <= hold_y;
        end else if (step == 5'd15) begin
          operand0 <= out_last;
        end else begin
          operand0 <= hold_x;
        end
      end

      // Keep M0, M2 and M4 in one buffer and N0 in the other while L(2k) use operand 0
      wire x_write = (step == 5'd4) | (step == 5'd8) | (step == 5'd12);

      gms_clock_gate u_x_gate (
        .clk         (clk),
        .enable      (x_write),
        .test_enable (scan_en),
        .gated_clk   (x_clk)
      );

      always @(posedge x_clk) begin
        hold_x <= out_first;
      end

      gms_clock_gate u_y_gate (
        .clk         (clk),
        .enable      (step == 5'd9),
        .test_enable (scan_en),
        .gated_clk   (y_clk)
      );

      always @(posedge y_clk) begin
        hold_y <= out_second;
      end

      assign operand = operand0;
    end else if (NUM_MERGE == 2) begin : g_buffer2
      reg [WIDTH-1:0] operand0;
      reg [WIDTH-1:0] operand1;
      wire operand0_clk;
      wire operand1_clk;

      gms_clock_gate u_operand0_gate (
        .clk         (clk),
        .enable      (even_list),
        .test_enable (scan_en),
        .gated_clk   (operand0_clk)
      );

      always @(posedge operand0_clk) begin
        operand0 <= sorted;
      end

      // Fill operand 1 with M0, M2, N0, M4 and P
      wire operand1_write = (step == 5'd4) | (step == 5'd8) | (step == 5'd12) | (step == 5'd13) | (step == 5'd15);
      wire from_last = (step == 5'd12) | (step == 5'd15);

      gms_clock_gate u_operand1_gate (
        .clk         (clk),
        .enable      (operand1_write),
        .test_enable (scan_en),
        .gated_clk   (operand1_clk)
      );

      always @(posedge operand1_clk) begin
        operand1 <= from_last ? out_last : out_first;
      end

      assign operand = {operand1, operand0};
    end else begin : g_buffer3
      reg [WIDTH-1:0] operand0;
      reg [WIDTH-1:0] operand1;
      reg [WIDTH-1:0] operand2;
      wire operand0_clk;
      wire operand1_clk;
      wire operand2_clk;

      gms_clock_gate u_operand0_gate (
        .clk         (clk),
        .enable      (even_list),
        .test_enable (scan_en),
        .gated_clk   (operand0_clk)
      );

      always @(posedge operand0_clk) begin
        operand0 <= sorted;
      end

      // Fill operand 1 with M0, M2 and M4
      wire operand1_write = (step == 5'd4) | (step == 5'd8) | (step == 5'd12);

      gms_clock_gate u_operand1_gate (
        .clk         (clk),
        .enable      (operand1_write),
        .test_enable (scan_en),
        .gated_clk   (operand1_clk)
      );

      always @(posedge operand1_clk) begin
        operand1 <= out_first;
      end

      // Fill operand 2 with N0 and P
      wire operand2_write = (step == 5'd9) | (step == 5'd15);

      gms_clock_gate u_operand2_gate (
        .clk         (clk),
        .enable      (operand2_write),
        .test_enable (scan_en),
        .gated_clk   (operand2_clk)
      );

      always @(posedge operand2_clk) begin
        operand2 <= (step == 5'd15) ? out_last : out_second;
      end

      assign operand = {operand2, operand1, operand0};
    end
  endgenerate

  // Run the merge units
  genvar u;
  generate
    for (u = 0; u < NUM_MERGE; u = u + 1) begin : g_unit
      localparam HAS_M = (u == 0);
      localparam HAS_N = (u == SECOND);
      localparam HAS_PF = (u == LAST);
      wire             in_valid;
      wire [WIDTH-1:0] list_a = operand[WIDTH*u+WIDTH-1:WIDTH*u];
      wire [WIDTH-1:0] list_b;

      if (HAS_M & HAS_N & HAS_PF) begin : g_all
        assign in_valid = issue_m | issue_n | issue_p | issue_f;
        assign list_b = issue_m ? sorted : out_first;
      end else if (HAS_M) begin : g_first
        assign in_valid = issue_m;
        assign list_b = sorted;
      end else if (HAS_N & HAS_PF) begin : g_upper
        assign in_valid = issue_n | issue_p | issue_f;
        assign list_b = issue_n ? out_first : out_second;
      end else if (HAS_N) begin : g_second
        assign in_valid = issue_n;
        assign list_b = out_first;
      end else begin : g_last
        assign in_valid = issue_p | issue_f;
        assign list_b = out_second;
      end

      gms_merge8 u_merge (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .in_valid (in_valid),
        .a_cand   (list_a[383:0]),
        .a_key    (list_a[631:528]),
        .a_pos    (list_a[527:464]),
        .a_sphi   (list_a[463:384]),
        .b_cand   (list_b[383:0]),
        .b_key    (list_b[631:528]),
        .b_pos    (list_b[527:464]),
        .b_sphi   (list_b[463:384]),
        .out_cand (unit_out[WIDTH*u+383:WIDTH*u]),
        .out_key  (unit_out[WIDTH*u+631:WIDTH*u+528]),
        .out_pos  (unit_out[WIDTH*u+527:WIDTH*u+464]),
        .out_sphi (unit_out[WIDTH*u+463:WIDTH*u+384])
      );
    end
  endgenerate

  // Take the crossing number once its framing is complete and before the next crossing starts
  gms_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_write),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always @(posedge held_clk) begin
    held_bx <= frame_bx;
    held_tag <= frame_tag;
    held_keep <= frame_keep;
  end

  // Register the final list at edge 28 of the crossing
  gms_clock_gate u_final_gate (
    .clk         (clk),
    .enable      (final_write),
    .test_enable (scan_en),
    .gated_clk   (final_clk)
  );

  always @(posedge final_clk) begin
    final_list <= out_last;
    final_bx_reg <= held_bx;
    final_tag_reg <= held_tag;
    final_keep_reg <= held_keep;
  end

  assign final_valid = final_valid_reg;
  assign final_keep = final_keep_reg;
  assign final_bx = final_bx_reg;
  assign final_tag = final_tag_reg;
  assign final_cand = final_list[383:0];
  assign final_key = final_list[631:528];
  assign final_pos = final_list[527:464];
  assign final_sphi = final_list[463:384];

endmodule
