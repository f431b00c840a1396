diff -ruN base/tests/cases/README.rst work/tests/cases/README.rst
--- base/tests/cases/README.rst	2026-12-22 02:25:19.568281327 +0000
+++ work/tests/cases/README.rst	2026-12-22 02:25:19.990866971 +0000
@@ -63,7 +63,12 @@
                 lies from column 1920 up to their ramp width beyond it, so
                 that their spans stay open to 32767 under both fill rules,
                 with crossings at exactly 1919 and 1920 (edges at x 1919,
-                1919.5, 1919.625 and 1920)
+                1919.5, 1919.625 and 1920). Fault words give boxes 3 and 10
+                seven and eight spans on lines 2041 to 2044 (14 to 16
+                crossings), with spans that start at the odd column where the
+                one before ends, one-column spans among them, an eighth span
+                that runs to column 1919, and one left open by a crossing at
+                column 1950
 reg_port        reserved and read-only registers, descriptor halves, reg_req
                 held one and two cycles after reg_ack, during a late_line
                 sweep, and a line 20 clocks long whose successor is held in
diff -ruN base/tests/cases/cases.json work/tests/cases/cases.json
--- base/tests/cases/cases.json	2026-12-22 02:25:19.568925164 +0000
+++ work/tests/cases/cases.json	2026-12-22 02:25:19.990561258 +0000
@@ -571,6 +571,24 @@
       "after": [["status"], ["frame_count"]]
     },
     "right_edge": {
+      "faults": [
+        {"box": 3, "chord": 39, "first": 2041, "last": 2041,
+         "columns": [100, 121, 121, 141, 141, 161, 161, 181, 181, 201, 201, 221, 221, 241, 241, 242]},
+        {"box": 3, "chord": 9, "first": 2042, "last": 2042,
+         "columns": [852, 851, 851, 800, 740, 700, 640, 600, 540, 500, 440, 400, 340, 300]},
+        {"box": 3, "chord": 71, "first": 2043, "last": 2043,
+         "columns": [10, 50, 60, 100, 200, 300, 400, 500, 600, 700, 800, 900, 1000, 1600, 1600, 1900]},
+        {"box": 3, "chord": 96, "first": 2044, "last": 2044,
+         "columns": [20, 60, 80, 120, 140, 180, 200, 240, 260, 300, 320, 361, 361, 400, 1700, 1950]},
+        {"box": 10, "chord": 26, "first": 2041, "last": 2041,
+         "columns": [0, 64, 150, 250, 301, 302, 400, 500, 640, 641, 700, 900, 1000, 1300, 1400, 1919]},
+        {"box": 10, "chord": 55, "first": 2042, "last": 2042,
+         "columns": [501, 521, 521, 541, 541, 561, 561, 581, 581, 601, 601, 621, 621, 641]},
+        {"box": 10, "chord": 73, "first": 2043, "last": 2043,
+         "columns": [1001, 1031, 1031, 1061, 1061, 1091, 1091, 1121, 1121, 1151, 1151, 1181, 1181, 1211, 1211, 1212]},
+        {"box": 10, "chord": 90, "first": 2044, "last": 2044,
+         "columns": [-50, 10, 100, 200, 300, 400, 500, 600, 700, 800, 900, 1001, 1001, 1002]}
+      ],
       "before": [["load", "edge"], ["hold", 0]],
       "frames": [
         {"lines": 26, "at": [[24, 0, [["status"], ["frame_count"], ["line_cycles", 0, 656]]]]},
diff -ruN base/tests/cases/right_edge.hex work/tests/cases/right_edge.hex
--- base/tests/cases/right_edge.hex	2026-12-22 02:25:19.563426885 +0000
+++ work/tests/cases/right_edge.hex	2026-12-22 02:25:21.165305198 +0000
@@ -6,8 +6,8 @@
 00000000000002f3
 0000000000000f89
 0000000000000231
-0000000000000000
-0000000000000000
+000000000000099b
+000000000000007a
 @10
 0100100000000111
 0101900000000121
@@ -558,7 +558,7 @@
 060000000000003c
 0f00000000000058
 0500000000000058
-03000000ffffffe7
+03000000ffffffc7
 0280100000000004
 03000000ffffffff
 0280200000000002
@@ -625,21 +625,21 @@
 000040000044c7f8
 0000000000000000
 000040000044c7f9
-0000000000000000
+00000000000001b8
 000040000044c7fa
-0000000000000000
+000000000000030e
 000040000044c7fb
-0000000000000000
+0000000000000367
 000040000044c7fc
-0000000000000000
+00000000000003f0
 000040000044c7fd
-00000000000001b8
+0000000000000504
 000040000044c7fe
-00000000000001b8
+0000000000000504
 000040000044c7ff
-00000000000001b8
+0000000000000504
 000040000044c000
-00000000000001bd
+0000000000000509
 000040000044c001
 0000000000000000
 000040000044c002
@@ -663,33 +663,33 @@
 000080000044c069
 0000000000000000
 000080000044c06a
-00000000000001c4
+0000000000000510
 000080000044c06b
-00000000000001c4
+0000000000000510
 000080000044c06c
-00000000000001c8
+0000000000000514
 000080000044c06d
-00000000000001cc
+0000000000000518
 000080000044c06e
-00000000000001d4
+0000000000000520
 000080000044c06f
-00000000000001dc
+0000000000000528
 000080000044c070
-00000000000001e4
+0000000000000530
 000080000044c071
-00000000000001ed
+0000000000000539
 000080000044c072
-00000000000001f6
+0000000000000542
 000080000044c073
-00000000000001ff
+000000000000054b
 000080000044c074
-0000000000000208
+0000000000000554
 000080000044c075
-0000000000000211
+000000000000055d
 000080000044c076
-000000000000021a
+0000000000000566
 000080000044c077
-0000000000000223
+000000000000056f
 0000c0000044c800
 0000000000000000
 0000c0000044c001
@@ -733,21 +733,21 @@
 0000c0000044c014
 0000000000000000
 0000c0000044c015
-000000000000022c
+0000000000000578
 0000c0000044c016
-0000000000000247
+0000000000000593
 0000c0000044c017
-0000000000000256
+00000000000005a2
 0000c0000044c018
-00000000000002a0
+00000000000005ec
 0000c0000044c019
-00000000000002c3
+000000000000060f
 0000c0000044c01a
-0000000000000305
+0000000000000651
 0000c0000044c01b
-0000000000000327
+0000000000000673
 0000c0000044c01c
-000000000000033c
+0000000000000688
 0003c00000000000
 000034ffffffffff
 000001f03fffffff
@@ -1188,6 +1188,850 @@
 00000100000e0340
 00000100000fffc0
 00003400000fffff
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
+000001000007c200
+00000100000741e0
+000001000006c1c0
+00000100000641a0
+000001000005c180
+0000010000054160
+000001000004c140
+0000010000044120
+000001000003c100
+00000100000340e0
+000001000002c0c0
+00000100000240a0
+000001000001c080
+0000010000014060
+000001000000c040
+0000010000004020
+0000120000000000
+000001ffe0000000
+000009fffff00000
+0000018020000000
+000009fffff00000
+0000018020000000
+000004fffff00000
+000001fffff08010
+000001fffff10030
+000001fffff18050
+000001fffff20070
+000001fffff28090
+00000180200300b0
+000001fffff380d0
+000001fffff400f0
+000001fffff48110
+000001fffff50130
+000001fffff58150
+000001fffff60170
+000001fffff68190
+000001fffff701b0
+000001fffff781d0
+00000180200801f0
+000001fffff88210
+000001fffff90230
+000001fffff98250
+000001fffffa0270
+000001fffffa8290
+000001fffffb02b0
+000001fffffb82d0
+000001fffffc02f0
+000001fffffc8310
+00000180200c4320
+000001fffffbc300
+000001fffffb42e0
+000001fffffac2c0
+000001fffffa42a0
+000001fffff9c280
+000001fffff94260
+000001fffff8c240
+000001fffff84220
+000001fffff7c200
+00000180200741e0
+000001fffff6c1c0
+000001fffff641a0
+000001fffff5c180
+000001fffff54160
+000001fffff4c140
+000001fffff44120
+000001fffff3c100
+000001fffff340e0
+000001fffff2c0c0
+00000180200240a0
+000001000001c080
+0000010000014060
+000001000000c040
+0000010000004020
+0000190000000000
+0000010000004000
+0000310000000000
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
+00000100000c4320
+00000100000bc300
+00000100000b42e0
+00000100000ac2c0
+00000100000a42a0
+000001000009c280
+0000010000094260
+000001000008c240
+0000010000084220
+000001000007c200
+00000100000741e0
+000001000006c1c0
+00000100000641a0
+000001000005c180
+0000010000054160
+000001000004c140
+0000010000044120
+000001000003c100
+00000100000340e0
+000001000002c0c0
+00000100000240a0
+000001000001c080
+0000010000014060
+000001000000c040
+0000010000004020
+0000460000000000
+0000010000000010
+00001d0000000000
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
+00002400000fffff
+00000100000fc3ff
+00000100000f43e0
+00000100000ec3c0
+00000100000e43a0
+00000100000dc380
+00000100000d4360
+00000100000cc340
+00000100000c4320
+00000100000bc300
+00000100000b42e0
+00000100000ac2c0
+00000100000a42a0
+000001000009c280
+0000010000094260
+000001000008c240
+0000010000084220
+000001000007c200
+00000100000741e0
+000001000006c1c0
+00000100000641a0
+000001000005c180
+0000010000054160
+000001000004c140
+0000010000044120
+000001000003c100
+00000100000340e0
+000001000002c0c0
+00000100000240a0
+000001000001c080
+0000010000014060
+000001000000c040
+0000010000004020
+0000320000000000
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
+00005600000fffff
+00000100000fc3ff
+00000100000f43e0
+00000100000ec3c0
+00000100000e43a0
+00000100000dc380
+00000100000d4360
+00000100000cc340
+00000100000c4320
+00000100000bc300
+00000100000b42e0
+00000100000ac2c0
+00000100000a42a0
+000001000009c280
+0000010000094260
+000001000008c240
+0000010000084220
+000001000007c200
+00000100000741e0
+000001000006c1c0
+00000100000641a0
+000001000005c180
+0000010000054160
+000001000004c140
+0000010000044120
+000001000003c100
+00000100000340e0
+000001000002c0c0
+00000100000240a0
+000001000001c080
+0000010000014060
+000001000000c040
+0000010000004020
+0000320000000000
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
+0000c400000fffff
+00000100000f83f0
+00000100000f03d0
+00000100000e83b0
+00000100000e0390
+00000100000d8370
+00000100000d0350
+00000100000c8330
+00000100000c0310
+00000100000b82f0
+00000100000b02d0
+00000100000a82b0
+00000100000a0290
+0000010000098270
+0000010000090250
+0000010000088230
+0000010000080210
+00000100000781f0
+00000100000701d0
+00000100000681b0
+0000010000060190
+0000010000058170
+0000010000050150
+0000010000048130
+0000010000040110
+00000100000380f0
+00000100000300d0
+00000100000280b0
+0000010000020090
+0000010000018070
+0000010000010050
+0000010000008030
+0000010000000010
+0000960000000000
+000001ffe0000000
+000012fffff00000
+000001803ff00000
+00001e0000000000
+000001ffe0000000
+000012fffff00000
+000001803ff00000
+00001e0000000000
+000001ffe0004000
+000001fffff0c020
+000001fffff14040
+000001fffff1c060
+000001fffff24080
+000001fffff280a0
+000001fffff20090
+000001fffff18070
+000001fffff10050
+000001fffff08030
+000001fffff04010
+000001fffff0c020
+000001fffff14040
+000001fffff1c060
+000001fffff24080
+000001fffff280a0
+000001fffff20090
+000001fffff18070
+000001fffff10050
+000001803ff08030
+0000010000004010
+000001000000c020
+0000010000014040
+000001000001c060
+0000010000024080
+00000100000280a0
+0000010000020090
+0000010000018070
+0000010000010050
+0000010000008030
+0000010000004010
+000001000000c020
+0000010000014040
+000001000001c060
+0000010000024080
+00000100000280a0
+0000010000020090
+0000010000018070
+0000010000010050
+0000010000008030
+0000010000004010
+000001000000c020
+0000010000014040
+000001000001c060
+0000010000024080
+00000100000280a0
+0000010000020090
+0000010000018070
+0000010000010050
+0000010000008030
+000001ffe0004010
+000001fffff0c020
+000001fffff14040
+000001fffff1c060
+000001fffff24080
+000001fffff280a0
+000001fffff20090
+000001fffff18070
+000001fffff10050
+000001fffff08030
+000001fffff04010
+000001fffff0c020
+000001fffff14040
+000001fffff1c060
+000001fffff24080
+000001fffff280a0
+000001fffff20090
+000001fffff18070
+000001fffff10050
+000001803ff08030
+0000010000000010
+00001d0000000000
+000001ffe0000000
+000012fffff00000
+000001803ff00000
+00001e0000000000
+000001ffe0000000
+000018fffff00000
+0000018020000000
+0002160000000000
+0000050000000000
+000001ffe0000000
+000012fffff00000
+000001803ff00000
+0000050000000000
+000001ffe0000000
+000012fffff00000
+000001803ff00000
+0000320000000000
+000001ffe0000000
+000030fffff00000
+000001803ff00000
+0000320000000000
+000001ffe0000000
+000030fffff00000
+000001803ff00000
+0000320000000000
+000001ffe0000000
+000030fffff00000
+000001803ff00000
+0000320000000000
+000001ffe0000000
+000030fffff00000
+000001803ff00000
+0000320000000000
+000001ffe0004000
+000001fffff0c020
+000001fffff14040
+000001fffff1c060
+000001fffff24080
+000001fffff2c0a0
+000001fffff340c0
+000001fffff3c0e0
+000001fffff380f0
+000001fffff300d0
+000001fffff280b0
+000001fffff20090
+000001fffff18070
+000001fffff10050
+000001fffff08030
+000001fffff04010
+000001fffff0c020
+000001fffff14040
+000001fffff1c060
+000001fffff24080
+000001fffff2c0a0
+000001fffff340c0
+000001fffff3c0e0
+000001fffff380f0
+000001fffff300d0
+000001fffff280b0
+000001fffff20090
+000001fffff18070
+000001fffff10050
+000001fffff08030
+000001fffff04010
+000001fffff0c020
+000001fffff14040
+000001fffff1c060
+000001fffff24080
+000001fffff2c0a0
+000001fffff340c0
+000001fffff3c0e0
+000001fffff380f0
+000001fffff300d0
+000001fffff280b0
+000001fffff20090
+000001fffff18070
+000001fffff10050
+000001fffff08030
+000001fffff04010
+000001fffff0c020
+000001fffff14040
+000001fffff1c060
+000001fffff24080
+000001fffff2c0a0
+000001fffff340c0
+000001fffff3c0e0
+000001fffff380f0
+000001fffff300d0
+000001fffff280b0
+000001fffff20090
+000001fffff18070
+000001fffff10050
+000001fffff08030
+000001fffff04010
+000001fffff0c020
+000001fffff14040
+000001fffff1c060
+000001fffff24080
+000001fffff2c0a0
+000001fffff340c0
+000001fffff3c0e0
+000001fffff380f0
+000001fffff300d0
+000001fffff280b0
+000001fffff20090
+000001fffff18070
+000001fffff10050
+000001fffff08030
+000001fffff04010
+000001fffff0c020
+000001fffff14040
+000001fffff1c060
+000001fffff24080
+000001fffff2c0a0
+000001fffff340c0
+000001fffff3c0e0
+000001fffff380f0
+000001fffff300d0
+000001fffff280b0
+000001fffff20090
+000001fffff18070
+000001fffff10050
+000001fffff08030
+000001fffff04010
+000001fffff0c020
+000001fffff14040
+000001fffff1c060
+000001fffff24080
+000001fffff2c0a0
+000001fffff340c0
+000001fffff3c0e0
+000001fffff380f0
+000001fffff300d0
+000001fffff280b0
+000001fffff20090
+000001fffff18070
+000001fffff10050
+000001fffff08030
+000001fffff04010
+0000c1fffff00000
+000001803ff00000
+000001ffe0000000
+000094fffff00000
+000001803ff00000
+00000a0000000000
+00000100000240a0
+000001000001c080
+0000010000014060
+000001000000c040
+0000010000004020
+0000050000000000
+000001ffe0000000
+000012fffff00000
+000001803ff00000
+00000a0000000000
+000001ffe0000000
+000009fffff00000
+000001fffff08010
+000001fffff10030
+000001fffff18050
+000001fffff20070
+000001fffff28090
+000001fffff300b0
+000001fffff380d0
+000001fffff400f0
+000001fffff48110
+000001803ff50130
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
+000001ffe00a8290
+000001fffffb02b0
+000001fffffb82d0
+000001fffffc02f0
+000001fffffc8310
+000001fffffc4320
+000001fffffbc300
+000001fffffb42e0
+000001fffffac2c0
+000001fffffa42a0
+000001fffff9c280
+000001fffff94260
+000001fffff8c240
+000001fffff84220
+000001fffff7c200
+000001fffff741e0
+000001fffff6c1c0
+000001fffff641a0
+000001fffff5c180
+000001803ff54160
+000001000004c140
+0000010000044120
+000001000003c100
+00000100000340e0
+000001000002c0c0
+00000100000240a0
+000001000001c080
+0000010000014060
+000001000000c040
+0000010000004020
+000001ffe0000000
+000012fffff00000
+000001803ff00000
+00000a0000000000
+000001ffe0000000
+000012fffff00000
+000001803ff00000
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
+000001ffe0058150
+000001fffff60170
+000001fffff68190
+000001fffff701b0
+000001fffff781d0
+000001fffff801f0
+000001fffff88210
+000001fffff90230
+000001fffff98250
+000001fffffa0270
+000001fffffa8290
+000001fffffb02b0
+000001fffffb82d0
+000001fffffc02f0
+000001fffffc8310
+000001fffffc4320
+000001fffffbc300
+000001fffffb42e0
+000001fffffac2c0
+000001fffffa42a0
+000001802009c280
+000001fffff94260
+000001fffff8c240
+000001fffff84220
+000001fffff7c200
+000001fffff741e0
+000001fffff6c1c0
+000001fffff641a0
+000001fffff5c180
+000001fffff54160
+000001fffff4c140
+000001fffff44120
+000001fffff3c100
+000001fffff340e0
+000001fffff2c0c0
+000001fffff240a0
+000001fffff1c080
+000001fffff14060
+000001fffff0c040
+000001803ff04020
+0000320000000000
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
+00000100000c4320
+00000100000bc300
+00000100000b42e0
+00000100000ac2c0
+00000100000a42a0
+000001000009c280
+0000010000094260
+000001000008c240
+0000010000084220
+000001000007c200
+00000100000741e0
+000001000006c1c0
+00000100000641a0
+000001000005c180
+0000010000054160
+000001000004c140
+0000010000044120
+000001000003c100
+00000100000340e0
+000001000002c0c0
+00000100000240a0
+000001000001c080
+0000010000014060
+000001000000c040
+0000010000004020
+0000320000000000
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
+00000100000c4320
+00000100000bc300
+00000100000b42e0
+00000100000ac2c0
+00000100000a42a0
+000001000009c280
+0000010000094260
+000001000008c240
+0000010000084220
+000001000007c200
+00000100000741e0
+000001000006c1c0
+00000100000641a0
+000001000005c180
+0000010000054160
+000001000004c140
+0000010000044120
+000001000003c100
+00000100000340e0
+000001000002c0c0
+00000100000240a0
+000001000001c080
+0000010000014060
+000001000000c040
+0000010000004020
+0000320000000000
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
+00000100000c8330
+00000100000c0310
+00000100000b82f0
+00000100000b02d0
+00000100000a82b0
+00000100000a0290
+0000010000098270
+0000010000090250
+0000010000088230
+0000010000080210
+00000100000781f0
+00000100000701d0
+00000100000681b0
+0000010000060190
+0000010000058170
+0000010000050150
+0000010000048130
+0000010000040110
+00000100000380f0
+00000100000300d0
+00000100000280b0
+0000010000020090
+0000010000018070
+0000010000010050
+0000010000008030
+0000010000004010
+00015d0000000000
+000001ffe0000000
+00006dfffff00000
 0000190000000000
 000001ffe00ffe00
 000012ffffffffff
@@ -1608,3 +2452,247 @@
 000001fffff10060
 000001fffff00020
 000005fffff00000
+00000000000001c4
+000001aa00ff5feb
+00000000000000c5
+000001a980ff5fe9
+00000000000001c5
+000001a980ff5feb
+00000000000000c6
+0000019000ff5fe9
+00000000000001c6
+0000017200ff5feb
+00000000000000c7
+0000015e00ff5fe9
+00000000000001c7
+0000014000ff5feb
+00000000000000c8
+0000012c00ff5fe9
+00000000000001c8
+0000010e00ff5feb
+00000000000000c9
+000000fa00ff5fe9
+00000000000001c9
+000000dc00ff5feb
+00000000000000ca
+000000c800ff5fe9
+00000000000001ca
+000000aa00ff5feb
+00000000000000cb
+0000009600ff5fe9
+00000000000001d3
+0000003200ff3fe7
+00000000000000d4
+0000003c80ff3fe5
+00000000000001d4
+0000003c80ff3fe7
+00000000000000d5
+0000004680ff3fe5
+00000000000001d5
+0000004680ff3fe7
+00000000000000d6
+0000005080ff3fe5
+00000000000001d6
+0000005080ff3fe7
+00000000000000d7
+0000005a80ff3fe5
+00000000000001d7
+0000005a80ff3fe7
+00000000000000d8
+0000006480ff3fe5
+00000000000001d8
+0000006480ff3fe7
+00000000000000d9
+0000006e80ff3fe5
+00000000000001d9
+0000006e80ff3fe7
+00000000000000da
+0000007880ff3fe5
+00000000000001da
+0000007880ff3fe7
+00000000000000db
+0000007900ff3fe5
+00000000000001e3
+0000000500ff7fef
+00000000000000e4
+0000001900ff7fed
+00000000000001e4
+0000001e00ff7fef
+00000000000000e5
+0000003200ff7fed
+00000000000001e5
+0000006400ff7fef
+00000000000000e6
+0000009600ff7fed
+00000000000001e6
+000000c800ff7fef
+00000000000000e7
+000000fa00ff7fed
+00000000000001e7
+0000012c00ff7fef
+00000000000000e8
+0000015e00ff7fed
+00000000000001e8
+0000019000ff7fef
+00000000000000e9
+000001c200ff7fed
+00000000000001e9
+000001f400ff7fef
+00000000000000ea
+0000032000ff7fed
+00000000000001ea
+0000032000ff7fef
+00000000000000eb
+000003b600ff7fed
+00000000000000f0
+0000000a00ff9ff3
+00000000000001f0
+0000001e00ff9ff1
+00000000000000f1
+0000002800ff9ff3
+00000000000001f1
+0000003c00ff9ff1
+00000000000000f2
+0000004600ff9ff3
+00000000000001f2
+0000005a00ff9ff1
+00000000000000f3
+0000006400ff9ff3
+00000000000001f3
+0000007800ff9ff1
+00000000000000f4
+0000008200ff9ff3
+00000000000001f4
+0000009600ff9ff1
+00000000000000f5
+000000a000ff9ff3
+00000000000001f5
+000000b480ff9ff1
+00000000000000f6
+000000b480ff9ff3
+00000000000001f6
+000000c800ff9ff1
+00000000000000f7
+0000035200ff9ff3
+00000000000001f7
+000003cf00ff9ff1
+000000000000048d
+0000000000ff3fe7
+000000000000058d
+0000002000ff3fe5
+000000000000048e
+0000004b00ff3fe7
+000000000000058e
+0000007d00ff3fe5
+000000000000048f
+0000009680ff3fe7
+000000000000058f
+0000009700ff3fe5
+0000000000000490
+000000c800ff3fe7
+0000000000000590
+000000fa00ff3fe5
+0000000000000491
+0000014000ff3fe7
+0000000000000591
+0000014080ff3fe5
+0000000000000492
+0000015e00ff3fe7
+0000000000000592
+000001c200ff3fe5
+0000000000000493
+000001f400ff3fe7
+0000000000000593
+0000028a00ff3fe5
+0000000000000494
+000002bc00ff3fe7
+0000000000000594
+000003bf80ff3fe5
+000000000000059b
+000000fa80ff5feb
+000000000000049c
+0000010480ff5fe9
+000000000000059c
+0000010480ff5feb
+000000000000049d
+0000010e80ff5fe9
+000000000000059d
+0000010e80ff5feb
+000000000000049e
+0000011880ff5fe9
+000000000000059e
+0000011880ff5feb
+000000000000049f
+0000012280ff5fe9
+000000000000059f
+0000012280ff5feb
+00000000000004a0
+0000012c80ff5fe9
+00000000000005a0
+0000012c80ff5feb
+00000000000004a1
+0000013680ff5fe9
+00000000000005a1
+0000013680ff5feb
+00000000000004a2
+0000014080ff5fe9
+00000000000005a4
+000001f480ff7fef
+00000000000004a5
+0000020380ff7fed
+00000000000005a5
+0000020380ff7fef
+00000000000004a6
+0000021280ff7fed
+00000000000005a6
+0000021280ff7fef
+00000000000004a7
+0000022180ff7fed
+00000000000005a7
+0000022180ff7fef
+00000000000004a8
+0000023080ff7fed
+00000000000005a8
+0000023080ff7fef
+00000000000004a9
+0000023f80ff7fed
+00000000000005a9
+0000023f80ff7fef
+00000000000004aa
+0000024e80ff7fed
+00000000000005aa
+0000024e80ff7fef
+00000000000004ab
+0000025d80ff7fed
+00000000000005ab
+0000025d80ff7fef
+00000000000004ac
+0000025e00ff7fed
+00000000000004ad
+00000fe700ff9ff3
+00000000000005ad
+0000000500ff9ff1
+00000000000004ae
+0000003200ff9ff3
+00000000000005ae
+0000006400ff9ff1
+00000000000004af
+0000009600ff9ff3
+00000000000005af
+000000c800ff9ff1
+00000000000004b0
+000000fa00ff9ff3
+00000000000005b0
+0000012c00ff9ff1
+00000000000004b1
+0000015e00ff9ff3
+00000000000005b1
+0000019000ff9ff1
+00000000000004b2
+000001c200ff9ff3
+00000000000005b2
+000001f480ff9ff1
+00000000000004b3
+000001f480ff9ff3
+00000000000005b3
+000001f500ff9ff1
