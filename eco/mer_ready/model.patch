diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -15,13 +15,15 @@
 ``pgt_model.py``    map and scattered override, pilot unit, pilot plan with
                     its integer divisions, fit, derotator phase and CORDIC,
                     equalizer, slicer, gain update, output packing, cut-short
-                    symbols, the per-symbol modulation error summary
+                    symbols, the per-symbol modulation error summary and
+                    the ``STATUS.mer_ready`` register
 ``channel.py``      transmitter and channel: QAM points on the slicer grid,
                     pilots, subcarrier gain, sampling-clock and carrier
                     offsets, noise, 16-bit FFT output, coarse initial gains
 ``gen_cases.py``    the six cases of ``tests/cases``, their per-symbol
-                    figures and modulation error summaries, and a replay of
-                    a case folder through the model
+                    figures and modulation error summaries, a replay of a
+                    case folder through the model, and the steps of the
+                    bench's ``mer_ready`` run
 ``convergence.py``  long runs of the workload and drift channels
 ``test_model.py``   self-checks
 ==================  ========================================================
@@ -47,7 +49,10 @@
 the truncation bias below. They replay every case folder through the model,
 regenerate two cases to confirm that the files are reproducible, and show
 that a changed bit in ``expect.hex`` and a changed word in ``mer.hex`` are
-caught.
+caught. For ``STATUS.mer_ready`` they take the register through every rule
+of the interface description, show that a register in which the clear wins
+over the copy differs in exactly one step of the bench's run, and compare
+``tests/cases/mer_ready/steps.hex`` with the steps that the model gives.
 
 Channel
 -------
@@ -182,3 +187,13 @@
 within the spread of 4,096 bins (0.05), and RxMER reads 49.70 dB before and
 50.06 dB after the bias is subtracted. With ``e >>> 4`` replaced by a
 rounding shift the check fails.
+
+STATUS.mer_ready
+----------------
+
+``MerReady`` models bit 9 of ``STATUS`` (release 1.2) one clk edge at a time.
+An edge with a result copy sets the flag, one with a ``STATUS`` write whose
+bit 9 is set clears it, and an edge with both leaves it set. ``rst_n``
+clears it, and ``presetn``, ``trst_n`` and MBIST leave it as it is.
+``gen_cases.py`` plays the steps of the bench's ``mer_ready`` run through it
+and writes the flag after each step into ``tests/cases/mer_ready/steps.hex``.
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -128,6 +128,66 @@
 ]
 
 
