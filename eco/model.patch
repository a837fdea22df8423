diff --git a/model/README.rst b/model/README.rst
index 04422a5..b6ae07c 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -14,6 +14,15 @@ time interpolation, MISO separation, rotation, filter and inverse rotation are
 computed as whole arrays. Every estimate is then placed at its input cycle
 plus ``LATENCY``.
 
+The filter's value queue is the exception, because what it holds depends on
+every symbol in flight. After the cycle loop the model replays the queue and
+the tap window edge by edge (``FilterQueue``). A value is pushed 24 edges
+after its carrier, and the window acts ``LATENCY`` - 6 edges after it. The
+replay gives the cut-off flag of every carrier and the edges at which a full
+queue drops a value, which set ``STATUS.OVERFLOW``. Every window that is not
+flagged is checked against the taps of the exact filter, and in a run that
+drops nothing the flags must equal the Q_avail rule of the specification.
+
 Files
 -----
 
@@ -65,6 +74,9 @@ most 130, plus 400 for the first transfer after a reset. A ``STATUS`` bit or
 ``ERRCNT`` that could change within 300 cycles of a read's window is left out
 of the read mask.
 
+The writer also refuses a case in which a run marked with
+``Scenario.expect_overflow`` drops no value from the filter queue.
+
 Coefficient sets
 ----------------
 
@@ -152,6 +164,11 @@ Resets:
 Observations
 ------------
 
+A start of symbol takes up to five values from the queue head at once, and the
+body refills the head by only one a cycle. A push in the next cycle can
+therefore find the body full and drop a value while the queue holds 40
+entries rather than 44. The errors case has such a drop.
+
 The CORDIC as specified comes within 1.5 of 2047 cos and sin at all phase
 words but four (155 + 16384 n), where the error is 1.58. The self-check uses
 1.6.
diff --git a/model/haarlem_ce_model.py b/model/haarlem_ce_model.py
index b79687e..40acbc5 100644
--- a/model/haarlem_ce_model.py
+++ b/model/haarlem_ce_model.py
@@ -1,5 +1,6 @@
 """Bit-exact reference model of Haarlem-CE at its ports."""
 
+from collections import deque
 from dataclasses import dataclass
 
 import numpy as np
@@ -32,6 +33,7 @@ STATUS_NOEST = 1 << 1
 STATUS_RUNNING = 1 << 2
 STATUS_BUSY = 1 << 3
 STATUS_RELOAD = 1 << 4
+STATUS_OVERFLOW = 1 << 5
 
 # Operations in ops.hex
 OP_WRITE, OP_READ, OP_CLK_RESET, OP_APB_RESET, OP_WAIT = 1, 2, 3, 4, 5
@@ -234,6 +236,7 @@ class Symbol:
         self.error = None          # ordinal of the first carrier in error
         self.error_cycle = None
         self.last_cycle = start
+        self.line = None
 
 
 def estimate(symbol, grid, coefs, taps):
@@ -359,6 +362,176 @@ def estimate(symbol, grid, coefs, taps):
     return h1i, h1q, h2i, h2q, noest_ordinal, short
 
 
