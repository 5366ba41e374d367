import unittest

from refmodel import gen
from refmodel import model as md
from refmodel.traffic import TrafficError, parse_traffic

from refmodel.tests.test_model import script_line_ok


def run(text):
    engine, script = gen.run(parse_traffic("seed 7\n" + text))
    return engine, script.lines


class PeriodicCheckTest(unittest.TestCase):
    def test_damage_poll_and_mend(self):
        engine, lines = run("check_mismatch 1\n")
        damage = lines.index("SDRAM_DAMAGE 1 0 1fff 3 0")
        self.assertEqual(lines[damage + 1:damage + 3], ["VIEW FPGA POLL 0202ac 00000001 ffffffff 125000 2000",
                                                        "SDRAM_MEND 1"])
        self.assertEqual(lines[damage + 3:damage + 7], ["R 0202a8 00000000 ffffffff",
                                                        "VIEW FPGA R 0202ac 00000001 ffffffff",
                                                        "VIEW ASIC R 0202ac 00000000 ffffffff",
                                                        "R 0202b0 00000000 ffffffff"])
        self.assertEqual(engine.counters[171], 1)
        for line in lines:
            self.assertTrue(script_line_ok(line), line)

    def test_channels_damaged_together(self):
        engine, lines = run("check_mismatch 2 0\n")
        first = lines.index("SDRAM_DAMAGE 2 0 1fff 3 0")
        self.assertEqual(lines[first + 1:first + 6], ["SDRAM_DAMAGE 0 0 1fff 3 0",
                                                      "VIEW FPGA POLL 0202b0 00000001 ffffffff 125000 2000",
                                                      "SDRAM_MEND 2",
                                                      "VIEW FPGA POLL 0202a8 00000001 ffffffff 125000 2000",
                                                      "SDRAM_MEND 0"])
        self.assertEqual([engine.counters[n] for n in md.CHECK_EVENTS], [1, 0, 1])

    def test_final_checks_split_by_view(self):
        _, lines = run("check_mismatch 0 2\n")
        final = lines[lines.index("# FINAL CHECKS"):]
        self.assertIn("VIEW FPGA POLL 0202a8 00000001 ffffffff 100000", final)
        self.assertIn("VIEW ASIC POLL 0202a8 00000000 ffffffff 100000", final)
        self.assertIn("POLL 0202ac 00000000 ffffffff 100000", final)
        self.assertIn("VIEW FPGA POLL 0202b0 00000001 ffffffff 100000", final)

    def test_without_a_mismatch_nothing_changes(self):
        _, lines = run("wait 1000\n")
        self.assertFalse(any("0202a8" in line or line.startswith(("VIEW", "SDRAM_")) for line in lines))

    def test_sdram_reset_keeps_and_core_reset_clears(self):
        engine, lines = run("check_mismatch 2\nsdram_reset hold 1000\ncounters 170 171 172\n"
                            "core_reset\ncounters 172\n")
        self.assertIn("W 00000c 00000020", lines)
        self.assertIn("WAIT_NS 1000", lines)
        reset = lines.index("W 00000c 00000100")
        self.assertIn("VIEW FPGA POLL 0202b0 00000001 ffffffff 100000", lines[:reset])
        self.assertIn("POLL 0202b0 00000000 ffffffff 100000", lines[reset:])
        self.assertEqual(engine.counters[172], 0)

    def test_options(self):
        for text in ("check_mismatch 3\n", "check_mismatch 1 1\n", "sdram_reset hold 999\n",
                     "conn a port 0 queue 1 host 10.0.1.1:5000 local 10.0.0.100:4420 isn 0\nopen a\n"
                     "capsule a dlen 10\ncut a\nafter 0\ncheck_mismatch 0\n"):
            with self.subTest(text):
                with self.assertRaises(TrafficError):
                    parse_traffic(text)


if __name__ == "__main__":
    unittest.main()
