# Privas-GMS reference model

from dataclasses import dataclass, field

SECTORS = 12
REGIONS = 3
CANDIDATES = 3
ROWS = 28
COLUMNS = 36
SLOTS = 4
BEATS = 21
PHI_UNITS = 576
SECTOR_WIDTH = 48
CROSSING_CYCLES = 25
OUTPUT_CYCLE = 52
SLOT_TIMEOUT = 200

BARREL = 0
OVERLAP = 1
ENDCAP = 2

ID_VALUE = 0x474D5301

ADDR_ID = 0x000
ADDR_BRIDGE = 0x004
ADDR_QREMAP_LO = 0x100
ADDR_QREMAP_HI = 0x104
ADDR_QMIN = 0x108
ADDR_ISO_THR = 0x10C
ADDR_CANCEL = 0x110
ADDR_COMMIT = 0x114
ADDR_STATUS = 0x120
ADDR_ISO_MISS = 0x124
ADDR_MASK_BARREL = 0x12C
ADDR_MASK_OVERLAP = 0x130
ADDR_MASK_ENDCAP = 0x134
ADDR_ETA_TABLE = 0x400
ADDR_PHI_TABLE = 0x800

OKAY = 0
ERROR = 1


class Ambiguity(Exception):
    """Raised for stimulus whose outcome the interface leaves open."""


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


# Candidates

@dataclass(frozen=True)
class Candidate:
    pt: int = 0
    quality: int = 0
    eta: int = 0
    phi: int = 0
    sign: int = 0
    charge_valid: int = 0
    address: int = 0

    def pack(self):
        return (unsigned(self.pt, 9)
                | unsigned(self.quality, 4) << 9
                | unsigned(self.eta, 9) << 13
                | unsigned(self.phi, 10) << 22
                | (self.sign & 1) << 32
                | (self.charge_valid & 1) << 33
                | unsigned(self.address, 14) << 34)

    @staticmethod
    def unpack(word):
        return Candidate(pt=word & 0x1FF,
                         quality=(word >> 9) & 0xF,
                         eta=signed(word >> 13, 9),
                         phi=signed(word >> 22, 10),
                         sign=(word >> 32) & 1,
                         charge_valid=(word >> 33) & 1,
                         address=(word >> 34) & 0x3FFF)


def pack_sector(candidates):
    word = 0
    for index, candidate in enumerate(candidates):
        value = candidate if isinstance(candidate, int) else candidate.pack()
        word |= value << (48 * index)
    return word


def unpack_sector(word):
    return [(word >> (48 * index)) & ((1 << 48) - 1) for index in range(CANDIDATES)]


# Configuration set

@dataclass(frozen=True)
class Config:
    qremap_lo: int = 0x76543210
    qremap_hi: int = 0xFEDCBA98
    qmin: int = 0x00000000
    iso_thr: int = 0x00280014
    cancel: int = 0x00000408
    mask_barrel: int = 0x00000000
    mask_overlap: int = 0x00000000
    mask_endcap: int = 0x00000000

    def remap(self, quality):
        word = self.qremap_lo if quality < 8 else self.qremap_hi
        return (word >> (4 * (quality % 8))) & 0xF

    @property
    def min_quality(self):
        return self.qmin & 0xF

    @property
    def thr0(self):
        return self.iso_thr & 0x1FF

    @property
    def thr1(self):
        return (self.iso_thr >> 16) & 0x1FF

    @property
    def cancel_eta(self):
        return self.cancel & 0x3F

    @property
    def cancel_phi(self):
        return (self.cancel >> 8) & 0x3F

    def masked(self, sector, region):
        word = (self.mask_barrel, self.mask_overlap, self.mask_endcap)[region]
        return (word >> sector) & 1


CONFIG_MASKS = {
    ADDR_QREMAP_LO: ("qremap_lo", 0xFFFFFFFF),
    ADDR_QREMAP_HI: ("qremap_hi", 0xFFFFFFFF),
    ADDR_QMIN: ("qmin", 0x0000000F),
    ADDR_ISO_THR: ("iso_thr", 0x01FF01FF),
    ADDR_CANCEL: ("cancel", 0x00003F3F),
}

SECTOR_MASKS = {
    ADDR_MASK_BARREL: ("mask_barrel", 0x00000FFF),
    ADDR_MASK_OVERLAP: ("mask_overlap", 0x00000FFF),
    ADDR_MASK_ENDCAP: ("mask_endcap", 0x00000FFF),
}

