diff --git a/tb/README.rst b/tb/README.rst
index 751c38c..02099c9 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -135,7 +135,10 @@ its plusargs (``+test=<name>``), and sign-off adds ``+period_ns`` last.
      - sustained 32K extended MISO symbols with other channels' bursts
        between them; prints ``symbol_cycles``
    * - ``sizes``
-     - every FFT size in normal carrier mode, and 8K, 16K and 32K extended
+     - every FFT size in normal carrier mode, and 8K, 16K and 32K extended,
+       then 8K, 16K and 32K in normal carrier mode on a flat MISO channel,
+       whose pilots follow the reference sequence from K_ext on, and 8K and
+       16K extended
    * - ``patterns``
      - PP1 to PP8 on small FFT sizes, each past its warm-up
    * - ``miso_siso``
@@ -154,8 +157,11 @@ its plusargs (``+test=<name>``), and sign-off adds ``+period_ns`` last.
    * - ``coef_apb``
      - coefficient accesses against traffic, register decoding and readback,
        a command while the last symbol is still being filtered, one after
-       ENABLE is cleared with the bus stopped, and the ``COEF_CMD`` sweep of
-       ``reset_clk`` with the ``pclk`` offset at 8.75 ns
+       ENABLE is cleared with the bus stopped, the ``COEF_CMD`` sweep of
+       ``reset_clk`` with the ``pclk`` offset at 8.75 ns, and a symbol that
+       stops without its end strobe and stays open, with coefficient commands
+       once its estimates have left and while its later carriers are in
+       flight
    * - ``header``
      - header changes between symbols, and invalid headers
    * - ``errors``
@@ -167,7 +173,10 @@ its plusargs (``+test=<name>``), and sign-off adds ``+period_ns`` last.
        held
    * - ``frame``
      - T2 frames with P2 and frame closing symbols, the edge carriers of
-       every pattern, and frames whose length is not a multiple of Dy
+       every pattern, frames whose length is not a multiple of Dy, and
+       ``CHANNEL`` moved with ENABLE at 1, which gives a fresh grid also after
+       a move away and back, and starts of the new and of the old channel
+       while a symbol of the old one is open, with ENABLE 1 and 0
    * - ``shift``
      - ``SHIFT`` written during symbols, with extreme values, and strong
        channels whose values saturate in the rotations before and after the
diff --git a/tests/cases/coef_apb.py b/tests/cases/coef_apb.py
index 471f73d..b59f0c9 100644
--- a/tests/cases/coef_apb.py
+++ b/tests/cases/coef_apb.py
@@ -1,7 +1,10 @@
-"""Coefficient accesses against traffic, register decoding and readback while disabled, and
-commands when the channel stops."""
+"""Coefficient accesses against traffic, register decoding and readback while disabled,
+commands when the channel stops, and commands while a symbol that stopped without its end
+strobe stays open: once it has its error only its carriers in flight hold BUSY."""
 
-from haarlem_ce_model import schedule
+import numpy as np
+
+from haarlem_ce_model import BUSY_FALL, schedule
 from scenario import COEF_ADDR, COEF_CMD, COEF_DATA, CTRL, ERRCNT, ID, STATUS, Medium
 
 import coefficients
@@ -82,9 +85,15 @@ def build(sc):
 
     sc.idle(600)
     sc.read_status(0x06, errors=0)
+    after_ops(sc)
+    stopped_channel(sc)
+    after_ops(sc)
+    busy_after_gap(sc)
+
+
+def after_ops(sc):
     schedule(sc.ops)
     sc.idle_until(max(op.hi for op in sc.ops) + 320)
-    stopped_channel(sc)
 
 
 # Commands are refused while the last symbol is still being filtered, and accepted once
@@ -144,3 +153,71 @@ def stopped_channel(sc):
     # 3.333 ns), where a one-cycle rst_n pulse falls between other pclk edges
     sc.idle(400)
     sc.coef_sweep(2 * 32 + 31, coefficients.word(6, 2, sc.taps, UPPER))
