# Reference model checks on hand-worked cases

import unittest

import gms_model as m


def crossing_with(placements):
    """Build 12 sectors from {(sector, region, index): Candidate}."""
    sectors = []
    for sector in range(m.SECTORS):
        regions = []
        for region in range(m.REGIONS):
            regions.append(m.pack_sector([placements.get((sector, region, index), m.Candidate())
                                          for index in range(m.CANDIDATES)]))
        sectors.append(tuple(regions))
    return sectors


def flat_tables(eta_word=0, phi_word=0):
    return [eta_word] * 256, [phi_word] * 256


class Scaling(unittest.TestCase):

    def test_overlap_rounds_to_nearest(self):
        # 100 x 437 + 2048 = 45748, / 4096 = 11.17
        self.assertEqual(m.scaled_phi(m.OVERLAP, 100), 11)
        # -43700 + 2048 = -41652, / 4096 = -10.17, floor -11
        self.assertEqual(m.scaled_phi(m.OVERLAP, -100), -11)

    def test_endcap_sector_edges(self):
        self.assertEqual(m.scaled_phi(m.ENDCAP, 180), 24)
        self.assertEqual(m.scaled_phi(m.ENDCAP, -180), -24)
        self.assertEqual(m.scaled_phi(m.BARREL, -512), -512)

    def test_global_phi_wraps(self):
        self.assertEqual(m.global_phi(0, -30), 570)
        self.assertEqual(m.global_phi(11, 23), 575)
        self.assertEqual(m.global_phi(11, 24), 0)


class Rank(unittest.TestCase):

    def test_key_and_minimum(self):
        candidate = m.Candidate(pt=100, quality=5)
        self.assertEqual(m.sort_key(candidate, m.Config()), 5 << 9 | 100)
        self.assertEqual(m.sort_key(candidate, m.Config(qmin=6)), 0)
        self.assertEqual(m.sort_key(m.Candidate(pt=0, quality=15), m.Config()), 0)

    def test_remap_register_layout(self):
        config = m.Config(qremap_lo=0x0000000F, qremap_hi=0x10000000)
        self.assertEqual(config.remap(0), 15)
        self.assertEqual(config.remap(1), 0)
        self.assertEqual(config.remap(15), 1)


class Cancellation(unittest.TestCase):

    def test_barrel_overlap_higher_pt_kept(self):
        barrel = m.Candidate(pt=50, quality=8, eta=10, phi=5)
        overlap = m.Candidate(pt=60, quality=8, eta=12, phi=56)
        self.assertEqual(m.scaled_phi(m.OVERLAP, 56), 6)
        entries = m.crossing_entries(crossing_with({(3, 0, 0): barrel, (3, 1, 2): overlap}), m.Config())
        self.assertEqual(m.cancel(entries, m.Config()), {3 << 4 | 0 << 2 | 0})

    def test_barrel_endcap_never_judged(self):
        barrel = m.Candidate(pt=50, quality=8, eta=10, phi=5)
        endcap = m.Candidate(pt=60, quality=8, eta=10, phi=37)
        entries = m.crossing_entries(crossing_with({(3, 0, 0): barrel, (3, 2, 0): endcap}), m.Config())
        self.assertEqual(m.cancel(entries, m.Config()), set())

    def test_sector_11_against_sector_0(self):
        # Sector 11 phi 20 is -28 in the frame of sector 0
        late = m.Candidate(pt=40, quality=9, eta=-3, phi=20)
        early = m.Candidate(pt=40, quality=9, eta=-3, phi=-26)
        entries = m.crossing_entries(crossing_with({(11, 0, 1): late, (0, 0, 2): early}), m.Config())
        self.assertEqual(m.cancel(entries, m.Config()), {11 << 4 | 1})

    def test_remap_decides_and_empty_never_matches(self):
        config = m.Config(qremap_lo=0x76543210, qremap_hi=0x1EDCBA98, qmin=4)
        rejected = m.Candidate(pt=20, quality=15, eta=0, phi=0)
        barrel = m.Candidate(pt=10, quality=4, eta=0, phi=0)
        entries = m.crossing_entries(crossing_with({(2, 1, 0): rejected, (2, 0, 0): barrel}), config)
        self.assertEqual(m.cancel(entries, config), set())

    def test_each_pair_on_its_own(self):
        # A chain a-b-c drops b by a and c by b even though b itself is dropped
        a = m.Candidate(pt=90, quality=10, eta=0, phi=0)
        b = m.Candidate(pt=80, quality=10, eta=0, phi=-48)
        c = m.Candidate(pt=70, quality=10, eta=0, phi=-96)
        entries = m.crossing_entries(crossing_with({(5, 0, 0): a, (6, 0, 0): b, (7, 0, 0): c}), m.Config())
        self.assertEqual(m.cancel(entries, m.Config()), {6 << 4, 7 << 4})