PENDING_REGISTERS = {**CONFIG_MASKS, **SECTOR_MASKS}


def config_write(config, address, data):
    name, mask = PENDING_REGISTERS[address]
    values = dict(config.__dict__)
    values[name] = data & mask
    return Config(**values)


def config_read(config, address):
    name, _ = PENDING_REGISTERS[address]
    return getattr(config, name)


# Rank and phi scaling

def sort_key(candidate, config):
    remapped = config.remap(candidate.quality)
    if candidate.pt == 0 or remapped < config.min_quality:
        return 0
    return remapped << 9 | candidate.pt


def scaled_phi(region, phi):
    if region == BARREL:
        return phi
    if region == OVERLAP:
        return (phi * 437 + 2048) >> 12
    return (phi * 546 + 2048) >> 12


def global_phi(sector, sphi):
    return (SECTOR_WIDTH * sector + 24 + sphi) % PHI_UNITS


@dataclass
class Entry:
    sector: int
    region: int
    index: int
    word: int
    candidate: Candidate
    key: int
    remapped: int
    sphi: int

    @property
    def position(self):
        return self.sector << 4 | self.region << 2 | self.index


def crossing_entries(sectors, config):
    entries = []
    for sector in range(SECTORS):
        for region in range(REGIONS):
            for index, word in enumerate(unpack_sector(sectors[sector][region])):
                candidate = Candidate.unpack(word)
                # Empty every candidate of a masked sector
                key = 0 if config.masked(sector, region) else sort_key(candidate, config)
                entries.append(Entry(sector, region, index, word, candidate, key,
                                     config.remap(candidate.quality),
                                     scaled_phi(region, candidate.phi)))
    return entries


# Cancellation

def loser(first, second):
    if first.remapped != second.remapped:
        return second if first.remapped > second.remapped else first
    if first.candidate.pt != second.candidate.pt:
        return second if first.candidate.pt > second.candidate.pt else first
    return second if first.position < second.position else first


def matches(first, second, first_phi, second_phi, config):
    if first.key == 0 or second.key == 0:
        return False
    return (abs(first.candidate.eta - second.candidate.eta) <= config.cancel_eta
            and abs(first_phi - second_phi) <= config.cancel_phi)


def cancellation_pairs(entries):
    table = {(e.sector, e.region, e.index): e for e in entries}
    pairs = []
    for sector in range(SECTORS):
        for low_region, high_region in ((BARREL, OVERLAP), (OVERLAP, ENDCAP)):
            for i in range(CANDIDATES):
                for j in range(CANDIDATES):
                    a = table[(sector, low_region, i)]
                    b = table[(sector, high_region, j)]
                    pairs.append((a, b, a.sphi, b.sphi))
    for sector in range(SECTORS):
        earlier_sector = (sector - 1) % SECTORS
        for region in range(REGIONS):
            for i in range(CANDIDATES):
                for j in range(CANDIDATES):
                    earlier = table[(earlier_sector, region, i)]
                    current = table[(sector, region, j)]
                    pairs.append((earlier, current, earlier.sphi - SECTOR_WIDTH, current.sphi))
    return pairs


def cancel(entries, config):
    dropped = set()
    for first, second, first_phi, second_phi in cancellation_pairs(entries):
        if matches(first, second, first_phi, second_phi, config):
            dropped.add(loser(first, second).position)
    return dropped


def best_eight(entries, dropped):
    kept = [e for e in entries if e.key != 0 and e.position not in dropped]
    kept.sort(key=lambda e: (-e.key, e.position))
    return kept[:8]


# Extrapolation

def table_address(candidate):
    ptc = min(candidate.pt >> 3, 15)
    etac = min(abs(candidate.eta) >> 4, 15)
    return ptc << 4 | etac


def extrapolate(entry, eta_word, phi_word):
    candidate = entry.candidate
    deta = signed(eta_word, 9)
    dphi = signed(phi_word, 10)
    if candidate.eta >= 0:
        vertex_eta = candidate.eta + deta
    else:
        vertex_eta = candidate.eta - deta
    vertex_eta = max(-223, min(223, vertex_eta))
    gphi = global_phi(entry.sector, entry.sphi)
    if candidate.sign == 0:
        vertex_phi = (gphi + dphi) % PHI_UNITS
    else:
        vertex_phi = (gphi - dphi) % PHI_UNITS
    return vertex_eta, vertex_phi, gphi


# Isolation window

