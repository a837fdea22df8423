diff --git a/model/README.rst b/model/README.rst
index efc5138..aab5de6 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -62,8 +62,8 @@ Running it
 
 The vector writer reads the default of ``TAPS`` from the RTL top
 (``rtl/haarlem_ce.sv``) and uses 8 when the file or the parameter is missing.
-All cases together take about ten seconds to generate, and the self-checks
-about three. Each case has a fixed seed, so the vectors are the same on every
+All cases together take about 25 seconds to generate, and the self-checks
+about five. Each case has a fixed seed, so the vectors are the same on every
 run.
 
 The writer refuses a scenario whose result could depend on the exact APB or
@@ -113,12 +113,15 @@ edge it is meant for, so a ``pclk`` edge sees a one-cycle pulse only when it
 falls in that 1 ns. At 3.333 ns these are the pulses at cycles 3 mod 10, and at
 8.75 ns those at cycles 8 mod 10.
 
-The edge model takes BUSY as 1 while a symbol is open (from ``BUSY_RISE`` after
-its start) and as 0 from the first edge in reset, since the reset empties the
-pipeline and the channel is then disabled. It refuses a command within
-``BUSY_FALL`` of the end of a symbol. The queue must be idle when a timed
-command starts, which the writer checks against the bounds of the op before, and
-the next op must start after the handshake is at rest.
+The edge model takes BUSY as 1 while a symbol is open without an error (from
+``BUSY_RISE`` after its start) and as 0 from the first edge in reset, since the
+reset empties the pipeline and the channel is then disabled. It refuses a command
+within ``BUSY_FALL`` of the last estimate of a symbol. A command that finds BUSY
+held needs the symbol open without an error up to the reset that the command
+meets, and one that finds an open symbol with its error must meet none of its
+carriers. The queue must be idle when a timed command starts, which the writer
+checks against the bounds of the op before, and the next op must start after the
+handshake is at rest.
 
 ``Scenario.coef_meets_reset`` builds one case: the word at the address is written
 first so that no case depends on the one before, then a new ``COEF_DATA0``, the
@@ -144,8 +147,8 @@ every offset from -3 to 53 for each kind of command and reset length.
      - ENABLE 1, no symbol
    * - ``busy``
      - write
-     - ENABLE cleared while a 1K symbol is open (cut after 120 carriers with no
-       end strobe, so it stays open until the reset)
+     - ENABLE cleared 30 cycles into a 1K symbol, which is still arriving when
+       the reset comes (its carriers after the reset are ignored)
 
 A one-cycle ``rst_n`` pulse that ends before the command is taken also clears the
 ``clk`` copy of ENABLE and the busy history, so a ``running`` or ``busy`` write is
@@ -195,8 +198,13 @@ Headers and symbols:
   invalid header or a first index other than 0. Such a symbol makes no fresh
   decision and moves no table row.
 - While a symbol is open, a gap is judged against the channel number taken at
-  its start, and a start of symbol against the current ``clk`` copy of
-  ``CHANNEL``. The scenarios never change ``CHANNEL`` while a symbol is open.
+  its start. A start of symbol on that channel ends the open symbol, and so
+  does one on the current ``clk`` copy of ``CHANNEL``, also while ENABLE is 0.
+  Only the latter starts a new symbol. A symbol ended after its gap counts no
+  second error.
+- ``CHANNEL`` may change while a symbol is open. Only the starts of the old and
+  the new channel depend on when the new value arrives, and the margin of a
+  configuration write keeps both away from it.
 - A symbol cut short by a start of symbol of ours keeps normal estimates on
   its carriers, except those whose filter window needs a pilot-bearing
   carrier that did not arrive, which leave as zero with the error flag.
@@ -216,9 +224,11 @@ Registers:
   bits 0 and 6:4.
 - A read of ``COEF_CMD`` is a ``pclk`` access that returns 0 at once. A write
   of ``ERRCNT`` goes through the handshake, like its read.
