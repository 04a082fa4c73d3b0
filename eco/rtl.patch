diff -ru a/rtl/gms.v b/rtl/gms.v
--- a/rtl/gms.v	2026-12-26 00:15:27.162811145 +0000
+++ b/rtl/gms.v	2026-12-26 00:15:27.423003498 +0000
@@ -120,6 +120,7 @@
   wire [5:0] cfg_cancel_eta;
   wire [5:0] cfg_cancel_phi;
   wire [53:0] cfg_iso_thr;
+  wire [35:0] cfg_mask;
   wire core_done;
   wire [31:0] core_read_data;
   wire table_request;
@@ -164,6 +165,7 @@
     .scan_en (scan_en),
     .cfg_qremap (cfg_qremap),
     .cfg_qmin (cfg_qmin),
+    .cfg_mask (cfg_mask),
     .frame_valid (frame_valid),
     .frame_sector (frame_sector),
     .frame_wrap (frame_wrap),
@@ -395,6 +397,7 @@
     .cfg_cancel_eta (cfg_cancel_eta),
     .cfg_cancel_phi (cfg_cancel_phi),
     .cfg_iso_thr (cfg_iso_thr),
+    .cfg_mask (cfg_mask),
     .core_access (core_access),
     .core_write (core_write),
     .core_address (core_address),
