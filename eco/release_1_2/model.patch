--- a/model/README.rst
+++ b/model/README.rst
@@ -35,6 +35,9 @@
      - arithmetic (rnd, sat, CORDIC, reference sequence), header decoding,
        grid, per-symbol estimation, the port-level model ``HaarlemCE`` and the
        APB timing bounds
+   * - ``handshake.py``
+     - the APB handshake between the ``pclk`` and ``clk`` sides, edge by edge,
+       for a ``COEF_CMD`` that meets ``rst_n`` or ``presetn``
    * - ``coefficients.py``
      - the eight raised-cosine coefficient sets and the packing of a
        coefficient word
@@ -74,9 +77,81 @@
 ``ERRCNT`` that could change within 300 cycles of a read's window is left out
 of the read mask.
 
+Most operations are placed only by these bounds. The exception is a
+``COEF_CMD`` that a case marks as timed by edges (next section).
+
 The writer also refuses a case in which a run marked with
 ``Scenario.expect_overflow`` drops no value from the filter queue.
 
+COEF_CMD against resets
+-----------------------
+
+A ``COEF_CMD`` write that a case marks with ``exact`` is played edge by edge in
+both clocks (``handshake.run_transfer``), from the bench's start edge until the
+handshake is at rest after every reset it meets. Both sides follow the release
+1.2 rule for a handshake command that meets ``rst_n`` or ``presetn``, and the
+configuration push after a reset is played as well, because it can come before
+the command and turn ``RUNNING`` back on. The result gives ``apb_pslverr`` of the
+transfer, the ``pclk`` edge at which it ends, whether and when the SRAM word was
+written, and ``COEF_ADDR`` and ``COEF_DATA`` afterwards. The model then carries on
+from that state.
+
+The end is the edge at which the bench sees ``apb_pready`` high, or ``presetn``
+low for a transfer that the reset cuts. The writer gives it in ``ops.hex`` as the
+``clk`` cycle before that edge, less the cycle of the op (bits 11:0, with bit 12
+set for every op timed by edges), and the bench checks it. For example, an
+accepted write of cycle 1000 at the 3.333 ns offset is taken at E = 1025. Its
+acknowledge rises at E + 4, the ``pclk`` edge of cycle 1032 samples it, and the
+transfer completes three ``pclk`` edges later, in cycle 1062.
+
+The edges are those of the bench at a ``clk`` period of 1.0 ns. Cycle 0 rises at
+30.5 ns, and ``pclk`` rises at the ``pclk`` offset plus 10 ns steps. The offset
+is a parameter of the model (``HaarlemCE(taps, pclk_offset_ps)``) and an option
+of a case (``OPTIONS = dict(pclk_offset_ps=8750)``). The writer puts it in
+``meta.hex``. ``rst_n`` is driven on the falling ``clk`` edge before the rising
+edge it is meant for, so a ``pclk`` edge sees a one-cycle pulse only when it
+falls in that 1 ns. At 3.333 ns these are the pulses at cycles 3 mod 10, and at
+8.75 ns those at cycles 8 mod 10.
+
+The edge model takes BUSY as 1 while a symbol is open (from ``BUSY_RISE`` after
+its start) and as 0 from the first edge in reset, since the reset empties the
+pipeline and the channel is then disabled. It refuses a command within
+``BUSY_FALL`` of the end of a symbol. The queue must be idle when a timed
+command starts, which the writer checks against the bounds of the op before, and
+the next op must start after the handshake is at rest.
+
+``Scenario.coef_meets_reset`` builds one case: the word at the address is written
+first so that no case depends on the one before, then a new ``COEF_DATA0``, the
+command, the reset at the given offset from the first ``clk`` edge after the
+setup edge, and once the configuration has been sent again the read-back of
+``COEF_ADDR``, ``COEF_DATA`` and the word. ``Scenario.coef_sweep`` runs it at
+every offset from -3 to 53 for each kind of command and reset length.
+
+.. list-table::
+   :header-rows: 1
+
+   * - kind
+     - command
+     - state when it is sent
+   * - ``write``
+     - write
+     - ENABLE 0, no symbol
+   * - ``read``
+     - read
+     - ENABLE 0, no symbol
+   * - ``running``
+     - write
+     - ENABLE 1, no symbol
+   * - ``busy``
+     - write
+     - ENABLE cleared while a 1K symbol is open (cut after 120 carriers with no
+       end strobe, so it stays open until the reset)
+
+A one-cycle ``rst_n`` pulse that ends before the command is taken also clears the
+``clk`` copy of ENABLE and the busy history, so a ``running`` or ``busy`` write is
+then carried out, unless the reload request reaches the ``pclk`` side before the
+command is issued and the configuration is sent first.
+
 Coefficient sets
 ----------------
 
--- a/model/haarlem_ce_model.py
+++ b/model/haarlem_ce_model.py
@@ -5,6 +5,8 @@
 
 import numpy as np
 
+from handshake import COEF_READ, COEF_WRITE, PCLK_OFFSET_PS, ClkSide, PclkSide, Timing, run_transfer
+
 # Pilot geometry
 FFT_SIZES = (1024, 2048, 4096, 8192, 16384, 32768)
 KMAX_NORMAL = (852, 1704, 3408, 6816, 13632, 27264)