class Sorting(unittest.TestCase):

    def test_equal_keys_by_position(self):
        first = m.Candidate(pt=30, quality=7, eta=50, phi=0)
        second = m.Candidate(pt=30, quality=7, eta=-50, phi=0)
        entries = m.crossing_entries(crossing_with({(5, 0, 0): first, (0, 2, 1): second}), m.Config())
        best = m.best_eight(entries, set())
        self.assertEqual([e.position for e in best], [0 << 4 | 2 << 2 | 1, 5 << 4])


class Extrapolation(unittest.TestCase):

    def test_negative_eta_and_charge(self):
        candidate = m.Candidate(pt=24, quality=3, eta=-100, phi=10, sign=1, charge_valid=1)
        entries = m.crossing_entries(crossing_with({(4, 0, 0): candidate}), m.Config())
        entry = [e for e in entries if e.key][0]
        self.assertEqual(m.table_address(candidate), 3 << 4 | 6)
        # gphi = 4 x 48 + 24 + 10 = 226, negative charge subtracts dphi
        self.assertEqual(m.extrapolate(entry, 5, 7), (-105, 219, 226))

    def test_vertex_eta_limit(self):
        candidate = m.Candidate(pt=8, quality=3, eta=250, phi=0)
        entries = m.crossing_entries(crossing_with({(0, 2, 0): candidate}), m.Config())
        entry = [e for e in entries if e.key][0]
        self.assertEqual(m.extrapolate(entry, 0, 0)[0], 223)
        self.assertEqual(m.extrapolate(entry, m.unsigned(-40, 9), 0)[0], 210)


class Window(unittest.TestCase):

    def test_first_row(self):
        self.assertEqual(sorted({r for r, _ in m.window_cells(0, 0)}), [12, 13, 14, 15])
        self.assertEqual(sorted({r for r, _ in m.window_cells(15, 0)}), [13, 14, 15, 16])
        self.assertEqual(sorted({r for r, _ in m.window_cells(-223, 0)}), [0, 1])
        self.assertEqual(sorted({r for r, _ in m.window_cells(223, 0)}), [26, 27])

    def test_columns_wrap(self):
        self.assertEqual(sorted({c for _, c in m.window_cells(0, 575)}), [0, 34, 35])
        self.assertEqual(sorted({c for _, c in m.window_cells(0, 0)}), [0, 1, 35])

    def test_beat_layout(self):
        grid = m.empty_grid()
        grid[4 * 2 + 3][12 * 1 + 11] = 17
        word = m.beat_word(grid, 2 * 3 + 1, spare=0xFFFF)
        self.assertEqual((word >> (64 * 3 + 5 * 11)) & 0x1F, 17)
        copy = m.empty_grid()
        m.write_beat(copy, 7, word)
        self.assertEqual(copy, grid)


class OutputWord(unittest.TestCase):

    def test_single_muon(self):
        candidate = m.Candidate(pt=17, quality=6, eta=-20, phi=-5, sign=0, charge_valid=1, address=0x3FFF)
        sectors = crossing_with({(2, 0, 1): candidate})
        eta_table, phi_table = flat_tables(eta_word=3, phi_word=0x3FE)
        grid = m.empty_grid()
        grid[12][7] = 9
        result = m.process_crossing(sectors, m.Config(), eta_table, phi_table, lambda i: grid)
        # gphi = 96 + 24 - 5 = 115, vertex phi = 115 - 2 = 113, column 7; vertex eta -23, row 12
        expected = (17 | 6 << 9 | m.unsigned(-23, 9) << 13 | 113 << 22 | 1 << 33 | 3 << 34
                    | (2 << 4 | 1) << 36 | 1 << 44 | m.unsigned(-20, 9) << 45 | 115 << 54)
        self.assertEqual(result.words[0], expected)
        self.assertEqual(result.words[1:], [0] * 7)
        self.assertEqual(result.sums[0], 9)


