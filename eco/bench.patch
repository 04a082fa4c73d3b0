diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-26 00:18:42.166931964 +0000
+++ b/model/gen_cases.py	2026-12-26 00:23:33.881297933 +0000
@@ -6,7 +6,7 @@
 import random
 import shutil
 import sys
-from dataclasses import dataclass, field
+from dataclasses import dataclass, field, replace
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 import gms_model as m  # noqa: E402
@@ -497,7 +497,7 @@
     def core_write(self, op, begin, end):
         registers = self.registers
         address = op.address
-        if address in m.CONFIG_MASKS:
+        if address in m.PENDING_REGISTERS:
             if self.open_commit and not getattr(self.open_commit, "polled", False):
                 raise CaseError(f"{self.s.name}: pending write at hclk {op.start} before the copy is known")
             if registers.commit_pending and self.crossings_between(begin, end):
@@ -1783,6 +1783,370 @@
     return s
 
 
+# Sector mask
+
+PROBE_ETAS = (-250, -180, -110, -40, 30, 100, 170, 240)
+MASK_FIELDS = (0, 12, 24)
+
+
+def masked_set(word, base=None):
+    """Set whose bit 12 r + s of word masks sector s of region r."""
+    return replace(base or m.Config(), mask_barrel=word & 0xFFF, mask_overlap=(word >> 12) & 0xFFF,
+                   mask_endcap=(word >> 24) & 0xFFF)
+
+
+def unmasked(config):
+    return masked_set(0, config)
+
+
+def update_registers(s, config, pending, noise=None):
+    """Write the pending registers that differ from pending, or all of them when it is None."""
+    for address, (name, _) in m.PENDING_REGISTERS.items():
+        value = getattr(config, name)
+        if pending is not None and getattr(pending, name) == value:
+            continue
+        if noise is not None and address in m.SECTOR_MASKS:
+            value |= noise.getrandbits(20) << 12
+        s.write(address, value)
+    return config
+
+
+def probe_crossings(rng, spots):
+    """Crossings of up to eight candidates far apart in eta, so that each is sent unless its sector is masked."""
+    crossings = []
+    for first in range(0, len(spots), len(PROBE_ETAS)):
+        slots = {}
+        for (sector, region), eta in zip(spots[first:first + len(PROBE_ETAS)], PROBE_ETAS):
+            place(slots, sector, region, rng.randrange(3), pt=rng.randint(8, 130), quality=rng.randint(2, 15),
+                  eta=eta, phi=rng.randint(-20, 20), sign=rng.getrandbits(1), charge_valid=1)
+        crossings.append(sectors_from(rng, slots))
+    return crossings
+
+
+def sent_positions(sectors, config):
+    entries = m.crossing_entries(sectors, config)
+    return {e.position for e in m.best_eight(entries, m.cancel(entries, config))}
+
+
+def position(sector, region, index):
+    return sector << 4 | region << 2 | index
+
+
+def check_mask_case(label, config, sectors, kept=(), lost=()):
+    """Make sure that the mask keeps and drops the named candidates, against the same set unmasked."""
+    masked = sent_positions(sectors, config)
+    plain = sent_positions(sectors, unmasked(config))
+    for spot in kept:
+        if spot not in masked or spot in plain:
+            raise CaseError(f"mask: {label}: position {spot:#x} is not kept by the mask alone")
+    for spot in lost:
+        if spot in masked or spot not in plain:
+            raise CaseError(f"mask: {label}: position {spot:#x} is not dropped by the mask alone")
+
+
+def mask_directed(rng):
+    """Directed crossings, each with its set and the candidates that the mask keeps and drops."""
+    phis = local_phi_table()
+    cases = []
+
+    def put(slots, sector, region, index, sphi, **fields):
+        place(slots, sector, region, index, phi=phis[(region, sphi)], charge_valid=1, **fields)
+
+    # Barrel sector 11, overlap sector 0 and endcap sector 6 masked, each the winner of a duplicate
+    # pair, the first two in the wrap pair of sectors 11 and 0
+    slots = {}
+    put(slots, 11, 0, 1, 20, pt=80, quality=12, eta=20)
+    put(slots, 0, 0, 2, -26, pt=60, quality=10, eta=22)
+    put(slots, 0, 1, 0, -20, pt=90, quality=13, eta=100)
+    put(slots, 11, 1, 2, 26, pt=70, quality=9, eta=103)
+    put(slots, 6, 2, 1, 10, pt=120, quality=14, eta=-200)
+    put(slots, 7, 2, 0, -38, pt=100, quality=11, eta=-198)
+    put(slots, 5, 2, 2, 58, pt=50, quality=8, eta=-201)
+    cases.append(("wrap, one sector in each region", masked_set(1 << 11 | 1 << 12 | 1 << 30), slots,
+                  [position(0, 0, 2), position(11, 1, 2), position(7, 2, 0), position(5, 2, 2)],
+                  [position(11, 0, 1), position(0, 1, 0), position(6, 2, 1)]))
+
+    # Barrel sector 0, overlap sector 11 and endcap sectors 0 and 11, committed with a new minimum and
+    # window; sector 0 must be masked in its wrap pass too
+    slots = {}
+    put(slots, 0, 0, 0, -30, pt=70, quality=13, eta=-60)
+    put(slots, 11, 0, 0, 20, pt=40, quality=9, eta=-58)
+    put(slots, 11, 1, 1, 22, pt=110, quality=15, eta=90)
+    put(slots, 0, 1, 1, -24, pt=30, quality=8, eta=92)
+    put(slots, 0, 2, 0, 5, pt=95, quality=14, eta=180)
+    put(slots, 1, 2, 1, -43, pt=45, quality=9, eta=183)
+    put(slots, 11, 2, 2, 12, pt=85, quality=15, eta=-150)
+    put(slots, 10, 2, 0, 60, pt=35, quality=10, eta=-152)
+    config = masked_set(1 << 0 | 1 << 23 | 1 << 24 | 1 << 35, m.Config(qmin=2, cancel=0x0608))
+    cases.append(("wrap, both ends of each region", config, slots,
+                  [position(11, 0, 0), position(0, 1, 1), position(1, 2, 1), position(10, 2, 0)],
+                  [position(0, 0, 0), position(11, 1, 1), position(0, 2, 0), position(11, 2, 2)]))
+
+    # Masked winners inside a sector and in the middle of a chain across sectors
+    slots = {}
+    put(slots, 3, 0, 1, 0, pt=100, quality=14, eta=40)
+    put(slots, 3, 1, 2, 2, pt=60, quality=9, eta=42)
+    put(slots, 8, 2, 0, 5, pt=70, quality=15, eta=110)
+    put(slots, 8, 1, 0, 3, pt=65, quality=10, eta=112)
+    put(slots, 5, 0, 0, 0, pt=90, quality=12, eta=-100)
+    put(slots, 6, 0, 1, -48, pt=80, quality=12, eta=-100)
+    put(slots, 7, 0, 2, -96, pt=70, quality=12, eta=-100)
+    cases.append(("duplicates of masked winners", masked_set(1 << 3 | 1 << 6 | 1 << 32), slots,
+                  [position(3, 1, 2), position(8, 1, 0), position(7, 0, 2)],
+                  [position(3, 0, 1), position(8, 2, 0)]))
+
+    # Twelve candidates, the four best masked, so that the four lowest are sent
+    slots = {}
+    spots = rng.sample([(sector, region) for region in range(3) for sector in range(12)], 12)
+    for number, (sector, region) in enumerate(spots):
+        place(slots, sector, region, rng.randrange(3), pt=200 - 10 * number, quality=9, eta=-250 + 40 * number,
+              phi=rng.randint(-10, 10), charge_valid=1)
+    word = sum(1 << (12 * region + sector) for sector, region in spots[:4])
+    indexes = {key[:2]: key[2] for key in slots}
+    cases.append(("best four masked", masked_set(word), slots,
+                  [position(*spot, indexes[spot]) for spot in spots[8:]],
+                  [position(*spot, indexes[spot]) for spot in spots[:4]]))
+
+    result = []
+    for label, config, slots, kept, lost in cases:
+        sectors = sectors_from(rng, slots)
+        check_mask_case(label, config, sectors, kept, lost)
+        result.append((config, sectors))
+    return result
+
+
+def mask_patterns():
+    """Each bit of the position code and its complement, single bits at the ends of each field, all bits."""
+    patterns = []
+    for bit in range(6):
+        word = sum(1 << spot for spot in range(36) if spot >> bit & 1)
+        patterns += [word, word ^ (1 << 36) - 1]
+    patterns += [1 << (low + end) for low in MASK_FIELDS for end in (0, 11)]
+    patterns.append((1 << 36) - 1)
+    return patterns
+
+
+def commit_probe(rng, region_shift):
+    """Eight candidates in sectors that the two sweep masks split between them."""
+    slots = {}
+    for sector, eta in zip((0, 1, 2, 3, 5, 7, 8, 10), PROBE_ETAS):
+        place(slots, sector, (sector + region_shift) % 3, rng.randrange(3), pt=rng.randint(8, 130),
+              quality=rng.randint(2, 15), eta=eta, phi=rng.randint(-20, 20), charge_valid=1)
+    return sectors_from(rng, slots)
+
+
+def case_mask(seed):
+    s = Scenario("mask", seed)
+    rng = s.rng
+    start(s)
+    s.idle_until(20)
+
+    # Reset values, read-back, unused bits and the map around the masks
+    for address in m.SECTOR_MASKS:
+        s.read(address, expect_data=0)
+    for address in m.SECTOR_MASKS:
+        s.write(address, 0xFFFFFFFF)
+        s.read(address, expect_data=0xFFF)
+        pattern = rng.getrandbits(32)
+        s.write(address, pattern)
+        s.read(address, expect_data=pattern & 0xFFF)
+    for address in m.PENDING_REGISTERS:
+        s.read(address)
+    for address in (0x118, 0x11C, 0x128, 0x138, 0x13C):
+        s.write(address, 0xFFFFFFFF)
+        s.read(address)
+    for address in m.SECTOR_MASKS:
+        s.write(address + 2, 0xFFFFFFFF)
+        s.write(address, 0xFFFFFFFF, size=1)
+        s.read(address, size=0)
+    s.write(m.ADDR_CANCEL, 0x0A0B)
+    for address in m.PENDING_REGISTERS:
+        s.read(address)
+    pending = None
+
+    # Crossings: directed cases, then every pattern over probes of all 36 sectors, then all bits on
+    # a full crossing without calorimeter data
+    directed = mask_directed(rng)
+    patterns = mask_patterns()
+    probes = []
+    for word in patterns:
+        spots = [(sector, region) for region in range(3) for sector in range(12)]
+        rng.shuffle(spots)
+        probes += [(masked_set(word), sectors) for sectors in probe_crossings(rng, spots)]
+    full = traffic(rng, occupancy=0.9, duplicates=0.3)
+    if sent_positions(full, m.Config()) == set() or sent_positions(full, masked_set((1 << 36) - 1)):
+        raise CaseError("mask: the full crossing does not show the mask")
+    early = masked_set(0x50A * 0x001001001)
+    late = masked_set(0x0A5 * 0x001001001)
+    offsets = list(range(-4, 34))
+    sweep = [commit_probe(rng, number) for number in range(len(offsets))]
+    for sectors in sweep:
+        if sent_positions(sectors, early) & sent_positions(sectors, late):
+            raise CaseError("mask: a sweep probe is sent under both masks")
+    held = masked_set(rng.getrandbits(36))
+    written = masked_set(rng.getrandbits(36))
+    spots = [(sector, region) for region in range(3) for sector in range(12)]
+    resets = probe_crossings(rng, spots)
+    configs = [m.Config()] + [c for c, _ in directed] + [early, late]
+    everything = [x for _, x in directed + probes] + sweep + resets
+    s.load_tables(used_addresses(everything, configs))
+    print(f"  mask: {len(directed)} directed crossings, {len(patterns)} patterns over {len(probes)} probes, "
+          f"commit at {len(offsets)} offsets", flush=True)
+
+    edge = s.bus_free_core_edge() + 20
+    bx = 700
+    current = m.Config()
+    for config, sectors in directed + probes + [(masked_set((1 << 36) - 1), full)]:
+        if config != current:
+            s.idle_until(hclk_edge_after(core_time(edge + 60)))
+            pending = update_registers(s, config, pending, noise=rng)
+            commit(s)
+            edge = s.bus_free_core_edge() + 5
+            current = config
+        s.crossing(edge, bx, sectors)
+        if sectors is not full:
+            s.calo_crossing(edge - 20, bx, realistic_grid(rng))
+        edge += 25
+        bx += 1
+    s.idle_until(hclk_edge_after(core_time(edge + 80)))
+    s.read(m.ADDR_ISO_MISS, expect_data=0)
+
+    # Commit at each core cycle from 4 before to 33 after the COMMIT address phase. A crossing between
+    # the mask writes and the commit must keep the old mask.
+    pending = update_registers(s, early, pending)
+    commit(s)
+    edge = s.bus_free_core_edge() + 5
+    for sectors in sweep[:2]:
+        s.crossing(edge, bx, sectors)
+        s.calo_crossing(edge - 20, bx, realistic_grid(rng))
+        edge += 25
+        bx += 1
+    s.idle_until(hclk_edge_after(core_time(edge + 40)))
+    for number, offset in enumerate(offsets):
+        new = late if number % 2 == 0 else early
+        pending = update_registers(s, new, pending, noise=rng)
+        quiet = max(edge, s.bus_free_core_edge() + 2)
+        s.crossing(quiet, bx, sweep[number])
+        s.calo_crossing(quiet - 20, bx, realistic_grid(rng))
+        at = hclk_edge_after(core_time(quiet + 30))
+        first = core_edge_after(hclk_time(at)) + offset
+        starts = [first + 25 * k for k in range(3)]
+        commit(s, at=at, race=int(racing(starts, at)))
+        for k, start_edge in enumerate(starts):
+            crossing_bx = (bx + 1 + k) % 4096
+            s.crossing(start_edge, crossing_bx, sweep[(number + 1 + k) % len(sweep)])
+            s.calo_crossing(start_edge - 20, crossing_bx, realistic_grid(rng))
+        bx += 4
+        s.poll(m.ADDR_COMMIT, 0, tries=3)
+        edge = starts[-1] + 25
+    s.idle_until(hclk_edge_after(core_time(edge + 80)))
+
+    # rst_n clears the active masks and the pending ones written after the last commit
+    pending = update_registers(s, held, pending)
+    commit(s)
+    edge = s.bus_free_core_edge() + 5
+    for sectors in resets[:2]:
+        s.crossing(edge, bx, sectors)
+        s.calo_crossing(edge - 20, bx, realistic_grid(rng))
+        edge += 25
+        bx += 1
+    s.idle_until(hclk_edge_after(core_time(edge)))
+    pending = update_registers(s, written, pending)
+    low = max(edge + 40, s.bus_free_core_edge() + 10)
+    s.idle_until(hclk_edge_after(core_time(low + 20)))
+    release = s.core_reset(low, 16)
+    s.read(m.ADDR_BRIDGE, at=max(s.cursor_max, hclk_edge_after(core_time(release + 3) + 25)))
+    for address in m.SECTOR_MASKS:
+        s.read(address, expect_resp=RESP_OKAY, expect_data=0)
+    pending = m.Config()
+    edge = s.bus_free_core_edge() + 5
+    for sectors in resets[2:4]:
+        s.crossing(edge, bx, sectors)
+        s.calo_crossing(edge - 20, bx, realistic_grid(rng))
+        edge += 25
+        bx += 1
+    s.idle_until(hclk_edge_after(core_time(edge + 40)))
+    commit(s)
+    edge = s.bus_free_core_edge() + 5
+    s.crossing(edge, bx, resets[4])
+    s.calo_crossing(edge - 20, bx, realistic_grid(rng))
+    edge += 25
+    bx += 1
+
+    # hresetn leaves both sets: the masks read back and still apply
+    s.idle_until(hclk_edge_after(core_time(edge + 40)))
+    pending = update_registers(s, held, pending)
+    commit(s)
+    edge = s.bus_free_core_edge() + 5
+    s.crossing(edge, bx, resets[0])
+    s.calo_crossing(edge - 20, bx, realistic_grid(rng))
+    bx += 1
+    pulse = hclk_edge_after(core_time(edge + 10))
+    s.idle_until(pulse)
+    s.hreset(pulse, 2)
+    for number, (address, (name, _)) in enumerate(m.SECTOR_MASKS.items()):
+        s.read(address, at=pulse + 2 if number == 0 else None, expect_data=getattr(held, name))
+    s.read(m.ADDR_COMMIT, expect_data=0)
+    edge = s.bus_free_core_edge() + 5
+    for sectors in resets[1:3]:
+        s.crossing(edge, bx, sectors)
+        s.calo_crossing(edge - 20, bx, realistic_grid(rng))
+        edge += 25
+        bx += 1
+    s.idle_until(hclk_edge_after(core_time(edge + 80)))
+    s.read(m.ADDR_STATUS, expect_data=0)
+    s.read(m.ADDR_ISO_MISS, expect_data=0)
+    s.finish()
+    return s
+
+
+def case_mask_traffic(seed):
+    s = Scenario("mask_traffic", seed)
+    rng = s.rng
+    s.junk = 4
+    start(s)
+    crossings = [traffic(rng, occupancy=0.3, duplicates=0.3) for _ in range(160)]
+    base = m.Config(qmin=2, iso_thr=0x000E0006, cancel=0x0000040A)
+    first_set = masked_set(1 << 0 | 1 << 11 | 1 << 17 | 1 << 18 | 1 << 24 | 1 << 33, base)
+    second_set = masked_set(1 << 4 | 1 << 12 | 1 << 23 | 1 << 29 | 1 << 35, base)
+    s.idle_until(20)
+    update_registers(s, first_set, None)
+    commit(s)
+    s.load_tables(used_addresses(crossings, [first_set, second_set]))
+    first = s.bus_free_core_edge() + 40
+    s.idle_until(hclk_edge_after(core_time(first)) + 2)
+    bx = rng.randrange(4096)
+    starts = []
+    for index, sectors in enumerate(crossings):
+        edge = first + 25 * index
+        s.crossing(edge, (bx + index) % 4096, sectors)
+        s.calo_crossing(edge - 30, (bx + index) % 4096, realistic_grid(rng))
+        starts.append(edge)
+    for label, config in (("first", first_set), ("second", second_set)):
+        dropped = sum(len(sent_positions(x, unmasked(config)) - sent_positions(x, config)) for x in crossings)
+        if dropped == 0:
+            raise CaseError(f"mask_traffic: the {label} mask changes no output")
+        print(f"  {label} mask: {dropped} muons of the unmasked traffic are not sent", flush=True)
+
+    # Keep the bus busy during traffic, then commit the second mask while crossings arrive every 25 cycles
+    hedge = hclk_edge_after(core_time(first))
+    for step in range(20):
+        s.read(rng.choice((m.ADDR_ID, m.ADDR_QMIN, m.ADDR_MASK_BARREL, m.ADDR_MASK_OVERLAP, m.ADDR_MASK_ENDCAP)),
+               at=max(s.cursor_max, hedge + 20 * step))
+    update_registers(s, second_set, first_set)
+    at = s.cursor_max + 40
+    commit(s, at=at, race=int(racing(starts, at)))
+    s.poll(m.ADDR_COMMIT, 0, tries=3)
+    if hclk_time(s.cursor_max) > core_time(starts[-1]):
+        raise CaseError("mask_traffic: the bus schedule outlasts the traffic")
+    s.idle_until(hclk_edge_after(core_time(starts[-1] + 80)))
+    s.read(m.ADDR_STATUS, expect_data=0)
+    s.read(m.ADDR_ISO_MISS, expect_data=0)
+    s.sustained = (1, len(crossings) - 1)
+    s.finish()
+    return s
+
+
 CASES = {
     "workload": (case_workload, 1),
     "random": (case_random, 2),
@@ -1794,6 +2158,8 @@
     "reset_sweep": (case_reset_sweep, 8),
     "ahb": (case_ahb, 9),
     "bridge": (case_bridge, 10),
+    "mask": (case_mask, 11),
+    "mask_traffic": (case_mask_traffic, 12),
 }
 
 
