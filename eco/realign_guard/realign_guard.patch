--- a/rtl/rx_module/rx_module.sv
+++ b/rtl/rx_module/rx_module.sv
@@ -83,6 +83,14 @@
         .sync_out (realign_sync)
     );
 
+    // REALIGN GUARD
+    // A realign request is ignored while the write pointer is held in reset,
+    // which lasts until five edges after the receive reset is released.
+    logic reset_done;
+    logic realign_guarded;
+
+    assign realign_guarded = realign_sync & reset_done;
+
     // INPUT CAPTURE
     logic [511:0] phy_data_captured;
     logic [31:0]  phy_valid_captured;
@@ -129,7 +137,7 @@
         .groups_idle        (groups_idle),
         .groups_lock_loss   (groups_lock_loss),
         .enable             (enable_sync),
-        .realign            (realign_sync),
+        .realign            (realign_guarded),
         .flit_load          (flit_load),
         .frame_end          (frame_end),
         .status_enabled     (status_enabled),
@@ -164,10 +172,11 @@
         .clk           (rx_clk),
         .rst_n         (rx_reset_n),
         .flit_load     (flit_load),
-        .realign       (realign_sync),
+        .realign       (realign_guarded),
         .write_enable  (write_enable),
         .write_address (write_address),
-        .wr_ptr_gray   (wr_ptr_gray)
+        .wr_ptr_gray   (wr_ptr_gray),
+        .reset_done    (reset_done)
     );
 
     // MEMORY BIST
--- a/rtl/rx_module/rx_write_control.sv
+++ b/rtl/rx_module/rx_write_control.sv
@@ -6,7 +6,8 @@
     input  logic       realign,
     output logic       write_enable,
     output logic [6:0] write_address,
-    output logic [7:0] wr_ptr_gray
+    output logic [7:0] wr_ptr_gray,
+    output logic       reset_done         // the pointer reset has ended
 );
 
     // WRITE ADDRESS
@@ -49,6 +50,8 @@
         reset_delay <= {reset_delay[3:0], rst_n};
     end
 
+    assign reset_done = reset_delay[4];
+
     // WRITE POINTER
     // The pointer counts a flit on the edge on which the macros capture it.
     logic [7:0] write_count;