class CaloTiming(unittest.TestCase):

    def run_offset(self, lead):
        """Muon crossing at edge 200 with bx 7; calorimeter beat 0 at 200 - lead, stream every 25."""
        mu_rows = {}
        candidate = m.Candidate(pt=9, quality=5, eta=0, phi=0)
        for sector in range(12):
            data = m.pack_sector([candidate] * 3) if sector % 2 == 0 else 0
            mu_rows[200 + sector] = m.MuRow(1, int(sector == 0), 7, data, 0, 0)
        calo_rows = {}
        for crossing in range(-4, 5):
            bx = 7 + crossing
            start = 200 - lead + 25 * crossing
            for beat in range(21):
                calo_rows[start + beat] = m.CaloRow(1, beat, bx, 0)
        timeline = m.CoreTimeline(400, mu_rows, calo_rows, {0: 0, 20: 1})
        crossing = timeline.crossings[0]
        source = timeline.iso_source(crossing)
        return [source(i) is not None for i in range(8)]

    def test_lead_and_lag_limits(self):
        self.assertEqual(self.run_offset(53), [True] * 8)
        self.assertEqual(self.run_offset(54), [True] * 7 + [False])
        self.assertEqual(self.run_offset(-10), [True] * 8)
        self.assertEqual(self.run_offset(-11), [False] + [True] * 7)


class CaloTimeout(unittest.TestCase):

    def flags(self, last_beat_edge):
        """Flag of slot 2 after each edge, for beats 0 to 19 of bx 6 from edge 40 and beat 20 at last_beat_edge."""
        calo_rows = {40 + beat: m.CaloRow(1, beat, 6, 0) for beat in range(20)}
        calo_rows[last_beat_edge] = m.CaloRow(1, 20, 6, 0)
        timeline = m.CoreTimeline(400, {}, calo_rows, {0: 0, 20: 1})
        return [timeline.flag[edge][2] for edge in range(600)]

    def test_set_before_the_timeout_counts(self):
        # Beat 0 is written at 42 (w) and times out at 242. Beat 20 at 239 sets the flag at 241, edge w + 199.
        flags = self.flags(239)
        self.assertEqual(flags[240], 0)
        self.assertEqual(flags[241], 1)
        self.assertEqual(flags[242], 0)

    def test_set_at_the_timeout_is_dropped(self):
        # Beat 20 at 240 would set the flag at 242, the edge of the time-out clear
        flags = self.flags(240)
        self.assertEqual(flags[41:600], [0] * 559)

    def test_late_set_is_dropped(self):
        # Beat 20 at 298 is written at 300, 58 edges after the time-out
        flags = self.flags(298)
        self.assertEqual(flags[41:600], [0] * 559)

    def test_late_set_leaves_no_sums(self):
        # A muon crossing of bx 6 after the late write finds the slot empty
        mu_rows = {}
        candidate = m.Candidate(pt=9, quality=5, eta=0, phi=0)
        for sector in range(12):
            mu_rows[310 + sector] = m.MuRow(1, int(sector == 0), 6, m.pack_sector([candidate] * 3), 0, 0)
        calo_rows = {40 + beat: m.CaloRow(1, beat, 6, 0) for beat in range(20)}
        calo_rows[298] = m.CaloRow(1, 20, 6, 0)
        timeline = m.CoreTimeline(400, mu_rows, calo_rows, {0: 0, 20: 1})
        source = timeline.iso_source(timeline.crossings[0])
        self.assertEqual([source(i) for i in range(8)], [None] * 8)
        self.assertEqual(timeline.snapshots, [])


class Framing(unittest.TestCase):

    def test_reset_release_and_errors(self):
        # rst_n high from edge 30: mu_first at 32 ignored, 33 taken, 45 error, 58 taken, then no mu_valid
        rows = {32: m.MuRow(1, 1), 33: m.MuRow(1, 1)}
        for sector in range(1, 12):
            rows[33 + sector] = m.MuRow(1, 0)
        rows[45] = m.MuRow(1, 1)
        rows[58] = m.MuRow(1, 1)
        rows[59] = m.MuRow(0, 0)
        timeline = m.CoreTimeline(120, rows, {}, {0: 0, 30: 1})
        self.assertEqual([c.start for c in timeline.crossings], [33, 58])
        self.assertEqual(timeline.mu_frame_edges, [45] + list(range(59, 70)))
        self.assertTrue(timeline.crossings[1].dropped)


class Registers(unittest.TestCase):

    def test_errors_and_pending_set(self):
        registers = m.Registers()
        self.assertEqual(registers.access(m.ADDR_ID, 2, 0), (m.OKAY, m.ID_VALUE))
        self.assertEqual(registers.access(m.ADDR_ID, 2, 1, 5), (m.ERROR, 0))
        self.assertEqual(registers.access(0x118, 2, 0), (m.ERROR, 0))
        self.assertEqual(registers.access(m.ADDR_QMIN, 1, 1, 3), (m.ERROR, 0))
        self.assertEqual(registers.access(m.ADDR_QMIN + 2, 2, 1, 3), (m.ERROR, 0))
        self.assertEqual(registers.access(m.ADDR_QMIN, 2, 1, 0xFFFFFFF3), (m.OKAY, 0))
        self.assertEqual(registers.access(m.ADDR_QMIN, 2, 0), (m.OKAY, 3))
        self.assertEqual(registers.crossing_start().min_quality, 0)
        registers.access(m.ADDR_COMMIT, 2, 1, 1)
        self.assertEqual(registers.crossing_start().min_quality, 3)
        registers.core_reset = 1
        self.assertEqual(registers.access(m.ADDR_QMIN, 2, 0), (m.ERROR, 0))
        self.assertEqual(registers.access(m.ADDR_BRIDGE, 2, 0), (m.OKAY, 1))