+# STATUS.MER_READY STEPS
+# The bench's mer_ready run takes these steps in this order and reads STATUS after each. A step is
+# up to four events in clk order; READY_COPY_CLEAR is a copy and a clearing write in one clk cycle.
+READY_COPY = 1
+READY_CLEAR = 2             # STATUS write with bit 9 set
+READY_WRITE = 3             # STATUS write with bit 9 at 0
+READY_COPY_CLEAR = 4
+READY_RST_N = 5
+READY_PRESETN = 6
+READY_TRST_N = 7
+READY_MBIST = 8
+
+READY_FOLDER = "mer_ready"
+
+READY_STEPS = [
+    ("reset value", []),
+    ("clear while clear", [READY_CLEAR]),
+    ("first copy", [READY_COPY]),
+    ("writes with bit 9 at 0", [READY_WRITE, READY_WRITE]),
+    ("clear", [READY_CLEAR]),
+    ("copy", [READY_COPY]),
+    ("copies of the MER_CTRL calibration", [READY_COPY]),
+    ("copy one cycle before the clear", [READY_COPY, READY_CLEAR]),
+    ("copy in the cycle of the clear", [READY_COPY_CLEAR]),
+    ("copy one cycle after the clear", [READY_CLEAR, READY_COPY]),
+    ("host order, copy between the STATUS read and the clear", [READY_COPY, READY_CLEAR]),
+    ("copy after the host's clear", [READY_COPY]),
+    ("presetn alone", [READY_PRESETN]),
+    ("trst_n alone", [READY_COPY, READY_TRST_N]),
+    ("rst_n alone", [READY_COPY, READY_RST_N]),
+    ("copy after rst_n", [READY_COPY]),
+    ("MBIST", [READY_MBIST]),
+    ("clear after MBIST", [READY_CLEAR]),
+]
+
+
+def ready_words(steps=READY_STEPS, register=None):
+    """One word a step: events in 15:0 (the first in 3:0), the flag after the step in 16."""
+    register = register or pm.MerReady()
+    actions = {
+        READY_COPY: lambda: register.clock(copy=True),
+        READY_CLEAR: lambda: register.clock(status_write=1 << pm.MER_READY_BIT),
+        READY_WRITE: lambda: register.clock(status_write=~(1 << pm.MER_READY_BIT) & 0xFFFF_FFFF),
+        READY_COPY_CLEAR: lambda: register.clock(copy=True, status_write=1 << pm.MER_READY_BIT),
+        READY_RST_N: lambda: register.reset("rst_n"),
+        READY_PRESETN: lambda: register.reset("presetn"),
+        READY_TRST_N: lambda: register.reset("trst_n"),
+        READY_MBIST: register.mbist,
+    }
+    words = []
+    for _, events in steps:
+        assert len(events) <= 4
+        word = 0
+        for i, event in enumerate(events):
+            actions[event]()
+            word |= event << (4 * i)
+        words.append(register.flag << 16 | word)
+    return words
+
+
 def build(case, error_scale=1.0):
     channel = Channel(case.seed, case.cfo_step, case.sco_step)
     pilots = continuous_pilots(40, ACTIVE_FIRST + 2, ACTIVE_LAST - 2, case.even_pilots)
@@ -314,7 +374,7 @@
     parser.add_argument("--out", default=CASES, help="folder for the case folders")
     parser.add_argument("--report", action="store_true", help="print per-symbol MER")
     args = parser.parse_args()
-    names = [c.name for c in CASE_LIST]
+    names = [c.name for c in CASE_LIST] + [READY_FOLDER]
     unknown = [n for n in args.cases if n not in names]
     if unknown:
         parser.error(f"unknown case {unknown}, choose from {names}")
@@ -331,6 +391,11 @@
         for file_name, (words, width) in files.items():
             write_hex(os.path.join(folder, file_name), words, width)
         print(f"{case.name}: {case.symbols} symbols written to {os.path.relpath(folder)}")
+    if not args.cases or READY_FOLDER in args.cases:
+        folder = os.path.join(args.out, READY_FOLDER)
+        os.makedirs(folder, exist_ok=True)
+        write_hex(os.path.join(folder, "steps.hex"), ready_words(), 20)
+        print(f"{READY_FOLDER}: {len(READY_STEPS)} steps written to {os.path.relpath(folder)}")
 
 
 if __name__ == "__main__":
diff -ruN a/model/pgt_model.py b/model/pgt_model.py
--- a/model/pgt_model.py
+++ b/model/pgt_model.py
@@ -418,3 +418,37 @@
         weights.append((e, upper - lower))
     total = sum(weight for _, weight in weights)
     return sum(weight * ((e >> 4) ** 2 - (e / 16) ** 2) for e, weight in weights) / total
+
+
+# STATUS.MER_READY
+
+MER_READY_BIT = 9
+RESET_PORTS = ("rst_n", "presetn", "trst_n")
+
+
+class MerReady:
+    """STATUS.mer_ready from release 1.2, one clk edge at a time."""
+
+    def __init__(self):
+        self.flag = 0
+
+    def clock(self, copy=False, status_write=None):
+        """An edge with a result copy, a STATUS write of the given data, both or neither."""
+        clear = status_write is not None and status_write >> MER_READY_BIT & 1
+        if copy:
+            self.flag = 1
+        elif clear:
+            self.flag = 0
+        return self.flag
+
+    def reset(self, port):
+        assert port in RESET_PORTS, port
+        if port == "rst_n":
+            self.flag = 0
+        return self.flag
+
+    def mbist(self):
+        return self.flag
+
+    def status(self):
+        return self.flag << MER_READY_BIT
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -211,6 +211,55 @@
     assert abs(10 * math.log10(es / (total / count - 2 * even)) - 50) < 0.2
 
 