@@ -50,6 +52,11 @@
 BUSY_RISE = 20
 BUSY_FALL = 300
 
+# A COEF_CMD timed edge by edge may meet resets. Its queue must be idle when it starts, and
+# its window covers the transfer and the resets that it meets. ops.hex gives the end of the
+# transfer in 12 bits, so the span must stay below 4096.
+EXACT_SPAN = 250
+
 
 def latency_for(taps):
     return 24 * (taps // 2) + 40
@@ -550,6 +557,9 @@
     running: bool = False
     check_slverr: bool = None
     busy_only: bool = False
+    exact: bool = False
+    record: bool = False
+    outcome: object = None
 
     @property
     def reg(self):
@@ -566,7 +576,14 @@
     def encode(self):
         return (self.cycle << 96 | self.code << 92 | int(self.expect_slverr) << 91
                 | int(self.dont_care) << 90 | (self.addr & 0xFFF) << 78
-                | (self.data & 0xFFFFFFFF) << 46 | (self.mask & 0xFFFFFFFF) << 14)
+                | (self.data & 0xFFFFFFFF) << 46 | (self.mask & 0xFFFFFFFF) << 14
+                | int(self.record) << 13 | self.end_field())
+
+    def end_field(self):
+        # a transfer timed by edges gives the clk cycle of its last pclk edge, less its own cycle
+        if self.outcome is None:
+            return 0
+        return 1 << 12 | (self.outcome.end_cycle - self.cycle)
 
 
 def reset_window(op):
@@ -582,6 +599,21 @@
                            if op.code in (OP_CLK_RESET, OP_APB_RESET)]
     charged = set()
     lo_end = hi_end = 0
+
+    # lo never falls from one op to the next, so a reset that ended long before it is done with
+    first = 0
+    ordered = all(a[0] <= b[0] for a, b in zip(resets, resets[1:]))
+
+    def candidates(lo, until):
+        nonlocal first
+        while first < len(resets) and (first in charged or resets[first][1] + RESET_WAIT < lo):
+            first += 1
+        for n in range(first, len(resets)):
+            if ordered and resets[n][0] > until:
+                return
+            if n not in charged:
+                yield n
+
     for op in ops:
         if op.code in (OP_CLK_RESET, OP_APB_RESET):
             op.lo, op.hi = reset_window(op)
@@ -591,12 +623,25 @@
             hi_end = max(hi_end, op.cycle)
             op.lo = op.hi = op.cycle
             continue
+        if op.exact:
+            if op.cycle <= hi_end:
+                raise ScenarioError(f'COEF_CMD at {op.cycle} timed by edges starts before the queue is idle '
+                                    f'({hi_end})')
+            op.lo, op.hi = op.cycle, op.cycle + EXACT_SPAN
+            # resets in the window are the op's own, and the next op finds the configuration sent
+            for n in list(candidates(op.lo, op.hi)):
+                if op.lo <= resets[n][0] <= op.hi:
+                    charged.add(n)
+            lo_end = op.lo + HANDSHAKE_MIN
+            hi_end = op.hi
+            continue
         lo = max(op.cycle, lo_end)
         start = max(op.cycle, hi_end) + PCLK_PERIOD
         length = HANDSHAKE_MAX if op.handshake else PCLK_OP_MAX
         # the first op after a reset may wait for the configuration transfer
-        for n, (begin, end) in enumerate(resets):
-            if n not in charged and lo <= end + RESET_WAIT and start >= begin:
+        for n in candidates(lo, start):
+            begin, end = resets[n]
+            if lo <= end + RESET_WAIT and start >= begin:
                 charged.add(n)
                 start = max(start, end)
                 length += RESET_WAIT
@@ -638,8 +683,9 @@
 
 
 class HaarlemCE:
-    def __init__(self, taps=8):
+    def __init__(self, taps=8, pclk_offset_ps=PCLK_OFFSET_PS):
         self.taps = taps
+        self.timing = Timing(pclk_offset_ps)
         self.latency = latency_for(taps)
         self.coef = [None] * 256
         self.grid = Grid()
@@ -773,7 +819,41 @@
                 line[key][:len(p)][flagged] = 0
 
     # APB
+    def exact_op(self, op, t):
+        """A COEF_CMD played edge by edge with the resets around it."""
+        if op.code != OP_WRITE or op.reg != COEF_CMD:
+            raise ScenarioError(f'op at {op.cycle} is timed by edges but is no COEF_CMD write')
+        if self.open is not None:
+            if self.open.start + BUSY_RISE > op.cycle:
+                raise ScenarioError(f'COEF_CMD at {op.cycle} meets the rise of BUSY')
+            busy = True
+        elif t <= self.busy_until + BUSY_FALL:
+            raise ScenarioError(f'COEF_CMD at {op.cycle} meets the fall of BUSY')
+        else:
+            busy = False
+
+        sram = {address: word for address, word in enumerate(self.coef) if word is not None}
+        outcome = run_transfer(self.timing, op.cycle, COEF_WRITE if op.data & 1 else COEF_READ,
+                               PclkSide(self.ctrl, self.shift, self.coef_addr, self.coef_data),
+                               ClkSide(self.enable, busy), sram, self.rst_low, self.apb_resets)
+        if outcome.command == COEF_READ and outcome.carried_out and outcome.coef_data is None:
+            raise ScenarioError(f'COEF_CMD at {op.cycle} reads a word never written')
+        if outcome.end_cycle > op.hi:
+            raise ScenarioError(f'COEF_CMD at {op.cycle} ends at {outcome.end_cycle}, after its window')
+
+        op.outcome = outcome
+        op.expect_slverr = outcome.pslverr
+        op.dont_care = outcome.abandoned
+        op.mask = 0
+        for _, address, word in outcome.sram_writes:
+            self.coef[address] = word
+        self.coef_addr = outcome.coef_addr
+        self.coef_data = outcome.coef_data
+
     def apply_op(self, op, t):