def window_cells(vertex_eta, vertex_phi):
    first_row = ((vertex_eta + 232) >> 4) - 2
    column = vertex_phi >> 4
    cells = []
    for row in range(first_row, first_row + 4):
        if 0 <= row < ROWS:
            for offset in (-1, 0, 1):
                cells.append((row, (column + offset) % COLUMNS))
    return cells


def window_sum(grid, vertex_eta, vertex_phi):
    return sum(grid[row][column] for row, column in window_cells(vertex_eta, vertex_phi))


# Output muon

def muon_word(entry, vertex_eta, vertex_phi, gphi, iso):
    candidate = entry.candidate
    return (candidate.pt
            | candidate.quality << 9
            | unsigned(vertex_eta, 9) << 13
            | vertex_phi << 22
            | candidate.sign << 32
            | candidate.charge_valid << 33
            | (iso & 3) << 34
            | entry.position << 36
            | 1 << 44
            | unsigned(candidate.eta, 9) << 45
            | gphi << 54)


@dataclass
class CrossingResult:
    words: list
    addresses: list
    misses: int
    sums: list


def process_crossing(sectors, config, eta_table, phi_table, iso_source):
    """Return the eight output words of one crossing.

    iso_source(i) gives the calorimeter grid for muon i, or None when its sum does not count.
    Table entries that are None are unknown words and raise Ambiguity when looked up.
    """
    entries = crossing_entries(sectors, config)
    dropped = cancel(entries, config)
    muons = best_eight(entries, dropped)
    words = []
    addresses = []
    sums = []
    misses = 0
    for i, entry in enumerate(muons):
        address = table_address(entry.candidate)
        eta_word = eta_table[address]
        phi_word = phi_table[address]
        if eta_word is None or phi_word is None:
            raise Ambiguity(f"table word {address} looked up before it was loaded")
        vertex_eta, vertex_phi, gphi = extrapolate(entry, eta_word, phi_word)
        grid = iso_source(i)
        if grid is None:
            iso = 0
            misses += 1
            sums.append(None)
        else:
            total = window_sum(grid, vertex_eta, vertex_phi)
            iso = int(total <= config.thr1) << 1 | int(total <= config.thr0)
            sums.append(total)
        words.append(muon_word(entry, vertex_eta, vertex_phi, gphi, iso))
        addresses.append(address)
    while len(words) < 8:
        words.append(0)
    return CrossingResult(words, addresses, misses, sums)


# Calorimeter beats

def empty_grid():
    return [[0] * COLUMNS for _ in range(ROWS)]


def beat_word(grid, beat, spare=0):
    group, segment = divmod(beat, 3)
    word = 0
    for bank in range(4):
        for k in range(12):
            word |= (grid[4 * group + bank][12 * segment + k] & 0x1F) << (64 * bank + 5 * k)
        word |= ((spare >> (4 * bank)) & 0xF) << (64 * bank + 60)
    return word


def write_beat(grid, beat, word):
    group, segment = divmod(beat, 3)
    for bank in range(4):
        for k in range(12):
            grid[4 * group + bank][12 * segment + k] = (word >> (64 * bank + 5 * k)) & 0x1F


# Core timeline

@dataclass
class MuRow:
    valid: int = 0
    first: int = 0
    bx: int = 0
    barrel: int = 0
    overlap: int = 0
    endcap: int = 0


@dataclass
class CaloRow:
    valid: int = 1
    beat: int = 0
    bx: int = 0
    data: int = 0


@dataclass
class Crossing:
    start: int
    bx: int
    sectors: list
    dropped: bool = False
    emit_mask: int = 0xF
    reset_edge: int = None


@dataclass
class ResetWindow:
    low: int
    high: int

    @property
    def core_from(self):
        return self.low + 3

    @property
    def core_to(self):
        return self.high + 2