class SectorMask(unittest.TestCase):

    def test_masked_sector_gives_empty_keys(self):
        candidate = m.Candidate(pt=100, quality=5)
        sectors = crossing_with({(4, 1, 1): candidate, (4, 0, 1): candidate})
        config = m.Config(mask_overlap=1 << 4)
        keys = {(e.sector, e.region, e.index): e.key for e in m.crossing_entries(sectors, config)}
        self.assertEqual(keys[(4, 1, 1)], 0)
        self.assertEqual(keys[(4, 0, 1)], 5 << 9 | 100)

    def test_masked_winner_cancels_nothing(self):
        # The overlap candidate wins on pT; masked, it leaves the barrel one alone
        barrel = m.Candidate(pt=50, quality=8, eta=10, phi=5)
        overlap = m.Candidate(pt=60, quality=8, eta=12, phi=56)
        sectors = crossing_with({(3, 0, 0): barrel, (3, 1, 2): overlap})
        config = m.Config(mask_overlap=1 << 3)
        entries = m.crossing_entries(sectors, config)
        self.assertEqual(m.cancel(entries, config), set())
        self.assertEqual([e.position for e in m.best_eight(entries, set())], [3 << 4])

    def test_wrap_pair_uses_bit_0(self):
        # Sector 0 wins the tie against sector 11 by position; either mask bit leaves the other kept
        late = m.Candidate(pt=40, quality=9, eta=-3, phi=20)
        early = m.Candidate(pt=40, quality=9, eta=-3, phi=-26)
        sectors = crossing_with({(11, 0, 1): late, (0, 0, 2): early})
        for word, kept in ((1 << 0, 11 << 4 | 1), (1 << 11, 2)):
            config = m.Config(mask_barrel=word)
            entries = m.crossing_entries(sectors, config)
            dropped = m.cancel(entries, config)
            self.assertEqual(dropped, set())
            self.assertEqual([e.position for e in m.best_eight(entries, dropped)], [kept])

    def test_all_bits_send_nothing(self):
        candidate = m.Candidate(pt=30, quality=12, eta=40, phi=3)
        placements = {(sector, region, 0): candidate for sector in range(12) for region in range(3)}
        config = m.Config(mask_barrel=0xFFF, mask_overlap=0xFFF, mask_endcap=0xFFF)
        eta_table, phi_table = flat_tables()
        result = m.process_crossing(crossing_with(placements), config, eta_table, phi_table, lambda i: None)
        self.assertEqual(result.words, [0] * 8)
        self.assertEqual(result.misses, 0)

    def test_mask_registers(self):
        registers = m.Registers()
        for address in (m.ADDR_MASK_BARREL, m.ADDR_MASK_OVERLAP, m.ADDR_MASK_ENDCAP):
            self.assertEqual(registers.access(address, 2, 0), (m.OKAY, 0))
        for address in (0x118, 0x11C, 0x128, 0x138):
            self.assertEqual(registers.access(address, 2, 1, 1), (m.ERROR, 0))
        self.assertEqual(registers.access(m.ADDR_MASK_OVERLAP, 2, 1, 0xFFFFF801), (m.OKAY, 0))
        self.assertEqual(registers.access(m.ADDR_MASK_OVERLAP, 2, 0), (m.OKAY, 0x801))
        self.assertEqual(registers.crossing_start().masked(11, m.OVERLAP), 0)
        registers.access(m.ADDR_COMMIT, 2, 1, 1)
        active = registers.crossing_start()
        self.assertEqual([active.masked(s, m.OVERLAP) for s in (0, 1, 11)], [1, 0, 1])
        self.assertEqual(active.masked(11, m.BARREL), 0)
        registers.reset_core()
        self.assertEqual(registers.access(m.ADDR_MASK_OVERLAP, 2, 0), (m.OKAY, 0))
        self.assertEqual(registers.crossing_start().mask_overlap, 0)


if __name__ == "__main__":
    unittest.main()
