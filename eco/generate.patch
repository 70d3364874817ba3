--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -932,6 +932,96 @@
     finish(case)
 
 
+def mask_edges(case, masks):
+    """READER_MASK writes right before and right after each window's last decision word."""
+    for before, after in masks:
+        case.decisions(62)
+        case.decision()
+        case.write(xm.REG_READER_MASK, before)
+        case.decision()
+        case.write(xm.REG_READER_MASK, after)
+
+
+def mask(case):
+    """READER_MASK at window edges, with a full output FIFO, across resets, commands and errors."""
+    power_up(case)
+
+    # reset value, reserved bits
+    case.read(xm.REG_READER_MASK)
+    for value in [0xFFFD, 0x0038, 0x8003, 0xFFF8, 0x000E]:
+        case.write(xm.REG_READER_MASK, value)
+        case.read(xm.REG_READER_MASK)
+
+    # edges of back-to-back windows drained from a backlog, every combination of readers
+    masks = [(0, 7), (2, 5), (1, 6), (4, 3), (7, 0), (3, 4), (6, 1), (5, 2), (0, 7), (6, 1), (1, 7)]
+    case.prepare(len(masks) * 64 + 40)
+    case.start()
+    case.read(xm.REG_READER_MASK)
+    case.latency(320, LATENCY_BUILD)
+    mask_edges(case, masks)
+    case.latency(0, LATENCY_TRACK)
+    case.decisions(30)
+    case.read(xm.REG_WINDOWS)
+    case.stop()
+    case.wait_afe(False)
+    case.pause(40)
+    case.read(xm.REG_READER_MASK)
+    case.write(xm.REG_CTRL, xm.CTRL_CLEAR)
+    case.read(xm.REG_READER_MASK)
+
+    # servo held off: six unmasked estimates fill the FIFO, and of the later ones only the unmasked count as drops
+    case.write(xm.REG_READER_MASK, 0x0002)
+    case.prepare(12 * 64 + 8)
+    case.sync()
+    case.servo(0)
+    case.start()
+    case.latency(16)
+    first = len(case.estimates)
+    for _ in range(12):
+        case.droppable = len(case.estimates) - first >= 6
+        case.decisions(64)
+    case.pause(400)
+    case.servo(100)
+    case.droppable = False
+    case.stop()
+    case.wait_afe(False)
+    case.pause(300)
+    case.sync()
+    case.read(xm.REG_EST_DROPS, drops=2)
+    case.read(xm.REG_RSP_DROPS, drops=0)
+    case.read(xm.REG_WINDOWS)
+    case.write(xm.REG_CTRL, xm.CTRL_CLEAR)
+    case.read(xm.REG_EST_DROPS, drops=0)
+
+    # a lane reset ends the run; the mask stays for the restart
+    case.write(xm.REG_READER_MASK, 0x0005)
+    run_windows(case, 2, extra=20, latency=24)
+    case.reset(lanes=[1], cycles=12, delay_ps=300, lane_edge=1)
+    case.error(1 << (xm.ST_LANE_RESET + 1))
+    case.pause(60)
+    case.wait_afe(False)
+    case.read(xm.REG_STATUS)
+    case.read(xm.REG_READER_MASK)
+    case.write(xm.REG_CTRL, xm.CTRL_CLEAR)
+    run_windows(case, 3, extra=3, latency=10)
+    case.read(xm.REG_WINDOWS)
+    case.stop()
+    case.wait_afe(False)
+    case.pause(40)
+
+    # core reset in mid-traffic with every reader masked, then a run with none
+    case.write(xm.REG_READER_MASK, 0x0007)
+    run_windows(case, 2, extra=30, latency=8)
+    case.reset(core=True, cycles=8, delay_ps=350)
+    case.after_core_reset()
+    case.pause(2)
+    case.read(xm.REG_READER_MASK)
+    case.template()
+    run_windows(case, 3, extra=5, latency=8)
+    case.stop()
+    finish(case)
+
+
 CASES = {
     "workload": (workload, 1),
     "resets": (resets, 2),
@@ -943,6 +1033,7 @@
     "mixed1": (mixed, 8),
     "mixed2": (mixed, 9),
     "mixed3": (mixed, 10),
+    "mask": (mask, 11),
 }
 
 
