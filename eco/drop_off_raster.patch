diff --git a/model/check_model.py b/model/check_model.py
index 39db84c..780f7b2 100644
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -156,6 +156,27 @@ def variants():
     def eight_crossings(chords, line):
         return original["box_crossings"](chords, line)[:8]
 
+    def sorted_from(chords, line, keep):
+        kept = []
+        for chord in chords:
+            if chord["valid"] and chord["first"] <= line <= chord["last"]:
+                column = model.crossing_column(chord, line)
+                if keep(column) and len(kept) < model.SORTER_DEPTH:
+                    position = len(kept)
+                    while position > 0 and kept[position - 1][0] > column:
+                        position -= 1
+                    kept.insert(position, (column, chord["dir"]))
+        return kept
+
+    def off_raster_kept(chords, line):
+        return sorted_from(chords, line, lambda column: True)
+
+    def dropped_from_1919(chords, line):
+        return sorted_from(chords, line, lambda column: column < model.WIDTH - 1)
+
+    def dropped_from_1921(chords, line):
+        return sorted_from(chords, line, lambda column: column <= model.WIDTH)
+
     def add_wrapping(key, value, operation):
         if operation == model.ADD:
             return (key + value) & 1023
@@ -185,8 +206,11 @@ def variants():
         ("fill rules swapped", None, {"box_spans": fill_rules_swapped}),
         ("key A and key B swapped", None, {"pack_pairs": keys_swapped}),
         ("zero-width spans dropped", "a zero-width span keys no column", {"box_spans": zero_width_dropped}),
-        ("open span closed at 1920", "a closed outline leaves no span open", {"box_spans": open_span_at_edge}),
+        ("open span closed at 1920", None, {"box_spans": open_span_at_edge}),
         ("sorter holds 8 crossings", None, {"box_crossings": eight_crossings}),
+        ("crossings from column 1920 still sorted", None, {"box_crossings": off_raster_kept}),
+        ("crossings dropped from column 1919", None, {"box_crossings": dropped_from_1919}),
+        ("crossings dropped from column 1921", None, {"box_crossings": dropped_from_1921}),
     ]
 
 
diff --git a/model/trough_model.py b/model/trough_model.py
index 1e5dc29..2f29d7a 100644
--- a/model/trough_model.py
+++ b/model/trough_model.py
@@ -204,14 +204,17 @@ def crossing_column(chord, line):
 
 
 def box_crossings(chords, line):
-    """Crossings in sorter order, after the 16-entry limit."""
+    """Crossings in sorter order. A column from WIDTH on takes no entry, and one that finds all
+    16 entries taken is lost."""
     kept = []
     for chord in chords:
         if not chord["valid"] or not chord["first"] <= line <= chord["last"]:
             continue
+        column = crossing_column(chord, line)
+        if column >= WIDTH:
+            continue
         if len(kept) == SORTER_DEPTH:
             continue
-        column = crossing_column(chord, line)
         position = len(kept)
         while position > 0 and kept[position - 1][0] > column:
             position -= 1
