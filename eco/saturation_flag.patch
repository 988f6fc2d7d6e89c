Saturation flag: STATUS bit 1, set by a result beat that leaves with a saturated
candidate word, cleared by writing 1 to it and by the core reset. The result
formatter marks the beat that it registers, and the control registers hold the
flag. It applies over the electron rule's patch.

--- a/rtl/calo_core/calo_core.sv
+++ b/rtl/calo_core/calo_core.sv
@@ -69,6 +69,7 @@
   logic                sort_load;
   logic                result_start;
   logic                result_finish;
+  logic                beat_saturated;
 
   logic [3:0]          ecal_select_n;
   logic [3:0][7:0]     ecal_address;
@@ -546,17 +547,18 @@
   );
 
   result_formatter u_result_formatter (
-    .clk       (clk),
-    .rst_n     (core_rst_n),
-    .start     (result_start),
-    .finish    (result_finish),
-    .electron  (rank_electron),
-    .photon    (rank_photon),
-    .pi0       (rank_pi0),
-    .hadron    (rank_hadron),
-    .res_data  (res_data),
-    .res_valid (res_valid),
-    .res_beat  (res_beat)
+    .clk            (clk),
+    .rst_n          (core_rst_n),
+    .start          (result_start),
+    .finish         (result_finish),
+    .electron       (rank_electron),
+    .photon         (rank_photon),
+    .pi0            (rank_pi0),
+    .hadron         (rank_hadron),
+    .res_data       (res_data),
+    .res_valid      (res_valid),
+    .res_beat       (res_beat),
+    .beat_saturated (beat_saturated)
   );
 
   // AXI4-Lite slave
@@ -609,6 +611,7 @@
     .page             (page),
     .page_in_use      (page_in_use),
     .switching        (switching),
+    .beat_saturated   (beat_saturated),
     .bridge_rst_n     (bridge_rst_n),
     .table_access     (table_access),
     .table_write      (table_write),
--- a/rtl/calo_core/control_regs.sv
+++ b/rtl/calo_core/control_regs.sv
@@ -15,6 +15,7 @@
   output logic [1:0]      page,
   input  logic [3:0]      page_in_use,
   input  logic            switching,
+  input  logic            beat_saturated,
   output logic            bridge_rst_n,
   output logic [5:0]      table_access,
   output logic            table_write,
@@ -40,6 +41,8 @@
   logic        refused;
   logic        ctrl_write;
   logic        ctrl_clk;
+  logic        saturated;
+  logic        saturated_clear;
   logic        finish;
   logic [1:0]  finish_response;
   logic [31:0] finish_data;
@@ -105,6 +108,17 @@
     end
   end
 
+  // saturation flag, a setting beat wins over a clearing write
+  assign saturated_clear = start & is_status & request_write & request_strobe[0] & request_data[1];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      saturated <= 1'b0;
+    end else begin
+      saturated <= beat_saturated | (saturated & ~saturated_clear);
+    end
+  end
+
   // completion
   always_comb begin
     table_data = '0;
@@ -134,7 +148,7 @@
       end else if (is_status) begin
         finish = 1'b1;
         if (!request_write) begin
-          finish_data = {31'd0, switching};
+          finish_data = {30'd0, saturated, switching};
         end
       end else begin
         finish          = 1'b1;
--- a/rtl/calo_core/result_formatter.sv
+++ b/rtl/calo_core/result_formatter.sv
@@ -9,7 +9,8 @@
   input  logic [1:0][28:0] hadron,
   output logic [103:0]     res_data,
   output logic             res_valid,
-  output logic             res_beat
+  output logic             res_beat,
+  output logic             beat_saturated
 );
 
   logic [3:0][12:0] beat0_sum;
@@ -18,6 +19,8 @@
   logic [3:0][15:0] beat1_coordinates;
   logic [103:0]     beat0;
   logic [103:0]     beat1;
+  logic [3:0]       beat0_saturated;
+  logic [3:0]       beat1_saturated;
 
   always_comb begin
     beat0_sum[0] = 13'(electron[0][27:16]);
@@ -52,6 +55,16 @@
     end
   end
 
+  // saturated words of the beat that the next edge registers
+  always_comb begin
+    for (int k = 0; k < 4; k++) begin
+      beat0_saturated[k] = beat0_sum[k][12:10] != 3'd0;
+      beat1_saturated[k] = beat1_sum[k][12:10] != 3'd0;
+    end
+  end
+
+  assign beat_saturated = (start & rst_n) ? |beat0_saturated : finish & |beat1_saturated;
+
   // A reset starts no pair but lets one that has started finish. The tags clear at
   // the edge that sends beat 1, so the outputs are 0 from the next edge on.
   always_ff @(posedge clk) begin
