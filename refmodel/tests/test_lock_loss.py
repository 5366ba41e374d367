import unittest

from refmodel import gen
from refmodel import model as md
from refmodel.traffic import TrafficError, parse_traffic

HEADER = ("conn a port 0 queue 4 host 10.0.44.1:50000 local 10.0.0.100:4420 isn 0x100\n"
          "conn b port 1 queue 5 host 10.0.44.2:50001 local 10.0.0.100:4420 isn 0x200\n"
          "open a\nopen b\ncapsule a dlen 100 count 2\ncapsule b dlen 300 count 2\ncut a\ncut b upto c1\n"
          "cut b from c1+100\nphase\n")


def run(text):
    engine, script = gen.run(parse_traffic("seed 5\n" + HEADER + text))
    return engine, script.lines


class LockLossTest(unittest.TestCase):
    def test_reset_of_the_sdram_domain(self):
        engine, lines = run("lock_loss at 19900 hold 8000\nconsumer 4 on\n")
        index = lines.index("PLL_UNLOCK CORE 19900 8000")
        self.assertEqual(lines[index + 1:index + 4], ["POLL 000010 00000000 00000002 100000",
                                                      "R 000010 00000000 00000800",
                                                      "POLL 000010 00000802 00000802 1000000"])
        self.assertEqual(engine.counters[md.EV_STG_FAR_RESET], 1)
        self.assertEqual(engine.state[1], md.FAILED)
        self.assertEqual(engine.counters[32 + md.EV_CONN_FAILED], 1)
        self.assertEqual(engine.counters[md.EV_RING_LOST_CONSUMED], 2)
        self.assertIn("POLL 020214 00000002 ffffffff 100000", lines)
        self.assertNotIn(md.EV_STG_BASE, engine.unpredicted)

    def test_lost_entries_read_bit_10(self):
        _, lines = run("lock_loss\n")
        sides = [line for line in lines if line.startswith("B 12")]
        self.assertTrue(sides)
        self.assertTrue(all(int(line.split()[4], 16) & 0x400 for line in sides[:2]))

    def test_host_reads(self):
        engine, lines = run("lock_loss read_waiting 0x1800100 at 5000\nlock_loss read_taken 0x1800200\n")
        waiting = lines.index("PLL_UNLOCK DATA 5000 20000")
        self.assertEqual(lines[waiting + 1:waiting + 4], ["R 040004 00000000 ffffffff", "R 040008 00000001 ffffffff",
                                                          "R 040000 01800104 ffffffff"])
        taken = lines.index("PLL_UNLOCK ACCEPT5 10000 20000")
        self.assertEqual(lines[taken - 2], "STG_LATENCY 100 0")
        self.assertEqual(engine.counters[md.EV_STG_BASE + 5], 1)

    def test_lane_trigger_needs_an_island(self):
        engine, lines = run("capsule a dlen 600 count 2\nseg a c3 300\nafter 0\nlock_loss lane 0\n")
        self.assertIn("PLL_UNLOCK ACCEPT0 10000 20000", lines)
        self.assertEqual(engine.state[0], md.FAILED)
        self.assertIn(md.EV_STG_BASE, engine.unpredicted)
        with self.assertRaises(md.ModelError):
            run("capsule a dlen 600\ncut a\nafter 0\nlock_loss lane 0\n")

    def test_lost_count_of_an_order_free_queue(self):
        scenario = parse_traffic("seed 5\n" + HEADER + "order_free queue 4\nlock_loss\nconsumer 4 on\n")
        engine, _ = gen.run(scenario)
        self.assertEqual(engine.counters[md.EV_RING_LOST_CONSUMED], 2)
        self.assertIn(md.EV_RING_LOST_CONSUMED, gen.unchecked_counters(scenario, engine))

    def test_options(self):
        for text in ("lock_loss at 20000\n", "lock_loss hold 4000\n", "lock_loss lane 0\n",
                     "lock_loss read_waiting 0x1800000 lane 0\n", "cut a\nafter 0\nlock_loss\n"):
            with self.subTest(text):
                with self.assertRaises(TrafficError):
                    parse_traffic(HEADER + text)


if __name__ == "__main__":
    unittest.main()