diff --git a/rtl/lane_sorter.sv b/rtl/lane_sorter.sv
index 05a6db4..b67905c 100644
--- a/rtl/lane_sorter.sv
+++ b/rtl/lane_sorter.sv
@@ -12,10 +12,14 @@ module lane_sorter (
 
   localparam int DEPTH = 16;
 
-  // a full list drops the crossing
+  // columns from 1920 on are dropped, and so is any crossing that finds the list full
+  logic in_raster;
+  logic offered;
   logic insert_enable;
 
-  assign insert_enable = insert_valid && !entry_valid[DEPTH-1];
+  assign in_raster     = signed'(insert_x) < 16'sd1920;
+  assign offered       = insert_valid && in_raster;
+  assign insert_enable = offered && !entry_valid[DEPTH-1];
 
   // entries behind the new crossing
   logic [DEPTH-1:0] behind;
diff --git a/tb/trough_msk_tb.sv b/tb/trough_msk_tb.sv
index ac19864..15d2983 100644
--- a/tb/trough_msk_tb.sv
+++ b/tb/trough_msk_tb.sv
@@ -93,6 +93,8 @@ module trough_msk_tb;
 
   logic [63:0] memory [0:MEMORY_WORDS-1];
   string       test_name;
+  string       case_folder;
+  string       case_file;
   int          fault_base;
   int          fault_count;
   int          program_base;
@@ -665,19 +667,23 @@ module trough_msk_tb;
       test_name = "";
       fail("no +test=NAME given");
     end
-    $readmemh($sformatf("tests/cases/%s.hex", test_name), memory);
+    // the bench runs from the project root, and a patched copy keeps its cases elsewhere
+    if (!$value$plusargs("cases=%s", case_folder)) begin
+      case_folder = "tests/cases";
+    end
+    case_file = $sformatf("%s/%s.hex", case_folder, test_name);
+    $readmemh(case_file, memory);
     program_base = int'(memory[0]);
     video_base = int'(memory[1]);
     video_entries = int'(memory[2]);
     keys_base = int'(memory[3]);
     if (program_base != 16 || video_base <= program_base || keys_base < video_base) begin
-      fail($sformatf("tests/cases/%s.hex is missing or has no header", test_name));
+      fail($sformatf("%s is missing or has no header", case_file));
     end
     fault_base = int'(memory[6]);
     fault_count = int'(memory[7]);
     if (fault_count > chord_fault_pkg::ENTRIES || (fault_count > 0 && fault_base <= keys_base)) begin
-      fail($sformatf("tests/cases/%s.hex has a fault table of %0d entries at word %0d", test_name, fault_count,
-                     fault_base));
+      fail($sformatf("%s has a fault table of %0d entries at word %0d", case_file, fault_count, fault_base));
     end
 
     // fault words for the chord bank models
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 5d2fac7..eab3177 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -4,10 +4,11 @@ Testbench cases
 
 The block testbench (trough_msk_tb) runs one case for each +test=NAME. The
 case file NAME.hex in this folder holds the register program, the video
-schedule and the expected keys of that case. Every .hex file is generated by
-model/make_cases.py from cases.json, and says so in its first line.
-cases.json is written by hand. After a change to it or to the model, the
-files are regenerated with::
+schedule and the expected keys of that case. The testbench reads it from
+tests/cases, relative to the folder it runs in, unless +cases=DIR names
+another folder. Every .hex file is generated by model/make_cases.py from
+cases.json, and says so in its first line. cases.json is written by hand.
+After a change to it or to the model, the files are regenerated with::
 
     python3 model/make_cases.py
 
@@ -52,16 +53,21 @@ hold_rewrite    a box rewritten across a frame start with flatten_hold, with
 right_edge      a box from x 1800 to 2100 at softness code 4 (full key up to
                 column 1919), the left edge, equal crossings, zero-width
                 spans, boxes above line 0 and below line 2047 across the line
-                2047 wrap, and tall boxes with long chords from vid_line 100.
-                Boxes 3 and 10 are V shapes whose tips reach lines 2045 and
-                2046, and fault words in place of every chord that crosses
-                lines 2041 to 2045 give them seven and eight spans on lines
-                2041 to 2044 (14 to 16 crossings), with spans that start at
-                the odd column where the one before ends, one-column spans
-                among them, an eighth span that runs to column 1919 and one
-                that ends at column 1950. Fault words leave the last span of
-                boxes 3, 6 and 10 (one in each lane) open on lines 2045 and 110
-                with an odd number of crossings
+                2047 wrap, and tall boxes with long chords from vid_line 100,
+                then a rewrite to boxes in every lane whose right crossing
+                lies from column 1920 up to their ramp width beyond it, so
+                that their spans stay open to 32767 under both fill rules,
+                with crossings at exactly 1919 and 1920 (edges at x 1919,
+                1919.5, 1919.625 and 1920). Boxes 3 and 10 are V shapes whose
+                tips reach lines 2045 and 2046, and fault words in place of
+                every chord that crosses lines 2041 to 2045 give them seven
+                and eight spans on lines 2041 to 2044 (14 to 16 crossings),
+                with spans that start at the odd column where the one before
+                ends, one-column spans among them, an eighth span that runs to
+                column 1919, and one left open by a crossing at column 1950.
+                Fault words leave the last span of boxes 3, 6 and 10 (one in
+                each lane) open on lines 2045 and 110 with an odd number of
+                crossings
 reg_port        reserved and read-only registers, descriptor halves, reg_req
                 held one and two cycles after reg_ack, during a late_line
                 sweep, and a line 20 clocks long whose successor is held in
diff --git a/tests/cases/cases.json b/tests/cases/cases.json
index 2d6cb26..b781dc5 100644
--- a/tests/cases/cases.json
+++ b/tests/cases/cases.json
@@ -84,6 +84,20 @@
       {"shape": ["vee", 1200, 1300, 1400, 2014.625, 2046.625], "keys": "a", "softness": 6},
       {"shape": ["rect", 400, -5, 900, 1], "keys": "a", "softness": 2}
     ],
