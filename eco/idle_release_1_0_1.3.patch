--- a/rtl/bank_dispatch.sv
+++ b/rtl/bank_dispatch.sv
@@ -8,7 +8,6 @@
   input  logic [1:0]       beat_keep,
   input  logic             beat_last,
   output logic             beat_pop,
-  input  logic             fifo_empty,
   output logic             ingress_open,
   input  logic             ctx_valid,
   input  logic [39:0]      ctx_base,
@@ -43,7 +42,6 @@
   input  logic [1:0]       walker_idle,
   input  logic [1:0]       waiters_free_all,
   output logic             flushing,
-  output logic             engine_idle,
   output logic [1:0]       stat_indices,
   output logic             stat_list
 );
@@ -332,13 +330,4 @@
     end
   end
 
-  // ==========================================================================
-  // ENGINE IDLE
-  // ==========================================================================
-
-  // The drained position moves when the drain reads a beat, so beats in the fabric side's read
-  // stage and skid buffer are not seen. Seeing them would take a new synchronizer.
-  assign engine_idle = ~flushing & ~ctx_valid & fifo_empty & ~beat_valid & ~in_list & (in_flight == 3'd0)
-                       & core_idle & (window_used == 9'd0);
-
 endmodule
--- a/rtl/gather_engine.sv
+++ b/rtl/gather_engine.sv
@@ -98,7 +98,6 @@
   logic [1:0]       beat_keep;
   logic             beat_last;
   logic             beat_pop;
-  logic             fifo_empty;
   logic             ctx_valid;
   logic [39:0]      ctx_base;
   logic             ctx_esize;
@@ -126,7 +125,6 @@
   logic             write_queues_empty;
   logic             core_flush;
   logic             flushing;
-  logic             engine_idle;
   logic [1:0]       stat_indices;
   logic             stat_list;
   logic             lists_aborted_f;
@@ -152,7 +150,6 @@
     .beat_keep        (beat_keep),
     .beat_last        (beat_last),
     .beat_pop         (beat_pop),
-    .fifo_empty       (fifo_empty),
     .scan_en          (scan_en)
   );
 
@@ -205,7 +202,6 @@
     .beat_keep          (beat_keep),
     .beat_last          (beat_last),
     .beat_pop           (beat_pop),
-    .fifo_empty         (fifo_empty),
     .ingress_open       (ingress_open),
     .ctx_valid          (ctx_valid),
     .ctx_base           (ctx_base),
@@ -240,7 +236,6 @@
     .walker_idle        (walker_idle),
     .waiters_free_all   (waiters_free_all),
     .flushing           (flushing),
-    .engine_idle        (engine_idle),
     .stat_indices       (stat_indices),
     .stat_list          (stat_list)
   );
@@ -444,7 +439,6 @@
     .ctx_ordered     (ctx_ordered),
     .ctx_pop         (ctx_pop),
     .flushing        (flushing),
-    .engine_idle     (engine_idle),
     .miss_held       (miss_hold),
     .lists_aborted_f (lists_aborted_f),
     .stat_indices    (stat_indices),
--- a/rtl/index_fifo.sv
+++ b/rtl/index_fifo.sv
@@ -20,7 +20,6 @@
   output logic [1:0]  beat_keep,
   output logic        beat_last,
   input  logic        beat_pop,
-  output logic        fifo_empty,
   input  logic        scan_en
 );
 
@@ -243,6 +242,5 @@
   assign beat_data = out_beat[63:0];
   assign beat_keep = out_beat[65:64];
   assign beat_last = out_beat[66];
-  assign fifo_empty = empty;
 
 endmodule
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -14,7 +14,6 @@
   output logic        ctx_ordered,
   input  logic        ctx_pop,
   input  logic        flushing,
-  input  logic        engine_idle,
   input  logic        miss_held,
   input  logic        lists_aborted_f,
   input  logic [1:0]  stat_indices,
@@ -25,7 +24,7 @@
   input  logic        stat_miss_sent
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5347_0003;
+  localparam logic [31:0] ID_VALUE = 32'h5347_0001;
 
   localparam logic [5:0] ADDR_ID         = 6'h00;
   localparam logic [5:0] ADDR_BASE_LO    = 6'h02;
@@ -235,7 +234,7 @@
       ADDR_ID:         read_value = ID_VALUE;
       ADDR_BASE_LO:    read_value = base_lo;
       ADDR_BASE_HI:    read_value = {24'd0, base_hi};
-      ADDR_STATUS:     read_value = {24'd0, miss_held, engine_idle, overflow, aborted, flushing, queued};
+      ADDR_STATUS:     read_value = {24'd0, miss_held, 1'b0, overflow, aborted, flushing, queued};
       ADDR_INDICES:    read_value = index_count;
       ADDR_ELEMENTS:   read_value = element_count;
       ADDR_MISSES:     read_value = miss_count;