class CoreTimeline:
    """Edge-by-edge model of the core domain driven by the muon and calorimeter streams.

    Edge n samples the inputs of cycle n. rst_rows maps an edge to the rst_n value from that edge on.
    Edges before the first reset takes effect are treated as in reset.
    """

    def __init__(self, end_edge, mu_rows, calo_rows, rst_rows):
        self.end_edge = end_edge
        self.mu_rows = mu_rows
        self.calo_rows = calo_rows
        self.rst_rows = rst_rows
        self.resets = []
        self.crossings = []
        self.mu_frame_edges = []
        self.calo_frame_edges = []
        self.snapshots = []
        size = end_edge + 400
        self.flag = [[0] * SLOTS for _ in range(size)]
        self.stored_bx = [[None] * SLOTS for _ in range(size)]
        self.version = [[None] * SLOTS for _ in range(size)]
        self.written_words = []
        self.run()

    def find_resets(self):
        value = 1
        low = None
        for edge in range(self.end_edge + 1):
            if edge in self.rst_rows:
                value = self.rst_rows[edge]
            if value == 0 and low is None:
                low = edge
            elif value == 1 and low is not None:
                self.resets.append(ResetWindow(low, edge))
                low = None
        if low is not None:
            self.resets.append(ResetWindow(low, self.end_edge + 400))
        if not self.resets:
            raise ValueError("the run never resets the core")

    def in_reset(self, edge):
        if edge < self.resets[0].core_from:
            return True
        return any(w.core_from <= edge <= w.core_to for w in self.resets)

    def run(self):
        self.find_resets()
        size = len(self.flag)
        last_start = None
        current = None
        writer_state = "wait"
        writer_next = 0
        writer_bx = 0
        events = {}
        timeout = [None] * SLOTS
        flag = [0] * SLOTS
        stored = [None] * SLOTS
        version = [None] * SLOTS
        grids = [empty_grid() for _ in range(SLOTS)]
        for edge in range(size):
            if self.in_reset(edge):
                last_start = None
                current = None
                writer_state = "wait"
                events = {e: v for e, v in events.items() if e < edge}
                timeout = [None] * SLOTS
                flag = [0] * SLOTS
                self.record(edge, flag, stored, version)
                continue

            # Apply calorimeter events due at this edge
            due = events.pop(edge, [])
            sets = {a[1] for a in due if a[0] == "set"}
            clears = {a[1] for a in due if a[0] == "store"}

            # Drop a set that comes at or after the slot's time-out edge
            sets = {slot for slot in sets if timeout[slot] is not None and edge < timeout[slot]}
            for slot in range(SLOTS):
                if timeout[slot] == edge:
                    clears.add(slot)
                    timeout[slot] = None
            for slot in sets & clears:
                raise Ambiguity(f"edge {edge}: slot {slot} flag set and cleared at once")
            for action in due:
                if action[0] == "store":
                    stored[action[1]] = action[2]
                elif action[0] == "write":
                    write_beat(grids[action[1]], action[2], action[3])
                    self.written_words.append((edge, action[1], action[2]))
            for slot in clears:
                flag[slot] = 0
            for slot in sets:
                flag[slot] = 1
                self.snapshots.append([row[:] for row in grids[slot]])
                version[slot] = len(self.snapshots) - 1
            self.record(edge, flag, stored, version)

            if edge > self.end_edge:
                continue

            # Muon framing
            row = self.mu_rows.get(edge, MuRow())
            offset = None if last_start is None else edge - last_start
            if row.first and row.valid and (offset is None or offset >= CROSSING_CYCLES):
                last_start = edge
                current = Crossing(edge, row.bx, [None] * SECTORS)
                current.sectors[0] = (row.barrel, row.overlap, row.endcap)
                self.crossings.append(current)
            elif offset is not None and 1 <= offset <= 11:
                if not row.valid or row.first:
                    self.mu_frame_edges.append(edge)
                    current.dropped = True
                else:
                    current.sectors[offset] = (row.barrel, row.overlap, row.endcap)
            elif offset is not None and 12 <= offset <= 24:
                if row.first:
                    self.mu_frame_edges.append(edge)

            # Calorimeter writer
            beat_row = self.calo_rows.get(edge)
            if beat_row is None or not beat_row.valid:
                continue
            beat = beat_row.beat
            if beat == 0:
                if writer_state == "take":
                    self.calo_frame_edges.append(edge)
                slot = beat_row.bx % SLOTS
                writer_state = "take"
                writer_next = 1
                writer_bx = beat_row.bx
                events.setdefault(edge + 1, []).append(("store", slot, beat_row.bx))
                events.setdefault(edge + 2, []).append(("write", slot, 0, beat_row.data))
                timeout[slot] = edge + 2 + SLOT_TIMEOUT
            elif writer_state == "take":
                if beat != writer_next or beat_row.bx != writer_bx:
                    self.calo_frame_edges.append(edge)
                    writer_state = "wait"
                else:
                    slot = writer_bx % SLOTS
                    events.setdefault(edge + 2, []).append(("write", slot, beat, beat_row.data))
                    if beat == BEATS - 1:
                        events[edge + 2].append(("set", slot))
                        writer_state = "done"
                    else:
                        writer_next += 1
            elif writer_state == "done":
                raise Ambiguity(f"edge {edge}: beat {beat} right after a complete crossing")

        self.apply_resets_to_crossings()

    def record(self, edge, flag, stored, version):
        self.flag[edge] = flag[:]
        self.stored_bx[edge] = stored[:]
        self.version[edge] = version[:]

    def apply_resets_to_crossings(self):
        for crossing in self.crossings:
            for window in self.resets:
                if window.core_from > crossing.start:
                    crossing.reset_edge = window.core_from
                    mask = 0
                    for k in range(4):
                        if window.core_from > crossing.start + OUTPUT_CYCLE - 1 + k:
                            mask |= 1 << k
                    crossing.emit_mask = mask
                    break

    def iso_source(self, crossing):
        slot = crossing.bx % SLOTS

        def source(i):
            seen = []
            for read_edge in (crossing.start + 33 + 2 * i, crossing.start + 34 + 2 * i):
                before = read_edge - 1
                if not (self.flag[before][slot] and self.stored_bx[before][slot] == crossing.bx):
                    return None
                seen.append(self.version[before][slot])
            if seen[0] != seen[1]:
                raise Ambiguity("slot contents changed between the two reads of one muon")
            return self.snapshots[seen[0]]

        return source