+    "edge_drop": [
+      {"shape": ["rect", 1700, 21, 1930, 22], "keys": "a", "softness": 5},
+      {"shape": ["rect", 1600, 21, 1919, 22], "keys": "b", "softness": 3},
+      {"shape": ["rect", 1500, 22, 1920, 23], "keys": "a", "softness": 3},
+      {"shape": ["ellipse", 1855, 25, 70, 1.4], "fill": "nonzero", "keys": "a", "softness": 6},
+      {"shape": ["zigzag", 1820, 24, 1970, 26], "keys": "b", "softness": 4},
+      {"shape": ["rect", 1800, 23, 1919.5, 24], "keys": "a", "softness": 4},
+      {"shape": ["rect", 1800, 22, 1919.625, 23], "keys": "b", "softness": 4},
+      {"shape": ["twice", 1900, 27.5, 60, 1.5], "fill": "nonzero", "keys": "b", "softness": 5},
+      {"shape": ["rect", 1700, 23, 1990, 24], "keys": "b", "softness": 7},
+      {"shape": ["ellipse", 1880, 27.5, 45, 1.4], "keys": "a", "softness": 5},
+      null,
+      null
+    ],
     "hold_a": [
       {"shape": ["rect", 200, 21, 800, 22], "keys": "a", "softness": 1},
       null,
@@ -591,7 +605,13 @@
       "frames": [
         {"lines": 26, "at": [[24, 0, [["status"], ["frame_count"], ["line_cycles", 0, 656]]]]},
         {"lines": 14, "vid_frame": false, "first_line": 2040},
-        {"lines": 20, "vid_frame": false, "first_line": 100}
+        {
+          "lines": 20,
+          "vid_frame": false,
+          "first_line": 100,
+          "at": [[1, 0, [["hold", 1], ["wait_hold_taken"], ["load", "edge_drop"], ["hold", 0]]]]
+        },
+        {"lines": 29, "at": [[28, 0, [["status"], ["frame_count"]]]]}
       ],
       "after": [["status"], ["frame_count"]]
     },
diff --git a/tests/cases/right_edge.hex b/tests/cases/right_edge.hex
index 39967be..e7c3e9a 100644
--- a/tests/cases/right_edge.hex
+++ b/tests/cases/right_edge.hex
@@ -1,12 +1,12 @@
 // generated by model/make_cases.py from tests/cases/cases.json, case right_edge
 @0
 0000000000000010
-0000000000000141
-000000000000003c
-00000000000001b9
-0000000000000c94
-0000000000000131
-00000000000007a6
+0000000000000241
+0000000000000059
+00000000000002f3
+0000000000000ee2
+0000000000000231
+00000000000009f3
 0000000000000085
 @10
 0100100000000111
@@ -307,12 +307,268 @@
 0280200000000001
 0b00000000000290
 060000000000001a
