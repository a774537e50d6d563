diff -ruN p1/design.json p2/design.json
--- p1/design.json	2026-12-30 03:49:16.725964810 +0000
+++ p2/design.json	2026-12-30 03:49:16.741659813 +0000
@@ -77,13 +77,13 @@
       "+test=profiles",
       "+test=backpressure",
       "+test=malformed,registers",
-      "+test=vectors,turn,tail +vector_list=tests/cases/eco1_vectors.list",
+      "+test=vectors,turn,tail +vector_list=tests/cases/eco2_vectors.list",
       "+test=grants",
       "+test=random +seed=1"
     ],
     "defines": [
       "FUNCTIONAL",
-      "REVISION=1"
+      "REVISION=2"
     ]
   },
   "spec": "doc/plan.rst",
diff -ruN p1/rtl/ufa_packer_select.sv p2/rtl/ufa_packer_select.sv
--- p1/rtl/ufa_packer_select.sv	2026-12-30 03:49:16.727221120 +0000
+++ p2/rtl/ufa_packer_select.sv	2026-12-30 03:49:16.742079974 +0000
@@ -231,7 +231,7 @@
   assign replay_usable = rt_replay_valid && !(ignore_valid && rt_replay_sequence == ignore_sequence);
   assign replay_need   = signed'({1'b0, rt_replay_length});
   assign replay_margin = space - replay_need;
-  assign replay_fit    = replay_usable && !replay_margin[11] && replay_stored;
+  assign replay_fit    = replay_usable && !replay_margin[11] && open_ok && replay_stored;
   assign replay_unfit  = replay_usable && !(cap_state0 == SLOT_VALID && slot0_space >= replay_need)
                                        && !(cap_state1 == SLOT_VALID && slot1_space >= replay_need);
 
diff -ruN p1/rtl/ufa_pkg.sv p2/rtl/ufa_pkg.sv
--- p1/rtl/ufa_pkg.sv	2026-12-30 03:49:16.727733164 +0000
+++ p2/rtl/ufa_pkg.sv	2026-12-30 03:49:16.742502610 +0000
@@ -11,7 +11,7 @@
   localparam int MIN_CAPACITY    = 16;
   localparam int HEADER_BYTES    = 8;
   localparam int TRAILER_BYTES   = 4;
-  localparam int OPEN_MIN_BYTES  = 13;   // header, one payload byte, trailer
+  localparam int OPEN_MIN_BYTES  = 24;   // header and 16 bytes
 
   // HEADER FIELDS
   localparam int HDR_SEQUENCE_LSB = 52;
@@ -65,6 +65,6 @@
   localparam logic [15:0] REG_FRAGMENTS   = 16'h0014;
   localparam logic [15:0] REG_GRANTS      = 16'h0015;
 
-  localparam logic [31:0] ID_VALUE = 32'h55FA0101;
+  localparam logic [31:0] ID_VALUE = 32'h55FA0102;
 
 endpackage
