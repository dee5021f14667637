--- a/model/qpd_model.py
+++ b/model/qpd_model.py
@@ -17,7 +17,7 @@
 ADDR_STATUS = 0x28
 ADDR_ERROR = 0x2C
 
-BLOCK_ID = 0x51504401
+BLOCK_ID = 0x51504403
 
 RW_MASKS = {
     ADDR_WIDTH: 0x1FF,
@@ -45,6 +45,8 @@
 EOL_ERR = 2
 EOF_ERR = 4
 
+STATUS_DONE = 2
+
 # Stimulus opcodes
 OP_END = 0
 OP_WRITE = 1
@@ -365,6 +367,8 @@
         self.points = []
         self.stripes = []
         self.settled = True
+        self.done = 0
+        self.ended = False
 
     def write(self, addr, data):
         addr &= 0xFC
@@ -374,6 +378,18 @@
             self.committed = dict(self.working)
         elif addr == ADDR_ERROR:
             self.error &= ~data & 0x7
+        elif addr == ADDR_STATUS and data & STATUS_DONE:
+            self.clear_done()
+
+    # Clear DONE
+    # A clear after a stripe's last cell and before a sync may come before or
+    # after that stripe's BUSY falls at the register port, so DONE is then
+    # unknown until another stripe ends.
+    def clear_done(self):
+        if self.stripe is None and self.ended:
+            self.done = None
+        else:
+            self.done = 0
 
     def read(self, addr):
         addr &= 0xFC
@@ -383,7 +399,8 @@
             return self.working[addr]
         if addr == ADDR_STATUS:
             check(self.settled and self.stripe is None, "STATUS read while the engine may be busy")
-            return 0
+            check(self.done is not None, "STATUS read after a clear that may have met the end of a stripe")
+            return STATUS_DONE if self.done else 0
         if addr == ADDR_ERROR:
             check(self.settled, "ERROR read without a sync after the last cell")
             return self.error
@@ -415,9 +432,12 @@
             self.points.extend(points)
             self.stripes.append((stripe["config"], len(points)))
             self.stripe = None
+            self.done = 1
+            self.ended = True
 
     def sync(self):
         self.settled = True
+        self.ended = False
 
 
 def run_stim(stim):
@@ -560,6 +580,40 @@
     engine.write(ADDR_ERROR, EOL_ERR)
     expect("ERROR W1C of EOL_ERR", engine.read(ADDR_ERROR), 5)
 
+    print("STATUS.DONE")
+
+    def run_cells(engine, count):
+        for index in range(count):
+            engine.cell(cells[index], int(index == 0), int(index % 16 == 15), int(index == len(cells) - 1))
+
+    engine = Engine()
+    engine.write(ADDR_WIDTH, 16)
+    engine.write(ADDR_HEIGHT, 12)
+    engine.write(ADDR_COMMIT, 1)
+    expect("STATUS after reset", engine.read(ADDR_STATUS), 0)
+    engine.write(ADDR_STATUS, STATUS_DONE)
+    expect("STATUS after a clear while idle", engine.read(ADDR_STATUS), 0)
+    run_cells(engine, len(cells))
+    engine.sync()
+    expect("STATUS after a stripe", engine.read(ADDR_STATUS), STATUS_DONE)
+    engine.write(ADDR_STATUS, 0xFFFFFFFF ^ STATUS_DONE)
+    expect("STATUS after a write with bit 1 at 0", engine.read(ADDR_STATUS), STATUS_DONE)
+    run_cells(engine, len(cells))
+    engine.sync()
+    expect("STATUS after a second stripe", engine.read(ADDR_STATUS), STATUS_DONE)
+    engine.write(ADDR_STATUS, STATUS_DONE)
+    expect("STATUS after a clear", engine.read(ADDR_STATUS), 0)
+    run_cells(engine, len(cells) // 2)
+    engine.write(ADDR_STATUS, STATUS_DONE)
+    for index in range(len(cells) // 2, len(cells)):
+        engine.cell(cells[index], 0, int(index % 16 == 15), int(index == len(cells) - 1))
+    engine.sync()
+    expect("STATUS after a clear in mid-stripe", engine.read(ADDR_STATUS), STATUS_DONE)
+    run_cells(engine, len(cells))
+    engine.write(ADDR_STATUS, STATUS_DONE)
+    engine.sync()
+    raises("STATUS read after a clear that meets a stripe's end", lambda: engine.read(ADDR_STATUS))
+
     print("self-test: %d failures" % failures)
     return failures
 
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -260,18 +260,24 @@
     commands += [model.command_cell(junk[5], eol=1), model.command_cell(junk[6], eof=1)]
     commands += stripe_commands(width, height, make_scene(width, height, seed=61))
     commands += [model.command_sync()]
-    commands += readback(model.ADDR_ERROR)
+    commands += readback(model.ADDR_ERROR, model.ADDR_STATUS)
     commands += [model.command_write(model.ADDR_ERROR, model.SOF_ERR)]
     commands += readback(model.ADDR_ERROR)
+    commands += [model.command_write(model.ADDR_STATUS, 0xFFFFFFFF ^ model.STATUS_DONE)]
+    commands += readback(model.ADDR_STATUS)
 
-    # Drop the eol of row 3
+    # Drop the eol of row 3, and clear DONE in the middle of the stripe
     cells = stripe_commands(width, height, make_scene(width, height, seed=62))
     cells[3 * width + width - 1] ^= 1 << 41
-    commands += cells
+    commands += cells[:len(cells) // 2]
+    commands += [model.command_write(model.ADDR_STATUS, model.STATUS_DONE)]
+    commands += cells[len(cells) // 2:]
     commands += [model.command_sync()]
-    commands += readback(model.ADDR_ERROR)
+    commands += readback(model.ADDR_ERROR, model.ADDR_STATUS)
     commands += [model.command_write(model.ADDR_ERROR, 0x7)]
     commands += readback(model.ADDR_ERROR)
+    commands += [model.command_write(model.ADDR_STATUS, model.STATUS_DONE)]
+    commands += readback(model.ADDR_STATUS)
 
     # Put a stray sof and an early eof inside the stripe, and an extra eol
     cells = stripe_commands(width, height, make_scene(width, height, seed=63))
@@ -280,7 +286,7 @@
     cells[10 * width + 7] |= 1 << 41
     commands += cells
     commands += [model.command_sync()]
-    commands += readback(model.ADDR_ERROR)
+    commands += readback(model.ADDR_ERROR, model.ADDR_STATUS)
     commands += [model.command_write(model.ADDR_ERROR, model.EOL_ERR)]
     commands += readback(model.ADDR_ERROR)
     commands += [model.command_write(model.ADDR_ERROR, model.SOF_ERR | model.EOF_ERR)]