+        if op.exact:
+            self.exact_op(op, t)
+            return
         reg = op.reg
         op.expect_slverr = op.dont_care = False
         blocked = any(overlaps(op.lo, op.hi, b, e) for b, e in self.clk_reset_windows)
@@ -991,6 +1071,13 @@
                 if hit and op.lo - STATUS_MARGIN <= time <= op.hi + STATUS_MARGIN:
                     raise ScenarioError(f'STATUS clear at {op.cycle} meets a {kind} event at {time}')
 
+    def check_exact(self, ops):
+        queued = [op for op in ops if op.code in (OP_WRITE, OP_READ, OP_WAIT)]
+        for n, op in enumerate(queued):
+            if op.exact and n + 1 < len(queued) and queued[n + 1].cycle <= op.outcome.quiet_cycle:
+                raise ScenarioError(f'op at {queued[n + 1].cycle} starts before the handshake of the '
+                                    f'COEF_CMD at {op.cycle} is at rest ({op.outcome.quiet_cycle})')
+
     def run(self, bus, ops):
         schedule(ops)
         self.events = []
@@ -1002,6 +1089,9 @@
         self.coef_cmds = []
         self.clears = []
         self.reset_spans = []
+        self.rst_low = [cycle for op in ops if op.code == OP_CLK_RESET
+                        for cycle in range(op.cycle, op.cycle + op.data)]
+        self.apb_resets = [(op.cycle, op.data) for op in ops if op.code == OP_APB_RESET]
         self.open_at_end = None
         self.clk_reset_windows = []
         self.apb_reset_windows = []
@@ -1127,6 +1217,7 @@
         self.events.sort()
         self.finish_reads()
         self.check_margins(bus)
+        self.check_exact(ops)
 
         # Estimates in leaving order, without those lost to a clk reset. The
         # reset clears the output registers at edge n + 2, so an estimate due
