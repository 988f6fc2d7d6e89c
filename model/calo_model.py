import dataclasses

CELLS = 32
CARD_WIDTH = 8
ECAL_BITS = 12
HCAL_BITS = 10
ENERGY_MASK = 0x3FF
SATURATION = 1023
PAGES = 4
TABLES = 6
TABLE_WORDS = 256
ENTRIES = 64

OKAY, SLVERR, DECERR = 0, 2, 3
KINDS = ("electron", "photon", "pi0", "hadron")


def energy(word):
    return word & ENERGY_MASK


def ps_hit(word):
    return (word >> 10) & 1


def spd_hit(word):
    return (word >> 11) & 1


def split(value, width, count):
    mask = (1 << width) - 1
    return [(value >> (width * index)) & mask for index in range(count)]


def join(words, width):
    value = 0
    for index, word in enumerate(words):
        value |= (word & ((1 << width) - 1)) << (width * index)
    return value


def top_row(cells):
    return cells[24:32]


def right_column(cells):
    return [cells[8 * y + 7] for y in range(4)]


@dataclasses.dataclass
class Cluster:
    position: int
    total: int
    highest_cell: int
    cells: tuple


@dataclasses.dataclass
class EcalCard:
    present: bool
    position: int
    total: int
    electron: bool
    pair_position: int
    pair_total: int
    pi0_total: int
    clusters: list


@dataclasses.dataclass
class HcalCard:
    present: bool
    position: int
    total: int
    clusters: list


def clusters_of(cells, row_below, left_column, corner):
    """The 32 clusters of a card, each with the four cells in the order anchor, west, south, southwest."""

    def cell(x, y):
        if x >= 0 and y >= 0:
            return cells[8 * y + x]
        if x >= 0:
            return row_below[x]
        if y >= 0:
            return left_column[y]
        return corner

    found = []
    for position in range(CELLS):
        x, y = position % CARD_WIDTH, position // CARD_WIDTH
        four = (cell(x, y), cell(x - 1, y), cell(x, y - 1), cell(x - 1, y - 1))
        energies = [energy(word) for word in four]
        highest = max(range(4), key=lambda number: (energies[number], -number))
        found.append(Cluster(position, sum(energies), highest, four))
    return found


def best(clusters, allowed=lambda cluster: True):
    """Largest total among the allowed clusters, the lowest position winning a tie; None if none is allowed."""
    chosen = None
    for cluster in clusters:
        if allowed(cluster) and (chosen is None or cluster.total > chosen.total):
            chosen = cluster
    return chosen


def outside_block(anchor):
    ax, ay = anchor % CARD_WIDTH, anchor // CARD_WIDTH

    def test(cluster):
        x, y = cluster.position % CARD_WIDTH, cluster.position // CARD_WIDTH
        return abs(x - ax) > 1 or abs(y - ay) > 1

    return test


def ecal_card(cells, row_below, left_column, corner):
    clusters = clusters_of(cells, row_below, left_column, corner)
    highest = best(clusters)
    pair = best(clusters, outside_block(highest.position))
    anchor = highest.cells[highest.highest_cell]
    present = highest.total != 0
    pair_total = pair.total if pair else 0
    pi0_total = highest.total + pair_total if pair_total else 0
    return EcalCard(present, highest.position, highest.total, present and bool(ps_hit(anchor) and spd_hit(anchor)),
                    pair.position if pair else 0, pair_total, pi0_total, clusters)


def hcal_card(cells, row_below):
    clusters = clusters_of(cells, row_below, [0] * 4, 0)
    highest = best(clusters)
    return HcalCard(highest.total != 0, highest.position, highest.total, clusters)


def hcal_cluster_cells(card, position):
    """Global HCAL cell numbers of the cluster at this anchor; cells west of x = 0 or south of Y = 0 do not exist."""
    x, y = position % CARD_WIDTH, position // CARD_WIDTH
    row = y + 4 * card
    found = {8 * row + x}
    if x > 0:
        found.add(8 * row + x - 1)
    if row > 0:
        found.add(8 * (row - 1) + x)
        if x > 0:
            found.add(8 * (row - 1) + x - 1)
    return found


def ecal_entry(card_b, position):
    return (card_b << 5) | position


def table_address(page, entry):
    return page * ENTRIES + entry


@dataclasses.dataclass
class Cycle:
    """Inputs of one clk cycle, as at the ports. card_first and hcal_first follow from the cycle's parity."""

    cards: list
    card_valid: int
    hcal: int
    hcal_valid: int
    south: int


@dataclasses.dataclass
class Slot:
    """One ranked candidate: its E_T at full width and the table word that gives its coordinates."""

    present: bool = False
    total: int = 0
    table: int = 0
    entry: int = 0

    def word(self, tables, page):
        if not self.present:
            return 0
        coordinates = tables[self.table][table_address(page, self.entry)] & 0xFFFF
        return (coordinates << 10) | min(self.total, SATURATION)

    def packed(self):
        return (int(self.present) << 19) | (self.table << 16) | (self.entry << 10) | min(self.total, SATURATION)


@dataclasses.dataclass
class CrossingResult:
    ecal: list
    hcal: list
    slots: dict
    hadron_added: list
    reads: set


def masked(cells, valid):
    return cells if valid else [0] * len(cells)


