diff --git a/model/acs_block.py b/model/acs_block.py
index 1ec7ee6..c6327ed 100644
--- a/model/acs_block.py
+++ b/model/acs_block.py
@@ -91,6 +91,8 @@ class Spectrum:
     count: int = 0
     levels: list = None
     ded: bool = False
+    clip_count: int = 0
+    upper_clip_count: int = 0
 
 
 def aclk_ceil(edge):
@@ -332,10 +334,17 @@ class Epoch:
             lag_sums.append(m.to_signed(data, m.DATA_BITS))
         spectrum.ded = ded
         spectrum.lag_sums = lag_sums
-        spectrum.values = m.corrected_spectrum(lag_sums, spectrum.count,
-                                               self.run.table_for(spectrum))
+        table = self.run.table_for(spectrum)
+        corrected = [m.correct_lag(lag_sum, spectrum.count, table[lag])
+                     for lag, lag_sum in enumerate(lag_sums)]
+        spectrum.values = [value for value, _ in corrected]
         spectrum.beats = m.pack_beats(spectrum.values)
 
+        # lags from MIN_LAGS on are counted apart, because only a larger block has them
+        saturated = [flag for _, flag in corrected]
+        spectrum.clip_count = sum(saturated[:m.MIN_LAGS])
+        spectrum.upper_clip_count = sum(saturated[m.MIN_LAGS:])
+
     def status_at(self, edge):
         done = [s for s in self.spectra if not s.cut and s.done is not None and s.done <= edge]
         last = done[-1] if done else None
@@ -347,20 +356,30 @@ class Epoch:
             "valid_count": last.count if last else 0,
             "levels": list(last.levels) if last else [0, 0, 0, 0],
             "last_ded": bool(last.ded) if last else False,
+            "clip_count": last.clip_count if last else 0,
+            "upper_clip_count": last.upper_clip_count if last else 0,
             "running": self.running_at(edge),
             "in_reset": self.cut is not None and edge >= self.cut,
         }
 
     def events(self):
-        for spectrum in self.spectra:
-            if not spectrum.cut:
-                yield spectrum.done, m.IRQ_SPECTRUM
+        done = [s for s in self.spectra if not s.cut]
+        for position, spectrum in enumerate(done):
+            yield spectrum.done, m.IRQ_SPECTRUM, True
+            if spectrum.clip_count == 0 and spectrum.upper_clip_count == 0:
+                continue
+
+            # a snapshot that also shows a later spectrum carries that one's count
+            later = [s for s in done[position + 1:]
+                     if s.done <= spectrum.done + SNAPSHOT_EDGES]
+            certain = spectrum.clip_count > 0 and all(s.clip_count > 0 for s in later)
+            yield spectrum.done, m.IRQ_CLIP, certain
         for edge in self.overruns:
-            yield edge, m.IRQ_OVERRUN
+            yield edge, m.IRQ_OVERRUN, True
         for edge in self.sec_events:
-            yield edge, m.IRQ_SEC
+            yield edge, m.IRQ_SEC, True
         for edge in self.ded_events:
-            yield edge, m.IRQ_DED
+            yield edge, m.IRQ_DED, True
 
 
 class PclkRegisters:
@@ -437,7 +456,6 @@ class Run:
         self.after_wait = False
         self.reads = []
         self.irq_clears = []
-        self.irq_unknown = 0
         self.race_old = None
         self.spectra = []
 
@@ -591,7 +609,6 @@ class Run:
         if op.args["active"]:
             self.preset_asserted = self.lo
             self.regs.reset()
-            self.irq_unknown = 0xF
             if running and self.timing.preset_clears_config:
                 epoch.add_config(self.lo + 4, False, m.INT_ROUNDS_RESET)
         else:
@@ -599,7 +616,8 @@ class Run:
                 visible = self.timing.lerp("resend", self.lo + PRESET_RESEND_EDGES[0],
                                            self.hi + PRESET_RESEND_EDGES[1])
                 epoch.add_config(visible, False, m.INT_ROUNDS_RESET)
-            self.preset_windows.append((self.epoch_index, self.preset_asserted, self.hi))
+            self.preset_windows.append((self.epoch_index, self.preset_asserted, self.lo,
+                                        self.hi))
             self.snapshot_floor = None
             self.after_wait = True
 
@@ -638,10 +656,9 @@ class Run:
             regs.int_rounds = data & 0x1FFFFFF
             self.send_config(lo, hi)
         elif addr == m.REG_IRQ_STATUS:
-            self.irq_clears.append((self.epoch_index, lo, hi + 25, data & 0xF))
-            self.irq_unknown &= ~data & 0xF
+            self.irq_clears.append((self.epoch_index, lo, hi + 25, data & m.IRQ_MASK))
         elif addr == m.REG_IRQ_ENABLE:
-            regs.irq_enable = data & 0xF
+            regs.irq_enable = data & m.IRQ_MASK
         elif addr == m.REG_TABLE_ADDR:
             regs.table_addr = data & 0x7F
         elif addr == m.REG_TABLE_WDATA_LO:
@@ -691,8 +708,8 @@ class Run:
             op.expect = ("value", self.regs.value(addr), m.WORD32)
         else:
             self.reads.append((op, self.epoch_index, lo, hi + APB_REGISTER_EDGES[1],
-                               self.snapshot_floor, self.in_reset, self.irq_unknown,
-                               len(self.irq_clears)))
+                               self.snapshot_floor, self.in_reset, len(self.irq_clears),
+                               len(self.preset_windows)))
         self.step(*(APB_TABLE_EDGES if table_read else APB_REGISTER_EDGES))
 
     def op_read_table_either(self, op):
@@ -773,9 +790,17 @@ class Run:
     def op_check_irq(self, op):
         op.args["enable"] = self.regs.irq_enable
         self.reads.append((op, self.epoch_index, self.lo, self.hi + 50, self.snapshot_floor,
-                           self.in_reset, self.irq_unknown, len(self.irq_clears)))
+                           self.in_reset, len(self.irq_clears), len(self.preset_windows)))
         self.step(PCLK_EDGES, 2 * PCLK_EDGES)
 
+    def op_clip_race(self, op):
+        # the testbench times these IRQ_STATUS writes of CLIP against irq and
+        # judges them itself, so the bit is open until a later clear
+        if op.args["aim"]:
+            self.irq_clears.append((self.epoch_index, self.lo,
+                                    self.hi + SNAPSHOT_EDGES + 12 * PCLK_EDGES + 25, m.IRQ_CLIP))
+        self.step(4 * PCLK_EDGES, SNAPSHOT_EDGES + 12 * PCLK_EDGES)
+
     def op_read_lags(self, op):
         self.step(*APB_REGISTER_EDGES)
 
@@ -816,21 +841,26 @@ class Run:
         for entry in self.reads:
             self.resolve(*entry)
 
-    def resolve(self, op, epoch_index, lo, hi, floor, in_reset, unknown, clears):
+    def resolve(self, op, epoch_index, lo, hi, floor, in_reset, clears, presets):
         start = lo - SNAPSHOT_EDGES
         if floor is not None and floor[0] == epoch_index:
             start = max(start, floor[1])