diff -ruN a/model/gms_model.py b/model/gms_model.py
--- a/model/gms_model.py	2026-12-26 00:18:42.167076816 +0000
+++ b/model/gms_model.py	2026-12-26 00:28:16.130679164 +0000
@@ -31,6 +31,9 @@
 ADDR_COMMIT = 0x114
 ADDR_STATUS = 0x120
 ADDR_ISO_MISS = 0x124
+ADDR_MASK_BARREL = 0x12C
+ADDR_MASK_OVERLAP = 0x130
+ADDR_MASK_ENDCAP = 0x134
 ADDR_ETA_TABLE = 0x400
 ADDR_PHI_TABLE = 0x800
 
@@ -104,6 +107,9 @@
     qmin: int = 0x00000000
     iso_thr: int = 0x00280014
     cancel: int = 0x00000408
+    mask_barrel: int = 0x00000000
+    mask_overlap: int = 0x00000000
+    mask_endcap: int = 0x00000000
 
     def remap(self, quality):
         word = self.qremap_lo if quality < 8 else self.qremap_hi
@@ -129,6 +135,10 @@
     def cancel_phi(self):
         return (self.cancel >> 8) & 0x3F
 
+    def masked(self, sector, region):
+        word = (self.mask_barrel, self.mask_overlap, self.mask_endcap)[region]
+        return (word >> sector) & 1
+
 
 CONFIG_MASKS = {
     ADDR_QREMAP_LO: ("qremap_lo", 0xFFFFFFFF),
@@ -138,16 +148,24 @@
     ADDR_CANCEL: ("cancel", 0x00003F3F),
 }
 