+# Filter queue and tap window
+
+@dataclass(frozen=True)
+class Eviction:
+    edge: int
+    symbol: int          # number in HaarlemCE.symbols
+    q: int
+    head: int            # entries before the edge
+    body: int
+
+
+class FilterQueue:
+    """The filter's value queue and tap window, edge by edge.
+
+    Each entry carries its symbol tag and an identity, symbol number * 2^13 + q,
+    so that every window can be compared with the exact one.
+    """
+
+    TAG_MODULUS = 512
+    IDENTITY_BITS = 13
+    PUSH_DELAY = 24          # clk edges from a carrier to the push of its value
+
+    def __init__(self, taps):
+        self.taps = taps
+        self.half = taps // 2
+        self.below = (taps + 1) // 2 - 1
+        self.head_depth = self.half + 3
+        self.body_depth = 7 * self.half + 9
+        self.window_delay = latency_for(taps) - 6    # from a carrier to its window operation
+        self.edge = 0
+        self.evictions = []
+        self.reset()
+
+    def reset(self):
+        self.entries = deque()
+        self.head = 0
+        self.symbol_tag = 0
+        self.window_tag = 0
+        self.window = [None] * self.taps
+        self.cut_off = False
+        self.dropped_valid = False
+        self.dropped_tag = 0
+
+    def older(self, tag, now):
+        return 0 < (now - tag) % self.TAG_MODULUS < self.TAG_MODULUS // 2
+
+    def stale(self, now):
+        return self.head > 0 and self.older(self.entries[0][0], now)
+
+    def clock(self, push=None, start=False, advance=False, in_spectrum=False):
+        """One clk edge; push is (first, identity) or None."""
+        entries, head = self.entries, self.head
+
+        # window and pop count
+        missing = False
+        if start:
+            now = (self.window_tag + 1) % self.TAG_MODULUS
+            more = head > 0 and entries[0][0] == now
+            pop = int(more or self.stale(now))
+            window = [entries[0][1] if head > 0 else None] * (self.below + 1)
+            for i in range(1, self.half + 1):
+                more = more and head > i and entries[i][0] == now
+                window.append(entries[i][1] if more else window[-1])
+                pop += more
+            missing = not more
+        else:
+            now = self.window_tag
+            current = head > 0 and entries[0][0] == now
+            if advance:
+                window = self.window[1:] + [entries[0][1] if current else self.window[-1]]
+                missing = not current
+            pop = int((advance and current) or self.stale(now))
+
+        # queue
+        body = len(entries) - head
+        evict = push is not None and body == self.body_depth and pop == 0
+        taken = 1 if evict else pop
+        lost = self.dropped_valid and self.dropped_tag == now
+
+        # flags
+        if evict:
+            tag, identity = entries[0]
+            self.evictions.append(Eviction(self.edge, identity >> self.IDENTITY_BITS,
+                                           identity & ((1 << self.IDENTITY_BITS) - 1), head, body))
+            self.dropped_valid = True
+            self.dropped_tag = tag
+        elif start and self.older(self.dropped_tag, now):
+            self.dropped_valid = False
+        if start:
+            self.cut_off = in_spectrum and (missing or lost)
+            self.window_tag = now
+        elif advance:
+            self.cut_off = self.cut_off or (in_spectrum and (missing or lost))
+        if start or advance:
+            self.window = window
+
+        for _ in range(taken):
+            entries.popleft()
+        self.head = head - taken + int(body > 0 and head - taken < self.head_depth)
+        if push is not None:
+            first, identity = push
+            if first:
+                self.symbol_tag = (self.symbol_tag + 1) % self.TAG_MODULUS
+            entries.append((self.symbol_tag, identity))
+        self.edge += 1
+
+    def settle(self, end):
+        """Idle edges up to end; once nothing can move, the rest are skipped."""
+        while self.edge < end:
+            full = self.head == len(self.entries) or self.head == self.head_depth
+            if full and not self.stale(self.window_tag):
+                self.edge = end
+                break
+            self.clock()
+
+    def run(self, symbols, resets=()):
+        """Cut-off flags of every symbol by pilot-bearing index (1 cut, 0 clear, -1 lost
+        to a reset), checking each clear window against the exact filter's."""
+        pushes, operations = {}, {}
+        flags = []
+        for number, symbol in enumerate(symbols):
+            good = symbol.error if symbol.error is not None else len(symbol.cycles)
+            if not symbol.ok or good == 0:
+                flags.append(None)
+                continue
+            cycles = symbol.cycles[0:good:symbol.header.dx]
+            last = len(cycles) - 1
+            p_last = symbol.header.p_last
+            flags.append(np.full(len(cycles), -1, dtype=np.int8))
+            for q, cycle in enumerate(cycles):
+                pushes[cycle + self.PUSH_DELAY] = (cycle, q == 0, number << self.IDENTITY_BITS | q)
+                operations[cycle + self.window_delay] = (cycle, number, q, last, q + self.half <= p_last)
+
+        # A reset empties the queue and loses whatever its pipeline held
+        resets = sorted(resets)
+        begin = -1
+        for edge in sorted(pushes.keys() | operations.keys()):
+            while resets and resets[0] <= edge:
+                begin = resets.pop(0)
+                self.settle(begin)
+                self.reset()
+            self.settle(edge)
+
+            push = pushes.get(edge)
+            if push is not None and push[0] < begin:
+                push = None
+            operation = operations.get(edge)
+            if operation is not None and operation[0] < begin:
+                operation = None
+            if operation is None:
+                self.clock(push[1:] if push is not None else None)
+                continue
+
+            _, number, p, last, in_spectrum = operation
+            self.clock(push[1:] if push is not None else None, p == 0, p > 0, in_spectrum)
+            flags[number][p] = self.cut_off
+            if self.cut_off:
+                continue
+            base = number << self.IDENTITY_BITS
+            low = p - self.below
+            if low >= 0 and p + self.half <= last:
+                exact = list(range(base + low, base + low + self.taps))
+            else:
+                exact = [base + min(max(low + j, 0), last) for j in range(self.taps)]
+            if self.window != exact:
+                raise AssertionError(f'window of symbol {number} at q = {p} (edge {edge}) holds '
+                                     f'{self.window}, the filter uses {exact}')
+        return flags
+
+
 # APB operations and their timing bounds
 
 @dataclass
