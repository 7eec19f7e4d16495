--- a/rtl/slice_accumulate.sv
+++ b/rtl/slice_accumulate.sv
@@ -35,6 +35,7 @@
 );
 
   localparam int STAGES = 5;                              // A1 to A5
+  localparam logic [30:0] LARGEST_FINITE = 31'h7F7F_0000;  // BF16 0x7F7F widened
 
   // P STAGE
   logic                          p_valid;
@@ -80,7 +81,10 @@
   logic [LANES-1:0]              lane_clk;
   logic [LANES-1:0][31:0]        addend;
   logic [LANES-1:0][15:0]        addend_value;
-  logic [LANES-1:0][31:0]        lane_sum;
+  // The adder outputs stay nets of their own, so that the change can be
+  // made on the routed netlist at the same place.
+  (* keep *) logic [LANES-1:0][31:0] lane_sum;
+  (* keep *) logic [LANES-1:0][31:0] lane_result;         // lane_sum after saturation
 
   // WRITE REGISTER (A6)
   logic                          write_valid;
@@ -100,6 +104,14 @@
   logic                          drain_pair_sampled;
   logic [1:0]                    drain_row_valid;
 
+  // A sum beyond the largest finite BF16 value, infinity included, becomes that value with its sign.
+  // NaN passes unchanged.
+  function automatic logic [31:0] saturate(input logic [31:0] sum);
+    if (sum[30:0] > LARGEST_FINITE && !(sum[30:23] == 8'hFF && sum[22:0] != '0))
+      return {sum[31], LARGEST_FINITE};
+    return sum;
+  endfunction
+
   function automatic logic [POSITIONS-1:0] lane_positions(input logic [2:0] start, input logic [LANES-1:0] lanes);
     lane_positions = '0;
     for (int lane = 0; lane < LANES; lane++)
@@ -273,6 +285,8 @@
       .b   ({addend_value[lane], 16'h0000}),
       .sum (lane_sum[lane])
     );
+
+    assign lane_result[lane] = saturate(lane_sum[lane]);
   end
 
   // WRITE MASK AND DATA
@@ -288,7 +302,7 @@
                          || (a5_banks[position / 2] && !a5_row_valid[position / 2]);
       for (int lane = 0; lane <= position && lane < LANES; lane++)
         if (stage_lanes[STAGES][lane] && stage_start[STAGES] == 3'(position - lane))
-          next_word[position] = lane_sum[lane];
+          next_word[position] = lane_result[lane];
     end
   end
 
