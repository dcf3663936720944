--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -235,7 +235,7 @@
       ADDR_ID:         read_value = ID_VALUE;
       ADDR_BASE_LO:    read_value = base_lo;
       ADDR_BASE_HI:    read_value = {24'd0, base_hi};
-      ADDR_STATUS:     read_value = {24'd0, miss_held, engine_idle, overflow, aborted, flushing, queued};
+      ADDR_STATUS:     read_value = {24'd0, miss_held, engine_idle & (index_count == 32'd0), overflow, aborted, flushing, queued};
       ADDR_INDICES:    read_value = index_count;
       ADDR_ELEMENTS:   read_value = element_count;
       ADDR_MISSES:     read_value = miss_count;
