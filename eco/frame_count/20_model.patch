--- a/model/sru_model.py
+++ b/model/sru_model.py
@@ -260,6 +260,25 @@
 
 
 @dataclass
+class FrameCount:
+    """FRAME_COUNT fields, each wrapping at its own width."""
+    done: int = 0
+    dropped: int = 0
+    errors: int = 0
+
+    def count(self, done=0, dropped=0, errors=0):
+        self.done = (self.done + done) & 0xFFFF
+        self.dropped = (self.dropped + dropped) & 0xFF
+        self.errors = (self.errors + errors) & 0xFF
+
+    def clear(self):
+        self.done = self.dropped = self.errors = 0
+
+    def word(self):
+        return (self.errors << 24) | (self.dropped << 16) | self.done
+
+
+@dataclass
 class _Frame:
     entry: Entry
     image: list = field(default_factory=list)
@@ -293,14 +312,18 @@
     return quads
 
 
-def run_stream(pixels, settings, coef_sets):
+def run_stream(pixels, settings, coef_sets, count=None):
     """Entries and output quads of an input stream.
 
     pixels holds (tuser, tlast, data) per accepted input transfer. Every
     pixel with tuser = 1 takes the next FrameSettings. coef_sets maps the
-    set number K to a CoefficientSet.
+    set number K to a CoefficientSet. A FrameCount given as count is
+    advanced by the frames of the stream. A frame that the stream leaves
+    unfinished is not counted.
     """
     entries, quads = [], []
+    if count is None:
+        count = FrameCount()
     pending = iter(settings)
     frame = None
     stray = None
@@ -317,6 +340,7 @@
         if tuser:
             if frame is not None and frame.open and not frame.entry.drop:
                 frame.entry.error = True
+                count.count(errors=1)
                 close(frame, slot_index(frame.entry.width, frame.row,
                                         frame.column))
             try:
@@ -327,6 +351,7 @@
                                  height=setting.height, width=setting.width))
             frame.image = [[0] * setting.width for _ in range(setting.height)]
             entries.append(frame.entry)
+            count.count(dropped=int(frame.entry.drop))
             stray = None
 
         # Between frames, including after a complete frame
@@ -345,6 +370,7 @@
 
         if bool(tlast) != (frame.column == entry.width - 1):
             entry.error = True
+            count.count(errors=1)
             close(frame, slot_index(entry.width, frame.row, frame.column))
             continue
 
@@ -355,6 +381,7 @@
             frame.row += 1
             if frame.row == entry.height:
                 close(frame, None)
+                count.count(done=1)
 
     # Padding slots run on up to the pixel that never came
     if frame is not None and frame.open and not frame.entry.drop:
--- a/model/test_sru_model.py
+++ b/model/test_sru_model.py
@@ -283,6 +283,47 @@
 
 
 # --------------------------------------------------------------------------
+# Frame counters
+# --------------------------------------------------------------------------
+
+class FrameCounters(unittest.TestCase):
+
+    def setUp(self):
+        self.coef = {0: identity_set(4)}
+
+    def test_frame_events(self):
+        image = [[3, 4], [5, 6]]
+        bad_first = frame_stream(image)
+        bad_first[0] = (1, 1, 3)
+        stream = frame_stream(image) + [(0, 0, 1)] + frame_stream(image) \
+            + bad_first + frame_stream(image)[:3] + frame_stream(image) \
+            + frame_stream(image)[:2]
+        settings = [sru.FrameSettings(2, 2), sru.FrameSettings(2, 2, 0, True)] \
+            + [sru.FrameSettings(2, 2)] * 4
+        count = sru.FrameCount()
+        entries, _ = sru.run_stream(stream, settings, self.coef, count)
+        self.assertEqual([(e.drop, e.error) for e in entries if e.width],
+                         [(False, False), (True, False), (False, True),
+                          (False, True), (False, False), (False, False)])
+        # The last frame is left unfinished and counts nowhere
+        self.assertEqual(count, sru.FrameCount(2, 1, 2))
+        self.assertEqual(count.word(), 0x02010002)
+
+    def test_wrap_and_clear(self):
+        stream = frame_stream([[1]]) + [(1, 1, 2), (1, 0, 3), (1, 0, 4)]
+        settings = [sru.FrameSettings(1, 1), sru.FrameSettings(1, 1, 0, True),
+                    sru.FrameSettings(1, 1), sru.FrameSettings(1, 1)]
+        count = sru.FrameCount(0xFFFF, 0xFF, 0xFE)
+        sru.run_stream(stream, settings, self.coef, count)
+        self.assertEqual(count.word(), 0)
+        count.clear()
+        sru.run_stream(stream[:2], settings[:2], self.coef, count)
+        self.assertEqual(count.word(), 0x00010001)
+        count.clear()
+        self.assertEqual(count, sru.FrameCount())
+
+
+# --------------------------------------------------------------------------
 # Loop model against the second formulation
 # --------------------------------------------------------------------------
 
--- a/model/README.rst
+++ b/model/README.rst
@@ -40,6 +40,8 @@
 ``CoefficientSet.from_words()``    set rebuilt from a complete list of writes
 ``run_network()``                  planes of all four layers for one picture
 ``run_stream()``                   entries and output quads of a pixel stream
+``FrameCount``                     FRAME_COUNT fields ``done``, ``dropped`` and
+                                   ``errors``, with ``clear()`` and ``word()``
 =================================  ==============================================
 
 ``run_stream()`` takes the accepted input transfers as ``(tuser, tlast,
@@ -53,6 +55,12 @@
 frame, the quads are released up to the slot of the first missing pixel,
 because padding slots run without input.
 
+A ``FrameCount`` passed to ``run_stream()`` is advanced as the frames of the
+stream end. A complete frame adds to ``done``, a dropped frame to
+``dropped`` and every framing error to ``errors``. A frame left unfinished
+at the end of the stream is not counted. The fields wrap at 16, 8 and 8
+bits, as in the register.
+
 3. Self-test
 ============
 
@@ -65,11 +73,12 @@
 It checks activation corners (negative sums with positive, zero and negative
 slopes, exact halves, shift 0 and 31, both clamps of each range),
 hand-worked pictures of one pixel and of a few rows, per-layer zero padding,
-the coefficient word layout at both values of CH and framing errors counted
-by hand. A second formulation of every layer, built from numpy sliding
-windows and floor division, is compared with the model on random pictures
-and coefficient sets. Small shifts are included in this comparison so that
-exact halves occur away from the clamps.
+the coefficient word layout at both values of CH, framing errors counted
+by hand and the frame counters with their wrap. A second formulation of
+every layer, built from numpy sliding windows and floor division, is
+compared with the model on random pictures and coefficient sets. Small
+shifts are included in this comparison so that exact halves occur away
+from the clamps.
 
 4. Case files
 =============
