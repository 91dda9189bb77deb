release 1.2 change of the reference model, its tests and the case generator: unaligned transfers and host transfers in every case
unified diff against the frozen design's tree, applied from the project's root by flow/eco_patch.py (patch -p1 --fuzz=0)

--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -9,11 +9,24 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from pfe_model import (  # noqa: E402
+    ACCEPTED,
+    CTRL,
+    ERROR,
+    ID,
+    LATE,
+    MASK,
+    MASKED,
+    OUTPUT,
+    SHIFT,
+    SIZE_WORD,
+    STATUS,
     AmbiguousTiming,
     Config,
     Encoder,
+    Registers,
     WeightMemory,
     encode_point,
+    weight_address,
 )
 
 COMMAND = "python3 model/gen_cases.py"
@@ -199,6 +212,7 @@
         self.points = []
         self.beats = []
         self.outputs = 0
+        self.host = []
 
     def segment(self, stream, config, weight_set, flags=0, action=ACTION_NONE, arg0=0, arg1=0,
                 ready=READY_ALWAYS):
@@ -263,6 +277,26 @@
             for data, user, last in self.beats:
                 value = data | (user << 128) | (last << 160)
                 handle.write(f"{value:042x}\n")
+        with open(os.path.join(folder, "host.hex"), "w") as handle:
+            handle.write(HEADER)
+            handle.write(pack32([len(self.host), 0, 0, 0x5046_4531]) + "\n")
+            for record in self.host:
+                handle.write(pack32(record) + "\n")
+
+    def unaligned_transfers(self, rng, count):
+        """Unaligned word transfers that go out ahead of the segment added next."""
+        registers = Registers()
+        for _ in range(count):
+            if rng.random() < 0.4:
+                base = weight_address(rng.randrange(64), rng.choice([rng.randrange(7), 7]))
+            else:
+                base = rng.choice(UNALIGNED_TARGETS)
+            address = base | rng.randrange(1, 4)
+            write = rng.randrange(2)
+            data = rng.getrandbits(32)
+            response, _ = registers.transfer(write, address, data)
+            self.host.append([len(self.segments), address, write, data, SIZE_WORD,
+                              int(response == ERROR)])
 
 
 def pack32(values):
@@ -282,6 +316,9 @@
 
 MAIN = Config(range_shift=3, intensity_shift=1, requant_shift=20, mask=0xF)
 
+UNALIGNED_TARGETS = (CTRL, SHIFT, MASK, STATUS, ACCEPTED, MASKED, LATE, OUTPUT, ID, 0x024, 0x3A4,
+                     0x7FC)
+
 
 # runs
 
@@ -754,8 +791,10 @@
 
 def run_csr():
     rng = random.Random(1111)
+    host_rng = random.Random(1112)
     run = RunBuilder("csr")
     for mask in (0x1, 0xA, 0x0, 0xF):
+        run.unaligned_transfers(host_rng, 3)
         stream = frame(rng, rng.randrange(65536), 3, density=0.1, dual=0.5, zero=0.2)
         run.segment(stream, Config(3, 1, 20, mask=mask), SET_MAIN, flags=CHECK_COUNTERS)
     return run
@@ -763,8 +802,10 @@
 
 def run_random():
     rng = random.Random(1212)
+    host_rng = random.Random(1213)
     run = RunBuilder("random")
     for index in range(10):