-        for preset_epoch, asserted, released in self.preset_windows:
-            if (preset_epoch == epoch_index and lo > asserted
-                    and lo - SNAPSHOT_EDGES < released):
-                raise ScenarioError("status read before the snapshot after presetn")
         if op.kind == "check_irq":
-            status, mask = self.irq_read(epoch_index, start, hi, unknown, clears)
-            if unknown & op.args["enable"]:
-                raise ScenarioError("irq level depends on a bit that presetn left open")
+            status = self.irq_read(epoch_index, start, hi, in_reset, clears, presets)
             op.expect = bool(status & op.args["enable"])
             return
         addr = op.args["addr"] & 0xFFC
+        if addr == m.REG_IRQ_STATUS and not in_reset:
+            status = self.irq_read(epoch_index, start, hi, in_reset, clears, presets)
+            op.expect = ("value", status, m.IRQ_MASK)
+            return
+        restoring = False
+        for preset_epoch, asserted, _, released in self.preset_windows:
+            if (preset_epoch == epoch_index and lo > asserted
+                    and lo - SNAPSHOT_EDGES < released):
+                if not op.args.get("restoring"):
+                    raise ScenarioError("status read before the snapshot after presetn")
+                restoring = True
         if in_reset:
             if floor != ("reset", epoch_index):
                 raise ScenarioError("status read in reset before the reset is seen")
@@ -841,10 +871,6 @@ class Run:
             else:
                 op.expect = ("value", 0, m.WORD32)
             return
-        if addr == m.REG_IRQ_STATUS:
-            value, mask = self.irq_read(epoch_index, start, hi, unknown, clears)
-            op.expect = ("value", value, mask)
-            return
         if start < RESET_SEEN_EDGES[1]:
             raise ScenarioError("status read before the end of reset is seen")
         epoch = self.epochs[epoch_index]
@@ -859,7 +885,9 @@ class Run:
             mask = m.WORD32
         if values[0] != values[1] or early["in_reset"] or late["in_reset"]:
             raise ScenarioError("read of %03x is not settled (%s)" % (addr, values))
-        op.expect = ("value", values[1], mask)
+
+        # reset value until the snapshot that restores the status arrives
+        op.expect = ("zero_or" if restoring else "value", values[1], mask)
 
     @staticmethod
     def status_register(addr, status):
@@ -875,34 +903,62 @@ class Run:
             return status["valid_count"] & m.WORD32
         if addr == m.REG_VALID_COUNT_HI:
             return status["valid_count"] >> 32
