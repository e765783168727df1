--- a/rtl/cbd_counter.v
+++ b/rtl/cbd_counter.v
@@ -32,6 +32,7 @@
     reg         pin_valid;
     reg  [31:0] pin_dest;
     reg  [15:0] pin_length;
+    reg         pin_drop;
     reg  [5:0]  pin_prefix_len;
     reg  [7:0]  pin_seed;
     reg         pin_cfg_valid;
@@ -46,6 +47,7 @@
     reg  [7:0]  c3_bucket;
     reg  [31:0] c3_prefix;
     reg  [15:0] c3_length;
+    reg         c3_drop;
     reg  [3:0]  c3_host_index;
     reg  [3:0]  c3_host_rank;
 
@@ -64,6 +66,7 @@
     wire [7:0]  c2_bucket;
     wire [31:0] c2_prefix;
     wire [15:0] c2_length;
+    wire        c2_drop;
     wire [3:0]  c2_host_index;
     wire [3:0]  c2_host_rank;
     wire        forward;
@@ -105,6 +108,7 @@
     always @(posedge core_clk) begin
         pin_dest <= in_dest;
         pin_length <= in_length;
+        pin_drop <= in_class[7];
         pin_prefix_len <= cfg_prefix_len;
         pin_seed <= cfg_seed;
     end
@@ -152,6 +156,7 @@
         .in_valid           (pin_valid),
         .in_dest            (pin_dest),
         .in_length          (pin_length),
+        .in_drop            (pin_drop),
         .cfg_valid          (pin_cfg_valid),
         .cfg_prefix_len     (pin_prefix_len),
         .cfg_seed           (pin_seed),
@@ -164,6 +169,7 @@
         .c2_bucket          (c2_bucket),
         .c2_prefix          (c2_prefix),
         .c2_length          (c2_length),
+        .c2_drop            (c2_drop),
         .c2_host_index      (c2_host_index),
         .c2_host_rank       (c2_host_rank)
     );
@@ -190,6 +196,7 @@
         c3_bucket <= c2_bucket;
         c3_prefix <= c2_prefix;
         c3_length <= c2_length;
+        c3_drop <= c2_drop;
         c3_host_index <= c2_host_index;
         c3_host_rank <= c2_host_rank;
     end
@@ -210,6 +217,7 @@
         .bucket          (c2_bucket),
         .write_address   (c3_bucket[6:0]),
         .length          (c3_length),
+        .drop            (c3_drop),
         .prefix          (c3_prefix),
         .host_index      (c3_host_index),
         .host_rank       (c3_host_rank),
@@ -233,6 +241,7 @@
         .bucket          (c2_bucket),
         .write_address   (c3_bucket[6:0]),
         .length          (c3_length),
+        .drop            (c3_drop),
         .prefix          (c3_prefix),
         .host_index      (c3_host_index),
         .host_rank       (c3_host_rank),
--- a/rtl/cbd_counter_front.v
+++ b/rtl/cbd_counter_front.v
@@ -11,6 +11,7 @@
     input  wire        in_valid,
     input  wire [31:0] in_dest,
     input  wire [15:0] in_length,
+    input  wire        in_drop,
     input  wire        cfg_valid,
     input  wire [5:0]  cfg_prefix_len,
     input  wire [7:0]  cfg_seed,
@@ -23,6 +24,7 @@
     output reg  [7:0]  c2_bucket,
     output reg  [31:0] c2_prefix,
     output reg  [15:0] c2_length,
+    output reg         c2_drop,
     output reg  [3:0]  c2_host_index,
     output reg  [3:0]  c2_host_rank
 );
@@ -37,11 +39,13 @@
     reg         c0_bank;
     reg  [31:0] c0_dest;
     reg  [15:0] c0_length;
+    reg         c0_drop;
 
     reg         c1_valid;
     reg         c1_bank;
     reg  [31:0] c1_prefix;
     reg  [15:0] c1_length;
+    reg         c1_drop;
     reg  [3:0]  c1_host_index;
     reg  [13:0] c1_host_top;
 
@@ -150,6 +154,7 @@
         c0_bank <= active_bank ^ win_end;
         c0_dest <= in_dest;
         c0_length <= in_length;
+        c0_drop <= in_drop;
     end
 
     // C1 mask and host hash
@@ -179,6 +184,7 @@
         c1_bank <= c0_bank;
         c1_prefix <= c0_dest & prefix_mask;
         c1_length <= c0_length;
+        c1_drop <= c0_drop;
         c1_host_index <= c0_host_hash[3:0];
         c1_host_top <= c0_host_hash[31:18];
     end
@@ -207,6 +213,7 @@
         c2_bucket <= bucket_hash(c1_prefix, c1_seed);
         c2_prefix <= c1_prefix;
         c2_length <= c1_length;
+        c2_drop <= c1_drop;
         c2_host_index <= c1_host_index;
         c2_host_rank <= host_rank(c1_host_top);
     end
--- a/rtl/cbd_counter_bank.v
+++ b/rtl/cbd_counter_bank.v
@@ -13,6 +13,7 @@
     input  wire [7:0]  bucket,
     input  wire [6:0]  write_address,
     input  wire [15:0] length,
+    input  wire        drop,
     input  wire [31:0] prefix,
     input  wire [3:0]  host_index,
     input  wire [3:0]  host_rank,
@@ -59,6 +60,7 @@
         .forward     (forward),
         .upper       (bucket[7]),
         .length      (length),
+        .drop        (drop),
         .prefix      (prefix),
         .lower_count (byte_lower_data[31:0]),
         .upper_count (byte_upper_data[31:0]),
--- a/rtl/cbd_counter_byte_loop.v
+++ b/rtl/cbd_counter_byte_loop.v
@@ -13,6 +13,7 @@
     input  wire        forward,
     input  wire        upper,
     input  wire [15:0] length,
+    input  wire        drop,
     input  wire [31:0] prefix,
     input  wire [31:0] lower_count,
     input  wire [31:0] upper_count,
@@ -70,7 +71,8 @@
     assign old_count = ({32{take_forward}} & forward_count)
                      | ({32{take_lower}} & lower_count)
                      | ({32{take_upper}} & upper_count);
-    assign addend = {16{loop_valid}} & length;
+    // A descriptor with the ACL drop bit set still writes its key but adds no bytes
+    assign addend = {16{loop_valid & ~drop}} & length;
 
     // Low half, Kogge-Stone
     // Level k of the tree sits at bits 16k to 16k+15 of propagate and generate_carry.
