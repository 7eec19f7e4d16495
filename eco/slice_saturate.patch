--- a/rtl/fp32_add.sv
+++ b/rtl/fp32_add.sv
@@ -3,7 +3,8 @@
   input  logic        clk,
   input  logic [31:0] a,
   input  logic [31:0] b,
-  output logic [31:0] sum
+  output logic [31:0] sum,
+  output logic        beyond_largest  // sum above the largest finite BF16 value, not NaN
 );
 
   localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;
@@ -178,6 +179,18 @@
   assign round_up = round_bit & (round_sticky | round_fraction[0]);
   assign rounded = {round_exponent, round_fraction} + {30'd0, round_up};
 
+  // A5 RANGE
+  // Taken from the registers rather than from the sum, so that it is ready
+  // before the rounded sum. Without infinity and NaN the exponent is at most
+  // 254, so the rounding increment never wraps.
+  localparam logic [30:0] LARGEST_FINITE = 31'h7F7F_0000;
+
+  logic rounded_beyond;
+
+  assign rounded_beyond = {round_exponent, round_fraction} >= LARGEST_FINITE + 31'd1
+                       || ({round_exponent, round_fraction} == LARGEST_FINITE && round_up);
+  assign beyond_largest = !round_nan && (round_infinite || (!round_zero && rounded_beyond));
+
   always_comb begin
     if (round_nan) begin
       sum = QUIET_NAN;
--- a/rtl/slice_accumulate.sv
+++ b/rtl/slice_accumulate.sv
@@ -35,6 +35,7 @@
 );
 
   localparam int STAGES = 5;                              // A1 to A5
+  localparam logic [30:0] LARGEST_FINITE = 31'h7F7F_0000;  // BF16 0x7F7F widened
 
   // P STAGE
   logic                          p_valid;
@@ -80,7 +81,11 @@
   logic [LANES-1:0]              lane_clk;
   logic [LANES-1:0][31:0]        addend;
   logic [LANES-1:0][15:0]        addend_value;
-  logic [LANES-1:0][31:0]        lane_sum;
+  // The adder outputs stay nets of their own, so that the change can be
+  // made on the routed netlist at the same place.
+  (* keep *) logic [LANES-1:0][31:0] lane_sum;
+  (* keep *) logic [LANES-1:0][31:0] lane_result;         // lane_sum after saturation
+  logic [LANES-1:0]              lane_beyond;             // lane_sum above LARGEST_FINITE, not NaN
 
   // WRITE REGISTER (A6)
   logic                          write_valid;
@@ -268,11 +273,16 @@
     end
 
     fp32_add u_add (
-      .clk (lane_clk[lane]),
-      .a   (addend[lane]),
-      .b   ({addend_value[lane], 16'h0000}),
-      .sum (lane_sum[lane])
+      .clk            (lane_clk[lane]),
+      .a              (addend[lane]),
+      .b              ({addend_value[lane], 16'h0000}),
+      .sum            (lane_sum[lane]),
+      .beyond_largest (lane_beyond[lane])
     );
+
+    // A sum beyond the limit already has bits 30:24 set, so only bits 23:0 change
+    assign lane_result[lane][31:24] = lane_sum[lane][31:24];
+    assign lane_result[lane][23:0] = lane_beyond[lane] ? LARGEST_FINITE[23:0] : lane_sum[lane][23:0];
   end
 
   // WRITE MASK AND DATA
@@ -288,7 +298,7 @@
                          || (a5_banks[position / 2] && !a5_row_valid[position / 2]);
       for (int lane = 0; lane <= position && lane < LANES; lane++)
         if (stage_lanes[STAGES][lane] && stage_start[STAGES] == 3'(position - lane))
-          next_word[position] = lane_sum[lane];
+          next_word[position] = lane_result[lane];
     end
   end
 