# AHB register file

@dataclass
class Registers:
    pending: Config = field(default_factory=Config)
    active: Config = field(default_factory=Config)
    commit_pending: int = 0
    status: int = 0
    iso_miss: int = 0
    core_reset: int = 0
    eta_table: list = field(default_factory=lambda: [None] * 256)
    phi_table: list = field(default_factory=lambda: [None] * 256)

    def reset_core(self):
        self.pending = Config()
        self.active = Config()
        self.commit_pending = 0
        self.status = 0
        self.iso_miss = 0

    @staticmethod
    def domain(address):
        if address in (ADDR_ID, ADDR_BRIDGE):
            return "hclk"
        if address in PENDING_REGISTERS or address in (ADDR_COMMIT, ADDR_STATUS, ADDR_ISO_MISS):
            return "core"
        if ADDR_ETA_TABLE <= address < ADDR_PHI_TABLE + 0x400:
            return "core"
        return None

    def decode_error(self, address, size, write):
        """Return the reason an access gets ERROR, or None."""
        if size != 2:
            return "size"
        if address & 3:
            return "alignment"
        if self.domain(address) is None:
            return "unmapped"
        if write and address in (ADDR_ID, ADDR_BRIDGE, ADDR_ISO_MISS):
            return "read-only"
        if self.domain(address) == "core" and self.core_reset:
            return "core reset"
        return None

    def access(self, address, size, write, data=0):
        """Perform one transfer; return (response, read data)."""
        if self.decode_error(address, size, write):
            return ERROR, 0
        if write:
            self.write(address, data)
            return OKAY, 0
        return OKAY, self.read(address)

    def read(self, address):
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_BRIDGE:
            return self.core_reset
        if address in PENDING_REGISTERS:
            return config_read(self.pending, address)
        if address == ADDR_COMMIT:
            return self.commit_pending
        if address == ADDR_STATUS:
            return self.status & 3
        if address == ADDR_ISO_MISS:
            return self.iso_miss
        table, index = self.table(address)
        word = table[index]
        if word is None:
            raise Ambiguity(f"read of table word {address:#x} before it was written")
        return word

    def write(self, address, data):
        if address in PENDING_REGISTERS:
            self.pending = config_write(self.pending, address, data)
        elif address == ADDR_COMMIT:
            if data & 1:
                self.commit_pending = 1
            elif self.commit_pending:
                raise Ambiguity("a write of 0 to COMMIT while the set is pending")
        elif address == ADDR_STATUS:
            self.status &= ~(data & 3)
            if data & 0x100:
                self.iso_miss = 0
        else:
            table, index = self.table(address)
            table[index] = data & 0xFFFFFFFF

    def table(self, address):
        if address >= ADDR_PHI_TABLE:
            return self.phi_table, (address - ADDR_PHI_TABLE) >> 2
        return self.eta_table, (address - ADDR_ETA_TABLE) >> 2

    def crossing_start(self):
        """Copy the pending set at an accepted mu_first; return the active set."""
        if self.commit_pending:
            self.active = self.pending
            self.commit_pending = 0
        return self.active

    def mu_frame(self):
        self.status |= 1

    def calo_frame(self):
        self.status |= 2

    def count_misses(self, count):
        self.iso_miss = min(0xFFFF, self.iso_miss + count)
