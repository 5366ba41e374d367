import unittest

from refmodel import gen
from refmodel import model as md
from refmodel.traffic import TrafficError, parse_traffic


def script_of(text):
    engine, script = gen.run(parse_traffic("seed 3\n" + text))
    return engine, script.lines


def reads(lines, address):
    return [line for line in lines if line.startswith("R %06x " % address)]


class SystemTest(unittest.TestCase):
    def test_scratch_and_lost_place(self):
        # The stray WRITE takes four of the seven zeros as its data, the rest are bad.
        engine, lines = script_of("scratch 0x1234\nusb_bytes 01 08 00 00 00 00 00 00 00 00 00 03 "
                                  "00 00 00 00 00\nregister_map\n")
        self.assertIn("R 000008 00001234 ffffffff", lines)
        self.assertEqual(reads(lines, 0x000008)[-1], "R 000008 00000000 ffffffff")
        self.assertEqual(engine.counters[md.EV_SYS_BASE + 4], 3)

    def test_bridge_bytes_that_ask_for_a_reply_are_refused(self):
        for data in ("02 00 00 00", "03 00 00 00 01 00", "01 08 00"):
            with self.subTest(data):
                with self.assertRaises(md.ModelError):
                    script_of("usb_bytes %s\n" % data)

    def test_zeros_behind_a_core_reset(self):
        # Some zeros may be lost in the reset, so the bad commands are not predicted.
        engine, lines = script_of("scratch 0x1234\ncore_reset zeros 20\nregister_map\n")
        write = lines.index("W 00000c 00000100")
        self.assertEqual(lines[write + 2], "USB_BYTES " + " ".join(["00"] * 20))
        self.assertEqual(lines[write + 4], "R 000000 4e564d54 ffffffff")
        self.assertIn(md.EV_SYS_BASE + 4, engine.unpredicted)
        self.assertEqual(reads(lines, 0x000008)[-1], "R 000008 00000000 ffffffff")
        for text in ("core_reset zeros 8 first read\n", "core_reset zeros 8 button 200\n",
                     "core_reset zeros 0\n"):
            with self.subTest(text):
                with self.assertRaises(TrafficError):
                    parse_traffic(text)

    def test_phy_reset_link_bits(self):
        _, lines = script_of("phy_reset 0x6 hold 2000\n")
        self.assertIn("POLL 000010 00012000 0001e000 10000", lines)
        release = lines.index("POLL 000010 0001e000 0001e000 10000")
        # the receive delay of PHYs 1 and 2 is set again after the release
        delays = [line for line in lines[release:] if line.startswith("# MDIO write")]
        self.assertEqual(delays, ["# MDIO write PHY 2 register 20 = 0002", "# MDIO write PHY 3 register 20 = 0002"])


    def test_phy_reset_keeps_the_speed(self):
        _, lines = script_of("speed 1 100\nphy_reset 0x1\n")
        self.assertEqual(reads(lines, 0x000010)[-1], "R 000010 014c0000 01fe0000")


class StagingTest(unittest.TestCase):
    def test_words_read_back_and_address_wraps(self):
        _, lines = script_of("stage_write 0x1fffff8 1 2\nstage_read 0x1fffffc 1\n")
        self.assertIn("R 040000 00000000 ffffffff", lines)
        self.assertIn("F 040004 1 00000002", lines)

    def test_words_lost_to_an_sdram_reset(self):
        with self.assertRaises(md.ModelError):
            script_of("stage_write 0x1800000 1\nsdram_reset\nstage_read 0x1800000 1\n")

    def test_aborted_access_inside_the_reset(self):
        _, lines = script_of("sdram_reset host_access 0x1800040\nregister_map\n")
        hold = lines.index("W 00000c 00000020")
        release = lines.index("W 00000c 00000000")
        self.assertLess(hold, lines.index("R 040008 00000001 ffffffff"), release)
        self.assertIn("R 040008 00000001 00000001", lines[release:])

    def test_engine_area_refused(self):
        with self.assertRaises(md.ModelError):
            script_of("stage_write 0x17ffffc 1\n")


class TraceTest(unittest.TestCase):
    SET = "trace_set group %d offset %d value %d mask %d pre %d post %d occurrence %d\n"

    def test_arm_and_force_together(self):
        _, lines = script_of(self.SET % (5, 0, 0, 0, 0, 100, 0) + "trace_command arm force\n")
        self.assertIn("R 080004 00650003 03ff0007", lines)
        self.assertIn("R 080008 00010000 000103ff", lines)
        self.assertIn("R 08000c 00000001 ffffffff", lines)

    def test_match_trigger_and_wrap(self):
        _, lines = script_of(self.SET % (2, 44, 0x0E, 0xFF, 1000, 100, 1) + "trace_command arm\n")
        self.assertIn("R 080004 004d0007 03ff0007", lines)
        self.assertIn("R 080008 000003e8 000103ff", lines)

    def test_settings_ignored_while_armed(self):
        _, lines = script_of(self.SET % (1, 45, 1, 1, 0, 30, 2) + "trace_command arm\n"
                             "trace_set group 3\ntrace_buffer 0 1\ntrace_command stop\n")
        self.assertEqual(reads(lines, 0x080010)[-1], "R 080010 00000001 ffffffff")
        self.assertIn("B 084000 c " + " ".join(["00000000"] * 12), lines)
        self.assertEqual(reads(lines, 0x080004)[-1], "R 080004 00000000 00000003")

    def test_unknown_trigger_is_refused(self):
        with self.assertRaises(md.ModelError):
            script_of(self.SET % (0, 0, 1, 1, 0, 0, 0) + "trace_command arm\n")

    def test_unknown_samples_are_refused(self):
        with self.assertRaises(md.ModelError):
            script_of(self.SET % (0, 44, 0x1E, 0xFF, 0, 4, 0) + "trace_command arm\ntrace_buffer 0 1\n"
                      "trace_set offset 0\ntrace_command arm force\ntrace_buffer 5 1\n")
        _, lines = script_of(self.SET % (0, 44, 0x1E, 0xFF, 0, 4, 0) + "trace_command arm\n"
                             "trace_buffer 0 1\n")
        self.assertIn("R 08402c 0000001e 000000ff", lines)

    def test_setting_range(self):
        with self.assertRaises(TrafficError):
            parse_traffic("trace_set post 1024\n")


class MalformedTest(unittest.TestCase):
    def test_malformed_segments_count_as_not_tcp(self):
        engine, _ = script_of("stray 1 len 60 ip_len_over\nstray 1 len 60 doff_short\n")
        self.assertEqual(engine.counters[32 + md.EV_NOT_TCP], 2)
        self.assertEqual(engine.counters[32 + md.EV_TCP_CHECKSUM], 0)


if __name__ == "__main__":
    unittest.main()