+0f00000000000029
+0500000000000029
+0180000000000001
+0300000000000002
+0480119000000002
+0100100000000151
+01019000000000e1
+01031000000000d1
+0104900000000193
+0106100000000121
+0107900000000111
+0109100000000121
+010a900000000163
+010c1000000001e1
+010d900000000151
+010f100000000000
+0110900000000000
+0100000000a83520
+0100200000a83785
+0100300000000000
+0100400000a839eb
+0100500000000000
+0100600000a83c50
+0100700000000000
+0100800000ab3c50
+0100900000000000
+0100a00000ad3c50
+0100b00000000000
+0100c00000b03c50
+0100d00000000000
+0100e00000b039eb
+0100f00000000000
+0101000000b03785
+0101100000000000
+0101200000b03520
+0101300000000000
+0101400000ad3520
+0101500000000000
+0101600000ab3520
+0101700000000000
+0101800000a83200
+0101a00000a83553
+0101b00000000000
+0101c00000a838a5
+0101d00000000000
+0101e00000a83bf8
+0101f00000000000
+0102000000ab3bf8
+0102100000000000
+0102200000ad3bf8
+0102300000000000
+0102400000b03bf8
+0102500000000000
+0102600000b038a5
+0102700000000000
+0102800000b03553
+0102900000000000
+0102a00000b03200
+0102b00000000000
+0102c00000ad3200
+0102d00000000000
+0102e00000ab3200
+0102f00000000000
+0103000000b02ee0
+0103200000b03340
+0103300000000000
+0103400000b037a0
+0103500000000000
+0103600000b03c00
+0103700000000000
+0103800000b33c00
+0103900000000000
+0103a00000b53c00
+0103b00000000000
+0103c00000b83c00
+0103d00000000000
+0103e00000b837a0
+0103f00000000000
+0104000000b83340
+0104100000000000
+0104200000b82ee0
+0104300000000000
+0104400000b52ee0
+0104500000000000
+0104600000b32ee0
+0104700000000000
+0104800000c83c28
+0104a00000ce3c28
+0104b00000000000
+0104c00000d33b2d
+0104d00000000000
+0104e00000d339f8
+0104f00000000000
+0105000000d338c3
+0105100000000000
+0105200000ce37c8
+0105300000000000
+0105400000c837c8
+0105500000000000
+0105600000c237c8
+0105700000000000
+0105800000bd38c3
+0105900000000000
+0105a00000bd39f8
+0105b00000000000
+0105c00000bd3b2d
+0105d00000000000
+0105e00000c23c28
+0105f00000000000
+0106000000c038e0
+0106200000e03965
+0106300000000000
+0106400000b039eb
+0106500000000000
+0106600000d03a70
+0106700000000000
+0106800000b03af5
+0106900000000000
+0106a00000e03b7b
+0106b00000000000
+0106c00000c03c00
+0106d00000000000
+0106e00000e03c85
+0106f00000000000
+0107000000b03d0b
+0107100000000000
+0107200000d03d90
+0107300000000000
+0107400000b03c00
+0107500000000000
+0107600000e03a70
+0107700000000000
+0107800000b83840
+0107a00000b8397f
+0107b00000000000
+0107c00000b83abd
+0107d00000000000
+0107e00000b83bfc
+0107f00000000000
+0108000000bb3bfc
+0108100000000000
+0108200000bd3bfc
+0108300000000000
+0108400000c03bfc
+0108500000000000
+0108600000c03abd
+0108700000000000
+0108800000c0397f
+0108900000000000
+0108a00000c03840
+0108b00000000000
+0108c00000bd3840
+0108d00000000000
+0108e00000bb3840
+0108f00000000000
+0109000000b03840
+0109200000b0397f
+0109300000000000
+0109400000b03abe
+0109500000000000
+0109600000b03bfd
+0109700000000000
+0109800000b33bfd
+0109900000000000
+0109a00000b53bfd
+0109b00000000000
+0109c00000b83bfd
+0109d00000000000
+0109e00000b83abe
+0109f00000000000
+010a000000b8397f
+010a100000000000
+010a200000b83840
+010a300000000000
+010a400000b53840
+010a500000000000
+010a600000b33840
+010a700000000000
+010a800000dc3d40
+010aa00000ec3d40
+010ab00000000000
+010ac00000ec3980
+010ad00000000000
+010ae00000dc3980
+010af00000000000
+010b000000cc3980
+010b100000000000
+010b200000cc3d40
+010b300000000000
+010b400000dc3d40
+010b500000000000
+010b600000e63c80
+010b700000000000
+010b800000e63a40
+010b900000000000
+010ba00000dc3a40
+010bb00000000000
+010bc00000d23a40
+010bd00000000000
+010be00000d23d40
+010bf00000000000
+010c000000b83520
+010c200000b83825
+010c300000000000
+010c400000b83b2b
+010c500000000000
+010c600000b83e30
+010c700000000000
+010c800000bb3e30
+010c900000000000
+010ca00000bd3e30
+010cb00000000000
+010cc00000c03e30
+010cd00000000000
+010ce00000c03b2b
+010cf00000000000
+010d000000c03825
+010d100000000000
+010d200000c03520
+010d300000000000
+010d400000bd3520
+010d500000000000
+010d600000bb3520
+010d700000000000
+010d800000dc3c28
+010da00000e23c28
+010db00000000000
+010dc00000e73b87
+010dd00000000000
+010de00000e73ac0
+010df00000000000
+010e000000e739f9
+010e100000000000
+010e200000e23958
+010e300000000000
+010e400000dc3958
+010e500000000000
+010e600000d63958
+010e700000000000
+010e800000d139f9
+010e900000000000
+010ea00000d13ac0
+010eb00000000000
+010ec00000d13b87
+010ed00000000000
+010ee00000d63c28
+010ef00000000000
+0180000000000000
+060000000000003c
+0f00000000000058
+0500000000000058
+03000000ffffffe7
+0280100000000004
+03000000ffffffff
+0280200000000002
+0600000000000059
 0d00000000000000
 0f000000000fffff
 03000000ffffffff
 0280100000000004
 03000000ffffffff
