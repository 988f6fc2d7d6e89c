"""Crossings whose electron labels hang on the choice of each cluster's highest cell.

The partition picks the highest cell of a cluster with two row comparisons (anchor
against west cell, south against southwest cell), a multiplexer that passes the larger
of each row on, and one comparison between the rows. Every crossing here is chosen
because a change of one bit in one of those comparisons or multiplexers, in any
partition, changes its result beats. Candidates are drawn at random from patterns of
equal and nearly equal cells and kept while they catch a change that no crossing kept
before them catches.
"""

import dataclasses
import heapq
import random

import calo_model as m

KINDS = ("stuck0", "stuck1", "invert")
BITS = 10


def changed(value, bit, kind):
    if kind == "stuck0":
        return value & ~(1 << bit)
    if kind == "stuck1":
        return value | (1 << bit)
    return value ^ (1 << bit)


def changed_flag(flag, kind):
    if kind == "stuck0":
        return False
    if kind == "stuck1":
        return True
    return not flag


@dataclasses.dataclass(frozen=True)
class Change:
    """One bit of one comparison, multiplexer or net of a partition's highest-cell logic.

    site is ("pair", row, column) for the pair of grid cells (column, row) and
    (column + 1, row), where grid row 0 is the row below and grid column 0 the left
    column, or ("cluster", position). pin names the input or net inside the site.
    """

    partition: int
    site: tuple
    pin: str
    bit: int
    kind: str


def pair_changes(partition, row, column):
    site = ("pair", row, column)
    found = []
    for pin in ("compare_right", "compare_left", "select_right", "select_left", "larger"):
        for bit in range(BITS):
            for kind in KINDS:
                found.append(Change(partition, site, pin, bit, kind))
    for pin in ("right_wins", "select"):
        for kind in KINDS:
            found.append(Change(partition, site, pin, 0, kind))
    return found


def cluster_changes(partition, position):
    site = ("cluster", position)
    found = []
    for pin in ("compare_top", "compare_bottom"):
        for bit in range(BITS):
            for kind in KINDS:
                found.append(Change(partition, site, pin, bit, kind))
    for pin in ("top_wins", "index_high", "index_select", "index_top", "index_bottom", "high_bit", "low_bit"):
        for kind in KINDS:
            found.append(Change(partition, site, pin, 0, kind))
    return found


def all_changes():
    found = []
    for partition in range(4):
        for row in range(5):
            for column in range(8):
                found += pair_changes(partition, row, column)
        for position in range(m.CELLS):
            found += cluster_changes(partition, position)
    return found


def uses(change, position):
    """Whether the cluster at this position reads the changed comparison or multiplexer."""
    x, y = position % 8, position // 8
    if change.site[0] == "cluster":
        return change.site[1] == position
    return change.site[2] == x and change.site[1] in (y, y + 1)


def pair_logic(right, left, pins):
    """Whether the right cell wins, and the value passed on."""
    def value(name, cell):
        change = pins.get(name)
        return changed(cell, change.bit, change.kind) if change else cell

    def flag(name, state):
        change = pins.get(name)
        return changed_flag(state, change.kind) if change else state

    right_wins = flag("right_wins", value("compare_right", right) >= value("compare_left", left))
    select = flag("select", right_wins)
    larger = value("select_right", right) if select else value("select_left", left)
    larger = value("larger", larger)
    return right_wins, larger


def highest_cell(energies, pins_top, pins_bottom, pins_cluster):
    """The highest-cell number of a cluster as the partition's logic forms it."""
    def value(name, cell):
        change = pins_cluster.get(name)
        return changed(cell, change.bit, change.kind) if change else cell

    def flag(name, state):
        change = pins_cluster.get(name)
        return changed_flag(state, change.kind) if change else state

    top_right, top_larger = pair_logic(energies[0], energies[1], pins_top)
    bottom_right, bottom_larger = pair_logic(energies[2], energies[3], pins_bottom)
    top_wins = flag("top_wins", value("compare_top", top_larger) >= value("compare_bottom", bottom_larger))
    high = flag("high_bit", not flag("index_high", top_wins))
    low_source = flag("index_select", top_wins)
    low = not (flag("index_top", top_right) if low_source else flag("index_bottom", bottom_right))
    low = flag("low_bit", low)
    return 2 * int(high) + int(low)


class Crossing:
    """One crossing of the region, its true results and the changes that alter them."""

    def __init__(self, region, make_stream):
        self.region = region
        self.stream = make_stream([region])
        self.result = self.stream.result(0, self.tables(), 0)
        self.reference = self.packed(self.result)

    @staticmethod
    def tables():
        return [[word for word in range(m.TABLE_WORDS)] for _ in range(m.TABLES)]

    @staticmethod
    def packed(result):
        return tuple(slot.packed() for slot in m.slot_order(result.slots))

    def relabelled(self, flips):
        ecal = [dataclasses.replace(card, electron=not card.electron) if card_id in flips else card
                for card_id, card in enumerate(self.result.ecal)]
        stream = self.stream
        saved = stream.ecal
        stream.ecal = lambda crossing: ecal
        try:
            return self.packed(stream.result(0, self.tables(), 0))
        finally:
            stream.ecal = saved

    def caught(self):
        """The changes that alter this crossing's result beats."""
        flips_by_change = {}
        for card_id, card in enumerate(self.result.ecal):
            if not card.present:
                continue
            partition = card_id >> 1
            position = card.position
            x, y = position % 8, position // 8
            cluster = card.clusters[position]
            energies = [m.energy(word) for word in cluster.cells]
            true_index = cluster.highest_cell
            candidates = (pair_changes(partition, y + 1, x) + pair_changes(partition, y, x)
                          + cluster_changes(partition, position))
            for change in candidates:
                pins_top, pins_bottom, pins_cluster = {}, {}, {}
                if change.site == ("pair", y + 1, x):
                    pins_top[change.pin] = change
                if change.site == ("pair", y, x):
                    pins_bottom[change.pin] = change
                if change.site == ("cluster", position):
                    pins_cluster[change.pin] = change
                index = highest_cell(energies, pins_top, pins_bottom, pins_cluster)
                if index == true_index:
                    continue
                word = cluster.cells[index]
                if bool(m.ps_hit(word) and m.spd_hit(word)) != card.electron:
                    flips_by_change.setdefault(change, set()).add(card_id)
        caught = set()
        outcomes = {}
        for change, flips in flips_by_change.items():
            key = frozenset(flips)
            if key not in outcomes:
                outcomes[key] = self.relabelled(key) != self.reference
            if outcomes[key]:
                caught.add(change)
        return caught


