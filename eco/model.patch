--- a/model/xtp_model.py
+++ b/model/xtp_model.py
@@ -20,6 +20,7 @@
 REG_EST_DROPS = 0x04
 REG_RSP_DROPS = 0x05
 REG_WINDOWS = 0x06
+REG_READER_MASK = 0x08
 REG_TEMPLATE = 0x10
 
 ID_VALUE = 0x7B00 | LAGS
@@ -213,6 +214,7 @@
         self.est_drops = 0
         self.rsp_drops = 0
         self.windows = 0
+        self.reader_mask = 0
         self.running = False
         self.datapath = None
         self.pending_header = None
@@ -241,6 +243,8 @@
             return self.rsp_drops
         if address == REG_WINDOWS:
             return self.windows & 0xFFFF
+        if address == REG_READER_MASK:
+            return self.reader_mask
         if REG_TEMPLATE <= address < REG_TEMPLATE + LAGS:
             return self.templates[address - REG_TEMPLATE]
         return 0
@@ -257,6 +261,8 @@
                 self.stop(events)
         elif address == REG_LAMBDA:
             self.lambda_register = data & 15
+        elif address == REG_READER_MASK:
+            self.reader_mask = data & 7
         elif REG_TEMPLATE <= address < REG_TEMPLATE + LAGS:
             self.templates[address - REG_TEMPLATE] = data & 0xFF
 
@@ -303,7 +309,9 @@
             estimate = self.datapath.consume(word, self.templates, self.lambda_register)
             if estimate is not None:
                 self.windows += 1
-                events.append(("est", estimate))
+                # a masked reader's turn still runs, but its estimate is not sent
+                if not (self.reader_mask >> (estimate >> 28)) & 1:
+                    events.append(("est", estimate))
         return events
 
     @property
