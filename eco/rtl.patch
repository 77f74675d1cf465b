diff --git a/rtl/apb_regs.sv b/rtl/apb_regs.sv
index 001a060..cea5472 100644
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -53,7 +53,9 @@ module apb_regs (
   input  logic [2:0]       st_closed_epochs,
   input  logic             st_drain_active,
   input  logic             st_fill_active,
-  input  logic             st_media_up
+  input  logic             st_media_up,
+  input  logic             st_log_full,
+  input  logic             st_wb_full
 );
 
   // --------------------------------------------------------------------------
@@ -76,7 +78,7 @@ module apb_regs (
   localparam logic [11:0] ADDR_EVICT_LINES     = 12'h040;
   localparam logic [11:0] ADDR_FRAME_ERRORS    = 12'h044;
 
-  localparam logic [31:0] ID_VALUE             = 32'h5043_0100;
+  localparam logic [31:0] ID_VALUE             = 32'h5043_0101;
 
   // --------------------------------------------------------------------------
   // APB side
@@ -354,6 +356,8 @@ module apb_regs (
     status_word[11]    = st_drain_active;
     status_word[12]    = st_fill_active;
     status_word[13]    = st_media_up;
+    status_word[14]    = st_log_full;
+    status_word[15]    = st_wb_full;
   end
 
   always_comb begin
diff --git a/rtl/pcc_slice.sv b/rtl/pcc_slice.sv
index 5bed469..09282d2 100644
--- a/rtl/pcc_slice.sv
+++ b/rtl/pcc_slice.sv
@@ -300,6 +300,7 @@ module pcc_slice
   logic [EPOCH_W-1:0]       oldest_epoch;
   logic [2:0]               closed_epochs;
   logic                     log_full;
+  logic                     wb_full;
   logic                     epoch_closing;
   logic                     epoch_event;
   logic                     fence_close;
@@ -437,7 +438,9 @@ module pcc_slice
     .st_closed_epochs (closed_epochs),
     .st_drain_active  (drain_active),
     .st_fill_active   (fill_busy),
-    .st_media_up      (media_up)
+    .st_media_up      (media_up),
+    .st_log_full      (log_full),
+    .st_wb_full       (wb_full)
   );
 
   // --------------------------------------------------------------------------
@@ -691,7 +694,8 @@ module pcc_slice
     .mrsp_ack          (mrsp_ack),
     .mrsp_tag          (mrsp_tag),
     .ev_drain_line     (ev_drain_line),
-    .ev_evict_line     (ev_evict_line)
+    .ev_evict_line     (ev_evict_line),
+    .all_allocated     (wb_full)
   );
 
   fill_engine u_fill_engine (
diff --git a/rtl/wb_buffer.sv b/rtl/wb_buffer.sv
index e863ef9..cc02c99 100644
--- a/rtl/wb_buffer.sv
+++ b/rtl/wb_buffer.sv
@@ -97,7 +97,9 @@ module wb_buffer
   input  logic [MEDIA_TAG_W-1:0]                 mrsp_tag,
 
   output logic                                   ev_drain_line,
-  output logic                                   ev_evict_line
+  output logic                                   ev_evict_line,
+  // status, every entry allocated
+  output logic                                   all_allocated
 );
 
   localparam int IW = WB_IDX_W;
@@ -925,4 +927,9 @@ module wb_buffer
   assign wb_event    = (|(free_now & is_evict)) || (fwd_valid && fwd_done) || (|vic_release);
   assign table_event = tbl_alloc || clean_done || walk_done;
 
+  // --------------------------------------------------------------------------
+  // Status
+  // --------------------------------------------------------------------------
+  assign all_allocated = &valid;
+
 endmodule
