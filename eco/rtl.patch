diff --git ra/design.json rb/design.json
index 1ed330f..8542361 100644
--- ra/design.json
+++ rb/design.json
@@ -7,6 +7,7 @@
     "rtl/tmu_clock_gate.v",
     "rtl/tmu_sram.v",
     "rtl/tmu_apb.v",
+    "rtl/tmu_desc_rule.v",
     "rtl/tmu_desc_table.v",
     "rtl/tmu_address_path.v",
     "rtl/tmu_addr_ctrl.v",
diff --git ra/rtl/tmu_apb.v rb/rtl/tmu_apb.v
index ff9617d..a03452c 100644
--- ra/rtl/tmu_apb.v
+++ rb/rtl/tmu_apb.v
@@ -1,7 +1,8 @@
 // APB slave for the descriptor table, on pclk. A transfer to a table address is held in the holding register and
 // passed to the core domain by a four-phase request and acknowledge, and apb_pready rises for one cycle once the
 // acknowledge has come back, with the entry that the core copied for a read. A transfer to any other address never
-// reaches the core and completes in its first access cycle with apb_pslverr.
+// reaches the core and completes in its first access cycle with apb_pslverr, and so does a write of a descriptor
+// that the core cannot use (release 1.1).
 module tmu_apb (
   input             pclk,
   input             reset_n,
@@ -23,6 +24,7 @@ module tmu_apb (
 
   wire acknowledge_sync;
   wire address_error;
+  wire write_refused;
   wire start;
   wire error_start;
   wire launch;
@@ -40,8 +42,15 @@ module tmu_apb (
     .q   (acknowledge_sync)
   );
 
+  // descriptor rule
+  tmu_desc_rule u_desc_rule (
+    .write   (apb_pwrite),
+    .data    (apb_pwdata[11:0]),
+    .refused (write_refused)
+  );
+
   // transfer decode
-  assign address_error = (apb_paddr[7:6] != 2'b00) || (apb_paddr[1:0] != 2'b00);
+  assign address_error = (apb_paddr[7:6] != 2'b00) || (apb_paddr[1:0] != 2'b00) || write_refused;
 
   // A transfer starts on apb_psel alone, not on the setup phase, so that a transfer whose setup phase fell inside
   // our reset is still served when the reset ends.
diff --git rb/rtl/tmu_desc_rule.v rb/rtl/tmu_desc_rule.v
new file mode 100644
index 0000000..547dc83
--- /dev/null
+++ rb/rtl/tmu_desc_rule.v
@@ -0,0 +1,18 @@
+// Descriptor words that the core cannot use, refused on an APB write from release 1.1 on
+module tmu_desc_rule (
+  input        write,
+  input [11:0] data,
+  output       refused
+);
+
+  wire [3:0] log2_size;
+  wire [3:0] min_level;
+  wire [3:0] max_level;
+
+  assign log2_size = data[3:0];
+  assign min_level = data[7:4];
+  assign max_level = data[11:8];
+
+  assign refused = write && ((log2_size > 4'd10) || (min_level > max_level));
+
+endmodule