+        if addr == m.REG_CLIP_COUNT:
+            if status["upper_clip_count"]:
+                raise ScenarioError("saturation count depends on LAGS")
+            return status["clip_count"]
         level = (addr - m.REG_LEVEL_BASE) // 4
         count = status["levels"][level // 2]
         return count >> 32 if level % 2 else count & m.WORD32
 
-    def irq_read(self, epoch_index, start, hi, unknown, clear_count):
-        # an event counts once its snapshot has surely arrived
+    def irq_read(self, epoch_index, start, hi, in_reset, clear_count, preset_count):
         value = 0
-        for bit in (m.IRQ_SPECTRUM, m.IRQ_OVERRUN, m.IRQ_SEC, m.IRQ_DED):
-            if unknown & bit:
+        for epoch in self.epochs[:epoch_index + 1]:
+            for edge, bit, certain in epoch.events():
+                if epoch.index == epoch_index and edge + SNAPSHOT_EDGES > start and edge <= hi:
+                    raise ScenarioError("interrupt event in flight at a read")
+                if (epoch.index, edge) > (epoch_index, hi):
+                    continue
+                cut_before = epoch.index < epoch_index or in_reset
+                fate = self.irq_fate(epoch, edge, bit, cut_before, clear_count, preset_count)
+                if fate == "lost":
+                    continue
+                if fate == "open" or not certain:
+                    raise ScenarioError("interrupt bit %d is not settled at a read" % bit)
+                value |= bit
+        return value
+
+    def irq_fate(self, epoch, edge, bit, cut_before, clear_count, preset_count):
+        # an event is lost when any later clear or reset surely covers it, and
+        # open when one of them may or may not
+        event = (epoch.index, edge)
+        arrived = (epoch.index, edge + SNAPSHOT_EDGES)
+        fates = set()
+        for clear_epoch, lo, hi, bits in self.irq_clears[:clear_count]:
+            if not bits & bit:
                 continue
-            clears = [c for c in self.irq_clears[:clear_count] if c[3] & bit]
-            last_clear = max(clears, key=lambda c: (c[0], c[2]), default=None)
-            for epoch in self.epochs[:epoch_index + 1]:
-                for edge, event_bit in epoch.events():
-                    if event_bit != bit:
-                        continue
-                    seen_from, seen_to = edge, edge + SNAPSHOT_EDGES
-                    if epoch.index == epoch_index and seen_to > start and seen_from <= hi:
-                        raise ScenarioError("interrupt event in flight at a read")
-                    if (epoch.index, seen_from) > (epoch_index, hi):
-                        continue
-                    if last_clear is not None:
-                        if (epoch.index, seen_to) < (last_clear[0], last_clear[1]):
-                            continue
-                        if (epoch.index, seen_from) <= (last_clear[0], last_clear[2]):
-                            raise ScenarioError("interrupt event races its clear")
-                    value |= bit
-        return value, 0xF & ~unknown
+            if arrived < (clear_epoch, lo):
+                fates.add("lost")
+            elif event <= (clear_epoch, hi):
+                fates.add("open")
+
+        # the first snapshot after either reset restores the counts and sets no bit
+        for preset_epoch, _, release_lo, release_hi in self.preset_windows[:preset_count]:
+            if event < (preset_epoch, release_lo):
+                fates.add("lost")
+            elif event <= (preset_epoch, release_hi + PRESET_RESEND_EDGES[1]):
+                fates.add("open")
+        if edge <= RESEND_EDGES[1]:
+            fates.add("open")
+
+        # a snapshot in flight when the sample reset arrives is dropped
+        if cut_before and epoch.cut is not None and edge + SNAPSHOT_EDGES >= epoch.cut:
+            fates.add("open")
+
+        for fate in ("lost", "open"):
+            if fate in fates:
+                return fate
+        return "set"
 
 
 def run_scenario(scenario, timing=Timing()):
diff --git a/model/acs_cases.py b/model/acs_cases.py
index 0321ecf..a6b0884 100644
--- a/model/acs_cases.py
+++ b/model/acs_cases.py
@@ -62,6 +62,7 @@ def read_counts(scenario, levels=True):
         scenario.op("read", addr=m.REG_VALID_COUNT_HI)
         for index in range(8):
             scenario.op("read", addr=m.REG_LEVEL_BASE + 4 * index)
+    scenario.op("read", addr=m.REG_CLIP_COUNT)
 
 
 def read_status(scenario):
@@ -75,6 +76,24 @@ def blank_boundary(scenario, boundary, vector, before=8, after=8):
     scenario.op("stim", block=boundary + after, vector=vector)
 
 
+def table_words(scenario, words):
+    for word, value in sorted(words.items()):
+        scenario.op("write", addr=m.REG_TABLE_ADDR, data=word)
+        scenario.op("write", addr=m.REG_TABLE_WDATA_LO, data=value & m.WORD32)
+        scenario.op("write", addr=m.REG_TABLE_WDATA_HI, data=value >> 32)
+
+
+def clip_interrupt(scenario, clear=True):
+    # IRQ_STATUS once the snapshot has surely arrived
+    scenario.op("wait_ns", ns=1500)
+    scenario.op("read", addr=m.REG_IRQ_STATUS)
+    scenario.op("check_irq")
+    if clear:
+        scenario.op("write", addr=m.REG_IRQ_STATUS, data=m.IRQ_MASK)
+        scenario.op("read", addr=m.REG_IRQ_STATUS)
+        scenario.op("check_irq")
+
+
 def finish(scenario):
     scenario.op("wait_ns", ns=1500)
     read_status(scenario)
@@ -106,13 +125,80 @@ def workload():
     return scenario
 
 
+SAT_HIGH = (1 << 31) - 1
+SAT_LOW = -(1 << 31)
+
+
+def sign_runs_vector():
+    # +3 and -3 in runs of 24 samples over 19 blocks from phase 52, so that
+    # every pair of lag 24 among them has the product -9
+    codes = np.full((ROUND, 8), 3)
+    for block in range(19):
+        for sample in range(8):
+            if (8 * block + sample) // 24 % 2:
+                codes[(52 + block) % ROUND][sample] = 0
+    return codes, np.ones(ROUND, dtype=np.int64)
+
+
+def saturation_spectra(scenario, plus3, sign_runs, count):
+    # the constant +3 input reads 9.0 in every lag at N = 4096, and the table
+    # words from word_for_value place step 4 just on or just past a bound
+    nine = 9 << 27
+    scenario.op("write", addr=m.REG_IRQ_ENABLE, data=m.IRQ_CLIP)
+    scenario.op("wait_ns", ns=1500)
+    scenario.op("write", addr=m.REG_IRQ_STATUS, data=m.IRQ_MASK)
+    words = {lag: m.word_for_value(nine, value) for lag, value in zip(
+        range(81, 87), (SAT_HIGH + 1, SAT_LOW - 1, SAT_HIGH, SAT_LOW, SAT_HIGH + 1, SAT_LOW - 1))}
+    # 1.0 less 2^-27, which saturates only a lag that step 2 has already limited
+    words[20] = m.table_word(1 << 30, -1)
+    table_words(scenario, words)
+
+    # a valid tail of V blocks ending group 0's window, with X more after it,
+    # gives N = 8V while group g sees min(X, 4g) more blocks. V = 1 takes lags
+    # 8 to 17 (X = 3) or 8 to 25 (X = 4) past 16.0 in step 2, and V = 9 with
+    # X = 10 gives lag 24 exactly 16 x N, which step 2 leaves on a bound.
+    spectra = (
+        (4, (1, 3), plus3, {}),
+        (8, None, plus3, {}),
+        (4, (1, 4), plus3, {}),
+        (4, (1, 3), plus3, {0: m.word_for_value(nine, SAT_HIGH + 1)}),
+        (4, (9, 10), plus3, {}),
+        (4, (9, 10), sign_runs, {}),
+    )
+    rounds_written = None
+    for rounds, tail, vector, words in spectra:
+        table_words(scenario, words)
+        if rounds != rounds_written:
+            scenario.op("write", addr=m.REG_INT_ROUNDS, data=rounds)
+            rounds_written = rounds
+        scenario.op("anchor", gap=64)
+        last = rounds + 2
+        if tail is None:
+            scenario.op("stim", block=8, vector=vector)
+            scenario.op("stim", block=ROUND * (last + 1), vector=0)
+        else:
+            valid, extra = tail
+            scenario.op("stim", block=8, vector=0)
+            scenario.op("stim", block=ROUND * last - 3 - valid, vector=vector)
+            scenario.op("stim", block=ROUND * last - 3 + extra, vector=0)
+        write_at(scenario, config_edge(2), m.REG_CTRL, 1)
+        write_at(scenario, ROUND * (rounds + 4), m.REG_CTRL, 0)
+        count += 1
+        scenario.op("wait_spectra", count=count, timeout_ns=4000)
+        scenario.op("poll", addr=m.REG_SPECTRUM_COUNT, mask=m.WORD32, value=count,
+                    levels_first=True)
+        read_counts(scenario)
+        clip_interrupt(scenario)
+
+
 def dr1():
-    scenario = Scenario("dr1", watchdog_us=60)
+    scenario = Scenario("dr1", watchdog_us=100)
     plus3 = scenario.add_vector(*constant_vector(3))
     minus1 = scenario.add_vector(*constant_vector(1))
     alternate = np.tile(np.array([3, 0] * 4), (ROUND, 1))
     every_other = np.array([1, 0] * (ROUND // 2))
     mixed = scenario.add_vector(alternate, every_other)
+    sign_runs = scenario.add_vector(*sign_runs_vector())
     table = scenario.add_table(identity_table())
     boot(scenario)
     scenario.op("table_load", table=table)
@@ -129,6 +215,7 @@ def dr1():
         scenario.op("poll", addr=m.REG_SPECTRUM_COUNT, mask=m.WORD32,
                     value=index, levels_first=True)
         read_counts(scenario)
+    saturation_spectra(scenario, plus3, sign_runs, 3)
     finish(scenario)
     return scenario
 
@@ -211,6 +298,7 @@ def dr3():
         scenario.op("read", addr=m.REG_SEC_COUNT)
         scenario.op("read", addr=m.REG_DED_COUNT)
         scenario.op("read", addr=m.REG_STATUS, mask=m.STATUS_LAST_DED)
+        scenario.op("read", addr=m.REG_CLIP_COUNT)
     scenario.op("wait_ns", ns=1500)
     scenario.op("read", addr=m.REG_IRQ_STATUS)
     scenario.op("write", addr=m.REG_IRQ_ENABLE, data=m.IRQ_DED)
@@ -241,8 +329,10 @@ def dr4():
     scenario.op("read", addr=m.REG_STATUS)
     scenario.op("read", addr=m.REG_SPECTRUM_COUNT)
     scenario.op("read", addr=m.REG_VALID_COUNT_LO)
+    scenario.op("read", addr=m.REG_CLIP_COUNT)
     scenario.op("check_aclk_stopped")
     scenario.op("smp_reset", active=False)
+    scenario.op("read", addr=m.REG_CLIP_COUNT, at_once=True)
     scenario.op("wait_e0", timeout_ns=2000)
     scenario.op("poll", addr=m.REG_STATUS, mask=m.STATUS_SMP_RESET, value=0)
     scenario.op("wait_spectra", count=3, timeout_ns=6000)
@@ -253,6 +343,41 @@ def dr4():
     scenario.op("write", addr=m.REG_CTRL, data=0)
     scenario.op("poll", addr=m.REG_SPECTRUM_COUNT, mask=m.WORD32, value=3)
     read_counts(scenario, levels=False)
+
+    # CLIP set before a sample reset during a readout stays set, the cut
+    # spectrum's count is lost, and the next spectrum brings its own
+    scenario.op("wait_ns", ns=1500)
+    scenario.op("write", addr=m.REG_IRQ_STATUS, data=m.IRQ_MASK)
+    scenario.op("read", addr=m.REG_IRQ_STATUS)
+    scenario.op("write", addr=m.REG_IRQ_ENABLE, data=m.IRQ_CLIP)
+    scenario.op("check_irq")
+    scenario.op("anchor", gap=64)
+    write_at(scenario, config_edge(2), m.REG_CTRL, 1)
+
+    # the cut integration is longer, so that no snapshot is in flight at the reset
+    write_at(scenario, ROUND * 10, m.REG_INT_ROUNDS, 24)
+    scenario.op("wait_spectra", count=6, timeout_ns=4000)
+    scenario.op("wait_edge", edge=ROUND * 42 + 300)
+    scenario.op("smp_reset", active=True)
+    scenario.op("poll", addr=m.REG_STATUS, mask=m.STATUS_SMP_RESET, value=1)
+    scenario.op("read", addr=m.REG_CLIP_COUNT)
+    scenario.op("smp_reset", active=False)
+    scenario.op("read", addr=m.REG_CLIP_COUNT, at_once=True)
+    scenario.op("wait_e0", timeout_ns=2000)
+    scenario.op("read", addr=m.REG_IRQ_STATUS)
+    scenario.op("check_irq")
+    scenario.op("poll", addr=m.REG_STATUS, mask=m.STATUS_SMP_RESET, value=0)
+    scenario.op("wait_ns", ns=600)
+    scenario.op("read", addr=m.REG_SPECTRUM_COUNT)
+    scenario.op("read", addr=m.REG_CLIP_COUNT)
+    scenario.op("read", addr=m.REG_IRQ_STATUS)
+    scenario.op("write", addr=m.REG_IRQ_STATUS, data=m.IRQ_MASK)
+    scenario.op("check_irq")
+    scenario.op("wait_spectra", count=8, timeout_ns=6000)
+    scenario.op("write", addr=m.REG_CTRL, data=0)
+    scenario.op("poll", addr=m.REG_SPECTRUM_COUNT, mask=m.WORD32, value=1)
+    read_counts(scenario, levels=False)
+    clip_interrupt(scenario, clear=False)
     finish(scenario)
     return scenario
 
@@ -378,6 +503,43 @@ def dr7():
     scenario.op("wait_spectra", count=3, timeout_ns=6000)
     scenario.op("write", addr=m.REG_CTRL, data=0)
     scenario.op("table_verify", table=table_after)
+
+    # presetn twice during a readout held at its last beat, with CLIP_COUNT and
+    # then IRQ_STATUS in the first pclk cycle after it
+    scenario.op("wait_ns", ns=1500)
+    scenario.op("write", addr=m.REG_IRQ_STATUS, data=m.IRQ_MASK)
+    scenario.op("anchor", gap=64)
+    write_at(scenario, config_edge(2), m.REG_CTRL, 1)
+    write_at(scenario, ROUND * 20, m.REG_CTRL, 0)
+    scenario.op("wait_spectra", count=4, timeout_ns=4000)
+    table_words(scenario, {1: m.table_word((1 << 31) - 1, -(1 << 31))})
+    scenario.op("tready", mode=TREADY_HOLD_LAST)
+    scenario.op("anchor", gap=64)
+    write_at(scenario, config_edge(2), m.REG_CTRL, 1)
+    scenario.op("wait_edge", edge=ROUND * 22)
+    for first, second in ((m.REG_CLIP_COUNT, m.REG_IRQ_STATUS),
+                          (m.REG_IRQ_STATUS, m.REG_CLIP_COUNT)):
+        scenario.op("p_reset", active=True)
+        scenario.op("check_pready_low")
+        scenario.op("wait_ns", ns=30)
+        scenario.op("p_reset", active=False, access_next=True)
+        scenario.op("read", addr=first, restoring=True)
+        scenario.op("read", addr=second, restoring=True)
+        scenario.op("read", addr=m.REG_IRQ_ENABLE)
+        scenario.op("check_irq")
+        scenario.op("wait_ns", ns=200)
+    scenario.op("wait_ns", ns=1500)
+    scenario.op("read", addr=m.REG_SPECTRUM_COUNT)
+    scenario.op("read", addr=m.REG_CLIP_COUNT)
+    scenario.op("read", addr=m.REG_IRQ_STATUS)
+    scenario.op("write", addr=m.REG_IRQ_ENABLE, data=m.IRQ_CLIP)
+    scenario.op("check_irq")
+    scenario.op("wait_edge", edge=ROUND * 72)
+    scenario.op("tready", mode=TREADY_HIGH)
+    scenario.op("wait_spectra", count=5, timeout_ns=6000)
+    scenario.op("poll", addr=m.REG_SPECTRUM_COUNT, mask=m.WORD32, value=3)
+    scenario.op("read", addr=m.REG_CLIP_COUNT)
+    clip_interrupt(scenario, clear=False)
     finish(scenario)
     return scenario
 
@@ -520,6 +682,40 @@ def apb():
     scenario.op("read", addr=m.REG_CTRL)
     scenario.op("read", addr=m.REG_IRQ_ENABLE)
     scenario.op("table_verify", table=table)
+
+    # CLIP alone drives irq, and writes of bits 0 to 3 leave it
+    scenario.op("write", addr=m.REG_IRQ_ENABLE, data=m.IRQ_CLIP)
+    scenario.op("read", addr=m.REG_IRQ_ENABLE)
+    scenario.op("write", addr=m.REG_IRQ_STATUS, data=m.IRQ_MASK)
+    scenario.op("write", addr=m.REG_INT_ROUNDS, data=25)
+    scenario.op("anchor", gap=64)
+    write_at(scenario, config_edge(2), m.REG_CTRL, 1)
+    write_at(scenario, ROUND * 29, m.REG_CTRL, 0)
+    scenario.op("wait_spectra", count=2, timeout_ns=4000)
+    scenario.op("poll", addr=m.REG_SPECTRUM_COUNT, mask=m.WORD32, value=2)
+    scenario.op("read", addr=m.REG_CLIP_COUNT)
+    clip_interrupt(scenario, clear=False)
+    for enable, clear in ((m.IRQ_CLIP, m.IRQ_MASK & ~m.IRQ_CLIP), (m.IRQ_MASK & ~m.IRQ_CLIP, 0),
+                          (m.IRQ_CLIP, m.IRQ_CLIP)):
+        scenario.op("write", addr=m.REG_IRQ_ENABLE, data=enable)
+        scenario.op("write", addr=m.REG_IRQ_STATUS, data=clear)
+        scenario.op("read", addr=m.REG_IRQ_STATUS)
+        scenario.op("check_irq")
+
+    # writes of CLIP timed against the snapshot that sets it. 25 rounds are
+    # 128 pclk cycles, so every spectrum ends at the same pclk phase and the
+    # edge measured after the first can be aimed at after the others.
+    scenario.op("anchor", gap=64)
+    write_at(scenario, config_edge(2), m.REG_CTRL, 1)
+    for count in range(3, 8):
+        scenario.op("wait_spectra", count=count, timeout_ns=4000)
+        scenario.op("clip_race", aim=count > 3, last=count == 7)
+        scenario.op("write", addr=m.REG_IRQ_STATUS, data=m.IRQ_CLIP)
+        if count == 6:
+            write_at(scenario, config_edge(3 + 25 * 5), m.REG_CTRL, 0)
+    scenario.op("wait_ns", ns=1500)
+    scenario.op("write", addr=m.REG_IRQ_STATUS, data=m.IRQ_MASK)
+    scenario.op("read", addr=m.REG_IRQ_STATUS)
     finish(scenario)
     return scenario
 
diff --git a/model/acs_model.py b/model/acs_model.py
index 9c3e60b..4718cc6 100644
--- a/model/acs_model.py
+++ b/model/acs_model.py
@@ -14,7 +14,7 @@ DATA_MASK = (1 << DATA_BITS) - 1
 WORD32 = (1 << 32) - 1
 
 INT_ROUNDS_RESET = 19532
-BLOCK_ID = 0x41435301
+BLOCK_ID = 0x41435302
 
 # register map
 REG_ID = 0x000
@@ -31,6 +31,7 @@ REG_DED_COUNT = 0x02C
 REG_VALID_COUNT_LO = 0x030
 REG_VALID_COUNT_HI = 0x034
 REG_LEVEL_BASE = 0x038
+REG_CLIP_COUNT = 0x058
 REG_TABLE_ADDR = 0x060
 REG_TABLE_WDATA_LO = 0x064
 REG_TABLE_WDATA_HI = 0x068
@@ -47,13 +48,16 @@ IRQ_SPECTRUM = 1 << 0
 IRQ_OVERRUN = 1 << 1
 IRQ_SEC = 1 << 2
 IRQ_DED = 1 << 3
+IRQ_CLIP = 1 << 4
+IRQ_MASK = 0x1F
 
 ERR_INJECT_MASK = 0x033F3F7F
 ERR_INJECT_ARM = 1 << 31
 
 STATUS_REGISTERS = (
     REG_SPECTRUM_COUNT, REG_OVERRUN_COUNT, REG_SEC_COUNT, REG_DED_COUNT,
-    REG_VALID_COUNT_LO, REG_VALID_COUNT_HI) + tuple(REG_LEVEL_BASE + 4 * i for i in range(8))
+    REG_VALID_COUNT_LO, REG_VALID_COUNT_HI) + tuple(
+    REG_LEVEL_BASE + 4 * i for i in range(8)) + (REG_CLIP_COUNT,)
 READ_ONLY_REGISTERS = (REG_ID, REG_LAGS, REG_STATUS, REG_TABLE_RDATA_LO,
                        REG_TABLE_RDATA_HI) + STATUS_REGISTERS
 READ_WRITE_REGISTERS = (REG_CTRL, REG_INT_ROUNDS, REG_IRQ_STATUS, REG_IRQ_ENABLE,
@@ -71,8 +75,16 @@ def to_signed(value, bits):
     return value - (1 << bits) if value >> (bits - 1) else value
 
 
+SAT32_LOW = -(1 << 31)
+SAT32_HIGH = (1 << 31) - 1
+
+
 def sat32(value):
-    return max(-(1 << 31), min((1 << 31) - 1, value))
+    return max(SAT32_LOW, min(SAT32_HIGH, value))
+
+
+def saturates(value):
+    return not SAT32_LOW <= value <= SAT32_HIGH
 
 
 # SEC-DED (46,39) Hsiao code
@@ -185,16 +197,25 @@ def reciprocal(count):
     return (1 << (lead + 32)) // count, lead
 
 
-def normalize(lag_sum, count):
+def normalize_with_flag(lag_sum, count):
     if count == 0:
-        return 0
+        return 0, False
     recip, lead = reciprocal(count)
-    return sat32((lag_sum * recip) >> (lead + 5))
+    exact = (lag_sum * recip) >> (lead + 5)
+    return sat32(exact), saturates(exact)
+
+
+def normalize(lag_sum, count):
+    return normalize_with_flag(lag_sum, count)[0]
+
+
+def correct_with_flag(normalized, offset, gain):
+    exact = ((normalized - offset) * gain) >> 30
+    return sat32(exact), saturates(exact)
 
 
 def correct(normalized, offset, gain):
-    difference = normalized - offset
-    return sat32((difference * gain) >> 30)
+    return correct_with_flag(normalized, offset, gain)[0]
 
 
 def table_word(gain, offset):
@@ -205,12 +226,33 @@ def table_fields(word):
     return to_signed(word >> 32, 32), to_signed(word, 32)
 
 
+def correct_lag(lag_sum, count, word):
+    gain, offset = table_fields(word)
+    normalized, normalize_saturated = normalize_with_flag(lag_sum, count)
+    value, gain_saturated = correct_with_flag(normalized, offset, gain)
+    return value, normalize_saturated or gain_saturated
+
+
 def corrected_spectrum(lag_sums, count, table):
-    values = []
-    for lag, lag_sum in enumerate(lag_sums):
-        gain, offset = table_fields(table[lag])
-        values.append(correct(normalize(lag_sum, count), offset, gain))
-    return values
+    return [correct_lag(lag_sum, count, table[lag])[0] for lag, lag_sum in enumerate(lag_sums)]
+
+
+def saturated_lags(lag_sums, count, table):
+    return [correct_lag(lag_sum, count, table[lag])[1] for lag, lag_sum in enumerate(lag_sums)]
+
+
+def saturation_count(lag_sums, count, table, lags=MAX_LAGS):
+    return sum(saturated_lags(lag_sums[:lags], count, table))
+
+
+def word_for_value(normalized, value):
+    # gain +1.0 or -1.0 with the offset that makes the exact step 4 result equal
+    # value, so that a table can place a lag on either side of a bound
+    for gain in (1 << 30, -(1 << 30)):
+        offset = normalized - value if gain > 0 else normalized + value
+        if SAT32_LOW <= offset <= SAT32_HIGH:
+            return table_word(gain, offset)
+    raise ValueError("no offset takes %d to %d" % (normalized, value))
 
 
 def pack_beats(values):
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 42c110d..bad0781 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -31,7 +31,7 @@ OPCODES = {
     "check_spectra": 0x0E, "table_load": 0x0F, "table_verify": 0x10,
     "check_aclk_stopped": 0x11, "check_irq": 0x12, "figure": 0x13,
     "check_pready_low": 0x14, "read_lags": 0x15, "end": 0x16, "latency": 0x17,
-    "table_race": 0x19, "table_either": 0x1A,
+    "table_race": 0x19, "table_either": 0x1A, "clip_race": 0x1B,
 }
 
 
@@ -64,6 +64,8 @@ def encode_op(op):
             return [word(code, 0, addr, 1 | at_once), m.WORD32 << 32]
         if expect[0] == "either":
             return [word(code, 0, addr, 4 | at_once), m.WORD32 << 32 | expect[1]]
+        if expect[0] == "zero_or":
+            return [word(code, 0, addr, 8 | at_once), expect[2] << 32 | expect[1]]
         return [word(code, 0, addr, at_once), expect[2] << 32 | expect[1]]
     if op.kind == "poll":
         flags = int(args.get("levels_first", False))
@@ -99,6 +101,8 @@ def encode_op(op):
         return [word(code, args["word"]), args["value"]]
     if op.kind == "table_either":
         return [word(code, args["word"]), args["old"], args["value"]]
+    if op.kind == "clip_race":
+        return [word(code, int(args["aim"]) | int(args.get("last", False)) << 1)]
     return [word(code)]
 
 
diff --git a/model/test_saturation.py b/model/test_saturation.py
new file mode 100644
index 0000000..269b20a
--- /dev/null
+++ b/model/test_saturation.py
@@ -0,0 +1,360 @@
+import unittest
+from fractions import Fraction
+from types import SimpleNamespace
+
+import acs_model as m
+from acs_block import (Epoch, Scenario, ScenarioError, Spectrum, Timing, run_scenario,
+                       timing_sweep)
+from acs_cases import boot, config_edge, constant_vector, identity_table, write_at
+from test_lags import direct_product
+
+ROUND = m.ROUND_EDGES
+LOW = -(1 << 31)
+HIGH = (1 << 31) - 1
+ONE = 1 << 30
+
+
+def floor_ratio(numerator, denominator):
+    return Fraction(numerator, denominator).__floor__()
+
+
+def exact_normalized(lag_sum, count):
+    lead = 0
+    while 2 ** (lead + 1) <= count:
+        lead += 1
+    recip = floor_ratio(2 ** (lead + 32), count)
+    return floor_ratio(lag_sum * recip, 2 ** (lead + 5))
+
+
+def direct_flags(lag_sum, count, gain, offset):
+    if count == 0:
+        normalized, normalize_saturated = 0, False
+    else:
+        exact = exact_normalized(lag_sum, count)
+        normalize_saturated = not LOW <= exact <= HIGH
+        normalized = min(max(exact, LOW), HIGH)
+    exact = floor_ratio((normalized - offset) * gain, ONE)
+    return normalize_saturated, not LOW <= exact <= HIGH
+
+
+def sum_reaching(count, target):
+    # smallest lag sum whose exact normalized value is at least target
+    low, high = -(1 << 40), 1 << 40
+    while low < high:
+        middle = (low + high) // 2
+        if exact_normalized(middle, count) >= target:
+            high = middle
+        else:
+            low = middle + 1
+    return low
+
+
+class Steps(unittest.TestCase):
+    count = 1024
+
+    def check(self, lag_sum, count, gain, offset, flags, value):
+        self.assertEqual(direct_flags(lag_sum, count, gain, offset), flags)
+        self.assertEqual(m.correct_lag(lag_sum, count, m.table_word(gain, offset)),
+                         (value, any(flags)))
+
+    def test_normalization_only(self):
+        self.check(17 * self.count, self.count, ONE, 0, (True, False), HIGH)
+        self.check(-17 * self.count, self.count, ONE, 0, (True, False), LOW)
+        self.assertEqual(m.normalize_with_flag(17 * self.count, self.count), (HIGH, True))
+
+    def test_gain_only(self):
+        self.check(9 * self.count, self.count, HIGH, 0, (False, True), HIGH)
+        self.check(9 * self.count, self.count, LOW, 0, (False, True), LOW)
+        self.check(self.count, self.count, ONE, HIGH, (False, False), (1 << 27) - HIGH)
+        self.check(self.count, self.count, ONE, -HIGH, (False, True), HIGH)
+
+    def test_both_steps(self):
+        self.check(17 * self.count, self.count, HIGH, 0, (True, True), HIGH)
+        self.check(-17 * self.count, self.count, HIGH, HIGH, (True, True), LOW)
+
+    def test_neither(self):
+        self.check(9 * self.count, self.count, ONE, 0, (False, False), 9 << 27)
+        self.check(-9 * self.count, self.count, -ONE, -ONE, (False, False), 1 << 27)
+        self.check(9 * self.count, self.count, 1 << 28, LOW, (False, False),
+                   ((9 << 27) - LOW) >> 2)
+
+    def test_normalization_bounds(self):
+        # above 2^28 valid samples every integer is an exact normalized value
+        for count in ((1 << 28) + 12345, (1 << 34) - 1):
+            at_high = sum_reaching(count, HIGH)
+            above_high = sum_reaching(count, HIGH + 1)
+            at_low = sum_reaching(count, LOW)
+            self.assertEqual(exact_normalized(at_high, count), HIGH)
+            self.assertEqual(exact_normalized(above_high, count), HIGH + 1)
+            self.assertEqual(exact_normalized(at_low, count), LOW)
+            self.assertLess(exact_normalized(at_low - 1, count), LOW)
+            self.assertEqual(m.normalize_with_flag(at_high, count), (HIGH, False))
+            self.assertEqual(m.normalize_with_flag(above_high, count), (HIGH, True))
+            self.assertEqual(m.normalize_with_flag(at_low, count), (LOW, False))
+            self.assertEqual(m.normalize_with_flag(at_low - 1, count), (LOW, True))
+
+    def test_gain_bounds_with_floor(self):
+        # 1.5 x 1431655765 is 2^31 - 0.5, so the floor lands on the upper bound
+        # and the floor of the negative product on the lower one
+        gain = 3 << 29
+        self.assertEqual(m.correct_with_flag(0, -1431655765, gain), (HIGH, False))
+        self.assertEqual(m.correct_with_flag(0, -1431655766, gain), (HIGH, True))
+        self.assertEqual(m.correct_with_flag(0, 1431655765, gain), (LOW, False))
+        self.assertEqual(m.correct_with_flag(0, 1431655766, gain), (LOW, True))
+        self.assertEqual(m.correct_with_flag(HIGH, -1, ONE), (HIGH, True))
+        self.assertEqual(m.correct_with_flag(HIGH, 0, ONE), (HIGH, False))
+        self.assertEqual(m.correct_with_flag(LOW, 0, ONE), (LOW, False))
+        self.assertEqual(m.correct_with_flag(LOW, 1, ONE), (LOW, True))
+
+    def test_table_word_for_a_value(self):
+        normalized = 9 << 27
+        for value, saturated in ((HIGH, False), (HIGH + 1, True), (LOW, False),
+                                 (LOW - 1, True), (0, False)):
+            gain, offset = m.table_fields(m.word_for_value(normalized, value))
+            self.assertEqual(floor_ratio((normalized - offset) * gain, ONE), value)
+            self.assertEqual(m.correct_with_flag(normalized, offset, gain),
+                             (min(max(value, LOW), HIGH), saturated))
+        with self.assertRaises(ValueError):
+            m.word_for_value(0, 1 << 33)
+
+    def test_zero_count_with_large_gain(self):
+        for lag_sum in ((1 << 38) - 1, -(1 << 38), 4608):
+            self.assertEqual(m.normalize_with_flag(lag_sum, 0), (0, False))
+            self.check(lag_sum, 0, HIGH, 0, (False, False), 0)
+            self.check(lag_sum, 0, LOW, 0, (False, False), 0)
+            self.check(lag_sum, 0, HIGH, LOW, (False, True), HIGH)
+
+    def test_spectrum_count(self):
+        # lags in turn saturate in neither step, step 2, step 4 and both
+        count = 4096
+        kinds = [(9 * count, ONE), (17 * count, ONE), (9 * count, HIGH), (-17 * count, HIGH)]
+        lag_sums = [kinds[lag % 4][0] for lag in range(m.MAX_LAGS)]
+        table = [m.table_word(kinds[lag % 4][1], 0) for lag in range(m.MAX_LAGS)]
+        direct = sum(any(direct_flags(lag_sums[lag], count, kinds[lag % 4][1], 0))
+                     for lag in range(m.MAX_LAGS))
+        self.assertEqual(direct, 96)
+        self.assertEqual(m.saturation_count(lag_sums, count, table), direct)
+        self.assertEqual(m.saturation_count(lag_sums, count, table, lags=m.MIN_LAGS), 72)
+        self.assertEqual(m.saturated_lags(lag_sums, count, table)[:4],
+                         [False, True, True, True])
+        self.assertEqual(m.saturation_count(lag_sums, 0, table), 0)
+
+
+def sweep_expects(build):
+    results = []
+    for timing in timing_sweep():
+        scenario = build()
+        run = run_scenario(scenario, timing)
+        results.append([(op.kind, op.args.get("addr"), op.expect) for op in scenario.ops])
+    return run, scenario, results
+
+
+def clip_table(lags):
+    # the constant +3 input gives 9.0 (9 x 2^27) in every lag
+    table = identity_table()
+    normalized = 9 << 27
+    for lag, value in lags.items():
+        table[lag] = m.word_for_value(normalized, value)
+    return table
+
+
+BOUND_LAGS = {3: HIGH, 4: HIGH + 1, 5: LOW, 6: LOW - 1, 95: HIGH + 1}
+
+
+def clip_scenario(table, after_spectrum=(), rounds=8, read_count=True, clear_edge=None):
+    scenario = Scenario("unit", watchdog_us=100)
+    plus3 = scenario.add_vector(*constant_vector(3))
+    table_id = scenario.add_table(table)
+    boot(scenario)
+    scenario.op("read", addr=m.REG_CLIP_COUNT)
+    scenario.op("write", addr=m.REG_CLIP_COUNT, data=0xA5)
+    scenario.op("table_load", table=table_id)
+    scenario.op("write", addr=m.REG_INT_ROUNDS, data=rounds)
+    scenario.op("anchor", gap=64)
+    scenario.op("stim", block=8, vector=plus3)
+    write_at(scenario, config_edge(2), m.REG_CTRL, 1)
+    write_at(scenario, ROUND * (rounds + 4), m.REG_CTRL, 0)
+    if clear_edge is not None:
+        write_at(scenario, clear_edge, m.REG_IRQ_STATUS, m.IRQ_CLIP)
+    scenario.op("wait_spectra", count=1, timeout_ns=4000)
+    scenario.op("poll", addr=m.REG_SPECTRUM_COUNT, mask=m.WORD32, value=1)
+    if read_count:
+        scenario.op("read", addr=m.REG_CLIP_COUNT)
+    scenario.op("wait_ns", ns=1500)
+    scenario.op("read", addr=m.REG_IRQ_STATUS)
+    for kind, args in after_spectrum:
+        scenario.op(kind, **args)
+    scenario.op("end", settle_ns=3000)
+    return scenario
+
+
+def expect_of(scenario, kind, addr=None):
+    return [op.expect for op in scenario.ops
+            if op.kind == kind and (addr is None or op.args.get("addr") == addr)]
+
+
+class Register(unittest.TestCase):
+    def test_count_of_a_spectrum(self):
+        table = clip_table(BOUND_LAGS)
+        table[10] = m.table_word(HIGH, 0)
+        table[100] = m.table_word(HIGH, -HIGH)
+        run = run_scenario(clip_scenario(table, read_count=False))
+        spectrum = run.spectra[0]
+        self.assertEqual(spectrum.count, 8 * 64 * 8)
+        direct = [any(direct_flags(spectrum.lag_sums[lag], spectrum.count,
+                                   *m.table_fields(table[lag]))) for lag in range(m.MAX_LAGS)]
+        self.assertEqual([lag for lag in range(m.MAX_LAGS) if direct[lag]], [4, 6, 10, 95, 100])
+        self.assertEqual((spectrum.clip_count, spectrum.upper_clip_count), (4, 1))
+
+    def test_register_and_interrupt(self):
+        def build():
+            return clip_scenario(clip_table(BOUND_LAGS), [
+                ("write", {"addr": m.REG_IRQ_ENABLE, "data": m.WORD32}),
+                ("read", {"addr": m.REG_IRQ_ENABLE}),
+                ("write", {"addr": m.REG_IRQ_ENABLE, "data": m.IRQ_CLIP}),
+                ("check_irq", {}),
+                ("write", {"addr": m.REG_IRQ_STATUS, "data": m.IRQ_MASK & ~m.IRQ_CLIP}),
+                ("read", {"addr": m.REG_IRQ_STATUS}),
+                ("check_irq", {}),
+                ("write", {"addr": m.REG_IRQ_STATUS, "data": m.IRQ_CLIP}),
+                ("read", {"addr": m.REG_IRQ_STATUS}),
+                ("check_irq", {}),
+                ("read", {"addr": m.REG_CLIP_COUNT}),
+            ])
+        run, scenario, results = sweep_expects(build)
+        for other in results[1:]:
+            self.assertEqual(other, results[0])
+        self.assertEqual(run.spectra[0].clip_count, 3)
+        clip_reads = expect_of(scenario, "read", m.REG_CLIP_COUNT)
+        self.assertEqual(clip_reads, [("value", 0, m.WORD32), ("value", 3, m.WORD32),
+                                      ("value", 3, m.WORD32)])
+        self.assertTrue(expect_of(scenario, "write", m.REG_CLIP_COUNT)[0])
+        self.assertEqual(expect_of(scenario, "read", m.REG_IRQ_ENABLE),
+                         [("value", m.IRQ_MASK, m.WORD32)])
+        self.assertEqual(expect_of(scenario, "read", m.REG_IRQ_STATUS), [
+            ("value", m.IRQ_SPECTRUM | m.IRQ_CLIP, m.IRQ_MASK),
+            ("value", m.IRQ_CLIP, m.IRQ_MASK), ("value", 0, m.IRQ_MASK)])
+        self.assertEqual(expect_of(scenario, "check_irq"), [True, True, False])
+
+    def test_no_saturation_sets_no_bit(self):
+        scenario = clip_scenario(clip_table({3: HIGH, 5: LOW}))
+        run_scenario(scenario)
+        self.assertEqual(expect_of(scenario, "read", m.REG_CLIP_COUNT)[1], ("value", 0, m.WORD32))
+        self.assertEqual(expect_of(scenario, "read", m.REG_IRQ_STATUS),
+                         [("value", m.IRQ_SPECTRUM, m.IRQ_MASK)])
+
+    def test_count_in_lags_a_smaller_block_lacks(self):
+        with self.assertRaises(ScenarioError):
+            run_scenario(clip_scenario(clip_table({3: HIGH + 1, 100: HIGH + 1})))
+        with self.assertRaises(ScenarioError):
+            run_scenario(clip_scenario(clip_table({100: HIGH + 1})))
+
+    def test_first_snapshot_after_presetn_sets_no_bit(self):
+        def build():
+            return clip_scenario(clip_table(BOUND_LAGS), [
+                ("p_reset", {"active": True}),
+                ("wait_ns", {"ns": 40}),
+                ("p_reset", {"active": False, "access_next": True}),
+                ("read", {"addr": m.REG_IRQ_STATUS}),
+                ("wait_ns", {"ns": 1500}),
+                ("read", {"addr": m.REG_SPECTRUM_COUNT}),
+                ("read", {"addr": m.REG_CLIP_COUNT}),
+                ("read", {"addr": m.REG_IRQ_STATUS}),
+                ("write", {"addr": m.REG_INT_ROUNDS, "data": 8}),
+                ("anchor", {"gap": 64}),
+                ("wait_edge", {"edge": config_edge(2)}),
+                ("write", {"addr": m.REG_CTRL, "data": 1}),
+                ("wait_edge", {"edge": ROUND * 12}),
+                ("write", {"addr": m.REG_CTRL, "data": 0}),
+                ("wait_spectra", {"count": 2, "timeout_ns": 4000}),
+                ("wait_ns", {"ns": 1500}),
+                ("read", {"addr": m.REG_IRQ_STATUS}),
+            ])
+        run, scenario, results = sweep_expects(build)
+        for other in results[1:]:
+            self.assertEqual(other, results[0])
+        self.assertEqual(expect_of(scenario, "read", m.REG_IRQ_STATUS), [
+            ("value", m.IRQ_SPECTRUM | m.IRQ_CLIP, m.IRQ_MASK), ("value", 0, m.IRQ_MASK),
+            ("value", 0, m.IRQ_MASK), ("value", m.IRQ_SPECTRUM | m.IRQ_CLIP, m.IRQ_MASK)])
+        self.assertEqual(expect_of(scenario, "read", m.REG_SPECTRUM_COUNT),
+                         [("value", 1, m.WORD32)])
+        self.assertEqual(expect_of(scenario, "read", m.REG_CLIP_COUNT)[-1], ("value", 3, m.WORD32))
+
+    def test_clear_in_flight_is_refused(self):
+        # the clear may land before or after the snapshot that sets the bit
+        table = clip_table(BOUND_LAGS)
+        run = run_scenario(clip_scenario(table))
+        done = int(run.spectra[0].done - run.anchor_edge)
+        early = clip_scenario(table, clear_edge=done - 200)
+        run_scenario(early)
+        self.assertEqual(expect_of(early, "read", m.REG_IRQ_STATUS),
+                         [("value", m.IRQ_SPECTRUM | m.IRQ_CLIP, m.IRQ_MASK)])
+        with self.assertRaises(ScenarioError):
+            run_scenario(clip_scenario(table, clear_edge=done - 10))
+
+
+    def test_normalization_saturates_on_a_valid_tail(self):
+        # one valid block ends group 0's window and four more fall only in the
+        # windows of later groups, so N is 8 while lags 8 to 39 sum up to 40 samples
+        table = identity_table()
+        table[2] = m.table_word(HIGH, LOW)
+        table[9] = m.table_word(HIGH, 0)
+        scenario = Scenario("unit", watchdog_us=100)
+        plus3 = scenario.add_vector(*constant_vector(3))
+        table_id = scenario.add_table(table)
+        boot(scenario)
+        scenario.op("table_load", table=table_id)
+        scenario.op("write", addr=m.REG_INT_ROUNDS, data=4)
+        scenario.op("anchor", gap=64)
+        scenario.op("stim", block=ROUND * 6 - 4, vector=plus3)
+        scenario.op("stim", block=ROUND * 6 + 1, vector=0)
+        write_at(scenario, config_edge(2), m.REG_CTRL, 1)
+        write_at(scenario, ROUND * 8, m.REG_CTRL, 0)
+        scenario.op("wait_spectra", count=1, timeout_ns=4000)
+        scenario.op("poll", addr=m.REG_SPECTRUM_COUNT, mask=m.WORD32, value=1)
+        scenario.op("read", addr=m.REG_CLIP_COUNT)
+        scenario.op("end", settle_ns=3000)
+        run = run_scenario(scenario)
+        spectrum = run.spectra[0]
+        self.assertEqual(spectrum.last_round - run.anchor_edge // ROUND, 6)
+        self.assertEqual(spectrum.count, 8)
+
+        codes, valid = run.epochs[0].block_arrays(ROUND * (spectrum.last_round + 2))
+        start, end = ROUND * (spectrum.first_round - 1), ROUND * spectrum.last_round
+        flags = []
+        for lag in range(m.MAX_LAGS):
+            first, last = start + 4 * (lag // 8) - 3, end + 4 * (lag // 8) - 4
+            lag_sum = sum(direct_product(codes, valid, lag, t) for t in range(first, last + 1))
+            self.assertEqual(spectrum.lag_sums[lag], lag_sum, lag)
+            flags.append(direct_flags(lag_sum, 8, *m.table_fields(table[lag])))
+        self.assertEqual([flags[lag] for lag in (0, 2, 8, 9, 39)],
+                         [(False, False), (False, True), (True, False), (True, True),
+                          (False, False)])
+        self.assertFalse(any(any(flag) for flag in flags[40:]))
+        direct = sum(any(flag) for flag in flags)
+        self.assertEqual((spectrum.clip_count, spectrum.upper_clip_count), (direct, 0))
+        self.assertEqual(expect_of(scenario, "read", m.REG_CLIP_COUNT),
+                         [("value", direct, m.WORD32)])
+
+
+class SnapshotMerge(unittest.TestCase):
+    def events(self, *spectra):
+        epoch = Epoch(SimpleNamespace(timing=Timing(), tready=1), 0, 0)
+        for done, clip_count, upper_clip_count in spectra:
+            epoch.spectra.append(Spectrum(0, 1, 2, 0, 0, 0, done=done, clip_count=clip_count,
+                                          upper_clip_count=upper_clip_count))
+        return [(edge, certain) for edge, bit, certain in epoch.events() if bit == m.IRQ_CLIP]
+
+    def test_later_spectrum_in_the_same_snapshot(self):
+        self.assertEqual(self.events((1000, 2, 0), (1300, 0, 0)), [(1000, False)])
+        self.assertEqual(self.events((1000, 2, 0), (1300, 1, 0)), [(1000, True), (1300, True)])
+        self.assertEqual(self.events((1000, 2, 0), (1700, 0, 0)), [(1000, True)])
+        self.assertEqual(self.events((1000, 0, 0), (1300, 1, 0)), [(1300, True)])
+
+    def test_count_that_depends_on_lags(self):
+        self.assertEqual(self.events((1000, 0, 2)), [(1000, False)])
+        self.assertEqual(self.events((1000, 1, 2)), [(1000, True)])
+
+
+if __name__ == "__main__":
+    unittest.main()
