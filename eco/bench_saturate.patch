--- a/model/reduce_model.sv
+++ b/model/reduce_model.sv
@@ -7,6 +7,11 @@
   localparam logic [15:0] BF16_NAN = 16'h7FC0;
   localparam logic [31:0] SATURATION = 32'h7F7F_0000;  // largest finite BF16 value in FP32
 
+  // This copy models the saturating revision (reduce_top_sat): every sum of a
+  // block clamps as the interface specification says under Arithmetic. add()
+  // itself stays the plain IEEE addition unless asked, for the self-test.
+  localparam bit SATURATING = 1'b1;
+
   typedef logic [31:0] fp32_t;
   typedef logic [15:0] bf16_t;
   typedef fp32_t fp32_block_t [ELEMENTS];
@@ -173,7 +178,9 @@
       end
     end
 
-    if (saturate && (result[30:0] > SATURATION[30:0])) begin
+    // A result whose magnitude is above the limit and that is not a NaN,
+    // infinity included, becomes the limit with its sign.
+    if (saturate && (result[30:0] > SATURATION[30:0]) && !is_nan(result)) begin
       result = {result[31], SATURATION[30:0]};
     end
     return result;
@@ -207,14 +214,14 @@
   endfunction
 
   function automatic void add_dense_beat(ref fp32_block_t sum, input int beat,
-                                         input logic [63:0] data, input bit saturate = 1'b0);
+                                         input logic [63:0] data, input bit saturate = SATURATING);
     for (int i = 0; i < 4; i++) begin
       sum[4 * beat + i] = add(sum[4 * beat + i], widen(data[16 * i +: 16]), saturate);
     end
   endfunction
 
   function automatic void add_sparse_beat(ref fp32_block_t sum, input logic [1:0] count,
-                                          input logic [63:0] data, input bit saturate = 1'b0);
+                                          input logic [63:0] data, input bit saturate = SATURATING);
     int index;
 
     for (int i = 0; i < int'(count); i++) begin
@@ -226,7 +233,7 @@
   // Contribution beats in arrival order. A beat whose dense bit is set takes
   // its element range from its position in the contribution.
   function automatic void add_contribution(ref fp32_block_t sum, input beat_t beats[$],
-                                           input bit saturate = 1'b0);
+                                           input bit saturate = SATURATING);
     for (int k = 0; k < beats.size(); k++) begin
       if (header_dense(beats[k].header)) begin
         add_dense_beat(sum, k, beats[k].data, saturate);
@@ -405,6 +412,19 @@
     errors += check_add(32'h7F80_0000, 32'h3F80_0000, 32'h7F7F_0000, 1'b1);
     errors += check_add(32'h7F80_0000, 32'hFF80_0000, QUIET_NAN, 1'b1);
     errors += check_add(32'h7F7E_0000, 32'h7B00_0000, 32'h7F7E_8000, 1'b1);
+    errors += check_add(32'h7F7F_0000, 32'h7380_0000, 32'h7F7F_0000, 1'b1);  // 0x7F7F0001
+    errors += check_add(32'hFF7F_0000, 32'hF380_0000, 32'hFF7F_0000, 1'b1);
+    errors += check_add(32'h7F7E_0000, 32'h7B80_0000, 32'h7F7F_0000, 1'b1);  // exactly the limit
+    errors += check_add(32'h7F7F_0000, 32'hF380_0000, 32'h7F7E_FFFF, 1'b1);  // just below
+    errors += check_add(32'h7F7F_0000, 32'h7B00_0000, 32'h7F7F_0000, 1'b1);  // 0x7F7F8000
+    errors += check_add(32'hFF7F_0000, 32'hFF7F_0000, 32'hFF7F_0000, 1'b1);  // -infinity
+    errors += check_add(32'h0000_0000, 32'hFF80_0000, 32'hFF7F_0000, 1'b1);
+    errors += check_add(32'h7F7F_0000, 32'hFF80_0000, 32'hFF7F_0000, 1'b1);
+    errors += check_add(32'hFF7F_0000, 32'h7F80_0000, 32'h7F7F_0000, 1'b1);
+    errors += check_add(32'h7F7F_0000, 32'hFF7F_0000, 32'h0000_0000, 1'b1);
+    errors += check_add(32'h7F7F_0000, 32'h7FC1_0000, QUIET_NAN, 1'b1);
+    errors += check_add(QUIET_NAN, 32'hFF80_0000, QUIET_NAN, 1'b1);
+    errors += check_add(32'h7F00_0000, 32'h7E80_0000, 32'h7F40_0000, 1'b1);
 
     // WIDENING
     errors += check_widen(16'h3F80, 32'h3F80_0000);
--- a/tb/reduce_tb.sv
+++ b/tb/reduce_tb.sv
@@ -399,6 +399,7 @@
       end
     end
 
+    check_hand(beats);
     results_seen++;
     if (!header_dense(beats[0].header)) begin
       sparse_results++;
@@ -409,6 +410,64 @@
     plan_finished(tag);
   endfunction
 
+  // HAND-WRITTEN EXPECTATIONS
+  // Elements whose BF16 result a test states by hand, checked on the result as
+  // it leaves egress beside the model's beats, so that a wrong model cannot
+  // hide a fault. An element that a sparse result leaves out reads as +0.
+  class hand_record;
+    bf16_t values [int];
+  endclass
+
+  hand_record hand_by_tag [int];
+  int         hand_registered;
+  int         hand_checked;
+
+  function automatic void check_hand(input beat_t beats[$]);
+    logic [13:0] tag;
+    hand_record  hand;
+    bf16_t       actual [ELEMENTS];
+    int          first;
+    int          wrong;
+
+    tag = header_tag(beats[0].header);
+    if (!hand_by_tag.exists(int'(tag))) begin
+      return;
+    end
+    hand = hand_by_tag[int'(tag)];
+    hand_by_tag.delete(int'(tag));
+    for (int i = 0; i < ELEMENTS; i++) begin
+      actual[i] = 16'h0000;
+    end
+    foreach (beats[k]) begin
+      if (header_dense(beats[k].header)) begin
+        if (k < DENSE_BEATS) begin
+          for (int i = 0; i < 4; i++) begin
+            actual[4 * k + i] = beats[k].data[16 * i +: 16];
+          end
+        end
+      end else begin
+        for (int j = 0; (j < int'(header_count(beats[k].header))) && (j < 2); j++) begin
+          actual[int'(beats[k].data[32 * j + 16 +: 7])] = beats[k].data[32 * j +: 16];
+        end
+      end
+    end
+    first = -1;
+    wrong = 0;
+    foreach (hand.values[i]) begin
+      if (actual[i] !== hand.values[i]) begin
+        if (first < 0) begin
+          first = i;
+        end
+        wrong++;
+      end
+    end
+    if (wrong > 0) begin
+      fail($sformatf("tag %0h element %0d is %04h, expected %04h by hand (%0d of %0d elements differ)",
+                     tag, first, actual[first], hand.values[first], wrong, hand.values.size()));
+    end
+    hand_checked++;
+  endfunction
+
   // INGRESS DRIVERS
   contribution port_parts [PORTS][$];
   int          port_beat [PORTS];
@@ -3663,6 +3722,346 @@
       check_registers();
     endtask
 
+    // SATURATION
+    // The saturating revision replaces every adder result whose magnitude is
+    // above 0x7F7F0000 (BF16 0x7F7F widened), and that is not a NaN, by
+    // 0x7F7F0000 with its sign, so later adds read the clamped value. A chain
+    // is up to four BF16 addends to one element, in order from +0, with its
+    // result by hand (the base revision's in the comment). 0x7380 is 2^104,
+    // one FP32 ulp at the limit; 0x7B00 is 2^119 and 0x7B80 is 2^120.
+    localparam int SAT_CHAINS = 20;
+
+    function automatic void sat_chain(input int chain, output bf16_t addends [4], output bf16_t result);
+      case (chain)
+        0:  begin addends = '{16'h7F7F, 16'h7380, 16'hFF7F, 16'h0000}; result = 16'h0000; end  // 7F7F0001 clamps; base 7380
+        1:  begin addends = '{16'hFF7F, 16'hF380, 16'h7F7F, 16'h0000}; result = 16'h0000; end  // base F380
+        2:  begin addends = '{16'h7F7F, 16'h7380, 16'h0000, 16'h0000}; result = 16'h7F7F; end  // base 7F7F
+        3:  begin addends = '{16'h7F7F, 16'h7F7F, 16'h0000, 16'h0000}; result = 16'h7F7F; end  // base 7F80
+        4:  begin addends = '{16'hFF7F, 16'hFF7F, 16'h0000, 16'h0000}; result = 16'hFF7F; end  // base FF80
+        5:  begin addends = '{16'h7F7F, 16'h7F7F, 16'hFF7F, 16'h0000}; result = 16'h0000; end  // base 7F80
+        6:  begin addends = '{16'hFF7F, 16'hFF7F, 16'h7F7F, 16'h0000}; result = 16'h0000; end  // base FF80
+        7:  begin addends = '{16'h7F7F, 16'h7B00, 16'h0000, 16'h0000}; result = 16'h7F7F; end  // 7F7F8000; base rounds to 7F80
+        8:  begin addends = '{16'hFF7F, 16'hFB00, 16'h7F7F, 16'h0000}; result = 16'h0000; end  // base FB00
+        9:  begin addends = '{16'h7F7E, 16'h7B80, 16'hFF7E, 16'h0000}; result = 16'h7B80; end  // 7F7F0000 kept; base 7B80
+        10: begin addends = '{16'h7F7F, 16'hF380, 16'hFF7F, 16'h0000}; result = 16'hF380; end  // 7F7EFFFF kept; base F380
+        11: begin addends = '{16'h7F80, 16'hFF80, 16'h0000, 16'h0000}; result = 16'hFF7F; end  // base NaN
+        12: begin addends = '{16'hFF80, 16'h7F80, 16'h0000, 16'h0000}; result = 16'h7F7F; end  // base NaN
+        13: begin addends = '{16'h7F80, 16'hFF7F, 16'h0000, 16'h0000}; result = 16'h0000; end  // base 7F80
+        14: begin addends = '{16'h7F7F, 16'h7F7F, 16'h7FC1, 16'h0000}; result = 16'h7FC0; end  // base NaN
+        15: begin addends = '{16'hFF81, 16'h7F80, 16'hFF80, 16'h0000}; result = 16'h7FC0; end  // base NaN
+        16: begin addends = '{16'h7E80, 16'h7E80, 16'h7E80, 16'h0000}; result = 16'h7F40; end  // ordinary; base 7F40
+        17: begin addends = '{16'hFF80, 16'h0000, 16'h0000, 16'h0000}; result = 16'hFF7F; end  // base FF80
+        18: begin addends = '{16'h7F80, 16'h7F80, 16'hFF80, 16'hFF80}; result = 16'hFF7F; end  // base NaN
+        // -7F7F0000, then -2^120, then 7F7F0000 + 2^120 carries to 2^128; base FF80
+        19: begin addends = '{16'hFF7E, 16'hFB80, 16'h7F7E, 16'hFF7F}; result = 16'hFF7F; end
+        default: begin addends = '{16'h0000, 16'h0000, 16'h0000, 16'h0000}; result = 16'h0000; end
+      endcase
+    endfunction
+
+    // The model must give every hand-written result
+    function automatic void sat_check_table();
+      bf16_t addends [4];
+      bf16_t result;
+      fp32_t sum;
+
+      for (int chain = 0; chain < SAT_CHAINS; chain++) begin
+        sat_chain(chain, addends, result);
+        sum = 32'd0;
+        for (int k = 0; k < 4; k++) begin
+          sum = add(sum, widen(addends[k]), saturate);
+        end
+        if (round_bf16(sum) !== result) begin
+          fail($sformatf("model gives %04h (%08h) for saturation chain %0d, %04h by hand",
+                         round_bf16(sum), sum, chain, result));
+        end
+      end
+    endfunction
+
+    function automatic void hand_expect(input logic [13:0] tag, input int element, input bf16_t value);
+      hand_record hand;
+
+      if (!hand_by_tag.exists(int'(tag))) begin
+        hand = new();
+        hand_by_tag[int'(tag)] = hand;
+        hand_registered++;
+      end
+      hand_by_tag[int'(tag)].values[element] = value;
+    endfunction
+
+    // Stream-adds: four dense contributions on one port put chain
+    // (row + 5 x slice) mod 20 on all eight positions of rows 0 to 14, so on
+    // every lane and both halves of a slab row, and ordinary sums on row 15.
+    task automatic sat_stream_slice(input int slice);
+      block_plan plan;
+      bf16_t     values [4][ELEMENTS];
+      bf16_t     addends [4];
+      bf16_t     result;
+
+      plan = new_plan(14'(32'h1000 + slice), 4);
+      for (int row = 0; row < 16; row++) begin
+        sat_chain((row + 5 * slice) % SAT_CHAINS, addends, result);
+        for (int position = 0; position < 8; position++) begin
+          for (int c = 0; c < 4; c++) begin
+            values[c][8 * row + position] = (row == 15) ? exact_value() : addends[c];
+          end
+          if (row < 15) begin
+            hand_expect(plan.tag, 8 * row + position, result);
+          end
+        end
+      end
+      for (int c = 0; c < 4; c++) begin
+        plan.parts.push_back(dense_contribution(slice, plan.tag, 4'd3, values[c]));
+      end
+      release_plan(plan);
+      wait_plan(plan, 3000, "saturation, stream-adds");
+    endtask
+
+    // Scatter-adds into a slab: a dense contribution of +0, with ordinary
+    // values on rows 14 and 15, makes the block a slab. Sparse contribution k
+    // then carries addend k of every chain element in ascending order, so
+    // each add reads its element back from the register file.
+    task automatic sat_scatter_slice(input int slice);
+      block_plan plan;
+      bf16_t     dense_values [ELEMENTS];
+      bf16_t     chains [14][4];
+      bf16_t     addends [4];
+      bf16_t     result;
+      int        indices[$];
+      bf16_t     list[$];
+
+      plan = new_plan(14'(32'h1010 + slice), 5);
+      for (int row = 0; row < 14; row++) begin
+        sat_chain((row + 5 * slice + 2) % SAT_CHAINS, addends, result);
+        for (int k = 0; k < 4; k++) begin
+          chains[row][k] = addends[k];
+        end
+        for (int position = 0; position < 8; position++) begin
+          hand_expect(plan.tag, 8 * row + position, result);
+        end
+      end
+      for (int i = 0; i < ELEMENTS; i++) begin
+        dense_values[i] = (i < 112) ? 16'h0000 : exact_value();
+      end
+      plan.parts.push_back(dense_contribution(slice, plan.tag, 4'd4, dense_values));
+      for (int k = 0; k < 4; k++) begin
+        indices = {};
+        list = {};
+        for (int i = 0; i < ELEMENTS; i++) begin
+          if (i >= 112) begin
+            indices.push_back(i);
+            list.push_back(exact_value());
+          end else if (chains[i / 8][k] != 16'h0000) begin
+            indices.push_back(i);
+            list.push_back(chains[i / 8][k]);
+          end
+        end
+        plan.parts.push_back(sparse_contribution(slice, plan.tag, 4'd4, indices, list));
+      end
+      release_plan(plan);
+      wait_plan(plan, 3000, "saturation, scatter-adds");
+    endtask
+
+    // Forwarded sums across the limit: three back-to-back entries S x 7F7F,
+    // S x 7380, S x 7F7F to one element cross the limit twice, each add
+    // reading the one before from the write register. A dense contribution
+    // right behind adds -S x 7F7F or +0 to the element, its beat reading the
+    // clamped sum forwarded. The chain goes into a slab, or into a list that
+    // the dense contribution converts. The base revision gives infinity.
+    task automatic sat_forward_slice(input int slice);
+      block_plan plan;
+      bf16_t     dense_values [ELEMENTS];
+      int        indices[$];
+      bf16_t     list[$];
+      bf16_t     sign;
+      bit        cancel;
+
+      for (int position = 0; position < 8; position++) begin
+        for (int slab = 0; slab < 2; slab++) begin
+          sign = ((position + slice) % 2 == 1) ? 16'h8000 : 16'h0000;
+          cancel = ((position / 2 + slab) % 2) == 1;
+          for (int i = 0; i < ELEMENTS; i++) begin
+            dense_values[i] = (i < 8) ? 16'h0000 : exact_value();
+          end
+          indices = {position, position, position};
+          list = {16'h7F7F | sign, 16'h7380 | sign, 16'h7F7F | sign};
+          plan = new_plan(14'(32'h1100 + 4 * (2 * position + slab) + slice), 2 + slab);
+          if (slab == 1) begin
+            plan.parts.push_back(dense_contribution(slice, plan.tag, 4'd2, dense_values));
+          end
+          plan.parts.push_back(sparse_contribution(slice, plan.tag, 4'(1 + slab), indices, list));
+          dense_values[position] = cancel ? (16'hFF7F ^ sign) : 16'h0000;
+          plan.parts.push_back(dense_contribution(slice, plan.tag, 4'(1 + slab), dense_values));
+          for (int i = 0; i < 8; i++) begin
+            hand_expect(plan.tag, i, ((i != position) || cancel) ? 16'h0000 : (16'h7F7F | sign));
+          end
+          release_plan(plan);
+          wait_plan(plan, 3000, "saturation, forwarded sums");
+        end
+      end
+    endtask
+
+    // List blocks: sixteen entries (at most T = 16) on the eight positions of
+    // one row stay a list until the block completes, and the finishing
+    // conversion scatter-adds them, interleaved. A second block takes the
+    // same entries back to back and then four more in a second contribution,
+    // which passes T and converts the list before they are summed.
+    task automatic sat_list_slice(input int slice);
+      bf16_t     chain [8][3];
+      int        length [8];
+      bf16_t     result [8];
+      int        element [8];
+      int        indices[$];
+      bf16_t     list[$];
+      block_plan plan;
+      int        row;
+
+      chain[0] = '{16'h7F7F, 16'h7F7F, 16'h0000}; length[0] = 2; result[0] = 16'h7F7F;  // base 7F80
+      chain[1] = '{16'h7F80, 16'hFF80, 16'h0000}; length[1] = 2; result[1] = 16'hFF7F;  // base NaN
+      chain[2] = '{16'hFF7F, 16'hF380, 16'h0000}; length[2] = 2; result[2] = 16'hFF7F;  // base FF7F
+      chain[3] = '{16'hFF7F, 16'hFF7F, 16'h0000}; length[3] = 2; result[3] = 16'hFF7F;  // base FF80
+      chain[4] = '{16'h7F7F, 16'h7380, 16'hFF7F}; length[4] = 3; result[4] = 16'h0000;  // base 7380
+      chain[5] = '{16'h7F7E, 16'h7B80, 16'h0000}; length[5] = 2; result[5] = 16'h7F7F;  // the limit kept
+      chain[6] = '{16'h7FC1, 16'h7F80, 16'h0000}; length[6] = 2; result[6] = 16'h7FC0;  // NaN stays
+      chain[7] = '{16'hFF80, 16'h0000, 16'h0000}; length[7] = 1; result[7] = 16'hFF7F;  // base FF80
+
+      // Finishing conversion
+      row = 2 + slice;
+      for (int j = 0; j < 8; j++) begin
+        element[j] = 8 * row + (j + slice) % 8;
+      end
+      indices = {};
+      list = {};
+      for (int k = 0; k < 3; k++) begin
+        for (int j = 0; j < 8; j++) begin
+          if (k < length[j]) begin
+            indices.push_back(element[j]);
+            list.push_back(chain[j][k]);
+          end
+        end
+      end
+      plan = new_plan(14'(32'h1020 + slice), 1);
+      plan.parts.push_back(sparse_contribution(slice, plan.tag, 4'd0, indices, list));
+      for (int j = 0; j < 8; j++) begin
+        hand_expect(plan.tag, element[j], result[j]);
+      end
+      release_plan(plan);
+      wait_plan(plan, 3000, "saturation, finishing conversion");
+
+      // Conversion past T
+      row = 6 + slice;
+      for (int j = 0; j < 8; j++) begin
+        element[j] = 8 * row + (j + 3 * slice) % 8;
+      end
+      indices = {};
+      list = {};
+      for (int j = 0; j < 8; j++) begin
+        for (int k = 0; k < length[j]; k++) begin
+          indices.push_back(element[j]);
+          list.push_back(chain[j][k]);
+        end
+      end
+      plan = new_plan(14'(32'h1030 + slice), 2);
+      plan.parts.push_back(sparse_contribution(slice, plan.tag, 4'd1, indices, list));
+      indices = {element[0], element[1], element[3], element[5]};
+      list = {16'hFF7F, 16'h7F80, 16'h7F7F, 16'h7380};
+      plan.parts.push_back(sparse_contribution(slice, plan.tag, 4'd1, indices, list));
+      result[0] = 16'h0000;  // base 7F80
+      result[1] = 16'h7F7F;  // base NaN
+      result[3] = 16'h0000;  // base FF80
+      for (int j = 0; j < 8; j++) begin
+        hand_expect(plan.tag, element[j], result[j]);
+      end
+      release_plan(plan);
+      wait_plan(plan, 3000, "saturation, conversion past T");
+    endtask
+
+    // Values at and around the limit, for blocks that the model alone checks
+    function automatic bf16_t limit_value();
+      bf16_t sign;
+
+      sign = 1'($urandom) ? 16'h8000 : 16'h0000;
+      case ($urandom % 16)
+        0, 1: return 16'h7F7F | sign;
+        2: return 16'h7380 | sign;
+        3: return 16'h7B00 | sign;
+        4: return 16'h7B80 | sign;
+        5: return 16'h7F7E | sign;
+        6: return 16'h7F80 | sign;
+        7: return 16'h7E80 | sign;
+        8: return 16'h7F00 | sign | 16'(7'($urandom));
+        9: return ($urandom % 4 == 0) ? (16'hFFC1 ^ sign) : 16'h0000;
+        10: return sign;
+        default: return exact_value();
+      endcase
+    endfunction
+
+    // Blocks of one to five contributions on one port, dense or sparse, whose
+    // entries fall on a few elements of one row, so that lists, conversions
+    // and slabs sum long chains near the limit
+    task automatic sat_random_slice(input int slice);
+      block_plan plan;
+      bf16_t     values [ELEMENTS];
+      int        indices[$];
+      bf16_t     list[$];
+      int        count;
+      int        entries;
+      int        row;
+
+      for (int b = 0; b < 8; b++) begin
+        count = 1 + int'($urandom % 5);
+        row = int'($urandom % 16);
+        plan = new_plan(14'(32'h1200 + 4 * b + slice), count);
+        for (int c = 0; c < count; c++) begin
+          if ($urandom % 4 == 0) begin
+            for (int i = 0; i < ELEMENTS; i++) begin
+              values[i] = limit_value();
+            end
+            plan.parts.push_back(dense_contribution(slice, plan.tag, 4'(count - 1), values));
+          end else begin
+            entries = 1 + int'($urandom % 12);
+            indices = {};
+            list = {};
+            for (int i = 0; i < entries; i++) begin
+              indices.push_back(8 * row + int'($urandom % 8));
+              list.push_back(limit_value());
+            end
+            plan.parts.push_back(sparse_contribution(slice, plan.tag, 4'(count - 1), indices, list, 20));
+          end
+        end
+        release_plan(plan);
+        wait_plan(plan, 3000, "saturation, values near the limit");
+      end
+    endtask
+
+    task automatic sat_slice(input int slice);
+      sat_stream_slice(slice);
+      sat_scatter_slice(slice);
+      sat_forward_slice(slice);
+      sat_list_slice(slice);
+      sat_random_slice(slice);
+    endtask
+
+    task automatic test_saturate();
+      egress_ready_percent = 85;
+      if (!saturate) begin
+        fail("the saturate run needs the saturating model");
+      end
+      sat_check_table();
+      fork
+        sat_slice(0);
+        sat_slice(1);
+        sat_slice(2);
+        sat_slice(3);
+      join
+      wait_idle(20000, "saturation");
+      if ((hand_by_tag.size() != 0) || (hand_checked != hand_registered)) begin
+        fail($sformatf("%0d of %0d results with hand-written values were checked", hand_checked,
+                       hand_registered));
+      end
+      $display("INFO %0d results checked against hand-written values", hand_checked);
+      check_registers();
+    endtask
+
     // RUN SELECTION
     task automatic run_test();
       case (test_name)
@@ -3724,6 +4123,11 @@
           restart_engine();
           test_egress_hold();
         end
+        "saturate": begin
+          watchdog_ns = 100000.0;
+          start_engine(100.0);
+          test_saturate();
+        end
         default: begin
           fail($sformatf("no test named %s", test_name));
         end
@@ -3783,6 +4187,8 @@
     slot_waits_allowed = 1'b0;
     slab_waits_allowed = 1'b0;
     cut_results = 0;
+    hand_registered = 0;
+    hand_checked = 0;
     background_busy = 1'b0;
     noise_on_idle = 1'b1;
     egress_ready_percent = 100;
@@ -3805,7 +4211,7 @@
     if (!$value$plusargs("period_ns=%f", core_period)) begin
       core_period = 1.0;
     end
-    saturate = $test$plusargs("saturate");
+    saturate = SATURATING || $test$plusargs("saturate");
     void'($urandom(seed));
 
     // The ring clock stays within 1% of 10 ns and drifts against the core clock
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -9,3 +9,4 @@
 +test=resets +seed=9 +verilator+rand+reset+2 +verilator+seed+9
 +test=random +seed=10
 +test=tables +seed=12
++test=saturate +seed=11