-0280200000000001
+0280200000000002
 0000000000000000
 00000000003ef800
 0000000000000000
@@ -434,6 +690,64 @@
 00000000000005db
 00008000003ef077
 00000000000005e4
+0000c000003ef800
+0000000000000000
+0000c000003ef001
+0000000000000000
+0000c000003ef002
+0000000000000000
+0000c000003ef003
+0000000000000000
+0000c000003ef004
+0000000000000000
+0000c000003ef005
+0000000000000000
+0000c000003ef006
+0000000000000000
+0000c000003ef007
+0000000000000000
+0000c000003ef008
+0000000000000000
+0000c000003ef009
+0000000000000000
+0000c000003ef00a
+0000000000000000
+0000c000003ef00b
+0000000000000000
+0000c000003ef00c
+0000000000000000
+0000c000003ef00d
+0000000000000000
+0000c000003ef00e
+0000000000000000
+0000c000003ef00f
+0000000000000000
+0000c000003ef010
+0000000000000000
+0000c000003ef011
+0000000000000000
+0000c000003ef012
+0000000000000000
+0000c000003ef013
+0000000000000000
+0000c000003ef014
+0000000000000000
+0000c000003ef015
+00000000000005ed
+0000c000003ef016
+0000000000000608
+0000c000003ef017
+0000000000000617
+0000c000003ef018
+0000000000000661
+0000c000003ef019
+0000000000000684
+0000c000003ef01a
+00000000000006a9
+0000c000003ef01b
+00000000000006cb
+0000c000003ef01c
+00000000000006e0
 0003c00000000000
 000034fffff00000
 000001f03ff00000
@@ -1951,6 +2265,281 @@
 00000500000fffff
 0000010000000200
 0001910000000000