@@ -562,16 +735,43 @@ class HaarlemCE:
         self.busy_until = max(self.busy_until, end)
         n = len(sym.cycles)
         zeros = np.zeros(n - good, dtype=np.int64)
-        self.lines.append(dict(
+        sym.line = dict(
             cycle=np.asarray(sym.cycles, dtype=np.int64),
             sos=np.asarray(sym.sos, dtype=np.int64),
             eos=np.asarray(sym.eos, dtype=np.int64),
             error=np.r_[short.astype(np.int64), np.ones(n - good, dtype=np.int64)],
             index=np.asarray(sym.index, dtype=np.int64),
             h1i=np.r_[h1i, zeros], h1q=np.r_[h1q, zeros],
-            h2i=np.r_[h2i, zeros], h2q=np.r_[h2q, zeros]))
+            h2i=np.r_[h2i, zeros], h2q=np.r_[h2q, zeros])
+        self.lines.append(sym.line)
         self.symbols.append(sym)
 
+    # filter queue
+    def flag_windows(self, resets):
+        queue = FilterQueue(self.taps)
+        flags = queue.run(self.symbols, resets)
+        self.evictions = queue.evictions
+        for eviction in self.evictions:
+            self.event(eviction.edge, 'overflow')
+
+        for sym, cut in zip(self.symbols, flags):
+            if cut is None:
+                continue
+            line = sym.line
+            p = np.arange(sym.error if sym.error is not None else len(sym.cycles)) // sym.header.dx
+            short = line['error'][:len(p)] == 1
+            known = cut[p] >= 0
+            flagged = np.where(known, cut[p] == 1, short)
+            if (short & ~flagged).any():
+                raise AssertionError(f'symbol at {sym.start}: carrier {np.argmax(short & ~flagged)} needs '
+                                     f'a value that the error cut off, but its window is not flagged')
+            if not self.evictions and (flagged != short).any():
+                raise AssertionError(f'symbol at {sym.start}: with no value dropped, the window flag of '
+                                     f'carrier {np.argmax(flagged != short)} differs from the Q_avail rule')
+            line['error'][:len(p)] = flagged
+            for key in ('h1i', 'h1q', 'h2i', 'h2q'):
+                line[key][:len(p)][flagged] = 0
+
     # APB
     def apply_op(self, op, t):
         reg = op.reg
@@ -614,7 +814,7 @@ class HaarlemCE:
                         raise ScenarioError(f'CHANNEL changed at {op.cycle} while a symbol is open')
                 self.send_config(t)
             elif reg == STATUS:
-                bits = value & (STATUS_ERROR | STATUS_NOEST)
+                bits = value & (STATUS_ERROR | STATUS_NOEST | STATUS_OVERFLOW)
                 if bits:
                     self.event(t, 'clear', bits)
                     self.clears.append((op, bits))
@@ -663,7 +863,7 @@ class HaarlemCE:
 
     # status replay after the run
     def status_value(self, t):
-        error = noest = running = 0
+        error = noest = running = overflow = 0
         reload = 1
         count = 0
         for time, _, kind, value in self.events:
@@ -674,11 +874,14 @@ class HaarlemCE:
                 count = min(count + 1, 0xFFFF)
             elif kind == 'noest':
                 noest = 1
+            elif kind == 'overflow':
+                overflow = 1
             elif kind == 'clear':
                 error &= ~value & 1
                 noest &= ~(value >> 1) & 1
+                overflow &= ~(value >> 5) & 1
             elif kind == 'reset':
-                error = noest = running = count = 0
+                error = noest = running = count = overflow = 0
                 reload = 1
             elif kind == 'running':
                 running = value
@@ -686,7 +889,7 @@ class HaarlemCE:
                 reload = value
         busy = int(any(b <= t <= e for b, e in self.busy) or
                    (self.open_at_end is not None and t >= self.open_at_end))
-        status = error | noest << 1 | running << 2 | busy << 3 | reload << 4
+        status = error | noest << 1 | running << 2 | busy << 3 | reload << 4 | overflow << 5
         return status, count
 
     def busy_spans(self):
