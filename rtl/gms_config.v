// Configuration and status

module gms_config (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  input  wire        crossing_start,
  input  wire [1:0]  crossing_tag,
  input  wire        mu_frame_error,
  input  wire        calo_frame_error,
  input  wire        iso_miss,

  output wire [63:0] cfg_qremap,
  output wire [3:0]  cfg_qmin,
  output wire [5:0]  cfg_cancel_eta,
  output wire [5:0]  cfg_cancel_phi,
  output wire [53:0] cfg_iso_thr,
  output wire [35:0] cfg_mask,

  input  wire        core_access,
  input  wire        core_write,
  input  wire [9:0]  core_address,
  input  wire [31:0] core_write_data,
  output wire        core_done,
  output wire [31:0] core_read_data,

  output wire        table_request,
  output wire        table_write,
  output wire        table_select,
  output wire [7:0]  table_address,
  output wire [31:0] table_write_data,
  input  wire        table_done,
  input  wire [31:0] table_read_data
);

  localparam [63:0] QREMAP_RESET = 64'hFEDC_BA98_7654_3210;
  localparam [8:0]  THR0_RESET = 9'd20;
  localparam [8:0]  THR1_RESET = 9'd40;
  localparam [5:0]  CANCEL_ETA_RESET = 6'd8;
  localparam [5:0]  CANCEL_PHI_RESET = 6'd4;

  // Decode the word address
  wire select_qremap_lo = (core_address == 10'h040);
  wire select_qremap_hi = (core_address == 10'h041);
  wire select_qmin = (core_address == 10'h042);
  wire select_iso_thr = (core_address == 10'h043);
  wire select_cancel = (core_address == 10'h044);
  wire select_commit = (core_address == 10'h045);
  wire select_status = (core_address == 10'h048);
  wire select_iso_miss = (core_address == 10'h049);
  wire select_mask_barrel = (core_address == 10'h04B);
  wire select_mask_overlap = (core_address == 10'h04C);
  wire select_mask_endcap = (core_address == 10'h04D);
  wire select_table = core_address[9] ^ core_address[8];

  wire register_write = core_access & core_write & ~select_table;
  wire write_qremap_lo = register_write & select_qremap_lo;
  wire write_qremap_hi = register_write & select_qremap_hi;
  wire write_qmin = register_write & select_qmin;
  wire write_iso_thr = register_write & select_iso_thr;
  wire write_cancel = register_write & select_cancel;
  wire write_commit = register_write & select_commit & core_write_data[0];
  wire write_status = register_write & select_status;
  wire write_mask_barrel = register_write & select_mask_barrel;
  wire write_mask_overlap = register_write & select_mask_overlap;
  wire write_mask_endcap = register_write & select_mask_endcap;

  // Hold the pending set
  reg [63:0] pending_qremap;
  reg [3:0]  pending_qmin;
  reg [8:0]  pending_thr0;
  reg [8:0]  pending_thr1;
  reg [5:0]  pending_cancel_eta;
  reg [5:0]  pending_cancel_phi;
  reg        commit_pending;

  // Hold the pending sector masks
  reg [11:0] pending_mask_barrel;
  reg [11:0] pending_mask_overlap;
  reg [11:0] pending_mask_endcap;

  always @(posedge clk) begin
    if (rst) begin
      pending_mask_barrel <= 12'd0;
      pending_mask_overlap <= 12'd0;
      pending_mask_endcap <= 12'd0;
    end else begin
      if (write_mask_barrel) begin
        pending_mask_barrel <= core_write_data[11:0];
      end
      if (write_mask_overlap) begin
        pending_mask_overlap <= core_write_data[11:0];
      end
      if (write_mask_endcap) begin
        pending_mask_endcap <= core_write_data[11:0];
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      pending_qremap <= QREMAP_RESET;
      pending_qmin <= 4'd0;
      pending_thr0 <= THR0_RESET;
      pending_thr1 <= THR1_RESET;
      pending_cancel_eta <= CANCEL_ETA_RESET;
      pending_cancel_phi <= CANCEL_PHI_RESET;
    end else begin
      if (write_qremap_lo) begin
        pending_qremap[31:0] <= core_write_data;
      end
      if (write_qremap_hi) begin
        pending_qremap[63:32] <= core_write_data;
      end
      if (write_qmin) begin
        pending_qmin <= core_write_data[3:0];
      end
      if (write_iso_thr) begin
        pending_thr0 <= core_write_data[8:0];
        pending_thr1 <= core_write_data[24:16];
      end
      if (write_cancel) begin
        pending_cancel_eta <= core_write_data[5:0];
        pending_cancel_phi <= core_write_data[13:8];
      end
    end
  end

  // Copy the pending set at the crossing start
  // A commit written in the same cycle stays pending, so the set as it stands after the write is used.
  wire copy = crossing_start & commit_pending;

  always @(posedge clk) begin
    if (rst) begin
      commit_pending <= 1'b0;
    end else if (write_commit) begin
      commit_pending <= 1'b1;
    end else if (copy) begin
      commit_pending <= 1'b0;
    end
  end

  reg [63:0] active_qremap;
  reg [3:0]  active_qmin;
  reg [8:0]  active_thr0;
  reg [8:0]  active_thr1;
  reg [5:0]  active_cancel_eta;
  reg [5:0]  active_cancel_phi;
  reg [11:0] active_mask_barrel;
  reg [11:0] active_mask_overlap;
  reg [11:0] active_mask_endcap;

  always @(posedge clk) begin
    if (rst) begin
      active_qremap <= QREMAP_RESET;
      active_qmin <= 4'd0;
      active_thr0 <= THR0_RESET;
      active_thr1 <= THR1_RESET;
      active_cancel_eta <= CANCEL_ETA_RESET;
      active_cancel_phi <= CANCEL_PHI_RESET;
      active_mask_barrel <= 12'd0;
      active_mask_overlap <= 12'd0;
      active_mask_endcap <= 12'd0;
    end else if (copy) begin
      active_qremap <= pending_qremap;
      active_qmin <= pending_qmin;
      active_thr0 <= pending_thr0;
      active_thr1 <= pending_thr1;
      active_cancel_eta <= pending_cancel_eta;
      active_cancel_phi <= pending_cancel_phi;
      active_mask_barrel <= pending_mask_barrel;
      active_mask_overlap <= pending_mask_overlap;
      active_mask_endcap <= pending_mask_endcap;
    end
  end

  // Take a threshold snapshot for each crossing tag
  wire [17:0] crossing_thr = commit_pending ? {pending_thr1, pending_thr0} : {active_thr1, active_thr0};

  genvar tag;
  generate
    for (tag = 0; tag < 3; tag = tag + 1) begin : gen_snapshot
      reg [17:0] snapshot;
      wire       snapshot_clk;

      gms_clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (crossing_start & (crossing_tag == tag)),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clk)
      );

      always @(posedge snapshot_clk) begin
        snapshot <= crossing_thr;
      end

      assign cfg_iso_thr[18*tag +: 18] = snapshot;
    end
  endgenerate

  // Set the sticky status bits, an event winning over its clear
  reg        mu_frame;
  reg        calo_frame;
  reg [15:0] miss_count;

  wire clear_mu_frame = write_status & core_write_data[0];
  wire clear_calo_frame = write_status & core_write_data[1];
  wire clear_miss = write_status & core_write_data[8];

  always @(posedge clk) begin
    if (rst) begin
      mu_frame <= 1'b0;
      calo_frame <= 1'b0;
    end else begin
      mu_frame <= mu_frame_error | (mu_frame & ~clear_mu_frame);
      calo_frame <= calo_frame_error | (calo_frame & ~clear_calo_frame);
    end
  end

  // Count muons without isolation, a clear winning over a count
  always @(posedge clk) begin
    if (rst) begin
      miss_count <= 16'd0;
    end else if (clear_miss) begin
      miss_count <= 16'd0;
    end else if (iso_miss & (miss_count != 16'hFFFF)) begin
      miss_count <= miss_count + 16'd1;
    end
  end

  // Read the registers
  reg [31:0] register_data;

  always @(*) begin
    register_data = 32'd0;
    if (select_qremap_lo) begin
      register_data = pending_qremap[31:0];
    end
    if (select_qremap_hi) begin
      register_data = pending_qremap[63:32];
    end
    if (select_qmin) begin
      register_data = {28'd0, pending_qmin};
    end
    if (select_iso_thr) begin
      register_data = {7'd0, pending_thr1, 7'd0, pending_thr0};
    end
    if (select_cancel) begin
      register_data = {18'd0, pending_cancel_phi, 2'd0, pending_cancel_eta};
    end
    if (select_commit) begin
      register_data = {31'd0, commit_pending};
    end
    if (select_status) begin
      register_data = {30'd0, calo_frame, mu_frame};
    end
    if (select_iso_miss) begin
      register_data = {16'd0, miss_count};
    end
    if (select_mask_barrel) begin
      register_data = {20'd0, pending_mask_barrel};
    end
    if (select_mask_overlap) begin
      register_data = {20'd0, pending_mask_overlap};
    end
    if (select_mask_endcap) begin
      register_data = {20'd0, pending_mask_endcap};
    end
  end

  // Pass table accesses to the extrapolation and wait for a free cycle
  reg request;
  reg done;

  wire register_access = core_access & ~select_table;
  wire table_access = core_access & select_table;

  always @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
      done <= 1'b0;
    end else begin
      request <= table_access | (request & ~table_done);
      done <= register_access | (request & table_done);
    end
  end

  // Hold the read data until the next access
  reg  [31:0] read_data;
  wire        read_clk;
  wire        read_load = register_access | (request & table_done);

  gms_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk) begin
    read_data <= register_access ? register_data : table_read_data;
  end

  assign cfg_qremap = active_qremap;
  assign cfg_qmin = active_qmin;
  assign cfg_cancel_eta = active_cancel_eta;
  assign cfg_cancel_phi = active_cancel_phi;
  assign cfg_mask = {active_mask_endcap, active_mask_overlap, active_mask_barrel};
  assign core_done = done;
  assign core_read_data = read_data;
  assign table_request = request;
  assign table_write = core_write;
  assign table_select = core_address[9];
  assign table_address = core_address[7:0];
  assign table_write_data = core_write_data;

endmodule
