import pathlib
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

import calo_model as m  # noqa: E402


def cell(et, ps=0, spd=0):
    return et | ps << 10 | spd << 11


def card(**cells):
    """A card from keyword cells such as x3y2=400."""
    words = [0] * 32
    for name, word in cells.items():
        x, y = int(name[1]), int(name[3])
        words[8 * y + x] = word
    return m.join(words, 12)


def stream(cards_a=None, cards_b=None, valid=(1, 1), hcal=(0, 0), hcal_valid=(1, 1), below=(0, 0)):
    cards_a = cards_a or [0] * 4
    cards_b = cards_b or [0] * 4
    return m.Stream([m.Cycle(cards_a, valid[0], hcal[0], hcal_valid[0], below[1]),
                     m.Cycle(cards_b, valid[1], hcal[1], hcal_valid[1], below[0])])


def geometric_tables(page=0):
    tables = [[0] * 256 for _ in range(6)]
    for partition in range(4):
        for entry in range(64):
            card_b, position = entry >> 5, entry & 31
            x, y = 8 * card_b + position % 8, 4 * partition + position // 8
            facing = 8 * (y // 2) + x // 2
            tables[partition][m.table_address(page, entry)] = facing << 16 | partition << 12 | entry
    for k in range(2):
        for position in range(32):
            x, y = position % 8, position // 8 + 4 * k
            card_id = 2 * (y // 2) + x // 4
            tables[4 + k][m.table_address(page, position)] = card_id << 16 | (4 + k) << 12 | position
    return tables


class EcalClusters(unittest.TestCase):
    def test_single_shower_has_no_pi0(self):
        result = stream([0, card(x3y2=400), 0, 0]).ecal(0)[2]
        self.assertEqual((result.present, result.position, result.total), (True, 19, 400))
        self.assertEqual(result.pi0_total, 0)

    def test_separated_photons_form_the_pair(self):
        result = stream([card(x1y1=150, x5y2=120), 0, 0, 0]).ecal(0)[0]
        self.assertEqual((result.position, result.total), (9, 150))
        self.assertEqual((result.pair_position, result.pair_total, result.pi0_total), (21, 120, 270))

    def test_overlapping_showers_give_no_pair(self):
        result = stream([card(x2y2=300, x3y3=200), 0, 0, 0]).ecal(0)[0]
        self.assertEqual((result.position, result.total, result.pi0_total), (27, 500, 0))

    def test_highest_cell_tie_takes_the_anchor(self):
        electron = stream([card(x4y1=cell(100, 1, 1), x3y1=cell(100)), 0, 0, 0]).ecal(0)[0]
        self.assertEqual((electron.position, electron.electron), (12, True))
        photon = stream([card(x4y1=cell(100), x3y1=cell(100, 1, 1)), 0, 0, 0]).ecal(0)[0]
        self.assertEqual((photon.position, photon.electron), (12, False))

    def test_card_edge_shower_is_seen_by_card_b(self):
        results = stream([card(x7y2=400), 0, 0, 0]).ecal(0)
        self.assertEqual((results[0].position, results[0].total), (23, 400))
        self.assertEqual((results[1].position, results[1].total), (16, 400))

    def test_partition_edge_shower_is_seen_above(self):
        results = stream([card(x3y3=cell(400, 1, 1)), 0, 0, 0]).ecal(0)
        self.assertEqual((results[2].position, results[2].total, results[2].electron), (3, 400, True))

    def test_board_below_and_corner(self):
        south = m.join([0] * 8 + [cell(300)], 12)
        results = stream(below=(0, south)).ecal(0)
        self.assertEqual((results[1].present, results[1].position, results[1].total), (True, 0, 300))
        self.assertFalse(results[0].present)

    def test_invalid_card_is_zero_everywhere(self):
        ones = (1 << 384) - 1
        s = stream([ones] * 4, valid=(0, 1))
        self.assertFalse(any(result.present for result in s.ecal(0)))
        self.assertEqual(s.north(1), 0)
        self.assertEqual(s.north(2), 0)


class HcalAndSorter(unittest.TestCase):
    def test_hadron_adds_only_the_facing_cell(self):
        tables = geometric_tables()
        hcal = [m.join([0] * 9 + [200] + [0] * 22, 10), 0]
        ecal_card = card(x2y2=100)
        s = stream([ecal_card, 0, 0, 0], hcal=hcal)
        result = s.result(0, tables, 0)
        self.assertEqual(result.slots["hadron"][0].total, 300)
        tables[0][m.table_address(0, 18)] = 63 << 16
        self.assertEqual(s.result(0, tables, 0).slots["hadron"][0].total, 200)

    def test_hadron_cells_stop_at_the_region_edge(self):
        self.assertEqual(m.hcal_cluster_cells(0, 0), {0})
        self.assertEqual(m.hcal_cluster_cells(1, 0), {32, 24})
        self.assertEqual(m.hcal_cluster_cells(1, 9), {41, 40, 33, 32})

    def test_ties_rank_the_lower_card_first(self):
        tables = geometric_tables()
        s = stream([0, card(x1y1=200), 0, 0], [card(x1y1=200), 0, 0, 0])
        photons = s.result(0, tables, 0).slots["photon"]
        self.assertEqual([slot.table for slot in photons], [0, 1])

    def test_saturation(self):
        tables = geometric_tables()
        full = card(x0y0=1023, x1y0=1023, x0y1=1023, x1y1=1023)
        s = stream([full, 0, 0, 0])
        slot = s.result(0, tables, 0).slots["photon"][0]
        self.assertEqual(slot.total, 4092)
        self.assertEqual(slot.word(tables, 0) & 0x3FF, 1023)


if __name__ == "__main__":
    unittest.main()