@@ -730,7 +933,7 @@ class HaarlemCE:
                 if lo <= time <= hi:
                     changed.add(kind)
             if 'reset' in changed:
-                changed |= {'error', 'noest'}
+                changed |= {'error', 'noest', 'overflow'}
             mask = 0xFFFFFFFF
             if op.reg == STATUS:
                 op.data = status
@@ -738,6 +941,8 @@ class HaarlemCE:
                     mask &= ~STATUS_ERROR
                 if 'noest' in changed:
                     mask &= ~STATUS_NOEST
+                if 'overflow' in changed:
+                    mask &= ~STATUS_OVERFLOW
                 busy = self.busy_during(op.lo, op.hi)
                 if busy is None or (busy and 'reset' in changed):
                     mask &= ~STATUS_BUSY
@@ -781,7 +986,8 @@ class HaarlemCE:
                 raise ScenarioError(f'COEF_CMD at {op.cycle} meets a change of BUSY')
         for op, bits in self.clears:
             for time, _, kind, _ in self.events:
-                hit = (kind == 'error' and bits & STATUS_ERROR) or (kind == 'noest' and bits & STATUS_NOEST)
+                hit = ((kind == 'error' and bits & STATUS_ERROR) or (kind == 'noest' and bits & STATUS_NOEST)
+                       or (kind == 'overflow' and bits & STATUS_OVERFLOW))
                 if hit and op.lo - STATUS_MARGIN <= time <= op.hi + STATUS_MARGIN:
                     raise ScenarioError(f'STATUS clear at {op.cycle} meets a {kind} event at {time}')
 
@@ -917,6 +1123,7 @@ class HaarlemCE:
             self.close_symbol(self.open, cut=None)
             self.busy.pop()
 
+        self.flag_windows([begin for begin, _ in reset_edges])
         self.events.sort()
         self.finish_reads()
         self.check_margins(bus)
diff --git a/model/scenario.py b/model/scenario.py
index 552a1f3..f33460b 100644
--- a/model/scenario.py
+++ b/model/scenario.py
@@ -116,6 +116,7 @@ class Scenario:
         self.frame_pending = False
         self.set_for_dx = {}
         self.truth = []
+        self.overflows = []
 
         # mirror of the pclk registers, to skip redundant writes
         self.ctrl = 0
@@ -256,6 +257,10 @@ class Scenario:
     def measure(self):
         self.measure_cycle = self.now
 
+    def expect_overflow(self, name, start):
+        """The carriers from start to now must make the filter queue drop values."""
+        self.overflows.append((name, start, self.now))
+
     # APB
 
     def op(self, code, addr=0, data=0, at=None, **extra):
diff --git a/model/test_model.py b/model/test_model.py
index 781e247..fb3536b 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -381,8 +381,10 @@ def test_shift_case_saturates_the_rotation_before_the_filter(monkeypatch):
 
 
 def test_errors_case_stops_before_the_second_pilot_bearing_carrier():
-    ce = vectors.build('errors', vectors.rtl_taps())[4]
-    early = [s for s in ce.symbols if s.ok and s.error is not None and 0 < s.error <= s.header.dx]
+    sc, _, _, _, ce = vectors.build('errors', vectors.rtl_taps())
+    runs = [(first, last) for _, first, last in sc.overflows]
+    early = [s for s in ce.symbols if s.ok and s.error is not None and 0 < s.error <= s.header.dx
+             and not any(first <= s.start < last for first, last in runs)]
     assert len(early) == 3
 
 
@@ -484,3 +486,163 @@ def test_error_cuts_the_windows_that_reach_past_it():
     assert (last['h1i'][:4704] != 0).mean() > 0.9
     for key in ('h1i', 'h1q', 'h2i', 'h2q'):
         assert not last[key][4704:].any()