+
+
+def settle_busy(sc, last_carrier):
+    """Idle until BUSY of a carrier has fallen however late the design lets it fall."""
+    sc.idle_until(max(sc.quiet(), last_carrier + sc.latency + BUSY_FALL + 20))
+
+
+# A symbol that stops without its end strobe stays open, but once it has its error only its
+# carriers in flight hold BUSY: a command after ENABLE is cleared, and carriers of the open
+# symbol after the gap. The part runs on channel 2, from a seed of its own with the medium's
+# time back at 0, and set 1 is loaded and taken for Dx 6 in place of set 5.
+def busy_after_gap(sc):
+    sc.rng = np.random.default_rng(1414)
+    sc.time = 0
+    sc.medium = Medium(sc.rng, paths=3, centre=0.0, spread=1.0, doppler=0.002)
+    sc.set_for_dx = {}
+    sc.load_sets([1])
+    sc.configure(enable=1, channel=2, shift=0)
+    sc.settle()
+
+    # 1K PP2 with carriers 0 to 499, then nothing on the bus
+    sc.frame()
+    burst = sc.symbol('1K', pp=2, put=False)
+    tail = burst.take(500, 800)
+    start = sc.put(burst.take(0, 500))
+    settle_busy(sc, start + 499)
+
+    # ENABLE cleared: RUNNING and BUSY are 0, so a command is carried out
+    sc.write(CTRL, sc.channel << 4)
+    sc.read_status(0x03, errors=1)
+    address = 1 * 32 + 2
+    word = coefficients.word(1, 2, sc.taps)
+    sc.write(COEF_ADDR, address)
+    sc.write(COEF_CMD, 0, slverr=False)
+    for n in range(4):
+        sc.read(COEF_DATA[n], expect=(word >> (32 * n)) & 0xFFFFFFFF)
+    sc.read(COEF_ADDR, expect=address + 1)
+    sc.coef_addr = address + 1
+    sc.coef_data = [(word >> (32 * n)) & 0xFFFFFFFF for n in range(4)]
+
+    # Carriers 500 to 799 of the open symbol leave as zero with the error flag, and BUSY
+    # refuses a command while they are in flight
+    sc.idle_until(sc.quiet())
+    late = sc.put(tail)
+    sc.write(COEF_CMD, 1, at=late + 40, slverr=True)
+    sc.read(STATUS, expect=0x0B, mask=0x0F, at=late + 40)
+    sc.read(COEF_ADDR, expect=address + 1, at=late + 40)
+
+    # once they have left, the word read above is written back
+    settle_busy(sc, late + len(tail) - 1)
+    sc.read(STATUS, expect=0x03, mask=0x0F)
+    sc.write(COEF_ADDR, address)
+    sc.write(COEF_CMD, 1, slverr=False)
+    sc.read(COEF_ADDR, expect=address + 1)
+    sc.coef_addr = address + 1
+
+    # Running again, the next start ends the open symbol with no second error
+    sc.write(STATUS, 0x03)
+    sc.idle_until(sc.quiet(320))
+    sc.configure(enable=1)
+    sc.settle()
+    sc.frame()
+    for _ in range(4):
+        sc.symbol('1K', pp=2)
+        sc.others(1)
+
+    sc.idle(600)
+    sc.read_status(0x06, errors=1)
diff --git a/tests/cases/frame.py b/tests/cases/frame.py
index 86d929a..8e4afc6 100644
--- a/tests/cases/frame.py
+++ b/tests/cases/frame.py
@@ -1,8 +1,13 @@
-"""T2 frames with P2 and frame closing symbols, the edge carriers of every pattern, and frames
-whose length is not a multiple of Dy."""
+"""T2 frames with P2 and frame closing symbols, the edge carriers of every pattern, frames
+whose length is not a multiple of Dy, and CHANNEL moved with ENABLE kept at 1: the first symbol
+of the new channel reads the grid fresh, and so does the first after a move away and back. A
+start of the new channel ends a symbol of the old one that is still open, while a start of the
+old channel ends it and starts nothing."""
+
+import numpy as np
 
 from haarlem_ce_model import schedule
