import unittest

from refmodel import gen
from refmodel import host_regs as hr
from refmodel import model as md
from refmodel.traffic import TrafficError, parse_traffic

QUEUE_ZERO = ("conn a index 0 port 0 queue 0 host 10.0.31.1:50900 local 10.0.0.100:4420 isn 0x5000\n"
              "open a\ncapsule a dlen 200 count 3\ncut a\nphase\n")


def script_of(text):
    engine, script = gen.run(parse_traffic("seed 3\n" + text))
    return engine, script.lines


class MapTest(unittest.TestCase):
    def test_registers_of_the_map(self):
        for address in (0x000048, 0x0107F8, 0x0202D4, 0x0307F8, 0x040008, 0x050004, 0x08003C,
                        0x084000, 0x08FFFC, 0x100000, 0x11FFFC, 0x12000C, 0x127FFC):
            with self.subTest("%06x" % address):
                self.assertTrue(hr.documented(address))

    def test_holes_and_the_words_above_the_last_register(self):
        for address in (0x00001C, 0x00004C, 0x01001C, 0x010800, 0x020014, 0x0202D8, 0x030804,
                        0x030814, 0x030800, 0x04000C, 0x050008, 0x050040, 0x080028, 0x080040,
                        0x128000, 0x130000, 0x060000):
            with self.subTest("%06x" % address):
                self.assertFalse(hr.documented(address))

    def test_every_probe_is_a_hole(self):
        for region, (base, bits, holes, reads, write) in hr.HOLE_REGIONS.items():
            anchors = list(reads) + ([] if write is None else [write])
            for address in [base + h for h in holes] + [base + (1 << b) + a for b in bits for a in anchors]:
                with self.subTest("%s %06x" % (region, address)):
                    self.assertFalse(hr.documented(address))
            for anchor in anchors:
                self.assertTrue(hr.documented(base + anchor))


class ProbeTest(unittest.TestCase):
    def test_queue_holes_leave_queue_zero(self):
        engine, lines = script_of(QUEUE_ZERO + "register_holes queues\n")
        for line in ("R 030804 00000000 ffffffff", "R 030814 00000000 ffffffff", "W 030800 00000003",
                     "R 030800 00000000 ffffffff", "W 038000 00000003"):
            self.assertIn(line, lines)
        after = lines.index("W 038000 00000003")
        self.assertIn("R 030000 00000000 ffffffff", lines[after:])
        self.assertIn("R 020210 00000000 ffffffff", lines[after:])
        self.assertEqual(engine.queues[0].head, 0)

    def test_queue_holes_need_entries(self):
        with self.assertRaises(md.ModelError):
            script_of("register_holes queues\n")

    def test_ecc_holes_keep_inject(self):
        engine, lines = script_of("register_holes ecc\n")
        self.assertIn("W 050040 00060400", lines)
        write = lines.index("W 050040 00060400")
        self.assertEqual(lines[write - 1:write + 2:2], ["R 050040 00000000 ffffffff"] * 2)
        self.assertEqual(gen.inject_word(engine), hr.ECC_HOLE_INJECT)
        self.assertIn("POLL 050000 00050300 ffffffff 100000", lines)

    def test_system_holes_keep_scratch(self):
        _, lines = script_of("scratch 0x1234\nregister_holes system\n")
        self.assertIn("W 008008 5aa5fc00", lines)
        self.assertEqual(lines.count("R 000008 00001234 ffffffff"), 2)

    def test_unknown_region(self):
        with self.assertRaises(TrafficError):
            parse_traffic("register_holes ring\n")


if __name__ == "__main__":
    unittest.main()