+SECTOR_MASKS = {
+    ADDR_MASK_BARREL: ("mask_barrel", 0x00000FFF),
+    ADDR_MASK_OVERLAP: ("mask_overlap", 0x00000FFF),
+    ADDR_MASK_ENDCAP: ("mask_endcap", 0x00000FFF),
+}
+
+PENDING_REGISTERS = {**CONFIG_MASKS, **SECTOR_MASKS}
+
 
 def config_write(config, address, data):
-    name, mask = CONFIG_MASKS[address]
+    name, mask = PENDING_REGISTERS[address]
     values = dict(config.__dict__)
     values[name] = data & mask
     return Config(**values)
 
 
 def config_read(config, address):
-    name, _ = CONFIG_MASKS[address]
+    name, _ = PENDING_REGISTERS[address]
     return getattr(config, name)
 
 
@@ -194,8 +212,9 @@
         for region in range(REGIONS):
             for index, word in enumerate(unpack_sector(sectors[sector][region])):
                 candidate = Candidate.unpack(word)
-                entries.append(Entry(sector, region, index, word, candidate,
-                                     sort_key(candidate, config),
+                # Empty every candidate of a masked sector
+                key = 0 if config.masked(sector, region) else sort_key(candidate, config)
+                entries.append(Entry(sector, region, index, word, candidate, key,
                                      config.remap(candidate.quality),
                                      scaled_phi(region, candidate.phi)))
     return entries
@@ -628,7 +647,7 @@
     def domain(address):
         if address in (ADDR_ID, ADDR_BRIDGE):
             return "hclk"
-        if address in CONFIG_MASKS or address in (ADDR_COMMIT, ADDR_STATUS, ADDR_ISO_MISS):
+        if address in PENDING_REGISTERS or address in (ADDR_COMMIT, ADDR_STATUS, ADDR_ISO_MISS):
             return "core"
         if ADDR_ETA_TABLE <= address < ADDR_PHI_TABLE + 0x400:
             return "core"
@@ -662,7 +681,7 @@
             return ID_VALUE
         if address == ADDR_BRIDGE:
             return self.core_reset
-        if address in CONFIG_MASKS:
+        if address in PENDING_REGISTERS:
             return config_read(self.pending, address)
         if address == ADDR_COMMIT:
             return self.commit_pending
@@ -677,7 +696,7 @@
         return word
 
     def write(self, address, data):
-        if address in CONFIG_MASKS:
+        if address in PENDING_REGISTERS:
             self.pending = config_write(self.pending, address, data)
         elif address == ADDR_COMMIT:
             if data & 1:
diff -ruN a/model/test_gms_model.py b/model/test_gms_model.py
--- a/model/test_gms_model.py	2026-12-26 00:18:42.167157948 +0000
+++ b/model/test_gms_model.py	2026-12-26 00:22:10.507058939 +0000
@@ -222,5 +222,64 @@
         self.assertEqual(registers.access(m.ADDR_BRIDGE, 2, 0), (m.OKAY, 1))
 
 
+class SectorMask(unittest.TestCase):
+
+    def test_masked_sector_gives_empty_keys(self):
+        candidate = m.Candidate(pt=100, quality=5)
+        sectors = crossing_with({(4, 1, 1): candidate, (4, 0, 1): candidate})
+        config = m.Config(mask_overlap=1 << 4)
+        keys = {(e.sector, e.region, e.index): e.key for e in m.crossing_entries(sectors, config)}
+        self.assertEqual(keys[(4, 1, 1)], 0)
+        self.assertEqual(keys[(4, 0, 1)], 5 << 9 | 100)
+
+    def test_masked_winner_cancels_nothing(self):
+        # The overlap candidate wins on pT; masked, it leaves the barrel one alone
+        barrel = m.Candidate(pt=50, quality=8, eta=10, phi=5)
+        overlap = m.Candidate(pt=60, quality=8, eta=12, phi=56)
+        sectors = crossing_with({(3, 0, 0): barrel, (3, 1, 2): overlap})
+        config = m.Config(mask_overlap=1 << 3)
+        entries = m.crossing_entries(sectors, config)
+        self.assertEqual(m.cancel(entries, config), set())
+        self.assertEqual([e.position for e in m.best_eight(entries, set())], [3 << 4])
+
+    def test_wrap_pair_uses_bit_0(self):
+        # Sector 0 wins the tie against sector 11 by position; either mask bit leaves the other kept
+        late = m.Candidate(pt=40, quality=9, eta=-3, phi=20)
+        early = m.Candidate(pt=40, quality=9, eta=-3, phi=-26)
+        sectors = crossing_with({(11, 0, 1): late, (0, 0, 2): early})
+        for word, kept in ((1 << 0, 11 << 4 | 1), (1 << 11, 2)):
+            config = m.Config(mask_barrel=word)
+            entries = m.crossing_entries(sectors, config)
+            dropped = m.cancel(entries, config)
+            self.assertEqual(dropped, set())
+            self.assertEqual([e.position for e in m.best_eight(entries, dropped)], [kept])
+
+    def test_all_bits_send_nothing(self):
+        candidate = m.Candidate(pt=30, quality=12, eta=40, phi=3)
+        placements = {(sector, region, 0): candidate for sector in range(12) for region in range(3)}
+        config = m.Config(mask_barrel=0xFFF, mask_overlap=0xFFF, mask_endcap=0xFFF)
+        eta_table, phi_table = flat_tables()
+        result = m.process_crossing(crossing_with(placements), config, eta_table, phi_table, lambda i: None)
+        self.assertEqual(result.words, [0] * 8)
+        self.assertEqual(result.misses, 0)
+
+    def test_mask_registers(self):
+        registers = m.Registers()
+        for address in (m.ADDR_MASK_BARREL, m.ADDR_MASK_OVERLAP, m.ADDR_MASK_ENDCAP):
+            self.assertEqual(registers.access(address, 2, 0), (m.OKAY, 0))
+        for address in (0x118, 0x11C, 0x128, 0x138):
+            self.assertEqual(registers.access(address, 2, 1, 1), (m.ERROR, 0))
+        self.assertEqual(registers.access(m.ADDR_MASK_OVERLAP, 2, 1, 0xFFFFF801), (m.OKAY, 0))
+        self.assertEqual(registers.access(m.ADDR_MASK_OVERLAP, 2, 0), (m.OKAY, 0x801))
+        self.assertEqual(registers.crossing_start().masked(11, m.OVERLAP), 0)
+        registers.access(m.ADDR_COMMIT, 2, 1, 1)
+        active = registers.crossing_start()
+        self.assertEqual([active.masked(s, m.OVERLAP) for s in (0, 1, 11)], [1, 0, 1])
+        self.assertEqual(active.masked(11, m.BARREL), 0)
+        registers.reset_core()
+        self.assertEqual(registers.access(m.ADDR_MASK_OVERLAP, 2, 0), (m.OKAY, 0))
+        self.assertEqual(registers.crossing_start().mask_overlap, 0)
+
+
 if __name__ == "__main__":
     unittest.main()
diff -ruN a/tb/gms_tb.sv b/tb/gms_tb.sv
--- a/tb/gms_tb.sv	2026-12-26 00:18:42.166758739 +0000
+++ b/tb/gms_tb.sv	2026-12-26 00:25:55.412315894 +0000
@@ -284,7 +284,8 @@
     int low;
     int tick;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
-    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
+    // The patched generator writes every run's cases beside the patched sources
+    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "build/mask/src/tests/cases";
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.998;
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 20;