--- a/model/handshake.py
+++ b/model/handshake.py
@@ -0,0 +1,372 @@
+"""Handshake of the register block, edge by edge in both clocks, for a transfer that meets a reset."""
+
+from dataclasses import dataclass, field
+
+# Bench clocks in ps. clk is at its 1.0 ns period, and cycle 0 is the
+# 31st rising edge, after the start-up reset and settling time.
+CLK_PS = 1000
+PCLK_PS = 10000
+CYCLE_ZERO_PS = 30500
+PCLK_OFFSET_PS = 3333
+
+CONFIG, COEF_READ, COEF_WRITE = 'config', 'coef_read', 'coef_write'
+
+# pclk states
+IDLE, WAIT_ANSWER, RELEASE = 'idle', 'wait_answer', 'release'
+
+# clk states
+EXECUTE, SRAM, ANSWER = 'execute', 'sram', 'answer'
+
+QUIET_EDGES = 4
+LONGEST_RUN = 4000
+RESET_REACH = 200
+
+
+class Timing:
+    """Edges of the two bench clocks for one pclk phase."""
+
+    def __init__(self, pclk_offset_ps=PCLK_OFFSET_PS):
+        if pclk_offset_ps % (CLK_PS // 2) == 0:
+            raise ValueError(f'pclk offset {pclk_offset_ps} ps puts pclk edges on clk edges')
+        self.offset = pclk_offset_ps
+
+    @staticmethod
+    def clk_edge(cycle):
+        return CYCLE_ZERO_PS + CLK_PS * cycle
+
+    def pclk_edge(self, j):
+        return self.offset + PCLK_PS * j
+
+    @staticmethod
+    def cycle_before(t):
+        return (t - CYCLE_ZERO_PS) // CLK_PS
+
+    @staticmethod
+    def rst_n_cycle(t):
+        # the bench drives rst_n on the falling edge before the rising edge it is meant for
+        return (t - CYCLE_ZERO_PS + CLK_PS // 2) // CLK_PS
+
+    def pclk_after(self, t):
+        return (t - self.offset) // PCLK_PS + 1
+
+    def start_edge(self, cycle):
+        """pclk edge at which the bench queue starts an op of this cycle, if the queue is idle."""
+        return self.pclk_after(self.clk_edge(cycle))
+
+    def setup_cycle(self, cycle):
+        """First clk edge after the setup edge of an op of this cycle."""
+        return self.cycle_before(self.pclk_edge(self.start_edge(cycle) + 1)) + 1
+
+    def seen_by_pclk(self, first, last):
+        """True if a pclk edge samples rst_n low for a pulse low at clk edges first to last."""
+        begin = self.clk_edge(first) - CLK_PS // 2
+        end = self.clk_edge(last) + CLK_PS // 2
+        return self.pclk_edge(self.pclk_after(begin)) < end
+
+
+@dataclass
+class Outcome:
+    command: str
+    issued: bool = False
+    completed: bool = False
+    abandoned: bool = False
+    pslverr: bool = False
+    setup_cycle: int = 0
+    done_cycle: int = None
+    end_cycle: int = None
+    taken: int = None
+    carried_out: bool = False
+    sram_writes: list = field(default_factory=list)
+    coef_addr: int = 0
+    coef_data: int = 0
+    cfg_enable: int = 0
+    config_cycle: int = None
+    quiet_cycle: int = 0
+    pulses_seen: int = 0
+
+
+class PclkSide:
+    def __init__(self, ctrl, shift, coef_addr, coef_data):
+        self.ctrl = ctrl
+        self.shift = shift
+        self.coef_addr = coef_addr
+        self.coef_data = coef_data
+        self.state = IDLE
+        self.request = False
+        self.command = CONFIG
+        self.address = 0
+        self.data = 0
+        self.push_at_start = False
+        self.push_again = False
+        self.owned = False
+        self.done = False
+        self.failed = False
+        self.needs_clk = False
+
+        # two-flop synchronizers, (first stage, output)
+        self.acknowledge = [False, False]
+        self.reload = [False, False]
+        self.clk_running = [True, True]
+        self.reset = [False, False]
+
+
+class ClkSide:
+    def __init__(self, cfg_enable, busy):
+        self.cfg_enable = cfg_enable
+        self.busy = busy
+        self.reload = False
+        self.state = IDLE
+        self.acknowledge = False
+        self.answer_error = False
+        self.command = CONFIG
+        self.address = 0
+        self.word = 0
+        self.taken_at = None
+        self.read_word = None
+        self.enable = 0
+        self.request = [False, False]
+        self.reset = [False, False]
+
+
+def run_transfer(timing, op_cycle, command, pclk, clk, sram, rst_low=(), apb_resets=()):
+    """Play one COEF_CMD transfer of the bench queue with its resets until the handshake is quiet.
+
+    rst_low holds the clk cycles at which the bench drives rst_n low, apb_resets (cycle, pclk
+    cycles) the presetn pulses as the bench drives them. pclk and clk hold the two sides at
+    rest before the transfer, and sram maps coefficient addresses to words.
+    """
+    rst_low = set(rst_low)
+    presetn_low = []
+    for cycle, count in apb_resets:
+        first = timing.pclk_after(timing.clk_edge(cycle))
+        presetn_low.append((first, first + count - 1))
+
+    def presetn_at(j):
+        return not any(a <= j <= b for a, b in presetn_low)
+
+    start = timing.start_edge(op_cycle)
+    setup = start + 1
+    out = Outcome(command, setup_cycle=timing.setup_cycle(op_cycle))
+    sram_writes = out.sram_writes
+
+    # bench queue: psel from the setup edge, penable from the next, both until the end of the transfer
+    psel = penable = False
+    ended_at = None
+
+    j = start - 2
+    cycle = timing.cycle_before(timing.pclk_edge(j)) + 1
+    quiet_since = None
+    # the resets that belong to this transfer
+    near = [cycle for cycle in rst_low if op_cycle <= cycle <= op_cycle + RESET_REACH]
+    last_reset = max(near + [-(1 << 40)])
+    near = [b for a, b in presetn_low if start <= a <= start + RESET_REACH // 10]
+    last_apb_reset = max(near + [-(1 << 40)])
+    saw_clk_down = False
+
+    while True:
+        t_clk = timing.clk_edge(cycle)
+        t_pclk = timing.pclk_edge(j)
+        if t_clk < t_pclk:
+            clk_edge(clk, cycle, cycle not in rst_low, pclk, sram, sram_writes, out)
+            cycle += 1
+            continue
+
+        # bench APB drive for this edge
+        if j == setup:
+            psel, penable = True, False
+        elif j > setup and ended_at is None:
+            psel, penable = True, True
+        if ended_at is not None and j > ended_at:
+            psel = penable = False
+
+        ready, error = pclk_edge(pclk, clk, psel, penable, command, presetn_at(j),
+                                 timing.rst_n_cycle(t_pclk) not in rst_low)
+        if pclk.clk_running[1] is False and not saw_clk_down:
+            out.pulses_seen += 1
+        saw_clk_down = pclk.clk_running[1] is False
+
+        if ended_at is None and j >= setup:
+            if not presetn_at(j):
+                out.abandoned = True
+                ended_at = j
+            elif j > setup and ready:
+                out.completed = True
+                out.pslverr = error
+                out.done_cycle = timing.cycle_before(t_pclk)
+                ended_at = j
+            if ended_at is not None:
+                out.end_cycle = timing.cycle_before(t_pclk)
+        if pclk.request and pclk.owned:
+            out.issued = True
+
+        busy = (pclk.state != IDLE or pclk.request or clk.acknowledge or clk.state != IDLE
+                or any(clk.request) or any(pclk.acknowledge) or any(pclk.reload) or clk.reload
+                or pclk.push_at_start or pclk.push_again or not all(pclk.clk_running)
+                or any(pclk.reset) or any(clk.reset))
+        if ended_at is None or busy or cycle <= last_reset + 3 or j <= last_apb_reset + 2:
+            quiet_since = None
+        elif quiet_since is None:
+            quiet_since = j
+        if quiet_since is not None and j - quiet_since >= QUIET_EDGES:
+            break
+        if j - start > LONGEST_RUN // 10:
+            raise RuntimeError(f'handshake of the COEF_CMD at {op_cycle} never comes to rest')
+        j += 1
+
+    out.coef_addr = pclk.coef_addr
+    out.coef_data = pclk.coef_data
+    out.cfg_enable = clk.cfg_enable
+    out.taken = clk.taken_at
+    out.quiet_cycle = timing.cycle_before(timing.pclk_edge(quiet_since))
+    return out
+
+
+def pclk_edge(p, clk, psel, penable, command, presetn, rst_n):
+    """One rising pclk edge. Returns the APB response seen at this edge (pready, pslverr)."""
+    in_reset = p.reset[1]
+    ok = not in_reset
+    access = ok and psel and penable
+    decode = ok and psel and (not penable or p.push_at_start)
+    clk_running = p.clk_running[1]
+    acknowledge_seen = p.acknowledge[1]
+    push_wanted = p.reload[1] or p.push_again
+
+    # decisions on the values before the edge
+    handshake_done = access and p.done
+    reset_error = (access and not p.push_at_start and p.needs_clk and not clk_running
+                   and not p.owned and not p.done)
+    start_push = p.state == IDLE and clk_running and (p.push_at_start or push_wanted)
+    start_transfer = (p.state == IDLE and clk_running and not p.push_at_start and not push_wanted
+                      and access and p.needs_clk and not p.owned and not p.done)
+    answer = p.state == WAIT_ANSWER and (clk_running or p.owned) and acknowledge_seen
+    abandon = p.state == WAIT_ANSWER and not clk_running and not p.owned
+    ready = reset_error or handshake_done
+    error = reset_error or (handshake_done and p.failed)
+
+    # synchronizers take their inputs at this edge
+    p.acknowledge = [clk.acknowledge, p.acknowledge[0]]
+    p.reload = [clk.reload, p.reload[0]]
+    p.clk_running = [rst_n, p.clk_running[0]]
+    p.reset = [not presetn, p.reset[0]]
+
+    if in_reset:
+        p.state = RELEASE
+        p.request = False
+        p.push_at_start = True
+        p.push_again = False
+        p.owned = p.done = p.failed = False
+        p.needs_clk = False
+        p.ctrl = p.shift = p.coef_addr = p.coef_data = 0
+        p.command, p.address = CONFIG, 0
+        return ready, error
+
+    if decode:
+        p.needs_clk = True
+    answer_error = clk.answer_error
+    owned, done = p.owned, p.done
+
+    if p.state == IDLE and (start_push or start_transfer):
+        p.state = WAIT_ANSWER
+        p.request = True
+        p.push_again = False
+        owned = start_transfer
+        if start_push:
+            p.command = CONFIG
+        else:
+            p.command = command
+            p.address = p.coef_addr
+    elif p.state == WAIT_ANSWER:
+        if abandon or answer:
+            p.state = RELEASE
+            p.request = False
+        if answer:
+            p.push_at_start = False
+            if p.owned:
+                done = True
+                p.failed = answer_error
+        if abandon:
+            p.push_again = True
+            owned = False
+    elif p.state == RELEASE and not acknowledge_seen:
+        p.state = IDLE
+
+    if not clk_running:
+        p.push_at_start = False
+    if handshake_done:
+        owned = done = False
+    p.owned, p.done = owned, done
+
+    if answer and p.command != CONFIG and not answer_error:
+        p.coef_addr = (p.coef_addr + 1) & 0xFF
+        if p.command == COEF_READ:
+            p.coef_data = clk.word
+    return ready, error
+
+
+def clk_edge(c, cycle, rst_n, p, sram, sram_writes, out):
+    """One rising clk edge, as the release 1.2 rule puts it."""
+    in_reset = c.reset[1]
+    request_seen = c.request[1]
+    request_new = request_seen and not c.acknowledge
+    busy_recent = c.busy and not in_reset
+
+    c.request = [p.request, c.request[0]]
+    c.reset = [not rst_n, c.reset[0]]
+    if in_reset:
+        c.busy = False
+
+    state = c.state
+    answer_error = c.answer_error
+    next_state = state
+
+    if state == IDLE and request_new:
+        # taken, or refused at once in reset
+        c.command, c.address, c.word, c.enable = p.command, p.address, p.coef_data, p.ctrl & 1
+        answer_error = True
+        if not in_reset:
+            c.taken_at = cycle
+        next_state = EXECUTE
+    elif state == EXECUTE:
+        if c.command == CONFIG:
+            # carried out also in reset, where the pclk side keeps the value for the reload
+            answer_error = False
+            if not in_reset:
+                c.cfg_enable = c.enable
+                c.reload = False
+                out.config_cycle = cycle
+            next_state = ANSWER
+        elif not in_reset and not c.cfg_enable and not busy_recent:
+            next_state = SRAM
+            c.sram_at = cycle + 1
+        else:
+            next_state = ANSWER
+    elif state == SRAM:
+        if c.command == COEF_WRITE and cycle == c.sram_at:
+            # the SRAM request was raised at E + 1, so the word is written whatever the reset
+            sram[c.address] = c.word
+            sram_writes.append((cycle, c.address, c.word))
+            answer_error = False
+            out.carried_out = True
+        elif c.command == COEF_WRITE:
+            next_state = ANSWER
+        elif cycle == c.sram_at:
+            c.read_word = sram.get(c.address) if not in_reset else None
+            if in_reset:
+                next_state = IDLE
+        else:
+            c.word = c.read_word
+            answer_error = False
+            out.carried_out = True
+            next_state = ANSWER
+    elif state == ANSWER and not request_new:
+        next_state = IDLE
+
+    acknowledge = request_seen and (c.acknowledge or in_reset or state == ANSWER)
+    if in_reset:
+        next_state = IDLE
+        c.cfg_enable = 0
+        c.reload = True
+    c.state = next_state
+    c.answer_error = answer_error
+    c.acknowledge = acknowledge
+
--- a/model/scenario.py
+++ b/model/scenario.py
@@ -3,8 +3,9 @@
 import numpy as np
 
 import coefficients
+from handshake import PCLK_OFFSET_PS, Timing
 from haarlem_ce_model import (
-    CLOSING, COEF_ADDR, COEF_CMD, COEF_DATA, CONFIG_MARGIN, CTRL, DATA, ERRCNT,
+    BUSY_FALL, CLOSING, COEF_ADDR, COEF_CMD, COEF_DATA, CONFIG_MARGIN, CTRL, DATA, ERRCNT,
     FFT_SIZES, ID, OP_APB_RESET, OP_CLK_RESET, OP_READ, OP_WAIT, OP_WRITE, P2,
     PCLK_PERIOD, REFERENCE, RESET_MARGIN, SHIFT, STATUS, Bus, Header, Op,
     latency_for, schedule)
@@ -98,8 +99,11 @@
 
 
 class Scenario:
-    def __init__(self, name, seed, taps, channel=0, amplitude=900.0, noise=4.0, medium=None):
+    def __init__(self, name, seed, taps, channel=0, amplitude=900.0, noise=4.0, medium=None,
+                 pclk_offset_ps=PCLK_OFFSET_PS):
         self.name = name
+        self.pclk_offset_ps = pclk_offset_ps
+        self.timing = Timing(pclk_offset_ps)
         self.rng = np.random.default_rng(seed)
         self.taps = taps
         self.latency = latency_for(taps)
@@ -117,6 +121,7 @@
         self.set_for_dx = {}
         self.truth = []
         self.overflows = []
+        self.busy_pp = 2
 
         # mirror of the pclk registers, to skip redundant writes
         self.ctrl = 0
@@ -275,9 +280,9 @@
             self.shift = data & 0xFFFF
         return self.op(OP_WRITE, addr, data, at, check_slverr=slverr)
 
-    def read(self, addr, expect=None, mask=0xFFFFFFFF, at=None, slverr=None):
+    def read(self, addr, expect=None, mask=0xFFFFFFFF, at=None, slverr=None, record=False):
         return self.op(OP_READ, addr, 0, at, expect=expect, check_slverr=slverr,
-                       expect_mask=mask if expect is not None else 0)
+                       expect_mask=mask if expect is not None else 0, record=record)
 
     def wait(self, cycle):
         return self.op(OP_WAIT, at=cycle)
@@ -335,6 +340,89 @@
         self.read(STATUS, expect, mask)
         self.read(ERRCNT, errors, 0xFFFFFFFF if errors is not None else 0)
 
+    # COEF_CMD against resets
+
+    def quiet(self, margin=20):
+        """A cycle at which the APB queue is idle whatever the handshake timing."""
+        schedule(self.ops)
+        return max([op.hi for op in self.ops] + [self.now]) + margin
+
+    def forget_coef(self):
+        self.coef_addr = None
+        self.coef_data = [None] * 4
+
+    def read_back(self, address, at, data=True):
+        """COEF_ADDR (and COEF_DATA) as a command left them, then the word at address."""
+        self.read(COEF_ADDR, at=at, record=True)
+        for n in range(4 if data else 0):
+            self.read(COEF_DATA[n], at=at, record=True)
+        self.write(COEF_ADDR, address, at=at)
+        self.write(COEF_CMD, 0, at=at, slverr=False)
+        for n in range(4):
+            self.read(COEF_DATA[n], at=at, record=True)
+        self.forget_coef()
+
+    def coef_meets_reset(self, kind, offset, length, address, word, value, apb=False):
+        """One COEF_CMD with rst_n (or presetn) low from offset clk cycles after its setup edge.
+
+        kind is write or read (accepted), running (a write refused while ENABLE is 1) or busy
+        (a write refused while a symbol is open with ENABLE cleared). length counts clk cycles
+        of rst_n, or pclk cycles of presetn. word is written to address first, so that no
+        case depends on the one before, and value then replaces COEF_DATA0 for the command.
+        """
+        # After presetn COEF_DATA is 0, otherwise it holds the word read back.
+        self.write(COEF_ADDR, address)
+        for n in range(4 if apb else 1):
+            self.write(COEF_DATA[n], (word >> (32 * n)) & 0xFFFFFFFF)
+        self.write(COEF_CMD, 1, slverr=False)
+
+        if kind == 'busy':
+            self.configure(enable=1)
+            self.settle()
+            burst = self.symbol('1K', pp=self.busy_pp, put=False)
+            burst.cut(120, eos=False)
+            start = self.put(burst)
+            self.write(CTRL, self.channel << 4, at=start + 30)
+        elif kind == 'running':
+            self.configure(enable=1)
+
+        at = self.now
+        self.write(COEF_ADDR, address, at=at)
+        self.write(COEF_DATA[0], value, at=at)
+        at = self.quiet()
+        subject = self.op(OP_WRITE, COEF_CMD, int(kind != 'read'), at, exact=True)
+        reset = self.timing.setup_cycle(at) + offset
+        if apb:
+            self.apb_reset(length, at=reset)
+            end = reset + PCLK_PERIOD * (length + 1)
+        else:
+            self.clk_reset(length, at=reset)
+            end = reset + length + 2
+        self.forget_coef()
+
+        after = max(self.quiet(), end + 160)
+        if kind == 'busy':
+            after = max(after, reset + BUSY_FALL - 60)
+        if kind in ('running', 'busy'):
+            self.write(CTRL, self.channel << 4, at=after)
+        self.read_back(address, after, data=kind == 'read' or apb)
+        self.idle_until(self.quiet(0))
+        return subject
+
+    def coef_sweep(self, address, word, kinds=('write', 'read', 'running', 'busy'), lengths=(40, 1),
+                   offsets=range(-3, 54), apb=False, pp=2):
+        """coef_meets_reset at every offset, the word at address written first."""
+        self.busy_pp = pp
+        self.configure(enable=0)
+        self.idle_until(self.quiet())
+        self.coef_write(address, word)
+        self.forget_coef()
+        for kind in kinds:
+            for length in lengths:
+                for offset in offsets:
+                    value = int(self.rng.integers(1, 1 << 32))
+                    self.coef_meets_reset(kind, offset, length, address, word, value, apb=apb)
+
     def finish(self, margin=300):
         schedule(self.ops)
         end = max([op.hi for op in self.ops] + [0])
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -8,6 +8,7 @@
 
 sys.path.insert(0, str(Path(__file__).resolve().parent))
 
+import handshake  # noqa: E402
 import haarlem_ce_model as model  # noqa: E402
 import vectors  # noqa: E402
 from haarlem_ce_model import (  # noqa: E402
@@ -646,3 +647,114 @@
     _, runs = errors_case
     evictions = runs['start that leaves three entries in the head']
     assert [(e.head, e.body, e.q) for e in evictions] == [(3, 37, 0)]
+
+
+# Handshake against resets
+
+def transfer(command, rst_low=(), apb_resets=(), enable=0, busy=False, offset=3333, op_cycle=1000):
+    sram = {5: 0x1111}
+    outcome = handshake.run_transfer(handshake.Timing(offset), op_cycle, command,
+                                     handshake.PclkSide(enable, 0, 5, 0x2222),
+                                     handshake.ClkSide(enable, busy), sram, rst_low, apb_resets)
+    return outcome, sram
+
+
+def test_accepted_commands_without_reset():
+    for offset in (3333, 8750):
+        write, sram = transfer(handshake.COEF_WRITE, offset=offset)
+        assert (write.pslverr, write.coef_addr, sram[5]) == (False, 6, 0x2222)
+        assert write.sram_writes[0][0] == write.taken + 2
+        assert write.done_cycle - write.setup_cycle == 49
+        read, sram = transfer(handshake.COEF_READ, offset=offset)
+        assert (read.pslverr, read.coef_addr, read.coef_data, sram[5]) == (False, 6, 0x1111, 0x1111)
+        refused, sram = transfer(handshake.COEF_WRITE, enable=1, offset=offset)
+        assert (refused.pslverr, refused.coef_addr, sram[5]) == (True, 5, 0x1111)
+
+
+@pytest.mark.parametrize('offset', [3333, 8750])
+@pytest.mark.parametrize('command, enable, answer', [(handshake.COEF_WRITE, 0, 4), (handshake.COEF_READ, 0, 4),
+                                                     (handshake.COEF_WRITE, 1, 2)])
+def test_transfer_ends_three_pclk_edges_after_the_acknowledge(offset, command, enable, answer):
+    # The acknowledge rises at E + 4 (carried out) or E + 2 (refused), or at the first reset edge
+    # before that. The pclk side samples it at the next pclk edge and completes three edges later.
+    timing = handshake.Timing(offset)
+    for op_cycle in range(1000, 1010):
+        taken = transfer(command, enable=enable, offset=offset, op_cycle=op_cycle)[0].taken
+        for first in [None] + list(range(taken, taken + 6)):
+            rst_low = () if first is None else range(first - 2, first + 38)
+            outcome, _ = transfer(command, enable=enable, offset=offset, op_cycle=op_cycle, rst_low=rst_low)
+            acknowledge = taken + answer if first is None else min(first, taken + answer)
+            sampled = timing.pclk_after(timing.clk_edge(acknowledge))
+            assert outcome.completed
+            assert outcome.end_cycle == outcome.done_cycle == timing.cycle_before(timing.pclk_edge(sampled + 3))
+
+
+def test_op_word_gives_the_end_of_a_timed_transfer():
+    outcome, _ = transfer(handshake.COEF_WRITE)
+    timed = model.Op(cycle=1000, code=model.OP_WRITE, addr=model.COEF_CMD, data=1, exact=True, outcome=outcome)
+    plain = model.Op(cycle=1000, code=model.OP_WRITE, addr=model.COEF_CMD, data=1)
+    assert timed.encode() & 0x1FFF == 1 << 12 | (outcome.end_cycle - 1000)
+    assert plain.encode() & 0x1FFF == 0
+
+    # a transfer cut by presetn ends at the first pclk edge that sees it low
+    timing = handshake.Timing()
+    low = outcome.setup_cycle + 20
+    cut, _ = transfer(handshake.COEF_WRITE, apb_resets=[(low, 3)])
+    assert cut.abandoned
+    assert cut.end_cycle == timing.cycle_before(timing.pclk_edge(timing.pclk_after(timing.clk_edge(low))))
+
+
+@pytest.mark.parametrize('offset', [3333, 8750])
+def test_pclk_side_sees_one_short_pulse_in_ten(offset):
+    timing = handshake.Timing(offset)
+    cycles = range(timing.setup_cycle(1000), timing.setup_cycle(1000) + 10)
+    seen = [cycle for cycle in cycles if timing.seen_by_pclk(cycle, cycle)]
+    assert len(seen) == 1
+    for cycle in cycles:
+        outcome, _ = transfer(handshake.COEF_WRITE, rst_low=[cycle], offset=offset)
+        assert outcome.pulses_seen == int(cycle in seen)
+
+
+@pytest.mark.parametrize('command', [handshake.COEF_WRITE, handshake.COEF_READ])
+@pytest.mark.parametrize('length', [1, 40])
+@pytest.mark.parametrize('enable', [0, 1])
+def test_transfer_reports_what_it_did(command, length, enable):
+    taken = transfer(command)[0].taken
+    for offset in (3333, 8750):
+        for first in range(taken - 30, taken + 40):
+            rst_low = range(first, first + length)
+            outcome, sram = transfer(command, rst_low=rst_low, enable=enable, offset=offset)
+            assert outcome.completed
+            assert outcome.pslverr != outcome.carried_out
+            assert outcome.coef_addr == 5 + outcome.carried_out
+            assert sram[5] == (0x2222 if outcome.carried_out and command == handshake.COEF_WRITE else 0x1111)
+            assert outcome.coef_data == (0x1111 if outcome.carried_out and command == handshake.COEF_READ
+                                         else 0x2222)
+
+
+def test_reset_edges_around_the_take_decide_the_command():
+    timing = handshake.Timing(3333)
+    for command, needed in ((handshake.COEF_WRITE, 2), (handshake.COEF_READ, 3)):
+        taken = transfer(command)[0].taken
+        for edge in range(taken - 1, taken + 5):
+            # a one-cycle pulse puts the clk domain in reset at the edge two after it
+            if timing.seen_by_pclk(edge - 2, edge - 2):
+                continue
+            outcome, _ = transfer(command, rst_low=[edge - 2])
+            assert outcome.carried_out == (not taken <= edge < taken + needed), (command, edge - taken)
+
+
+def test_refused_command_stays_refused_after_a_long_reset():
+    refused = transfer(handshake.COEF_WRITE, enable=1)[0]
+    for first in range(refused.setup_cycle + 14, refused.setup_cycle + 31):
+        outcome, sram = transfer(handshake.COEF_WRITE, rst_low=range(first, first + 40), enable=1)
+        assert (outcome.pslverr, outcome.coef_addr, sram[5]) == (True, 5, 0x1111)
+
+
+def test_presetn_carries_a_command_out_at_most_once():
+    setup = transfer(handshake.COEF_WRITE)[0].setup_cycle
+    for first in range(setup - 3, setup + 54):
+        outcome, sram = transfer(handshake.COEF_WRITE, apb_resets=[(first, 3)])
+        assert len(outcome.sram_writes) <= 1
+        assert (outcome.coef_addr, outcome.coef_data) == (0, 0)
+        assert sram[5] in (0x1111, 0x2222)
--- a/model/vectors.py
+++ b/model/vectors.py
@@ -67,7 +67,7 @@
     sc = Scenario(name, case.SEED, taps, **getattr(case, 'OPTIONS', {}))
     case.build(sc)
     bus, ops = sc.finish()
-    model = HaarlemCE(taps)
+    model = HaarlemCE(taps, sc.pclk_offset_ps)
     lines = model.run(bus, ops)
     if check:
         check_expectations(name, ops)
@@ -95,7 +95,7 @@
     last_op = max([op.hi for op in ops] + [0])
     end_cycle = max(len(words), last_due + 1, last_op) + 200
     measure = 0xFFFFFFFF if sc.measure_cycle is None else sc.measure_cycle
-    meta = (len(words), len(est), len(ops), latency, measure, end_cycle)
+    meta = (len(words), len(est), len(ops), latency, measure, end_cycle, sc.pclk_offset_ps)
     with open(folder / 'meta.hex', 'w') as f:
         f.writelines(f'{v:08x}\n' for v in meta)
     errors = sum(1 for kind in model.events if kind[2] == 'error')