+# STATUS.MER_READY
+
+def test_mer_ready_register():
+    clear = 1 << pm.MER_READY_BIT
+    others = 0xFFFF_FFFF ^ clear
+    register = pm.MerReady()
+    assert register.flag == 0 and register.status() == 0
+    assert register.clock() == 0
+    assert register.clock(status_write=clear) == 0
+    assert register.clock(copy=True) == 1 and register.status() == 0x200
+    assert register.clock() == 1
+    assert register.clock(status_write=others) == 1
+    assert register.clock(status_write=0) == 1
+    assert register.clock(copy=True) == 1
+    assert register.clock(status_write=clear) == 0
+    assert register.clock(copy=True, status_write=clear) == 1
+    assert register.clock(copy=True, status_write=0xFFFF_FFFF) == 1
+    assert register.clock(status_write=0xFFFF_FFFF) == 0
+    register.clock(copy=True)
+    assert register.reset("presetn") == 1 and register.reset("trst_n") == 1
+    assert register.mbist() == 1
+    assert register.reset("rst_n") == 0
+    assert register.reset("presetn") == 0 and register.mbist() == 0
+
+
+class ClearFirst(pm.MerReady):
+    def clock(self, copy=False, status_write=None):
+        if status_write is not None and status_write >> pm.MER_READY_BIT & 1:
+            self.flag = 0
+        elif copy:
+            self.flag = 1
+        return self.flag
+
+
+def test_ready_steps():
+    flags = [word >> 16 for word in gen_cases.ready_words()]
+    assert flags == [0, 0, 1, 1, 0, 1, 1, 0, 1, 1, 0, 1, 1, 1, 0, 1, 1, 0], flags
+    events = [word & 0xFFFF for word in gen_cases.ready_words()]
+    assert events[8] == gen_cases.READY_COPY_CLEAR and events[9] == 0x12, events
+    # a register in which the clear wins differs only in the step with both in one cycle
+    wrong = [word >> 16 for word in gen_cases.ready_words(register=ClearFirst())]
+    assert [n for n, (a, b) in enumerate(zip(flags, wrong)) if a != b] == [8], wrong
+
+
+def test_ready_steps_file():
+    path = os.path.join(case_folder(gen_cases.READY_FOLDER), "steps.hex")
+    assert gen_cases.read_hex(path) == gen_cases.ready_words()
+
+
 # CASE FILES
 
 def case_folder(name):
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -1,9 +1,9 @@
 Test cases
 ==========
 
-The folders ``workload``, ``drift``, ``stall``, ``edge``, ``small`` and
-``rxmer`` are generated by ``model/gen_cases.py`` from the reference model
-and must not be edited by hand. We regenerate them from the repository root with::
+The folders ``workload``, ``drift``, ``stall``, ``edge``, ``small``,
+``rxmer`` and ``mer_ready`` are generated by ``model/gen_cases.py`` from the
+reference model and must not be edited by hand. We regenerate them from the repository root with::
 
    python3 model/gen_cases.py            # every case
    python3 model/gen_cases.py edge small # some cases
@@ -86,6 +86,14 @@
 gains do not move, so that symbol's output depends on the map and the
 pattern offset alone, and a bench can send it after a core reset.
 
+The ``mer_ready`` folder holds only ``steps.hex``, the steps of the bench's
+``mer_ready`` run against ``STATUS.mer_ready``, one 20-bit word a step. Bits
+15:0 hold up to four events in clk order, the first in 3:0 (1 result copy,
+2 ``STATUS`` write with bit 9 set, 3 ``STATUS`` write with bit 9 at 0, 4 a
+copy and a clearing write in one clk cycle, 5 ``rst_n``, 6 ``presetn``, 7
+``trst_n``, 8 MBIST). Bit 16 is the flag that the model's register holds
+after the step. The bench takes its traffic from the rxmer case.
+
 The edge case covers:
 
 * continuous pilots on even bins only, so lanes 1 and 3 have no pilot in the