-from scenario import CLOSING, P2, STATUS, Header, Medium
+from scenario import CLOSING, CTRL, P2, STATUS, Header, Medium
 
 SEED = 1010
 OPTIONS = dict(channel=2)
@@ -85,3 +90,131 @@ def short_frames(sc):
     sc.idle(400)
     sc.write(STATUS, 0x02)
     sc.read_status(0x04, mask=0x07, errors=0)
+    after_ops(sc)
+    channel_move(sc)
+
+
+# Channel moves at amplitude 700 without noise, from a seed of its own with the medium's time
+# back at 0. Set 0 is loaded again with ENABLE at 0, whose rise then sets INV as at the start
+# of a run.
+def channel_move(sc):
+    sc.rng = np.random.default_rng(1515)
+    sc.time = 0
+    sc.amplitude = 700.0
+    sc.noise = 0.0
+    sc.medium = Medium.echoes([[0.0], [0.0]], [[0.6 + 0.2j], [0.1 - 0.3j]])
+    sc.configure(enable=0)
+    sc.set_for_dx = {}
+    sc.load_sets([0])
+    sc.configure(enable=1, channel=2, shift=0)
+    sc.settle()
+
+    # channel 2 warmed up, then STATUS cleared
+    sc.frame()
+    for _ in range(9):
+        sc.symbol('1K', pp=1)
+    sc.idle(600)
+    sc.write(STATUS, 0x23)
+    after_ops(sc)
+
+    new_channel(sc)
+    away_and_back(sc)
+    start_ends_old_symbol(sc)
+    old_start_after_move(sc)
+    rejected_start_ends_old_symbol(sc)
+
+
+# Channel 5 from its own frame start, with the same geometry as channel 2
+def new_channel(sc):
+    sc.configure(enable=1, channel=5)
+    sc.settle()
+    sc.medium = Medium.echoes([[0.0], [0.0]], [[-0.4 + 0.5j], [0.3 + 0.3j]])
+    sc.frame()
+    for _ in range(16):
+        sc.symbol('1K', pp=1)
+    sc.idle(600)
+    sc.read_status(0x06, errors=0)
+    sc.write(STATUS, 0x02)
+    after_ops(sc)
+
+
+# Channel 3 while only other channels send, then channel 5 again with its phases running on.
+# The move sets INV, although the grid was last written with channel 5.
+def away_and_back(sc):
+    sc.configure(enable=1, channel=3)
+    sc.settle()
+    sc.others(3, channels=[0, 6])
+    sc.configure(enable=1, channel=5)
+    sc.settle()
+    for _ in range(4):
+        sc.symbol('1K', pp=1)
+    sc.idle(600)
+    sc.read_status(0x06, errors=0)
+    sc.write(STATUS, 0x02)
+    after_ops(sc)
+
+
+# A 2K symbol of channel 1 stops after carrier 899, and channel 4 follows 200 cycles later
+def start_ends_old_symbol(sc):
+    sc.medium = Medium(sc.rng, paths=3, centre=0.0, spread=1.0, doppler=0.002)
+    sc.configure(enable=1, channel=1)
+    sc.settle()
+    sc.frame()
+    sc.put(sc.symbol('2K', pp=1, put=False).take(0, 900))
+    sc.idle(200)
+    sc.configure(enable=1, channel=4)
+    sc.settle()
+    sc.frame()
+    for _ in range(3):
+        sc.symbol('1K', pp=1)
+    sc.idle(600)
+    sc.read_status(0x07, errors=1)
+    sc.write(STATUS, 0x03)
+    after_ops(sc)
+
+
+# CHANNEL moves during a symbol of channel 1, and a start of channel 1 cuts that symbol
+def old_start_after_move(sc):
+    sc.configure(enable=1, channel=1)
+    sc.settle()
+    sc.frame()
+    start = sc.put(sc.symbol('2K', pp=1, put=False).take(0, 1000))
+    sc.write(CTRL, 1 | 4 << 4, at=start + 100)
+
+    # no estimate for this start or the carriers after it
+    sc.symbol('1K', pp=1)
+    sc.channel = 4
+    sc.settle()
+    sc.frame()
+    for _ in range(2):
+        sc.symbol('1K', pp=1)
+    sc.idle(600)
+    sc.read_status(0x07, errors=2)
+    sc.write(STATUS, 0x03)
+    after_ops(sc)
+
+
+# With ENABLE 0, a start of channel 4 still ends the open symbol of channel 1, so the rest of
+# that symbol gets no estimate
+def rejected_start_ends_old_symbol(sc):
+    sc.configure(enable=1, channel=1)
+    sc.settle()
+    burst = sc.symbol('1K', pp=1, put=False)
+    sc.put(burst.take(0, 400))
+    sc.idle(200)
+    sc.configure(enable=0, channel=4)
+    sc.settle()
+    sc.symbol('1K', pp=1)
+    sc.put(burst.take(400))
+    sc.idle(600)
+    sc.read_status(0x03, errors=3)
+    sc.write(STATUS, 0x03)
+    after_ops(sc)
+
+    sc.configure(enable=1)
+    sc.settle()
+    sc.frame()
+    for _ in range(3):
+        sc.symbol('1K', pp=1)
+    sc.idle(600)
+    sc.read_status(0x06, errors=3)
diff --git a/tests/cases/sizes.py b/tests/cases/sizes.py
index d060365..62035f5 100644
--- a/tests/cases/sizes.py
+++ b/tests/cases/sizes.py
@@ -1,5 +1,10 @@
-"""Every FFT size in normal carrier mode, and 8K, 16K and 32K extended."""
+"""Every FFT size in normal carrier mode, and 8K, 16K and 32K extended, then 8K, 16K and 32K in
+normal carrier mode on a flat MISO channel, whose pilots take the reference sequence of the
+extended carrier numbering, and 8K and 16K extended, whose pilots take it from carrier 0."""
 
