--- a/rtl/element_dispatch.sv
+++ b/rtl/element_dispatch.sv
@@ -8,6 +8,7 @@
   input  logic             rst_n,
   input  logic             scan_en,
   input  logic             core_ready,
+  input  logic             throttle_condition,
 
   input  logic             element_valid,
   output logic             element_ready,
@@ -27,6 +28,8 @@
 );
 
   localparam logic [5:0] TABLE_DEPTH = 6'd32;
+  localparam logic [3:0] GAP_FULL = 4'd15;
+  localparam logic [3:0] GAP_OPEN = 4'd14;
 
   function automatic logic [2:0] bank_of(input logic [31:0] index);
     bank_of[0] = ^(index & 32'hBF7E_FDF9);
@@ -44,6 +47,8 @@
   logic                  half;
   logic [7:0][3:0]       credits;
   logic [5:0]            elements_held;
+  logic                  throttle;
+  logic [3:0]            gap;
 
   logic                  capture;
   logic                  write_slot;
@@ -68,6 +73,7 @@
   logic                  head_done;
   logic [1:0]            entry_valid_next;
   logic [5:0]            elements_held_next;
+  logic                  throttle_hold;
 
   // Element registers
   assign element_ready = element_ready_reg & rst_n;
@@ -125,7 +131,27 @@
         head_slot <= ~head_slot;
       end
       elements_held <= elements_held_next;
-      element_ready_reg <= core_ready && !(&entry_valid_next) && elements_held_next < TABLE_DEPTH;
+      element_ready_reg <= core_ready && !(&entry_valid_next) && elements_held_next < TABLE_DEPTH && !throttle_hold;
+    end
+  end
+
+  // Thermal throttle
+  // gap counts the edges since the last acceptance, saturating at 15, and
+  // ready is decided one edge ahead. So while throttled it may rise only once
+  // the count reaches 14, which lets the next element in at the 16th edge.
+  assign throttle_hold = throttle & (capture | (gap < GAP_OPEN));
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      throttle <= 1'b0;
+      gap <= GAP_FULL;
+    end else begin
+      throttle <= throttle_condition;
+      if (capture) begin
+        gap <= '0;
+      end else if (gap != GAP_FULL) begin
+        gap <= gap + 4'd1;
+      end
     end
   end
 
--- a/rtl/gather_cache.sv
+++ b/rtl/gather_cache.sv
@@ -122,6 +122,7 @@
 
   // Core domain ready once every bank has swept its tags
   logic core_ready;
+  logic throttle_condition;
 
   always_ff @(posedge clk) begin
     if (!core_rst_n || !core_early_rst_n) begin
@@ -147,23 +148,24 @@
   logic [15:0]     slot_tag;
 
   element_dispatch u_dispatch (
-    .clk              (clk),
-    .rst_n            (core_rst_n),
-    .scan_en          (scan_en),
-    .core_ready       (core_ready),
-    .element_valid    (element_valid),
-    .element_ready    (element_ready),
-    .element_index    (element_index),
-    .element_mask     (element_mask),
-    .element_tag      (element_tag),
-    .lookup_valid     (lookup_valid),
-    .lookup_index     (lookup_index),
-    .lookup_credit    (lookup_credit),
-    .table_write      (table_write),
-    .table_tag        (table_tag),
-    .table_mask       (table_mask),
-    .table_bank       (table_bank),
-    .element_released (element_released)
+    .clk                (clk),
+    .rst_n              (core_rst_n),
+    .scan_en            (scan_en),
+    .core_ready         (core_ready),
+    .throttle_condition (throttle_condition),
+    .element_valid      (element_valid),
+    .element_ready      (element_ready),
+    .element_index      (element_index),
+    .element_mask       (element_mask),
+    .element_tag        (element_tag),
+    .lookup_valid       (lookup_valid),
+    .lookup_index       (lookup_index),
+    .lookup_credit      (lookup_credit),
+    .table_write        (table_write),
+    .table_tag          (table_tag),
+    .table_mask         (table_mask),
+    .table_bank         (table_bank),
+    .element_released   (element_released)
   );
 
   sequencer u_sequencer (
@@ -551,6 +553,7 @@
     .parity_error_count (parity_error_count),
     .parity_armed       (parity_armed),
     .sensor_enable      (sensor_enable),
+    .throttle_condition (throttle_condition),
     .clear_toggle       (clear_toggle),
     .inject_toggle      (inject_toggle),
     .inject_bank        (inject_bank)
--- a/rtl/register_block.sv
+++ b/rtl/register_block.sv
@@ -42,6 +42,7 @@
   input  logic [7:0]  parity_armed,
 
   output logic        sensor_enable,
+  output logic        throttle_condition,
   output logic [4:0]  clear_toggle,
   output logic        inject_toggle,
   output logic [2:0]  inject_bank
@@ -57,6 +58,7 @@
   localparam logic [5:0] WORD_STATUS = 6'h02;
   localparam logic [5:0] WORD_SENSOR_CODE = 6'h03;
   localparam logic [5:0] WORD_PARITY_INJECT = 6'h04;
+  localparam logic [5:0] WORD_THERMAL = 6'h05;
   localparam logic [5:0] WORD_HITS = 6'h08;
   localparam logic [5:0] WORD_MISSES = 6'h09;
   localparam logic [5:0] WORD_MERGES = 6'h0A;
@@ -74,6 +76,7 @@
   localparam int SELECT_MERGES = 7;
   localparam int SELECT_DROPPED_FILLS = 8;
   localparam int SELECT_PARITY_ERRORS = 9;
+  localparam int SELECT_THERMAL = 10;
 
   logic        access_allowed;
   logic        write_ready;
@@ -83,6 +86,7 @@
   logic        write_aligned;
   logic        write_control;
   logic        write_parity_inject;
+  logic        write_thermal;
   logic [4:0]  write_counter;
   logic        write_known;
   logic        inject_arm;
@@ -90,13 +94,16 @@
   logic        read_fire;
   logic [5:0]  read_word;
   logic        read_aligned;
-  logic [9:0]  read_select_next;
-  logic [9:0]  read_select;
+  logic [10:0] read_select_next;
+  logic [10:0] read_select;
   logic [31:0] read_value;
   logic [31:0] control_word;
   logic [31:0] status_word;
   logic [31:0] sensor_code_word;
   logic [31:0] parity_inject_word;
+  logic [31:0] thermal_word;
+  logic [9:0]  thermal_limit;
+  logic        throttle_enable;
 
   assign access_allowed = sensor_ready & core_ready;
 
@@ -105,12 +112,13 @@
   assign write_word = s_axi_awaddr[7:2];
   assign write_control = write_aligned & (write_word == WORD_CONTROL);
   assign write_parity_inject = write_aligned & (write_word == WORD_PARITY_INJECT);
+  assign write_thermal = write_aligned & (write_word == WORD_THERMAL);
   assign write_counter[0] = write_aligned & (write_word == WORD_HITS);
   assign write_counter[1] = write_aligned & (write_word == WORD_MISSES);
   assign write_counter[2] = write_aligned & (write_word == WORD_MERGES);
   assign write_counter[3] = write_aligned & (write_word == WORD_DROPPED_FILLS);
   assign write_counter[4] = write_aligned & (write_word == WORD_PARITY_ERRORS);
-  assign write_known = write_control | write_parity_inject | (|write_counter);
+  assign write_known = write_control | write_parity_inject | write_thermal | (|write_counter);
 
   // Write handshake
   // Both readies rise together for one cycle once address and data are valid,
@@ -151,6 +159,28 @@
     end
   end
 
+  // Thermal limit and throttle enable
+  always_ff @(posedge s_axi_aclk) begin
+    if (!axi_rst_n) begin
+      thermal_limit <= 10'h3FF;
+      throttle_enable <= 1'b0;
+    end else if (write_fire && write_thermal) begin
+      if (s_axi_wstrb[0]) begin
+        thermal_limit[7:0] <= s_axi_wdata[7:0];
+      end
+      if (s_axi_wstrb[1]) begin
+        thermal_limit[9:8] <= s_axi_wdata[9:8];
+      end
+      if (s_axi_wstrb[2]) begin
+        throttle_enable <= s_axi_wdata[16];
+      end
+    end
+  end
+
+  // The core domain samples the condition over the synchronous path, so it
+  // is formed here from register-domain flops alone.
+  assign throttle_condition = throttle_enable & sensor_code_valid & (sensor_code >= thermal_limit);
+
   // Toggles to the core domain
   // The core domain takes any change of a toggle as a clear or an injection,
   // so a register reset alone keeps them. They are cleared while the core
@@ -184,12 +214,14 @@
   assign read_select_next[SELECT_MERGES] = read_aligned & (read_word == WORD_MERGES);
   assign read_select_next[SELECT_DROPPED_FILLS] = read_aligned & (read_word == WORD_DROPPED_FILLS);
   assign read_select_next[SELECT_PARITY_ERRORS] = read_aligned & (read_word == WORD_PARITY_ERRORS);
+  assign read_select_next[SELECT_THERMAL] = read_aligned & (read_word == WORD_THERMAL);
 
   // Read data
   assign control_word = {31'b0, sensor_enable};
-  assign status_word = {30'b0, sensor_code_valid, core_ready};
+  assign status_word = {29'b0, throttle_condition, sensor_code_valid, core_ready};
   assign sensor_code_word = {sensor_code_count, 6'b0, sensor_code};
   assign parity_inject_word = {23'b0, parity_armed[inject_bank], 5'b0, inject_bank};
+  assign thermal_word = {15'b0, throttle_enable, 6'b0, thermal_limit};
 
   assign read_value = ({32{read_select[SELECT_IDENT]}} & IDENT_VALUE)
                     | ({32{read_select[SELECT_CONTROL]}} & control_word)
@@ -200,7 +232,8 @@
                     | ({32{read_select[SELECT_MISSES]}} & miss_count)
                     | ({32{read_select[SELECT_MERGES]}} & merge_count)
                     | ({32{read_select[SELECT_DROPPED_FILLS]}} & dropped_fill_count)
-                    | ({32{read_select[SELECT_PARITY_ERRORS]}} & parity_error_count);
+                    | ({32{read_select[SELECT_PARITY_ERRORS]}} & parity_error_count)
+                    | ({32{read_select[SELECT_THERMAL]}} & thermal_word);
 
   // Read handshake
   assign read_start = access_allowed & s_axi_arvalid & ~s_axi_arready & ~s_axi_rvalid;
