diff -ru a/rtl/gather_engine.sv b/rtl/gather_engine.sv
--- a/rtl/gather_engine.sv
+++ b/rtl/gather_engine.sv
@@ -445,6 +445,7 @@
     .ctx_pop         (ctx_pop),
     .flushing        (flushing),
     .engine_idle     (engine_idle),
+    .miss_held       (miss_hold),
     .lists_aborted_f (lists_aborted_f),
     .stat_indices    (stat_indices),
     .stat_list       (stat_list),
diff -ru a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -15,6 +15,7 @@
   input  logic        ctx_pop,
   input  logic        flushing,
   input  logic        engine_idle,
+  input  logic        miss_held,
   input  logic        lists_aborted_f,
   input  logic [1:0]  stat_indices,
   input  logic        stat_list,
@@ -24,7 +25,7 @@
   input  logic        stat_miss_sent
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5347_0002;
+  localparam logic [31:0] ID_VALUE = 32'h5347_0003;
 
   localparam logic [5:0] ADDR_ID         = 6'h00;
   localparam logic [5:0] ADDR_BASE_LO    = 6'h02;
@@ -234,7 +235,7 @@
       ADDR_ID:         read_value = ID_VALUE;
       ADDR_BASE_LO:    read_value = base_lo;
       ADDR_BASE_HI:    read_value = {24'd0, base_hi};
-      ADDR_STATUS:     read_value = {25'd0, engine_idle, overflow, aborted, flushing, queued};
+      ADDR_STATUS:     read_value = {24'd0, miss_held, engine_idle, overflow, aborted, flushing, queued};
       ADDR_INDICES:    read_value = index_count;
       ADDR_ELEMENTS:   read_value = element_count;
       ADDR_MISSES:     read_value = miss_count;