+import numpy as np
+
+from haarlem_ce_model import schedule
 from scenario import Medium
 
 SEED = 202
@@ -26,3 +31,33 @@ def build(sc):
 
     sc.idle(600)
     sc.read_status(0x06, errors=0)
+    schedule(sc.ops)
+    sc.idle_until(max(op.hi for op in sc.ops) + 320)
+    normal_reference(sc)
+
+
+# Reference sequence on channel 2 at amplitude 700 without noise, from a seed of its own with
+# the medium's time back at 0. Sets 1 to 3 are loaded with ENABLE at 0 and taken for their Dx,
+# which sets 5 and 6 share.
+def normal_reference(sc):
+    sc.rng = np.random.default_rng(1313)
+    sc.time = 0
+    sc.amplitude = 700.0
+    sc.noise = 0.0
+    sc.medium = Medium.echoes([[0.0], [0.0]], [[0.55 - 0.3j], [-0.25 + 0.45j]])
+    sc.configure(enable=0)
+    sc.set_for_dx = {}
+    sc.load_sets([1, 2, 3])
+    sc.configure(enable=1, channel=2, shift=0)
+    sc.settle()
+
+    # back-to-back data symbols, the reference bit alternating
+    for size, pp, ext, count in (('8K', 2, 0, 5), ('16K', 6, 0, 5), ('32K', 4, 0, 5),
+                                 ('8K', 2, 1, 3), ('16K', 4, 1, 3)):
+        sc.frame()
+        for n in range(count):
+            sc.symbol(size, pp=pp, ext=ext, ref=n % 2)
+        sc.others(2)
+
+    sc.idle(600)
+    sc.read_status(0x06, errors=0)