diff -ru a/rtl/gms_ahb.v b/rtl/gms_ahb.v
--- a/rtl/gms_ahb.v	2026-12-26 00:15:27.162584480 +0000
+++ b/rtl/gms_ahb.v	2026-12-26 00:15:27.415528655 +0000
@@ -43,11 +43,12 @@
   wire select_id = (haddr[11:2] == 10'h000);
   wire select_bridge = (haddr[11:2] == 10'h001);
   wire select_config = (haddr[11:2] >= 10'h040) & (haddr[11:2] <= 10'h045);
+  wire select_mask = (haddr[11:2] >= 10'h04B) & (haddr[11:2] <= 10'h04D);
   wire select_status = (haddr[11:2] == 10'h048);
   wire select_iso_miss = (haddr[11:2] == 10'h049);
   wire select_table = (haddr[11:10] == 2'b01) | (haddr[11:10] == 2'b10);
   wire select_host = select_id | select_bridge;
-  wire select_core = select_config | select_status | select_iso_miss | select_table;
+  wire select_core = select_config | select_mask | select_status | select_iso_miss | select_table;
   wire read_only = select_host | select_iso_miss;
 
   wire refuse = ~word_size | ~aligned | ~(select_host | select_core) | (hwrite & read_only) | (select_core & core_reset);
diff -ru a/rtl/gms_config.v b/rtl/gms_config.v
--- a/rtl/gms_config.v	2026-12-26 00:15:27.162698364 +0000
+++ b/rtl/gms_config.v	2026-12-26 00:15:27.420389273 +0000
@@ -16,6 +16,7 @@
   output wire [5:0]  cfg_cancel_eta,
   output wire [5:0]  cfg_cancel_phi,
   output wire [53:0] cfg_iso_thr,
+  output wire [35:0] cfg_mask,
 
   input  wire        core_access,
   input  wire        core_write,
@@ -48,6 +49,9 @@
   wire select_commit = (core_address == 10'h045);
   wire select_status = (core_address == 10'h048);
   wire select_iso_miss = (core_address == 10'h049);
+  wire select_mask_barrel = (core_address == 10'h04B);
+  wire select_mask_overlap = (core_address == 10'h04C);
+  wire select_mask_endcap = (core_address == 10'h04D);
   wire select_table = core_address[9] ^ core_address[8];
 
   wire register_write = core_access & core_write & ~select_table;
@@ -58,6 +62,9 @@
   wire write_cancel = register_write & select_cancel;
   wire write_commit = register_write & select_commit & core_write_data[0];
   wire write_status = register_write & select_status;
+  wire write_mask_barrel = register_write & select_mask_barrel;
+  wire write_mask_overlap = register_write & select_mask_overlap;
+  wire write_mask_endcap = register_write & select_mask_endcap;
 
   // Hold the pending set
   reg [63:0] pending_qremap;
@@ -68,6 +75,29 @@
   reg [5:0]  pending_cancel_phi;
   reg        commit_pending;
 
+  // Hold the pending sector masks
+  reg [11:0] pending_mask_barrel;
+  reg [11:0] pending_mask_overlap;
+  reg [11:0] pending_mask_endcap;
+
+  always @(posedge clk) begin
+    if (rst) begin
+      pending_mask_barrel <= 12'd0;
+      pending_mask_overlap <= 12'd0;
+      pending_mask_endcap <= 12'd0;
+    end else begin
+      if (write_mask_barrel) begin
+        pending_mask_barrel <= core_write_data[11:0];
+      end
+      if (write_mask_overlap) begin
+        pending_mask_overlap <= core_write_data[11:0];
+      end
+      if (write_mask_endcap) begin
+        pending_mask_endcap <= core_write_data[11:0];
+      end
+    end
+  end
+
   always @(posedge clk) begin
     if (rst) begin
       pending_qremap <= QREMAP_RESET;
@@ -117,6 +147,9 @@
   reg [8:0]  active_thr1;
   reg [5:0]  active_cancel_eta;
   reg [5:0]  active_cancel_phi;
+  reg [11:0] active_mask_barrel;
+  reg [11:0] active_mask_overlap;
+  reg [11:0] active_mask_endcap;
 
   always @(posedge clk) begin
     if (rst) begin
@@ -126,6 +159,9 @@
       active_thr1 <= THR1_RESET;
       active_cancel_eta <= CANCEL_ETA_RESET;
       active_cancel_phi <= CANCEL_PHI_RESET;
+      active_mask_barrel <= 12'd0;
+      active_mask_overlap <= 12'd0;
+      active_mask_endcap <= 12'd0;
     end else if (copy) begin
       active_qremap <= pending_qremap;
       active_qmin <= pending_qmin;
@@ -133,6 +169,9 @@
       active_thr1 <= pending_thr1;
       active_cancel_eta <= pending_cancel_eta;
       active_cancel_phi <= pending_cancel_phi;
+      active_mask_barrel <= pending_mask_barrel;
+      active_mask_overlap <= pending_mask_overlap;
+      active_mask_endcap <= pending_mask_endcap;
     end
   end
 
@@ -219,6 +258,15 @@
     if (select_iso_miss) begin
       register_data = {16'd0, miss_count};
     end
+    if (select_mask_barrel) begin
+      register_data = {20'd0, pending_mask_barrel};
+    end
+    if (select_mask_overlap) begin
+      register_data = {20'd0, pending_mask_overlap};
+    end
+    if (select_mask_endcap) begin
+      register_data = {20'd0, pending_mask_endcap};
+    end
   end
 
   // Pass table accesses to the extrapolation and wait for a free cycle
@@ -258,6 +306,7 @@
   assign cfg_qmin = active_qmin;
   assign cfg_cancel_eta = active_cancel_eta;
   assign cfg_cancel_phi = active_cancel_phi;
+  assign cfg_mask = {active_mask_endcap, active_mask_overlap, active_mask_barrel};
   assign core_done = done;
   assign core_read_data = read_data;
   assign table_request = request;
diff -ru a/rtl/gms_rank.v b/rtl/gms_rank.v
--- a/rtl/gms_rank.v	2026-12-26 00:15:27.162757775 +0000
+++ b/rtl/gms_rank.v	2026-12-26 00:15:27.421649818 +0000
@@ -6,6 +6,7 @@
   input  wire         scan_en,
   input  wire [63:0]  cfg_qremap,
   input  wire [3:0]   cfg_qmin,
+  input  wire [35:0]  cfg_mask,
   input  wire         frame_valid,
   input  wire [3:0]   frame_sector,
   input  wire         frame_wrap,
@@ -26,6 +27,18 @@
 
   wire rank_clk;
 
+  // Look up the sector mask of each track finder
+  // Sector values 12 to 15 never arrive, and read as unmasked.
+  wire [2:0] finder_masked;
+
+  genvar finder;
+  generate
+    for (finder = 0; finder < 3; finder = finder + 1) begin : g_mask
+      wire [15:0] sector_mask = {4'd0, cfg_mask[12*finder+:12]};
+      assign finder_masked[finder] = sector_mask[frame_sector];
+    end
+  endgenerate
+
   // Form the sort keys
   wire [116:0] key_next;
   wire [89:0]  local_phi;
@@ -36,7 +49,7 @@
       wire [8:0] pt = frame_cand[48*i+8:48*i];
       wire [3:0] quality = frame_cand[48*i+12:48*i+9];
       wire [3:0] remapped = cfg_qremap[4*quality+:4];
-      wire       kept = (pt != 9'd0) & (remapped >= cfg_qmin);
+      wire       kept = (pt != 9'd0) & (remapped >= cfg_qmin) & ~finder_masked[i/3];
       assign key_next[13*i+12:13*i] = kept ? {remapped, pt} : 13'd0;
       assign local_phi[10*i+9:10*i] = frame_cand[48*i+31:48*i+22];
     end
