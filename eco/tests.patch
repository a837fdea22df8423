diff --git a/tests/cases/errors.py b/tests/cases/errors.py
index 4d9b46d..debb01d 100644
--- a/tests/cases/errors.py
+++ b/tests/cases/errors.py
@@ -1,6 +1,7 @@
 """Symbol errors of every kind and a phase jump, each followed by 2 * Dy good symbols, three
-first errors before the second pilot-bearing carrier, each followed by two, and errors that cut
-off the filter windows of earlier carriers."""
+first errors before the second pilot-bearing carrier, each followed by two, errors that cut
+off the filter windows of earlier carriers, and runs of short symbols that overflow the filter
+queue."""
 
 from haarlem_ce_model import schedule
 from scenario import STATUS, Burst, Medium
@@ -17,7 +18,7 @@ def recover(sc, count=4, pp=4):
 
 def build(sc):
     sc.medium = Medium(sc.rng, paths=3, centre=0.0, spread=1.0, doppler=0.002)
-    sc.load_sets([2, 3])
+    sc.load_sets([0, 1, 2, 3])
     sc.configure(enable=1, shift=0)
     sc.settle()
     recover(sc, 2)
@@ -113,6 +114,7 @@ def build(sc):
     sc.read_status(0x04, errors=11)
     after_ops(sc)
     cut_windows(sc)
+    queue_overflow(sc)
 
 
 def after_ops(sc):
@@ -180,3 +182,75 @@ def new_start_on_held_word(sc):
     good(sc, '1K', 4, 4)
     sc.idle(600)
     sc.read(STATUS, expect=0x04, mask=0x0C)
+
+
+def short(sc, pp, carriers, count=1, gap=0):
+    for _ in range(count):
+        burst = sc.symbol('1K', pp=pp, put=False)
+        burst.cut(carriers, eos=False)
+        sc.put(burst)
+        sc.idle(gap)
+
+
+# Runs of short symbols that fill the filter queue. A full queue drops its oldest value, and
+# every later window of the symbol that owned the value leaves as zero with the error flag.
+def queue_overflow(sc):
+    after_ops(sc)
+
+    # PP1: a full symbol, then 25 symbols cut after one carrier by the next start. The drops
+    # fall among the last values of the full symbol, and its carriers after them are flagged
+    # too, although their exact windows need none of the dropped values.
+    good(sc, '1K', 1, 2)
+    start = sc.now
+    sc.symbol('1K', pp=1)
+    short(sc, 1, 1, 25)
+    sc.expect_overflow('full symbol and one-carrier symbols', start)
+    sc.idle(300)
+    good(sc, '1K', 1, 1)
+
+    # OVERFLOW is cleared by writing 1
+    sc.idle(600)
+    sc.read_status(0x27, errors=42)
+    sc.write(STATUS, 0x20)
+    sc.read_status(0x07, errors=42)
+    after_ops(sc)
+
+    # The start of a 15-carrier symbol takes its five values out of a full queue and leaves
+    # three entries in the head, because the body refills the head by one a cycle. A push in
+    # the next cycle then finds the body full and drops a value with 40 entries held. The
+    # value is the first of the 33-carrier symbol after it, so all of that symbol is flagged.
+    # The 30 idle cycles place the last two pushes at that start and the cycle after it.
+    sc.idle(200)
+    start = sc.now
+    short(sc, 1, 15)
+    short(sc, 1, 33, gap=30)
+    short(sc, 1, 1, 30)
+    sc.expect_overflow('start that leaves three entries in the head', start)
+    sc.idle(300)
+    good(sc, '1K', 1, 1)
+    sc.idle(600)
+    sc.read_status(0x27, errors=74)
+    sc.write(STATUS, 0x20)
+    after_ops(sc)
+
+    # PP2: symbols cut after one carrier by a missing valid
+    good(sc, '1K', 2, 1)
+    start = sc.now
+    sc.symbol('1K', pp=2)
+    short(sc, 2, 1, 60, gap=1)
+    sc.expect_overflow('PP2 symbols cut by a missing valid', start)
+    sc.idle(300)
+    good(sc, '1K', 2, 1)
+
+    # PP4: two-carrier symbols, each cut by the next start
+    start = sc.now
+    sc.symbol('1K', pp=4)
+    short(sc, 4, 2, 70)
+    sc.expect_overflow('PP4 symbols cut by the next start', start)
+    sc.idle(300)
+    good(sc, '1K', 4, 1)
+
+    sc.idle(600)
+    sc.read_status(0x27, errors=204)
+    sc.write(STATUS, 0x20)
+    sc.read(STATUS, expect=0x07, mask=0x3F)