+0003200000000000
+0000014008000000
+0000018018000000
+000001c028000000
+000001fff8000000
+00002efffff00000
+000001fffff10020
+000001fffff20060
+000001fffff300a0
+000001fffff400e0
+000001fffff50120
+000001fffff60160
+000001fffff701a0
+000001fffff801e0
+000001fffff90220
+000001fffffa0260
+000001fffffb02a0
+000001fffffc02e0
+000001fffffd0320
+000001fffffe0360
+000001ffffff03a0
+000001ffffffffe0
+00005affffffffff
+000001c0380fffff
+00000180280fffff
+00000140180fffff
+00000100080fffff
+0002ee0000000000
+0000010000040080
+0000010000080180
+00000100000c0280
+00000100000fff80
+00009200000fffff
+00000120040fffff
+000001400c0fffff
+00000160140fffff
+000001801c0fffff
+000001a0240fffff
+000001c02c0fffff
+000001e0340fffff
+000001fffc0fffff
+000034ffffffffff
+0003520000000000
+0000010400800000
+0000010801800000
+0000010c02800000
+0000011003800000
+0000011404800000
+0000011805800000
+0000011c06800000
+0000012007800000
+0000012408800000
+0000012809800000
+0000012c0a800000
+000001300b800000
+000001340c800000
+000001380d800000
+0000013c0e800000
+000001400f800000
+0000014410800000
+0000014811800000
+0000014c12800000
+0000015013800000
+0000015414800000
+0000015815800000
+0000015c16800000
+0000016017800000
+0000016418800000
+0000016819800000
+0000016c1a800000
+000001701b800000
+000001741c800000
+000001781d800000
+0000017c1e800000
+000001801f800000
+0000018420800000
+0000018821800000
+0000018c22800000
+0000019023800000
+0000019424800000
+0000019825800000
+0000019c26800000
+000001a027800000
+000001a428800000
+000001a829800000
+000001ac2a800000
+000001b02b800000
+000001b42c800000
+000001b82d800000
+000001bc2e800000
+000001c02f800000
+000001c430800000
+000001c831800000
+000001cc32820040
+000001d0338400c0
+000001d434860140
+000001d8358801c0
+000001dc368a0240
+000001e0378c02c0
+000001e4388e0340
+000001e8398fffc0
+000001ec3a8fffff
+000001f03b8fffff
+000001f43c8fffff
+000001f83d8fffff
+000001fc3e8fffff
+000001ffff8fffff
+000026ffffffffff
+000001fffffe03c0
+000001fffffc0340
+000001fffffa02c0
+000001fffff80240
+000001fffff601c0
+000001fffff40140
+000001fffff200c0
+000001fffff00040
+00037e0000000000
+0000010000004000
+000001000000c020
+0000010000014040
+000001000001c060
+0000010000024080
+000001000002c0a0
+00000100000340c0
+000001000003c0e0
+0000010000044100
+000001000004c120
+0000010000054140
+000001000005c160
+0000010000064180
+000001000006c1a0
+00000100000741c0
+000001000007c1e0
+0000010000084200
+000001200408c220
+000001200c094240
+000001000409c260
+00000100000a4280
+00000100000ac2a0
+00000100000b42c0
+00000100000bc2e0
+00000100000c4300
+00000100000cc320
+00000100000d4340
+00000100000dc360
+00000100000e4380
+00000100000ec3a0
+00000100000f43c0
+00000100000fc3e0
+00002100000fffff
+00000120040fffff
+00037f0000000000
+0000010000008010
+0000010000010030
+0000010000018050
+0000010000020070
+0000010000028090
+00000100000300b0
+00000100000380d0
+00000100000400f0
+0000010000048110
+0000010000050130
+0000010000058150
+0000010000060170
+0000010000068190
+00000100000701b0
+00000100000781d0
+00000100000801f0
+0000010000088210
+0000010000090230
+0000010000098250
+00000100000a0270
+00000100000a8290
+00000100000b02b0
+00000100000b82d0
+00000100000c02f0
+00000100000c8310
+00000100000d0330
+00000100000d8350
+00000100000e0370
+00000100000e8390
+00000100000f03b0
+00000100000f83d0
+00000100000ffff0
+00000700000fffff
+00000120040fffff
+00000110080fffff
+00001800000fffff
+00039c0000000000
+0000010000010020
+0000010000020060
+00000100000300a0
+00000108000400e0
+0000011804050120
+0000012808060160
+000001380c0701a0
+00000148100801e0
+0000015814090220
+00000168180a0260
+000001781c0b02a0
+00000188200c02e0
+00000198240d0320
+000001a8280e0360
+000001b82c0f03a0
+000001c8300fffe0
+000001d8340f83ff
+000001e8380e83c0
+000001f83c0d8380
+000001fffffc8340
+000001fffffb8300
+000001fffffa82c0
+000001fffff98280
+000001fffff88240
+000001fffff78200
+000001fffff681c0
+000001fffff58180
+000001fffff48140
+000001fffff38100
+000001fffff280c0
+000001fffff18080
+000001fffff08040
+000004fffff00000
+0003950000000000
+0000010000008000
+0000010000018040
+0000010000028080
+00000110020380c0
+0000012006048100
+000001300a058140
+000001400e068180
+00000150120781c0
+0000016016088200
+000001701a098240
+000001801e0a8280
+00000190220b82c0
+000001a0260c8300
+000001b02a0d8340
+000001c02e0e8380
+000001d0320f83c0
+000001e0360fffff
+000001f03a0fffff
+000001fffe0fffff
+000018ffffffffff
+00039d0000000000
+0000010000008000
+0000010000018040
+0000010800028080
+00000118040380c0
+0000012808048100
+000001380c058140
+0000014810068180
+00000158140781c0
+0000016818088200
+000001781c098240
+00000188200a8280
+00000198240b82c0
+000001a8280c8300
+000001b82c0d8340
+000001c8300e8380
+000001d8340e03a0
+000001e8380d0360
+000001f83c0c0320
+000001fffffb02e0
+000001fffffa02a0
+000001fffff90260
+000001fffff80220
+000001fffff701e0
+000001fffff601a0
+000001fffff50160
+000001fffff40120
+000001fffff300e0
+000001fffff200a0
+000001fffff10060
+000001fffff00020
+000005fffff00000
 00000000000000c4
 000001aa00ff5feb
 00000000000001c4