-- BUSY rises at the start of an accepted symbol and falls when the estimate of
-  its last carrier leaves. The vectors accept a design whose BUSY rises up to
-  20 cycles later and falls up to 300 cycles later than that.
+- BUSY rises at the start of an accepted symbol and stays 1 while the symbol
+  is open without an error. Each carrier holds it until its estimate leaves, so
+  a symbol that stopped with a gap and is still open holds it only while its
+  later carriers are in flight. The vectors accept a design whose BUSY rises up
+  to 20 cycles later and falls up to 300 cycles later than that.
 
 Resets:
 
diff --git a/model/haarlem_ce_model.py b/model/haarlem_ce_model.py
index f14efcd..135926d 100644
--- a/model/haarlem_ce_model.py
+++ b/model/haarlem_ce_model.py
@@ -191,6 +191,10 @@ class Header:
     def p_last(self):
         return self.kmax // self.dx
 
+    @property
+    def reference_offset(self):
+        return 0 if self.ext else K_EXT[self.fft]
+
     @property
     def ext_offset(self):
         return (K_EXT[self.fft] // self.dx if self.ext else 0) % self.dy
@@ -243,6 +247,7 @@ class Symbol:
         self.error = None          # ordinal of the first carrier in error
         self.error_cycle = None
         self.last_cycle = start
+        self.closed = None
         self.line = None
 
 
@@ -297,7 +302,7 @@ def estimate(symbol, grid, coefs, taps):
     # MISO separation
     pq = np.nonzero(pilots)[0]
     k = pq * dx
-    r = REFERENCE[k] ^ hdr.ref
+    r = REFERENCE[k + hdr.reference_offset] ^ hdr.ref
     z = np.where(r == 1, sat(-y[:, k]), y[:, k])
     if hdr.miso:
         sign = np.where(pq % 2 == 0, 1, -1)
@@ -724,6 +729,8 @@ class HaarlemCE:
         if enable != self.enable:
             self.event(t, 'running', enable)
         self.enable = enable
+        if (self.ctrl >> 4) & 7 != self.channel:
+            self.inv = True
         self.channel = (self.ctrl >> 4) & 7
         self.cfg_shift = self.shift
 
@@ -734,14 +741,15 @@ class HaarlemCE:
         hdr = sym.header
         sym.ok = hdr.valid and index == 0
         if sym.ok:
-            fresh = self.inv or hdr.grid_config != self.grid_config
+            config = (*hdr.grid_config, sym.channel)
+            fresh = self.inv or config != self.grid_config
             self.frame_seen = self.frame_seen or bool(hdr.frame_start)
             if hdr.type == DATA:
                 expected = (self.last_phase + sym.count - self.last_count) % hdr.dy
                 if not self.frame_seen and hdr.phase != expected:
                     fresh = True
                 self.inv = False
-                self.grid_config = hdr.grid_config
+                self.grid_config = config
                 self.last_phase = hdr.phase
                 self.last_count = sym.count
                 self.frame_seen = False
@@ -760,8 +768,27 @@ class HaarlemCE:
             self.inv = True
             self.event(t, 'error')
 
+    def carrier_spans(self, sym, cut=None):
+        """BUSY of a symbol: each carrier holds it until its estimate leaves. While the symbol
+        is open without an error a carrier comes every cycle, so the carriers cover that too."""
+        cycles = np.asarray(sym.cycles, dtype=np.int64)
+        breaks = np.nonzero(np.diff(cycles) > self.latency + 1)[0]
+        begins = np.r_[cycles[0], cycles[breaks + 1]]
+        ends = np.r_[cycles[breaks], cycles[-1]] + self.latency
+        if cut is not None:
+            keep = begins <= cut
+            begins, ends = begins[keep], np.minimum(ends[keep], cut)
+        return [(int(b), int(e)) for b, e in zip(begins, ends)]
+
+    def busy_at(self, t):
+        sym = self.open
+        if sym is not None and (sym.error is None or t <= sym.last_cycle + self.latency):
+            return True
+        return t <= self.busy_until
+
     def close_symbol(self, sym, cut=None):
         self.open = None
+        sym.closed = sym.last_cycle if cut is None else cut
         good = sym.error if sym.error is not None else len(sym.cycles)
         if sym.ok and good > 0:
             words = [sym.header.set * 32 + r for r in range(sym.header.dx)]
@@ -774,11 +801,9 @@ class HaarlemCE:
         h1i, h1q, h2i, h2q, noest, short = estimate(sym, self.grid, coefs, self.taps)
         if noest is not None:
             self.event(sym.cycles[noest], 'noest')
-        end = sym.last_cycle + self.latency
-        if cut is not None:
-            end = min(end, cut)
-        self.busy.append((sym.start, end))
-        self.busy_until = max(self.busy_until, end)
+        spans = self.carrier_spans(sym, cut)
+        self.busy.extend(spans)
+        self.busy_until = max([self.busy_until] + [end for _, end in spans])
         n = len(sym.cycles)
         zeros = np.zeros(n - good, dtype=np.int64)
         sym.line = dict(
@@ -823,14 +848,16 @@ class HaarlemCE:
         """A COEF_CMD played edge by edge with the resets around it."""
         if op.code != OP_WRITE or op.reg != COEF_CMD:
             raise ScenarioError(f'op at {op.cycle} is timed by edges but is no COEF_CMD write')
-        if self.open is not None:
+        if self.open is not None and self.open.error is None:
             if self.open.start + BUSY_RISE > op.cycle:
                 raise ScenarioError(f'COEF_CMD at {op.cycle} meets the rise of BUSY')
             busy = True
-        elif t <= self.busy_until + BUSY_FALL:
+        elif self.busy_at(t - BUSY_FALL):
             raise ScenarioError(f'COEF_CMD at {op.cycle} meets the fall of BUSY')
         else:
             busy = False
+        if self.open is not None:
+            self.exact_open.append((op, self.open, busy))
 
         sram = {address: word for address, word in enumerate(self.coef) if word is not None}
         outcome = run_transfer(self.timing, op.cycle, COEF_WRITE if op.data & 1 else COEF_READ,
@@ -890,8 +917,6 @@ class HaarlemCE:
                     self.shift = value & 0xFFFF
                 if (self.ctrl, self.shift) != before:
                     self.config_writes.append((op, {old_channel, (self.ctrl >> 4) & 7}))
-                    if ((self.ctrl >> 4) & 7) != old_channel and self.open is not None:
-                        raise ScenarioError(f'CHANNEL changed at {op.cycle} while a symbol is open')
                 self.send_config(t)
             elif reg == STATUS:
                 bits = value & (STATUS_ERROR | STATUS_NOEST | STATUS_OVERFLOW)
@@ -906,7 +931,7 @@ class HaarlemCE:
                 self.coef_data |= (value & 0xFFFFFFFF) << (32 * n)
             elif reg == COEF_CMD:
                 self.coef_cmds.append(op)
-                if self.enable or self.open is not None or t <= self.busy_until:
+                if self.enable or self.busy_at(t):
                     op.expect_slverr = True
                     return
                 if value & 1:
@@ -967,8 +992,7 @@ class HaarlemCE:
                 running = value
             elif kind == 'reload':
                 reload = value
-        busy = int(any(b <= t <= e for b, e in self.busy) or
-                   (self.open_at_end is not None and t >= self.open_at_end))
+        busy = int(any(b <= t <= e for b, e in self.busy))
         status = error | noest << 1 | running << 2 | busy << 3 | reload << 4 | overflow << 5
         return status, count
 
@@ -985,8 +1009,6 @@ class HaarlemCE:
         """BUSY over [lo, hi] if the design's may rise up to BUSY_RISE cycles
         later and fall up to BUSY_FALL later than the model's, else None."""
         spans = self.busy_spans()
-        if self.open_at_end is not None:
-            spans.append([self.open_at_end, 1 << 62])
         for b, e in spans:
             if b + BUSY_RISE <= lo and e - BUSY_RISE > hi:
                 return 1
@@ -1071,6 +1093,18 @@ class HaarlemCE:
                 if hit and op.lo - STATUS_MARGIN <= time <= op.hi + STATUS_MARGIN:
                     raise ScenarioError(f'STATUS clear at {op.cycle} meets a {kind} event at {time}')
 
+    def check_exact_open(self, resets):
+        """A timed COEF_CMD that finds a symbol open takes BUSY as it was at the start for the
+        whole transfer, up to the reset that the command meets or the end of its window. BUSY
+        held by the open symbol must not fall before then, and a symbol that already had its
+        error must take no further carrier."""
+        for op, sym, busy in self.exact_open:
+            until = min([begin for begin in resets if op.cycle <= begin <= op.hi] + [op.hi])
+            if busy and ((sym.error_cycle is not None and sym.error_cycle <= until) or sym.closed < until):
+                raise ScenarioError(f'COEF_CMD at {op.cycle} meets the fall of BUSY')
+            if not busy and any(op.cycle <= cycle <= until for cycle in sym.cycles):
+                raise ScenarioError(f'COEF_CMD at {op.cycle} meets a carrier of the open symbol')
+
     def check_exact(self, ops):
         queued = [op for op in ops if op.code in (OP_WRITE, OP_READ, OP_WAIT)]
         for n, op in enumerate(queued):
@@ -1092,7 +1126,7 @@ class HaarlemCE:
         self.rst_low = [cycle for op in ops if op.code == OP_CLK_RESET
                         for cycle in range(op.cycle, op.cycle + op.data)]
         self.apb_resets = [(op.cycle, op.data) for op in ops if op.code == OP_APB_RESET]
-        self.open_at_end = None
+        self.exact_open = []
         self.clk_reset_windows = []
         self.apb_reset_windows = []
         self.config_sends = [(-40, 50)]
@@ -1162,13 +1196,11 @@ class HaarlemCE:
                 continue
 
             v = valid[t] if t < n else 0
+            start = v and sos[t] and channel[t] == self.channel
             sym = self.open
             if sym is not None:
                 ours = v and channel[t] == sym.channel
-                if ours and sos[t]:
-                    self.symbol_error(sym, t, len(sym.cycles))
-                    self.close_symbol(sym)
-                elif ours:
+                if ours and not sos[t]:
                     ordinal = len(sym.cycles)
                     k = index[t]
                     sym.cycles.append(t)
@@ -1186,11 +1218,14 @@ class HaarlemCE:
                     if eos[t]:
                         self.close_symbol(sym)
                     continue
-                else:
-                    self.symbol_error(sym, t, len(sym.cycles))
+
+                # a start of either channel ends the symbol, any other cycle is a gap
+                self.symbol_error(sym, t, len(sym.cycles))
+                if not (start or (ours and sos[t])):
                     continue
+                self.close_symbol(sym)
 
-            if v and sos[t] and channel[t] == self.channel:
+            if start:
                 if not self.enable:
                     self.inv = True
                     continue
@@ -1209,9 +1244,8 @@ class HaarlemCE:
                     self.close_symbol(sym)
 
         if self.open is not None:
-            self.open_at_end = self.open.start
-            self.close_symbol(self.open, cut=None)
-            self.busy.pop()
+            self.close_symbol(self.open)
+        self.check_exact_open([begin for begin, _ in reset_edges])
 
         self.flag_windows([begin for begin, _ in reset_edges])
         self.events.sort()
diff --git a/model/scenario.py b/model/scenario.py
index 968cc8d..c4732b8 100644
--- a/model/scenario.py
+++ b/model/scenario.py
@@ -201,7 +201,7 @@ class Scenario:
             q = np.arange(header.p_last + 1)
             q = q[(q - header.ext_offset) % dy == header.phase]
             kp = q * dx
-            bpsk = 1 - 2 * (REFERENCE[kp] ^ header.ref)
+            bpsk = 1 - 2 * (REFERENCE[kp + header.reference_offset] ^ header.ref)
             sign = np.where(q % 2 == 0, 1, -1)
             y[kp] = self.amplitude * bpsk * (h1[kp] + sign * h2[kp])
         y += self.noise * (rng.normal(size=n) + 1j * rng.normal(size=n))
@@ -366,7 +366,7 @@ class Scenario:
         """One COEF_CMD with rst_n (or presetn) low from offset clk cycles after its setup edge.
 
         kind is write or read (accepted), running (a write refused while ENABLE is 1) or busy
-        (a write refused while a symbol is open with ENABLE cleared). length counts clk cycles
+        (a write refused while a symbol arrives with ENABLE cleared). length counts clk cycles
         of rst_n, or pclk cycles of presetn. word is written to address first, so that no
         case depends on the one before, and value then replaces COEF_DATA0 for the command.
         """
@@ -376,12 +376,15 @@ class Scenario:
             self.write(COEF_DATA[n], (word >> (32 * n)) & 0xFFFFFFFF)
         self.write(COEF_CMD, 1, slverr=False)
 
+        # The busy symbol must still be arriving when the reset comes, since an open symbol
+        # holds BUSY only until its first error. Its carriers after the reset are ignored.
+        tail = None
         if kind == 'busy':
             self.configure(enable=1)
             self.settle()
             burst = self.symbol('1K', pp=self.busy_pp, put=False)
-            burst.cut(120, eos=False)
-            start = self.put(burst)
+            tail = burst.take(120)
+            start = self.put(burst.take(0, 120))
             self.write(CTRL, self.channel << 4, at=start + 30)
         elif kind == 'running':
             self.configure(enable=1)
@@ -399,6 +402,8 @@ class Scenario:
             self.clk_reset(length, at=reset)
             end = reset + length + 2
         self.forget_coef()
+        if tail is not None:
+            self.put(tail)
 
         after = max(self.quiet(), end + 160)
         if kind == 'busy':
diff --git a/model/test_model.py b/model/test_model.py
index 1cffac3..7beacf3 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -22,7 +22,7 @@ def cordic_error(phasors):
     return max(np.abs(c - 2047 * np.cos(angle)).max(), np.abs(s - 2047 * np.sin(angle)).max())
 
 
-def channel_error(miso, separate=None, pp=2, count=None):
+def channel_error(miso, separate=None, pp=2, count=None, size='1K', ext=0):
     """Relative error of the estimates of a static, noise-free channel after warm-up."""
     sc = Scenario('check', 7, 8, channel=2, noise=0.0)
     medium = Medium(sc.rng, paths=3, centre=0.0, spread=0.5, doppler=0.0)
@@ -32,7 +32,7 @@ def channel_error(miso, separate=None, pp=2, count=None):
     sc.configure(enable=1, shift=0)
     sc.settle()
     for _ in range(count or 2 * dy + 2):
-        sc.symbol('1K', pp=pp, miso=miso)
+        sc.symbol(size, pp=pp, miso=miso, ext=ext)
         sc.idle(20)
     bus, ops = sc.finish()
 
@@ -99,6 +99,19 @@ def test_wrong_cordic_fails():
     assert cordic_error(cordic(np.arange(1 << 16), angles=angles)) > 1.6
 
 
+# register at bus carrier 0 in normal carrier mode, by FFT size code
+REGISTER_AT_CARRIER_0 = {3: 0x7F6, 4: 0x45C, 5: 0x5EF}
+
+
+def register_sequence(register, n):
+    bits = []
+    for _ in range(n):
+        bit = (register >> 10) & 1
+        bits.append(bit)
+        register = ((register << 1) & 0x7FF) | (bit ^ ((register >> 8) & 1))
+    return bits
+
+
 def test_reference_sequence():
     w = model.REFERENCE
     assert w[:11].tolist() == [1] * 11
@@ -106,6 +119,15 @@ def test_reference_sequence():
     assert w[:2047].sum() == 1024
 
 
+def test_normal_mode_reference_starts_at_k_ext():
+    for fft, register in REGISTER_AT_CARRIER_0.items():
+        header = Header(fft=fft, pp=1)
+        assert header.reference_offset == model.K_EXT[fft]
+        assert register_sequence(register, 2047) == model.REFERENCE[model.K_EXT[fft]:][:2047].tolist()
+        assert Header(fft=fft, ext=1, pp=1).reference_offset == 0
+    assert all(Header(fft=fft, pp=1).reference_offset == 0 for fft in range(3))
+
+
 # Geometry
 
 def test_header_validity():
@@ -140,6 +162,26 @@ def test_noise_free_channel_after_warm_up(miso, pp):
     assert channel_error(miso, pp=pp) < 0.05
 
 
+@pytest.mark.parametrize('size, pp, ext', [('8K', 2, 0), ('16K', 6, 0), ('32K', 4, 0), ('8K', 2, 1)])
+def test_noise_free_channel_at_large_sizes(size, pp, ext):
+    assert channel_error(1, pp=pp, size=size, ext=ext, count=6) < 0.05
+
+
+def test_reference_from_carrier_0_fails_in_normal_mode():
+    """Pilots sent with w(k + K_ext) and stripped with w(k) must fail the channel check."""
+    original = model.estimate
+
+    def from_zero(symbol, grid, coefs, taps):
+        offset = model.Header.reference_offset
+        model.Header.reference_offset = 0
+        try:
+            return original(symbol, grid, coefs, taps)
+        finally:
+            model.Header.reference_offset = offset
+
+    assert channel_error(1, separate=from_zero, pp=2, size='8K', count=6) > 0.05
+
+
 def test_wrong_separator_fails():
     """A separator that ignores the partner pilot must fail the channel check."""
     original = model.estimate
@@ -212,6 +254,8 @@ def scalar_estimate(symbol, grid, coefs, taps):
     dx, dy = hdr.dx, hdr.dy
     q_avail = (good - 1) // dx
     offset = (model.K_EXT[hdr.fft] // dx if hdr.ext else 0)
+    start = 0x7FF if hdr.ext else REGISTER_AT_CARRIER_0.get(hdr.fft, 0x7FF)
+    reference = register_sequence(start, good)
 
     ti = {}
     has_value = {}
@@ -246,7 +290,7 @@ def scalar_estimate(symbol, grid, coefs, taps):
         separated = {}
         for q in pilots:
             k = q * dx
-            flip = model.REFERENCE[k] ^ hdr.ref
+            flip = reference[k] ^ hdr.ref
             z = [scalar_sat(-symbol.i[k]) if flip else symbol.i[k],
                  scalar_sat(-symbol.q[k]) if flip else symbol.q[k]]
             if hdr.miso:
@@ -303,6 +347,8 @@ def test_vectorized_matches_scalar_reading():
     burst.cut(500, eos=False)
     sc.put(burst)
     sc.symbol('1K', pp=7, put=True)
+    for _ in range(3):
+        sc.symbol('8K', pp=2)
     bus, ops = sc.finish()
 
     checked = []
@@ -324,7 +370,7 @@ def test_vectorized_matches_scalar_reading():
         HaarlemCE(8).run(bus, ops)
     finally:
         model.estimate = original
-    assert len(checked) == 12
+    assert len(checked) == 15
 
 
 def test_clk_reset_keeps_estimates_due_before_it_acts():
@@ -342,6 +388,109 @@ def test_clk_reset_keeps_estimates_due_before_it_acts():
     assert lines['cycle'].max() < start + 500
 
 
+# Open symbols, BUSY and CHANNEL
+
+def channel_run(symbols):
+    sc = Scenario('channels', 14, 8, channel=1)
+    sc.load_sets([4])
+    sc.configure(enable=1, shift=0)
+    sc.settle()
+    symbols(sc)
+    bus, ops = sc.finish()
+    ce = HaarlemCE(8)
+    lines = ce.run(bus, ops)
+    return ce, lines, ops
+
+
+def test_open_symbol_with_an_error_holds_busy_only_by_its_carriers():
+    def symbols(sc):
+        burst = sc.symbol('1K', pp=1, put=False)
+        sc.put(burst.take(0, 500))
+        sc.idle(1000)
+        sc.write(model.CTRL, sc.channel << 4)
+        sc.read(model.STATUS)
+        sc.write(model.COEF_CMD, 1)
+        late = sc.quiet()
+        sc.idle_until(late)
+        sc.put(burst.take(500, 800))
+        sc.write(model.COEF_CMD, 1, at=late + 40)
+
+    ce, lines, ops = channel_run(symbols)
+    status = next(op for op in ops if op.code == model.OP_READ and op.reg == model.STATUS)
+    assert status.data & 0x0F == 0x03 and status.mask & model.STATUS_BUSY
+    assert [op.expect_slverr for op in ops if op.reg == model.COEF_CMD][-2:] == [False, True]
+    late = lines['index'] >= 500
+    assert late.sum() == 300 and lines['error'][late].all()
+    assert len(ce.symbols) == 1 and ce.symbols[0].error == 500
+
+
+def test_first_symbol_of_a_new_channel_reads_the_grid_fresh():
+    def symbols(sc):
+        sc.frame()
+        for _ in range(5):
+            sc.symbol('1K', pp=1)
+        sc.idle(400)
+        sc.configure(enable=1, channel=5)
+        sc.settle()
+        sc.frame()
+        for _ in range(5):
+            sc.symbol('1K', pp=1)
+
+        # away and back with no symbol between
+        sc.idle(400)
+        sc.configure(enable=1, channel=3)
+        sc.settle()
+        sc.configure(enable=1, channel=5)
+        sc.settle()
+        sc.symbol('1K', pp=1)
+
+    ce, _, _ = channel_run(symbols)
+    assert [symbol.fresh for symbol in ce.symbols] == [True] + [False] * 4 + [True] + [False] * 4 + [True]
+
+
+def test_start_of_ours_ends_an_open_symbol_of_another_channel():
+    def symbols(sc):
+        sc.put(sc.symbol('2K', pp=1, put=False).take(0, 900))
+        sc.idle(200)
+        sc.configure(enable=1, channel=4)
+        sc.settle()
+        sc.frame()
+        for _ in range(3):
+            sc.symbol('1K', pp=1)
+
+    ce, lines, _ = channel_run(symbols)
+    old, *new = ce.symbols
+    assert (old.channel, old.error, len(old.cycles)) == (1, 900, 900)
+    assert [(symbol.channel, symbol.error) for symbol in new] == [(4, None)] * 3
+    assert len(lines['cycle']) == 900 + 3 * 853
+    assert sum(kind == 'error' for _, _, kind, _ in ce.events) == 1
+
+
+def test_refused_start_of_ours_also_ends_it():
+    def symbols(sc):
+        burst = sc.symbol('1K', pp=1, put=False)
+        sc.put(burst.take(0, 400))
+        sc.idle(200)
+        sc.configure(enable=0, channel=4)
+        sc.settle()
+        sc.symbol('1K', pp=1)
+        sc.put(burst.take(400))
+
+    ce, lines, _ = channel_run(symbols)
+    assert len(ce.symbols) == 1 and len(lines['cycle']) == 400
+
+
+def test_start_of_the_old_channel_ends_its_symbol_and_starts_nothing():
+    def symbols(sc):
+        start = sc.put(sc.symbol('2K', pp=1, put=False).take(0, 1000))
+        sc.write(model.CTRL, 1 | 4 << 4, at=start + 100)
+        sc.symbol('1K', pp=1)
+
+    ce, lines, _ = channel_run(symbols)
+    assert len(ce.symbols) == 1 and ce.symbols[0].error == 1000
+    assert len(lines['cycle']) == 1000
+
+
 # What the cases must keep reaching
 
 def test_shift_case_saturates_both_transmitters():