class Stream:
    """A cyclic stream of crossings: cycle 2c carries card A of crossing c, cycle 2c+1 its card B.

    The cycle after the last is the first again, so that the board exchange and nbr_north_data wrap around.
    """

    def __init__(self, cycles):
        if len(cycles) % 2:
            raise ValueError("a stream holds whole crossings")
        self.cycles = cycles

    def __len__(self):
        return len(self.cycles) // 2

    def cycle(self, index):
        return self.cycles[index % len(self.cycles)]

    def card_cells(self, index, partition):
        cycle = self.cycle(index)
        return masked(split(cycle.cards[partition], ECAL_BITS, CELLS), cycle.card_valid)

    def south_row(self, index):
        return split(self.cycle(index + 1).south, ECAL_BITS, 9)

    def ecal(self, crossing):
        """EcalCard results by card id 2p+b."""
        first = 2 * crossing
        found = [None] * 8
        for partition in range(4):
            a_cells = self.card_cells(first, partition)
            b_cells = self.card_cells(first + 1, partition)
            if partition == 0:
                below_a = self.south_row(first)[:8]
                south_b = self.south_row(first + 1)
                below_b, corner_b = south_b[:8], south_b[8]
            else:
                below_a = top_row(self.card_cells(first, partition - 1))
                below_b = top_row(self.card_cells(first + 1, partition - 1))
                corner_b = self.card_cells(first, partition - 1)[31]
            found[2 * partition] = ecal_card(a_cells, below_a, [0] * 4, 0)
            found[2 * partition + 1] = ecal_card(b_cells, below_b, right_column(a_cells), corner_b)
        return found

    def hcal(self, crossing):
        first = 2 * crossing
        cells = [masked(split(self.cycle(first + k).hcal, HCAL_BITS, CELLS), self.cycle(first + k).hcal_valid) for k in (0, 1)]
        return [hcal_card(cells[0], [0] * 8), hcal_card(cells[1], top_row(cells[0]))]

    def result(self, crossing, tables, page):
        ecal, hcal = self.ecal(crossing), self.hcal(crossing)
        groups = {kind: [] for kind in KINDS}
        for card_id, card in enumerate(ecal):
            partition, card_b = card_id >> 1, card_id & 1
            slot = Slot(True, card.total, partition, ecal_entry(card_b, card.position))
            if card.present:
                groups["electron" if card.electron else "photon"].append((card.total, card_id, slot))
            if card.pi0_total:
                groups["pi0"].append((card.pi0_total, card_id, dataclasses.replace(slot, total=card.pi0_total)))
        added, reads = [0, 0], set()
        for k, card in enumerate(hcal):
            if not card.present:
                continue
            reads.add((4 + k, table_address(page, card.position)))
            word = tables[4 + k][table_address(page, card.position)]
            facing_id = (word >> 16) & 7
            facing = ecal[facing_id]
            total = card.total
            if facing.present:
                reads.add((facing_id >> 1, table_address(page, ecal_entry(facing_id & 1, facing.position))))
                ecal_word = tables[facing_id >> 1][table_address(page, ecal_entry(facing_id & 1, facing.position))]
                if (ecal_word >> 16) & 0x3F in hcal_cluster_cells(k, card.position):
                    added[k] = facing.total
                    total += facing.total
            groups["hadron"].append((total, k, Slot(True, total, 4 + k, card.position)))
        slots = {}
        for kind, found in groups.items():
            ranked = sorted(found, key=lambda item: (-item[0], item[1]))
            slots[kind] = [item[2] for item in ranked[:2]] + [Slot()] * (2 - min(2, len(ranked)))
            reads |= {(slot.table, table_address(page, slot.entry)) for slot in slots[kind] if slot.present}
        return CrossingResult(ecal, hcal, slots, added, reads)

    def north(self, index):
        """nbr_north_data in cycle index: partition 3's top row of the cycle before, and its cell (7, 3) of the one before that."""
        row = top_row(self.card_cells(index - 1, 3))
        corner = self.card_cells(index - 2, 3)[31]
        return join(row + [corner], ECAL_BITS)


def slot_order(slots):
    """The eight slots in result order: beat 0 words 0 to 3, then beat 1 words 0 to 3."""
    return slots["electron"] + slots["photon"] + slots["pi0"] + slots["hadron"]


def beats(slots, tables, page):
    words = [slot.word(tables, page) for slot in slot_order(slots)]
    return join(words[:4], 26), join(words[4:], 26)


def merge_strobes(old, data, strobes):
    mask = sum(0xFF << (8 * byte) for byte in range(4) if strobes >> byte & 1)
    return (old & ~mask | data & mask) & 0xFFFFFFFF


def decode(address):
    """('ctrl'|'status'|'table', table, word) for a byte address, or None where it maps to nothing."""
    address &= 0xFFFC
    if address == 0x0000:
        return ("ctrl", 0, 0)
    if address == 0x0004:
        return ("status", 0, 0)
    if 0x8000 <= address < 0x8000 + 0x400 * TABLES:
        offset = address - 0x8000
        return ("table", offset // 0x400, (offset % 0x400) // 4)
    return None


def table_byte_address(table, word):
    return 0x8000 + 0x400 * table + 4 * word


def ctrl_value(run, page):
    return (page & 3) << 4 | (run & 1)
