// Global muon sorter top

module gms #(
  parameter NUM_MERGE = 1
) (
  input  wire         clk,
  input  wire         rst_n,

  input  wire [143:0] mu_b_data,
  input  wire [143:0] mu_o_data,
  input  wire [143:0] mu_e_data,
  input  wire         mu_valid,
  input  wire         mu_first,
  input  wire [11:0]  mu_bx,

  input  wire [255:0] calo_data,
  input  wire         calo_valid,
  input  wire [4:0]   calo_beat,
  input  wire [11:0]  calo_bx,

  output wire [63:0]  gm_muon0,
  output wire [63:0]  gm_muon1,
  output wire         gm_valid,
  output wire         gm_first,
  output wire [11:0]  gm_bx,

  input  wire [287:0] ro_in,
  output wire [287:0] ro_out,

  input  wire         hclk,
  input  wire         hresetn,
  input  wire         hsel,
  input  wire [11:0]  haddr,
  input  wire [1:0]   htrans,
  input  wire         hwrite,
  input  wire [2:0]   hsize,
  input  wire [31:0]  hwdata,
  input  wire         hready,
  output wire         hreadyout,
  output wire         hresp,
  output wire [31:0]  hrdata,

  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  // Internal nets
  wire rst;
  wire crossing_start;
  wire [1:0] crossing_tag;
  wire mu_frame_error;
  wire frame_valid;
  wire [3:0] frame_sector;
  wire frame_wrap;
  wire [431:0] frame_cand;
  wire [11:0] frame_bx;
  wire [1:0] frame_tag;
  wire frame_keep;
  wire rank_valid;
  wire [3:0] rank_sector;
  wire rank_wrap;
  wire [431:0] rank_cand;
  wire [116:0] rank_key;
  wire [89:0] rank_sphi;
  wire cancel_valid;
  wire cancel_first;
  wire [3:0] cancel_sector;
  wire [431:0] cancel_cand;
  wire [116:0] cancel_key;
  wire [89:0] cancel_sphi;
  wire sort_valid;
  wire sort_first;
  wire [383:0] sort_cand;
  wire [103:0] sort_key;
  wire [63:0] sort_pos;
  wire [79:0] sort_sphi;
  wire final_valid;
  wire final_keep;
  wire [11:0] final_bx;
  wire [1:0] final_tag;
  wire [383:0] final_cand;
  wire [103:0] final_key;
  wire [63:0] final_pos;
  wire [79:0] final_sphi;
  wire table_done;
  wire [31:0] table_read_data;
  wire vertex_valid;
  wire vertex_first;
  wire [63:0] vertex_muon;
  wire vertex_nonempty;
  wire [4:0] vertex_row;
  wire [5:0] vertex_column;
  wire [11:0] vertex_bx;
  wire [1:0] vertex_tag;
  wire bank_write_enable;
  wire [6:0] bank_write_address;
  wire [255:0] bank_write_data;
  wire [3:0] slot_complete;
  wire [47:0] slot_bx;
  wire calo_frame_error;
  wire iso_valid;
  wire [1:0] iso_bits;
  wire iso_miss;
  wire bridge_start;
  wire bridge_write;
  wire [9:0] bridge_address;
  wire [31:0] bridge_write_data;
  wire bridge_ready;
  wire bridge_done;
  wire bridge_error;
  wire [31:0] bridge_read_data;
  wire core_reset;
  wire core_access;
  wire core_write;
  wire [9:0] core_address;
  wire [31:0] core_write_data;
  wire [63:0] cfg_qremap;
  wire [3:0] cfg_qmin;
  wire [5:0] cfg_cancel_eta;
  wire [5:0] cfg_cancel_phi;
  wire [53:0] cfg_iso_thr;
  wire [35:0] cfg_mask;
  wire core_done;
  wire [31:0] core_read_data;
  wire table_request;
  wire table_write;
  wire table_select;
  wire [7:0] table_address;
  wire [31:0] table_write_data;

  // Core reset
gms_reset_sync u_reset_sync (
    .clk (clk),
    .rst_n (rst_n),
    .rst (rst)
  );

  // Sorting front end
  gms_input u_input (
    .clk (clk),
    .rst (rst),
    .scan_en (scan_en),
    .mu_b_data (mu_b_data),
    .mu_o_data (mu_o_data),
    .mu_e_data (mu_e_data),
    .mu_valid (mu_valid),
    .mu_first (mu_first),
    .mu_bx (mu_bx),
    .crossing_start (crossing_start),
    .crossing_tag (crossing_tag),
    .mu_frame_error (mu_frame_error),
    .frame_valid (frame_valid),
    .frame_sector (frame_sector),
    .frame_wrap (frame_wrap),
    .frame_cand (frame_cand),
    .frame_bx (frame_bx),
    .frame_tag (frame_tag),
    .frame_keep (frame_keep)
  );

  gms_rank u_rank (
    .clk (clk),
    .rst (rst),
    .scan_en (scan_en),
    .cfg_qremap (cfg_qremap),
    .cfg_qmin (cfg_qmin),
    .cfg_mask (cfg_mask),
    .frame_valid (frame_valid),
    .frame_sector (frame_sector),
    .frame_wrap (frame_wrap),
    .frame_cand (frame_cand),
    .rank_valid (rank_valid),
    .rank_sector (rank_sector),
    .rank_wrap (rank_wrap),
    .rank_cand (rank_cand),
    .rank_key (rank_key),
    .rank_sphi (rank_sphi)
  );

  gms_cancel u_cancel (
    .clk (clk),
    .rst (rst),
    .scan_en (scan_en),
    .cfg_cancel_eta (cfg_cancel_eta),
    .cfg_cancel_phi (cfg_cancel_phi),
    .rank_valid (rank_valid),
    .rank_sector (rank_sector),
    .rank_wrap (rank_wrap),
    .rank_cand (rank_cand),
    .rank_key (rank_key),
    .rank_sphi (rank_sphi),
    .cancel_valid (cancel_valid),
    .cancel_first (cancel_first),
    .cancel_sector (cancel_sector),
    .cancel_cand (cancel_cand),
    .cancel_key (cancel_key),
    .cancel_sphi (cancel_sphi)
  );

  gms_sort9 u_sort9 (
    .clk (clk),
    .rst (rst),
    .scan_en (scan_en),
    .cancel_valid (cancel_valid),
    .cancel_first (cancel_first),
    .cancel_sector (cancel_sector),
    .cancel_cand (cancel_cand),
    .cancel_key (cancel_key),
    .cancel_sphi (cancel_sphi),
    .sort_valid (sort_valid),
    .sort_first (sort_first),
    .sort_cand (sort_cand),
    .sort_key (sort_key),
    .sort_pos (sort_pos),
    .sort_sphi (sort_sphi)
  );

  gms_merge_sched #(
    .NUM_MERGE (NUM_MERGE)
  ) u_merge_sched (
    .clk (clk),
    .rst (rst),
    .scan_en (scan_en),
    .sort_valid (sort_valid),
    .sort_first (sort_first),
    .sort_cand (sort_cand),
    .sort_key (sort_key),
    .sort_pos (sort_pos),
    .sort_sphi (sort_sphi),
    .frame_bx (frame_bx),
    .frame_tag (frame_tag),
    .frame_keep (frame_keep),
    .final_valid (final_valid),
    .final_keep (final_keep),
    .final_bx (final_bx),
    .final_tag (final_tag),
    .final_cand (final_cand),
    .final_key (final_key),
    .final_pos (final_pos),
    .final_sphi (final_sphi)
  );

  // Extrapolation and isolation
  gms_extrap u_extrap (
    .clk (clk),
    .rst (rst),
    .scan_en (scan_en),
    .final_valid (final_valid),
    .final_keep (final_keep),
    .final_bx (final_bx),
    .final_tag (final_tag),
    .final_cand (final_cand),
    .final_key (final_key),
    .final_pos (final_pos),
    .final_sphi (final_sphi),
    .table_request (table_request),
    .table_write (table_write),
    .table_select (table_select),
    .table_address (table_address),
    .table_write_data (table_write_data),
    .table_done (table_done),
    .table_read_data (table_read_data),
    .vertex_valid (vertex_valid),
    .vertex_first (vertex_first),
    .vertex_muon (vertex_muon),
    .vertex_nonempty (vertex_nonempty),
    .vertex_row (vertex_row),
    .vertex_column (vertex_column),
    .vertex_bx (vertex_bx),
    .vertex_tag (vertex_tag)
  );

  gms_calo_write u_calo_write (
    .clk (clk),
    .rst (rst),
    .scan_en (scan_en),
    .calo_data (calo_data),
    .calo_valid (calo_valid),
    .calo_beat (calo_beat),
    .calo_bx (calo_bx),
    .bank_write_enable (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data (bank_write_data),
    .slot_complete (slot_complete),
    .slot_bx (slot_bx),
    .calo_frame_error (calo_frame_error)
  );

  gms_iso u_iso (
    .clk (clk),
    .rst (rst),
    .scan_en (scan_en),
    .vertex_valid (vertex_valid),
    .vertex_first (vertex_first),
    .vertex_nonempty (vertex_nonempty),
    .vertex_row (vertex_row),
    .vertex_column (vertex_column),
    .vertex_bx (vertex_bx),
    .vertex_tag (vertex_tag),
    .bank_write_enable (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data (bank_write_data),
    .slot_complete (slot_complete),
    .slot_bx (slot_bx),
    .cfg_iso_thr (cfg_iso_thr),
    .iso_valid (iso_valid),
    .iso_bits (iso_bits),
    .iso_miss (iso_miss)
  );

  // Output
  gms_out u_out (
    .clk (clk),
    .rst (rst),
    .scan_en (scan_en),
    .vertex_valid (vertex_valid),
    .vertex_first (vertex_first),
    .vertex_muon (vertex_muon),
    .vertex_bx (vertex_bx),
    .iso_valid (iso_valid),
    .iso_bits (iso_bits),
    .gm_muon0 (gm_muon0),
    .gm_muon1 (gm_muon1),
    .gm_valid (gm_valid),
    .gm_first (gm_first),
    .gm_bx (gm_bx)
  );

  // Readout bus
  gms_readout u_readout (
    .clk (clk),
    .ro_in (ro_in),
    .ro_out (ro_out)
  );

  // Bus slave and configuration
  gms_ahb u_ahb (
    .hclk (hclk),
    .hresetn (hresetn),
    .scan_en (scan_en),
    .hsel (hsel),
    .haddr (haddr),
    .htrans (htrans),
    .hwrite (hwrite),
    .hsize (hsize),
    .hwdata (hwdata),
    .hready (hready),
    .hreadyout (hreadyout),
    .hresp (hresp),
    .hrdata (hrdata),
    .bridge_start (bridge_start),
    .bridge_write (bridge_write),
    .bridge_address (bridge_address),
    .bridge_write_data (bridge_write_data),
    .bridge_ready (bridge_ready),
    .bridge_done (bridge_done),
    .bridge_error (bridge_error),
    .bridge_read_data (bridge_read_data),
    .core_reset (core_reset)
  );

  gms_bridge u_bridge (
    .hclk (hclk),
    .hresetn (hresetn),
    .clk (clk),
    .rst (rst),
    .scan_en (scan_en),
    .bridge_start (bridge_start),
    .bridge_write (bridge_write),
    .bridge_address (bridge_address),
    .bridge_write_data (bridge_write_data),
    .bridge_ready (bridge_ready),
    .bridge_done (bridge_done),
    .bridge_error (bridge_error),
    .bridge_read_data (bridge_read_data),
    .core_reset (core_reset),
    .core_access (core_access),
    .core_write (core_write),
    .core_address (core_address),
    .core_write_data (core_write_data),
    .core_done (core_done),
    .core_read_data (core_read_data)
  );

  gms_config u_config (
    .clk (clk),
    .rst (rst),
    .scan_en (scan_en),
    .crossing_start (crossing_start),
    .crossing_tag (crossing_tag),
    .mu_frame_error (mu_frame_error),
    .calo_frame_error (calo_frame_error),
    .iso_miss (iso_miss),
    .cfg_qremap (cfg_qremap),
    .cfg_qmin (cfg_qmin),
    .cfg_cancel_eta (cfg_cancel_eta),
    .cfg_cancel_phi (cfg_cancel_phi),
    .cfg_iso_thr (cfg_iso_thr),
    .cfg_mask (cfg_mask),
    .core_access (core_access),
    .core_write (core_write),
    .core_address (core_address),
    .core_write_data (core_write_data),
    .core_done (core_done),
    .core_read_data (core_read_data),
    .table_request (table_request),
    .table_write (table_write),
    .table_select (table_select),
    .table_address (table_address),
    .table_write_data (table_write_data),
    .table_done (table_done),
    .table_read_data (table_read_data)
  );
  // Tie scan outputs until the flow stitches the chains
  assign scan_out = 16'b0;

endmodule