+
+
+# Filter queue
+
+def short_symbols(sc, pp, count, carriers=1, gap=0):
+    for _ in range(count):
+        burst = sc.symbol('1K', pp=pp, put=False)
+        burst.cut(carriers, eos=False)
+        sc.put(burst)
+        sc.idle(gap)
+
+
+def queue_run(symbols):
+    sc = Scenario('queue', 13, 9, channel=1)
+    sc.load_sets([0, 1, 2])
+    sc.configure(enable=1)
+    sc.settle()
+    symbols(sc)
+    bus, ops = sc.finish()
+    ce = HaarlemCE(9)
+    lines = ce.run(bus, ops)
+    return sc, ce, lines, ops
+
+
+def q_avail_rule(symbol, taps=9):
+    good = symbol.error if symbol.error is not None else len(symbol.cycles)
+    p = np.arange(good) // symbol.header.dx
+    return np.minimum(p + taps // 2, symbol.header.p_last) > (good - 1) // symbol.header.dx
+
+
+def flagged(symbol):
+    good = symbol.error if symbol.error is not None else len(symbol.cycles)
+    return symbol.line['error'][:good] == 1
+
+
+def owner_run(sc):
+    sc.symbol('1K', pp=1)
+    sc.symbol('1K', pp=1)
+    short_symbols(sc, 1, 25)
+    sc.idle(300)
+    sc.symbol('1K', pp=1)
+
+
+def early_pop_run(sc):
+    sc.symbol('1K', pp=1)
+    sc.idle(200)
+    short_symbols(sc, 1, 1, carriers=15)
+    short_symbols(sc, 1, 1, carriers=33, gap=30)
+    short_symbols(sc, 1, 30)
+    sc.idle(300)
+    sc.symbol('1K', pp=1)
+
+
+def check_owner(ce, evictions):
+    """The owner's carriers are exact up to the first window that needs a dropped value,
+    and flagged from there on, also where the exact window needs none of them."""
+    owner = evictions[0].symbol
+    symbol = ce.symbols[owner]
+    assert len(symbol.cycles) == 853 and symbol.error is None
+    dropped = sorted(e.q for e in evictions if e.symbol == owner)
+    first = (dropped[0] - 4) * symbol.header.dx
+    cut = flagged(symbol)
+    assert not cut[:first].any() and cut[first:].all()
+    assert (symbol.line['h1i'][:first] != 0).mean() > 0.5
+    p = np.arange(853) // symbol.header.dx
+    clean = np.array([not any(p_k - 4 <= q <= p_k + 4 for q in dropped) for p_k in p])
+    assert (cut & clean).sum() >= 30
+
+
+def test_queue_agrees_with_q_avail_when_nothing_is_dropped():
+    def symbols(sc):
+        for pp, cut, eos in ((1, 400, True), (1, 13, False), (2, 700, False), (2, 2, False), (1, 853, True)):
+            burst = sc.symbol('1K', pp=pp, put=False)
+            burst.cut(cut, eos=eos)
+            sc.put(burst)
+        short_symbols(sc, 1, 10, gap=2)
+        sc.symbol('1K', pp=1)
+
+    _, ce, _, _ = queue_run(symbols)
+    assert not ce.evictions
+    for symbol in ce.symbols:
+        assert np.array_equal(flagged(symbol), q_avail_rule(symbol))
+    assert sum(flagged(symbol).sum() for symbol in ce.symbols) > 50
+
+
+def test_drop_flags_the_rest_of_its_symbol():
+    _, ce, _, _ = queue_run(owner_run)
+    assert ce.evictions
+    check_owner(ce, ce.evictions)
+    assert not flagged(ce.symbols[-1]).any()
+
+
+def test_drop_right_after_a_start_with_forty_entries_held():
+    _, ce, _, _ = queue_run(early_pop_run)
+    queue = model.FilterQueue(9)
+    assert [(e.head, e.body, e.q) for e in ce.evictions] == [(3, 37, 0)]
+    assert ce.evictions[0].head + ce.evictions[0].body < queue.head_depth + queue.body_depth
+    symbol = ce.symbols[ce.evictions[0].symbol]
+    assert symbol.error == 33
+    assert flagged(symbol).all() and not q_avail_rule(symbol)[:21].any()
+
+
+def test_window_check_catches_a_queue_that_forgets_its_drops(monkeypatch):
+    class Forgetful(model.FilterQueue):
+        dropped_valid = property(lambda self: False, lambda self, value: None)
+
+    monkeypatch.setattr(model, 'FilterQueue', Forgetful)
+    with pytest.raises(AssertionError, match='window of symbol'):
+        queue_run(owner_run)
+
+
+def test_status_overflow_is_sticky_until_written():
+    def symbols(sc):
+        owner_run(sc)
+        sc.idle(600)
+        sc.read(model.STATUS)
+        sc.write(model.STATUS, 0x03)
+        sc.read(model.STATUS)
+        sc.write(model.STATUS, 0x20)
+        sc.read(model.STATUS)
+
+    _, ce, _, ops = queue_run(symbols)
+    reads = [op for op in ops if op.code == model.OP_READ]
+    assert [op.data & model.STATUS_OVERFLOW for op in reads] == [0x20, 0x20, 0]
+    assert all(op.mask & model.STATUS_OVERFLOW for op in reads)
+
+
+def test_status_clear_near_a_drop_is_refused():
+    def symbols(sc):
+        sc.symbol('1K', pp=1)
+        sc.write(model.STATUS, 0x20, at=sc.now + 50)
+        short_symbols(sc, 1, 25)
+
+    with pytest.raises(model.ScenarioError, match='overflow event'):
+        queue_run(symbols)
+
+
+@pytest.fixture(scope='module')
+def errors_case():
+    sc, _, _, _, ce = vectors.build('errors', vectors.rtl_taps())
+    runs = {}
+    for name, first, last in sc.overflows:
+        runs[name] = [e for e in ce.evictions if first <= e.edge - model.FilterQueue.PUSH_DELAY < last]
+    return ce, runs
+
+
+def test_errors_case_drops_in_every_overflow_run(errors_case):
+    _, runs = errors_case
+    assert len(runs) == 4 and all(runs.values())
+
+
+def test_errors_case_flags_the_owner_after_its_drops(errors_case):
+    ce, runs = errors_case
+    check_owner(ce, runs['full symbol and one-carrier symbols'])
+
+
+def test_errors_case_drops_right_after_a_start(errors_case):
+    _, runs = errors_case
+    evictions = runs['start that leaves three entries in the head']
+    assert [(e.head, e.body, e.q) for e in evictions] == [(3, 37, 0)]
diff --git a/model/vectors.py b/model/vectors.py
index a4c232f..5fa77f9 100644
--- a/model/vectors.py
+++ b/model/vectors.py
@@ -10,7 +10,8 @@ from pathlib import Path
 
 sys.path.insert(0, str(Path(__file__).resolve().parent))
 
-from haarlem_ce_model import HaarlemCE, ScenarioError, encode_estimates, latency_for  # noqa: E402
+from haarlem_ce_model import (  # noqa: E402
+    FilterQueue, HaarlemCE, ScenarioError, encode_estimates, latency_for)
 from scenario import Scenario  # noqa: E402
 
 ROOT = Path(__file__).resolve().parent.parent
@@ -49,6 +50,18 @@ def check_expectations(name, ops):
                                 f'case expects {op.expect:#x}')
 
 
