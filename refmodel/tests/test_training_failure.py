import unittest

from refmodel import gen
from refmodel import model as md
from refmodel.traffic import TrafficError, parse_traffic

from refmodel.tests.test_model import script_line_ok

CONN = "conn a port 0 queue 1 host 10.0.1.1:5000 local 10.0.0.100:4420 isn 0\n"


def run(text):
    engine, script = gen.run(parse_traffic("seed 7\n" + text))
    return engine, script.lines


class TrainingFailureTest(unittest.TestCase):
    def test_block_inside_the_hold(self):
        engine, lines = run("train_fail 2\n")
        hold = lines.index("W 00000c 00000020")
        self.assertEqual(lines[hold - 3:hold], ["R 000040 40000000 c0000000", "R 000044 40000000 c0000000",
                                                "R 000048 40000000 c0000000"])
        self.assertEqual(lines[hold + 1:hold + 8], ["SDRAM_TRAIN_FAIL 2",
                                                    "WAIT_NS 1000",
                                                    "R 000010 00000000 00000800",
                                                    "W 00000c 00000000",
                                                    "POLL 000040 40000000 40000000 1000000",
                                                    "POLL 000044 40000000 40000000 1000000",
                                                    "POLL 000048 40000000 40000000 1000000"])
        self.assertEqual(engine.counters[169], 1)
        self.assertEqual(engine.training_failed, {2})
        for line in lines:
            self.assertTrue(script_line_ok(line), line)

    def test_reads_split_by_view(self):
        _, lines = run("train_fail 0 2\n")
        start = lines.index("VIEW ASIC POLL 000010 00000800 00000800 1000000")
        self.assertEqual(lines[start + 1:start + 14], ["VIEW FPGA R 000040 c0000012 ffffffff",
                                                       "VIEW ASIC R 000040 40000000 ffffffff",
                                                       "R 000044 40000000 c0000000",
                                                       "VIEW FPGA R 000048 c0000012 ffffffff",
                                                       "VIEW ASIC R 000048 40000000 ffffffff",
                                                       "VIEW FPGA R 000010 00000200 00000f00",
                                                       "VIEW ASIC R 000010 00000f00 00000f00",
                                                       "WAIT_NS 10000",
                                                       "VIEW FPGA POLL 02029c 00000001 ffffffff 100000",
                                                       "VIEW ASIC POLL 02029c 00000000 ffffffff 100000",
                                                       "POLL 0202a0 00000000 ffffffff 100000",
                                                       "VIEW FPGA POLL 0202a4 00000001 ffffffff 100000",
                                                       "VIEW ASIC POLL 0202a4 00000000 ffffffff 100000"])

    def test_core_reset_clears_the_count_and_keeps_the_result(self):
        engine, lines = run("train_fail 1\ncore_reset\ncounters 166 167 168 169\n")
        reset = lines.index("W 00000c 00000100")
        after = lines[reset:]
        self.assertIn("VIEW FPGA R 000044 c0000012 ffffffff", after)
        self.assertIn("VIEW FPGA R 000010 00000500 00000f00", after)
        self.assertEqual(after.count("POLL 0202a0 00000000 ffffffff 100000"), 3)
        self.assertIn("POLL 020298 00000000 ffffffff 100000", after)
        self.assertEqual(engine.counters[168], 0)
        self.assertEqual(engine.training_failed, {1})

    def test_mend_counts_nothing_and_the_fpga_view_no_far_reset(self):
        engine, lines = run("train_fail 0\ntrain_mend\ncounters 166 167\n")
        mend = lines.index("SDRAM_TRAIN_MEND 0")
        self.assertEqual(lines[mend - 1], "W 00000c 00000020")
        after = lines[mend:]
        self.assertIn("POLL 000010 00000800 00000800 1000000", after)
        self.assertIn("R 000040 40000000 c0000000", after)
        self.assertIn("R 000010 00000f00 00000f00", after)
        self.assertIn("VIEW FPGA POLL 02029c 00000001 ffffffff 100000", after)
        self.assertIn("VIEW FPGA POLL 020298 00000001 ffffffff 100000", after)
        self.assertIn("VIEW ASIC POLL 020298 00000002 ffffffff 100000", after)
        self.assertEqual(engine.counters[md.EV_STG_FAR_RESET], 1)
        self.assertEqual(engine.asic_count(md.EV_STG_FAR_RESET), 2)
        self.assertEqual(engine.training_failed, set())

    def test_final_checks_include_the_training_counters(self):
        _, lines = run("train_fail 2\n")
        final = lines[lines.index("# FINAL CHECKS"):]
        self.assertIn("VIEW FPGA POLL 0202a4 00000001 ffffffff 100000", final)
        self.assertIn("POLL 02029c 00000000 ffffffff 100000", final)

    def test_without_a_failure_nothing_changes(self):
        _, lines = run("sdram_reset hold 1000\ncore_reset\n")
        addresses = {line.split()[1] for line in lines if line.startswith(("R ", "POLL "))}
        self.assertFalse(addresses & {"000040", "000044", "000048", "02029c", "0202a0", "0202a4"})
        self.assertFalse(any(line.startswith(("VIEW", "SDRAM_")) for line in lines))

    def test_frames_after_the_mend(self):
        engine, _ = run("train_fail 0\ntrain_mend\n" + CONN + "open a\ncapsule a dlen 10\ncut a\n")
        self.assertEqual(engine.queues[1].tail, 1)

    def test_refused(self):
        for text in ("train_fail 3\n", "train_fail 1 1\n", "train_mend\n", "train_fail 0\ntrain_fail 1\n",
                     "train_fail 0\ntrain_mend 0\n", "train_fail 0\nsdram_reset\n",
                     "train_fail 0\ncore_reset button 200\n", "train_fail 0\ncore_reset first read\n",
                     "train_fail 0\ncheck_mismatch 1\n",
                     CONN + "train_fail 0\nopen a\n",
                     CONN + "open a\ntrain_fail 0\ncapsule a dlen 10\ncut a\n",
                     CONN + "open a\ncapsule a dlen 10\ncut a\nafter 0\ntrain_fail 0\n"):
            with self.subTest(text):
                with self.assertRaises(TrafficError):
                    parse_traffic(text)


if __name__ == "__main__":
    unittest.main()