+        run.unaligned_transfers(host_rng, 3)
         config = Config(
             range_shift=rng.choice([0, 1, 3, 5, 8, 15]),
             intensity_shift=rng.choice([0, 1, 2, 7, 15]),
--- a/model/pfe_model.py
+++ b/model/pfe_model.py
@@ -368,10 +368,89 @@
 OUTPUT = 0x01C
 ID = 0x020
 PART_NUMBER = 0x5046
-REVISION = 0x11
+REVISION = 0x12
 ID_VALUE = PART_NUMBER << 16 | REVISION
 WEIGHT_BASE = 0x800
+SIZE_WORD = 0b010
+
+OKAY = "OKAY"
+ERROR = "ERROR"
 
 
 def weight_address(word, part):
     return WEIGHT_BASE | (word << 5) | (part << 2)
+
+
+class Registers:
+    """Fabric side of the register map, one transfer at a time.
+
+    The engine counts as idle whenever it is disabled, so the drain after a disable is not
+    modelled, and the counters are whatever the caller sets.
+    """
+
+    def __init__(self, weights=None):
+        self.enable = 0
+        self.config = Config()
+        self.memory = WeightMemory(weights)
+        self.staging = 0
+        self.counters = Counters()
+        self.compute_in_reset = False
+
+    def state(self):
+        return (self.enable, self.config.shift_register(), self.config.mask, self.staging,
+                tuple(self.memory.words), tuple(vars(self.counters).values()))
+
+    def transfer(self, write, address, data=0, size=SIZE_WORD):
+        """One AHB-Lite transfer; returns the response and the read data."""
+        if size != SIZE_WORD or address & 3:
+            return ERROR, 0
+        address &= 0xFFF
+        if address & WEIGHT_BASE:
+            return self._weight(write, address, data)
+        if write:
+            return self._write(address, data)
+        return self._read(address)
+
+    def _write(self, address, data):
+        if address == CTRL:
+            self.enable = data & 1
+        elif address in (SHIFT, MASK) and self.enable:
+            return ERROR, 0
+        elif address == SHIFT:
+            self.config.range_shift = data & 0xF
+            self.config.intensity_shift = (data >> 8) & 0xF
+            self.config.requant_shift = (data >> 16) & 0x1F
+        elif address == MASK:
+            self.config.mask = data & 0xF
+        return OKAY, 0
+
+    def _read(self, address):
+        counters = {ACCEPTED: "accepted", MASKED: "masked", LATE: "late", OUTPUT: "output"}
+        if address in counters:
+            if self.compute_in_reset:
+                return ERROR, 0
+            return OKAY, getattr(self.counters, counters[address]) & 0xFFFFFFFF
+        if address == STATUS:
+            idle = not self.enable and not self.compute_in_reset
+            running = self.enable and not self.compute_in_reset
+            return OKAY, int(idle) | int(running) << 1 | int(self.compute_in_reset) << 2
+        values = {
+            CTRL: self.enable,
+            SHIFT: self.config.shift_register(),
+            MASK: self.config.mask,
+            ID: ID_VALUE,
+        }
+        return OKAY, values.get(address, 0)
+
+    def _weight(self, write, address, data):
+        if self.enable or self.compute_in_reset:
+            return ERROR, 0
+        word = (address >> 5) & 0x3F
+        part = (address >> 2) & 0x7
+        if not write:
+            return OKAY, (self.memory.words[word] >> (32 * part)) & 0xFFFFFFFF
+        self.staging &= ~(0xFFFFFFFF << (32 * part))
+        self.staging |= (data & 0xFFFFFFFF) << (32 * part)
+        if part == 7:
+            self.memory.words[word] = self.staging
+        return OKAY, 0
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -6,9 +6,19 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from pfe_model import (  # noqa: E402
+    ACCEPTED,
+    CTRL,
+    ERROR,
+    ID,
+    LATE,
+    MASK,
+    OKAY,
+    SHIFT,
+    STATUS,
     AmbiguousTiming,
     Config,
     Encoder,
+    Registers,
     WeightMemory,
     column_from_beats,
     encode_point,
@@ -16,6 +26,7 @@
     requantize,
     rne_shift,
     sat8,
+    weight_address,
 )
 
 
@@ -233,3 +244,58 @@
     assert encoder.tail_known == 1042 + 32766
     encoder.push(encode_point(100, 1, 0, 1042 + 32769))
     assert encoder.tail_known is None
+
+
+# register map
+
+def test_id_reads_release_1_2():
+    assert Registers().transfer(False, ID) == (OKAY, 0x50460012)
+
+
+def test_other_sizes_are_refused():
+    registers = Registers()
+    for size in (0, 1, 3, 4, 5, 6, 7):
+        assert registers.transfer(True, CTRL, 1, size) == (ERROR, 0)
+    assert registers.transfer(False, CTRL) == (OKAY, 0)
+
+
+@pytest.mark.parametrize("address", [
+    CTRL, SHIFT, MASK, STATUS, ACCEPTED, LATE, ID, 0x024, 0x7FC,
+    weight_address(5, 0), weight_address(5, 3), weight_address(63, 7),
+])
+@pytest.mark.parametrize("offset", [1, 2, 3])
+@pytest.mark.parametrize("write", [False, True])
+def test_unaligned_transfer_is_refused(address, offset, write):
+    registers = Registers(list(range(64)))
+    registers.counters.late = 7
+    before = registers.state()
+    assert registers.transfer(write, address | offset, 0xFFFFFFFF) == (ERROR, 0)
+    assert registers.state() == before
+    assert registers.transfer(write, address, 0xFFFFFFFF)[0] == OKAY
+
+
+def test_unaligned_part_seven_does_not_commit():
+    old = 0x1111 << 200
+    new = sum((0xA0 + part) << (32 * part) for part in range(8))
+    registers = Registers([old] * 64)
+    for part in range(7):
+        assert registers.transfer(True, weight_address(9, part), 0xA0 + part)[0] == OKAY
+    for part in range(7):
+        assert registers.transfer(True, weight_address(9, part) | 1 + part % 3, 0)[0] == ERROR
+    assert registers.transfer(True, weight_address(9, 7) | 1, 0xA7)[0] == ERROR
+    assert registers.memory.words[9] == old
+    assert registers.transfer(True, weight_address(9, 7), 0xA7)[0] == OKAY
+    assert registers.memory.words[9] == new
+    assert registers.memory.words[8] == old
+
+
+def test_shift_and_mask_locked_while_enabled():
+    registers = Registers()
+    assert registers.transfer(True, SHIFT, 0x0012_0A05)[0] == OKAY
+    assert registers.transfer(True, CTRL, 1)[0] == OKAY
+    assert registers.transfer(True, MASK, 0x3)[0] == ERROR
+    assert registers.transfer(True, weight_address(0, 0), 0)[0] == ERROR
+    assert registers.transfer(True, CTRL | 2, 0)[0] == ERROR
+    assert registers.transfer(False, CTRL) == (OKAY, 1)
+    assert registers.transfer(False, SHIFT) == (OKAY, 0x0012_0A05)
+    assert registers.transfer(False, MASK) == (OKAY, 0xF)