SPECIAL = [1, 2, 3, 511, 512, 513, 1022, 1023] + [1 << bit for bit in range(BITS)] + [(1 << bit) - 1 for bit in range(2, BITS)]


def draw_value(rng):
    return rng.choice(SPECIAL) if rng.random() < 0.5 else rng.randint(1, 1023)


def near(rng, value):
    choice = rng.random()
    if choice < 0.35:
        return value
    if choice < 0.7:
        return value ^ (1 << rng.randrange(BITS))
    return min(max(value + rng.choice([-1, 1]), 0), 1023)


def draw_energies(rng):
    """Four cells (anchor, west, south, southwest) of equal or nearly equal E_T."""
    style = rng.randrange(5)
    base = draw_value(rng)
    if style == 0:
        return [base] * 4
    if style == 1:
        smaller = [rng.randint(0, base) for _ in range(2)]
        return [base, base] + smaller if rng.random() < 0.5 else smaller + [base, base]
    if style == 2:
        other = near(rng, base)
        return [base, other, near(rng, base), near(rng, other)]
    if style == 3:
        bit = rng.randrange(BITS)
        low = base & ~(1 << bit)
        high = base | (1 << bit)
        cells = [rng.choice([low, high]) for _ in range(4)]
        return cells
    return [near(rng, base) for _ in range(4)]


def winner(energies):
    return max(range(4), key=lambda number: (energies[number], -number))


def hit_bits(rng, energies, electron_crossing):
    """PS and SPD for each cell: both on the winning cell alone, or on every cell but it."""
    best = winner(energies)
    partial = [(0, 0), (1, 0), (0, 1)]
    bits = []
    for number in range(4):
        both = (number == best) == electron_crossing
        bits.append((1, 1) if both else rng.choice(partial))
    return bits


def cluster_cells(partition, card_b, position):
    x, y = 8 * card_b + position % 8, 4 * partition + position // 8
    return [(x, y), (x - 1, y), (x, y - 1), (x - 1, y - 1)]


def draw_region(rng, region_class, word):
    """One cluster a card where room allows, edge rows and the west column drawn more often."""
    region = region_class()
    electron_crossing = rng.random() < 0.5
    taken = []
    cards = list(range(8))
    rng.shuffle(cards)
    for card_id in cards:
        partition, card_b = card_id >> 1, card_id & 1
        for _ in range(20):
            position = 8 * rng.choice([0, 0, 1, 2, 3, 3]) + rng.choice([0, 0, 1, 2, 3, 4, 5, 6, 7])
            places = cluster_cells(partition, card_b, position)
            if all(max(abs(place[0] - other[0]), abs(place[1] - other[1])) > 1 for place in places for other in taken):
                break
        else:
            continue
        energies = [energy if place in region.ecal else 0 for place, energy in zip(places, draw_energies(rng))]
        bits = hit_bits(rng, energies, electron_crossing)
        for place, energy, (ps, spd) in zip(places, energies, bits):
            if place in region.ecal:
                region.ecal[place] = word(energy, ps, spd)
                taken.append(place)
    return region


def select(region_class, word, make_stream, seed=7, candidates=1500, limit=400, first_partition_weight=4):
    """Crossings drawn at random, kept while each catches a change that none kept before it catches.

    Partition 0 weighs more, since one placement's logic stands for all four.
    """
    rng = random.Random(seed)
    pool = []
    for _ in range(candidates):
        crossing = Crossing(draw_region(rng, region_class, word), make_stream)
        pool.append([crossing, crossing.caught()])

    def gain(changes):
        return sum(first_partition_weight if change.partition == 0 else 1 for change in changes)

    # what a crossing adds only shrinks as others are kept, so a stale gain is an upper bound
    covered = set()
    chosen = []
    queue = [(-gain(caught), index) for index, (_, caught) in enumerate(pool)]
    heapq.heapify(queue)
    while queue and len(chosen) < limit:
        _, index = heapq.heappop(queue)
        fresh = pool[index][1] - covered
        if not fresh:
            continue
        if queue and gain(fresh) < -queue[0][0]:
            pool[index][1] = fresh
            heapq.heappush(queue, (-gain(fresh), index))
            continue
        chosen.append(pool[index][0])
        covered |= fresh
    return chosen, covered


CELL_NAMES = ("anchor", "west cell", "south cell", "southwest cell")


def describe(crossing, card_id):
    card = crossing.result.ecal[card_id]
    cluster = card.clusters[card.position]
    energies = ", ".join(str(m.energy(word)) for word in cluster.cells)
    label = "an electron" if card.electron else "a photon"
    return (f"highest cell: card {card_id} cluster at ({card.position % 8},{card.position // 8}) of E_T {energies} "
            f"(anchor, west, south, southwest) takes its {CELL_NAMES[cluster.highest_cell]}, so it is {label}")