+def overflow_counts(sc, model):
+    """Values dropped by the filter queue in each run that the case marked."""
+    pushed = [eviction.edge - FilterQueue.PUSH_DELAY for eviction in model.evictions]
+    return {run: sum(first <= cycle < last for cycle in pushed) for run, first, last in sc.overflows}
+
+
+def check_overflows(name, sc, model):
+    for run, count in overflow_counts(sc, model).items():
+        if count == 0:
+            raise ScenarioError(f'{name}: {run} drops no value from the filter queue')
+
+
 def build(name, taps, check=True):
     case = load_case(name)
     sc = Scenario(name, case.SEED, taps, **getattr(case, 'OPTIONS', {}))
@@ -58,6 +71,7 @@ def build(name, taps, check=True):
     lines = model.run(bus, ops)
     if check:
         check_expectations(name, ops)
+        check_overflows(name, sc, model)
     return sc, bus, ops, lines, model
 
 
@@ -86,7 +100,8 @@ def write_case(out, name, taps):
         f.writelines(f'{v:08x}\n' for v in meta)
     errors = sum(1 for kind in model.events if kind[2] == 'error')
     return dict(cycles=len(words), est=len(est), ops=len(ops), end=end_cycle,
-                symbols=len(model.symbols), errors=errors, measure=sc.measure_cycle)
+                symbols=len(model.symbols), errors=errors, measure=sc.measure_cycle,
+                dropped=len(model.evictions))
 
 
 def main():
@@ -105,7 +120,8 @@ def main():
         info = write_case(out, name, taps)
         total += info['cycles']
         print(f'{name:13s} cycles {info["cycles"]:7d}  estimates {info["est"]:7d}  ops {info["ops"]:4d}  '
-              f'symbols {info["symbols"]:3d}  errors {info["errors"]:2d}  {time.time() - t0:5.1f} s')
+              f'symbols {info["symbols"]:3d}  errors {info["errors"]:3d}  dropped {info["dropped"]:3d}  '
+              f'{time.time() - t0:5.1f} s')
     print(f'total cycles {total}, {time.time() - started:.1f} s')
     return 0
 
