import os
import re
import struct
import tempfile
import unittest

from refmodel import gen
from refmodel import model as md
from refmodel.crc import crc32c, fcs_good
from refmodel.traffic import TrafficError, last_frame_window, parse_traffic

HEADER = "seed 5\nconn a port 0 queue 2 host 10.0.0.1:5000 local 10.0.0.100:4420 isn %s %s\nopen a\n"


def run(text, isn="100", digests="hdgst on ddgst on"):
    scenario = parse_traffic(HEADER % (isn, digests) + text)
    engine, script = gen.run(scenario)
    return scenario, engine, script


def lane(engine, event, port=0):
    return engine.counters[32 * port + event]


class InOrderTest(unittest.TestCase):
    def test_capsules_posted_in_order(self):
        _, engine, _ = run("capsule a dlen 0\ncapsule a dlen 100\ncapsule a dlen 8192\ncut a\n")
        queue = engine.queues[2]
        self.assertEqual([e.dlen for e in queue.posted], [0, 100, 8192])
        self.assertEqual([e.entry for e in queue.posted], [0, 1, 2])
        self.assertEqual(queue.posted[1].dcrc, crc32c(queue.posted[1].data))
        self.assertEqual(queue.posted[0].dcrc, 0)
        self.assertEqual([(e.hdgst, e.ddgst) for e in queue.posted], [(True, False), (True, True), (True, True)])
        self.assertEqual(lane(engine, md.EV_POSTED), 3)
        self.assertEqual(lane(engine, md.EV_IN_ORDER), lane(engine, md.EV_FRAME_GOOD))

    def test_sqe_is_header_bytes(self):
        scenario, engine, _ = run("capsule a dlen 10\ncut a\n")
        stream = scenario.connections["a"].stream
        self.assertEqual(engine.queues[2].posted[0].sqe, bytes(stream[8:72]))
        self.assertEqual(engine.queues[2].posted[0].data, bytes(stream[76:86]))

    def test_header_split_everywhere(self):
        reference = run("capsule a dlen 40 count 2\ncut a\n")[1].queues[2].posted
        for offset in range(1, 130):
            _, engine, _ = run("capsule a dlen 40 count 2\ncut a at %d end\n" % offset)
            posted = engine.queues[2].posted
            self.assertEqual([(e.sqe, e.data) for e in posted], [(e.sqe, e.data) for e in reference],
                             "split at %d" % offset)

    def test_pad_before_data(self):
        _, engine, _ = run("capsule a dlen 20 pad 12\ncut a\n")
        self.assertEqual(engine.queues[2].posted[0].dlen, 20)

    def test_sequence_wrap(self):
        _, engine, _ = run("capsule a dlen 3000 count 2\ncut a mss 700\n", isn="0xfffff000")
        self.assertEqual(len(engine.queues[2].posted), 2)
        self.assertEqual(lane(engine, md.EV_IN_ORDER), 9)


class ReassemblyTest(unittest.TestCase):
    def test_swap_replays_in_order(self):
        _, engine, _ = run("capsule a dlen 2000 count 3\ncut a mss 500\nswap 0 1 2\nswap 0 4 6\n")
        self.assertEqual(len(engine.queues[2].posted), 3)
        self.assertEqual(lane(engine, md.EV_OUT_OF_ORDER), 3)
        self.assertEqual(lane(engine, md.EV_DUPLICATE), 0)

    def test_duplicate_and_overlap(self):
        text = ("capsule a dlen 1000 count 2\ncut a mss 400\ndup 0 1\n"
                "seg a 300 200\nseg a 0 100\n")
        _, engine, _ = run(text)
        self.assertEqual(len(engine.queues[2].posted), 2)
        self.assertEqual(lane(engine, md.EV_DUPLICATE), 3)
        self.assertEqual(lane(engine, md.EV_OVERLAP), 0)
        _, engine, _ = run("capsule a dlen 1000 count 2\ncut a upto 500\nseg a 400 300\ncut a from 700\n")
        self.assertEqual(lane(engine, md.EV_OVERLAP), 1)
        self.assertEqual(len(engine.queues[2].posted), 2)

    def test_fifth_island_dropped_then_resent(self):
        segments = "".join("seg a %d 50\n" % (100 * i) for i in range(1, 6))
        text = "capsule a dlen 2000\n" + segments + "cut a from 0\n"
        _, engine, _ = run(text)
        self.assertEqual(lane(engine, md.EV_OUT_OF_ORDER), 4)
        self.assertEqual(lane(engine, md.EV_FIFTH_ISLAND), 1)
        self.assertEqual(len(engine.queues[2].posted), 1)

    def test_touching_segment_merges(self):
        text = ("capsule a dlen 2000\nseg a 100 50\nseg a 200 50\nseg a 300 50\nseg a 400 50\n"
                "seg a 150 50\nseg a 500 50\nseg a 600 50\ncut a from 0\n")
        _, engine, _ = run(text)
        self.assertEqual(lane(engine, md.EV_FIFTH_ISLAND), 1)
        self.assertEqual(lane(engine, md.EV_OUT_OF_ORDER), 6)
        self.assertEqual(len(engine.queues[2].posted), 1)

    def test_beyond_window(self):
        text = "capsule a dlen 8192 count 9\nseg a 65001 536\nseg a 65000 536\ncut a from 0\n"
        _, engine, _ = run(text)
        self.assertEqual(lane(engine, md.EV_BEYOND_WINDOW), 1)
        self.assertEqual(lane(engine, md.EV_OUT_OF_ORDER), 1)
        self.assertEqual(len(engine.queues[2].posted), 9)

    def test_island_near_wrap(self):
        text = "capsule a dlen 3000 count 2\ncut a mss 1000\nswap 0 0 5\n"
        _, engine, _ = run(text, isn="0xfffffa00")
        self.assertEqual(len(engine.queues[2].posted), 2)
        self.assertEqual(lane(engine, md.EV_OUT_OF_ORDER), 5)


class ErrorTest(unittest.TestCase):
    def test_data_digest_error_takes_entry_back(self):
        _, engine, _ = run("capsule a dlen 64\ncapsule a dlen 64 ddgst_err\ncapsule a dlen 32\ncut a\n")
        posted = engine.queues[2].posted
        self.assertEqual([(e.entry, e.dlen) for e in posted], [(0, 64), (1, 32)])
        self.assertEqual(lane(engine, md.EV_DDGST), 1)
        self.assertEqual(engine.state[0], md.OPEN)

    def test_data_error_without_digest_is_posted(self):
        _, engine, _ = run("capsule a dlen 64 data_err\ncut a\n", digests="")
        self.assertEqual(len(engine.queues[2].posted), 1)

    def test_header_digest_error_fails(self):
        text = "capsule a dlen 64\ncapsule a dlen 64 hdgst_err\ncapsule a dlen 32\ncut a mss 100\n"
        _, engine, _ = run(text)
        self.assertEqual(len(engine.queues[2].posted), 1)
        self.assertEqual(lane(engine, md.EV_HDGST), 1)
        self.assertEqual(lane(engine, md.EV_CONN_FAILED), 1)
        self.assertEqual(engine.state[0], md.FAILED)
        self.assertGreater(lane(engine, md.EV_CONN_DEAD), 0)

    def test_bad_headers(self):
        cases = [("type 5", md.EV_BAD_TYPE), ("hlen 70", md.EV_BAD_HEADER),
                 ("flags 0", md.EV_BAD_HEADER), ("plen_delta 9000", md.EV_BAD_HEADER), ("plen_delta -16", md.EV_BAD_HEADER),
                 ("pdo 72", md.EV_BAD_HEADER)]
        for option, event in cases:
            _, engine, _ = run("capsule a dlen 16 %s\ncut a\n" % option)
            self.assertEqual(lane(engine, event), 1, option)
            self.assertEqual(engine.state[0], md.FAILED, option)
            self.assertEqual(engine.queues[2].posted, [], option)

    def test_rst_mid_capsule_aborts(self):
        text = "capsule a dlen 1000\ncut a upto 500\nrst a\ncut a\n"
        _, engine, _ = run(text)
        self.assertEqual(lane(engine, md.EV_RST), 1)
        self.assertEqual(lane(engine, md.EV_ABORTED), 1)
        self.assertEqual(lane(engine, md.EV_CONN_DEAD), 1)
        self.assertEqual(engine.queues[2].posted, [])

    def test_reopen_continues_at_tail(self):
        text = ("capsule a dlen 8\ncapsule a hdgst_err\ncut a\nphase\nclose a\nopen a isn 7\n"
                "capsule a dlen 9\ncut a\n")
        _, engine, script = run(text)
        self.assertEqual([(e.entry, e.dlen) for e in engine.queues[2].posted], [(0, 8), (1, 9)])
        self.assertEqual(engine.state[0], md.OPEN)

    def test_bad_frames(self):
        text = ("capsule a dlen 100 count 2\ncut a upto c1\nseg a c1 100 fcs_err\nseg a c1 100 ip_csum_err\n"
                "seg a c1 100 tcp_csum_err\nseg a c1 100 frag\nsyn a\nack a\nstray 0\narp 0\nudp 0\n"
                "toolong 0\ncut a vlan 5\n")
        _, engine, _ = run(text)
        expected = {md.EV_FCS_ERROR: 1, md.EV_IP_CHECKSUM: 1, md.EV_TCP_CHECKSUM: 1, md.EV_FRAGMENT: 1,
                    md.EV_SYN: 1, md.EV_NO_PAYLOAD: 1, md.EV_NO_CONN: 1, md.EV_NOT_TCP: 2,
                    md.EV_TOO_LONG: 1, md.EV_FRAME_GOOD: 10, md.EV_IN_ORDER: 2}
        for event, value in expected.items():
            self.assertEqual(lane(engine, event), value, event)
        self.assertEqual(len(engine.queues[2].posted), 2)


class HostTest(unittest.TestCase):
    def test_queue_refusal(self):
        text = ("conn b port 1 queue 2 host 10.0.0.2:6000 local 10.0.0.100:4420\nopen b\nphase\nopen a\n"
                "phase\nclose a\nopen b\n")
        _, engine, script = run(text)
        self.assertEqual(engine.owner_word(2), 0x41)
        self.assertIn("POLL 010038 00000010 000000f3 100000", script.lines)
        self.assertIn("POLL 010018 00000021 000000f3 100000", script.lines)

    def test_consumer_signature(self):
        text = "consumer 2 on\ncapsule a dlen 0-300 count 40\ncut a\n"
        _, engine, _ = run(text)
        queue = engine.queues[2]
        blob = b"".join(e.sqe + struct.pack("<HI", e.dlen, e.dcrc) for e in queue.posted)
        self.assertEqual(queue.signature, crc32c(blob))
        self.assertEqual(engine.counters[md.EV_RING_CONSUMED], 40)
        self.assertEqual(gen.ring_entries(queue), [])

    def test_full_ring_without_consumer_is_an_error(self):
        with self.assertRaises(md.ModelError):
            run("capsule a count 33\ncut a\n")
        run("capsule a count 32\ncut a\n")

    def test_free_allows_more(self):
        _, engine, _ = run("capsule a count 32\ncut a\nphase\nfree 2\ncapsule a count 5\ncut a\n")
        queue = engine.queues[2]
        self.assertEqual(len(gen.ring_entries(queue)), 5)
        self.assertEqual(gen.ring_entries(queue)[0].entry, 0)


class LosslessTest(unittest.TestCase):
    def test_drop_and_wait_counters_checked_at_zero(self):
        _, _, script = run("lossless\ncapsule a count 3\ncut a\n")
        text = script.text()
        for port in range(4):
            for event in (md.EV_FIFO_DROP, md.EV_QUEUE_FULL_WAIT):
                address = gen.COUNT_BASE + 4 * (32 * port + event)
                self.assertIn("POLL %06x 00000000 ffffffff" % address, text)

    def test_drop_and_wait_counters_checked_by_default(self):
        _, engine, script = run("capsule a count 33\ncut a\nphase\nfree 2\n")
        self.assertEqual(lane(engine, md.EV_QUEUE_FULL_WAIT), 1)
        text = script.text()
        self.assertIn("POLL %06x 00000000 ffffffff" % (gen.COUNT_BASE + 4 * md.EV_FIFO_DROP), text)
        self.assertIn("POLL %06x 00000001 ffffffff" % (gen.COUNT_BASE + 4 * md.EV_QUEUE_FULL_WAIT), text)

    def test_full_queue_is_an_error(self):
        with self.assertRaises(md.ModelError):
            run("lossless\ncapsule a count 33\ncut a\nphase\nfree 2\n")
        run("capsule a count 33\ncut a\nphase\nfree 2\n")


class ReplayRaceTest(unittest.TestCase):
    # c0 and c1 arrive as an island, c0's hole is filled and c1's bad header is found
    # in the replayed bytes, so the lane may take the next segment before it fails.
    TEXT = "capsule a dlen 100\ncapsule a dlen 100 type 5\ncapsule a dlen 100\n" \
           "seg a c1 100\nseg a c0 %d\nseg a c2 100\n"

    def test_segment_after_replayed_failure_unpredicted(self):
        scenario, engine, _ = run(self.TEXT % 180)
        self.assertEqual(lane(engine, md.EV_BAD_TYPE), 1)
        self.assertIn(md.EV_CONN_DEAD, gen.unchecked_counters(scenario, engine))
        self.assertIn(md.EV_IN_ORDER, gen.unchecked_counters(scenario, engine))

    def test_failure_without_replay_stays_checked(self):
        scenario, engine, _ = run("capsule a dlen 100\ncapsule a dlen 100 type 5\ncut a\n"
                                  "capsule a dlen 100\ncut a\n")
        self.assertEqual(lane(engine, md.EV_CONN_DEAD), 1)
        self.assertNotIn(md.EV_CONN_DEAD, gen.unchecked_counters(scenario, engine))

    def test_full_queue_after_replay_is_an_error(self):
        replay = "capsule a count 3\nseg a c1 76\nseg a c0 76\ncut a from c2\n"
        with self.assertRaises(md.ModelError):
            run(replay + "capsule a count 31\ncut a\nphase\nfree 2\n")
        run(replay + "phase\ncapsule a count 31\ncut a\nphase\nfree 2\n")


class RuntTest(unittest.TestCase):
    def test_runt_counts_once(self):
        scenario, engine, _ = run("runt 0\nrunt 0 len 63\ncapsule a\ncut a\n")
        self.assertEqual([len(f.data) for f in scenario.all_frames(0)][:2], [60, 63])
        self.assertTrue(all(fcs_good(f.data) for f in scenario.all_frames(0)))
        self.assertEqual(lane(engine, md.EV_RUNT), 2)
        self.assertEqual(lane(engine, md.EV_FRAME_GOOD), 1)

    def test_bad_runt_length(self):
        for length in (17, 64):
            with self.assertRaises(TrafficError):
                parse_traffic(HEADER % ("0", "") + "runt 0 len %d\n" % length)


class EccTest(unittest.TestCase):
    def location(self, queue, entry, word):
        return (queue * 256 + entry * 8 + word) << 2

    def test_code_columns(self):
        columns = md.ECC_COLUMNS
        self.assertEqual(len(set(columns)), 64)
        self.assertTrue(all(bin(c).count("1") in (3, 5) for c in columns))
        self.assertEqual((columns[0], columns[55], columns[56], columns[63]), (0x07, 0xE0, 0x1F, 0x57))

    def test_decoder(self):
        data = 0x0123456789ABCDEF
        self.assertEqual(md.ecc_read(data, ()), (data, 0, False))
        self.assertEqual(md.ecc_read(data, (5,)), (data, 0x15, False))
        self.assertEqual(md.ecc_read(data, (66,)), (data, 0x04, False))
        self.assertEqual(md.ecc_read(data, (0, 1)), (data ^ 3, 0x07 ^ 0x0B, True))
        self.assertEqual(md.ecc_read(data, (64, 71)), (data, 0x81, True))

    def test_single_error_read_by_the_consumer(self):
        clean = run("consumer 2 on\ncapsule a count 2\ncut a\n")[1]
        _, engine, script = run("consumer 2 on\ninject 2 word 3 bits 5\ncapsule a count 2\ncut a\n")
        self.assertEqual(engine.counters[md.EV_RING_ECC_CORRECTED], 1)
        self.assertEqual(engine.counters[md.EV_RING_ECC_UNCORRECTABLE], 0)
        self.assertEqual(engine.queues[2].signature, clean.queues[2].signature)
        self.assertEqual(engine.last_error, 1 | self.location(2, 0, 3) | (md.ECC_COLUMNS[5] << 16))
        written = 1 | (3 << 2) | (2 << 8) | (5 << 16)
        self.assertIn("W 050000 %08x" % written, script.lines)
        self.assertIn("POLL 050000 %08x ffffffff 100000" % (written & ~1), script.lines)
        self.assertIn("POLL 020200 00000001 ffffffff 100000", script.lines)

    def test_double_error_read_by_the_consumer(self):
        clean = run("consumer 2 on\ncapsule a count 2\ncut a\n")[1]
        _, engine, _ = run("consumer 2 on\ninject 2 word 0 bits 9 64\ncapsule a count 2\ncut a\n")
        self.assertEqual(engine.counters[md.EV_RING_ECC_UNCORRECTABLE], 1)
        self.assertNotEqual(engine.queues[2].signature, clean.queues[2].signature)
        self.assertEqual(engine.last_error, 3 | self.location(2, 0, 0) | ((md.ECC_COLUMNS[9] ^ 1) << 16))

    def test_double_error_read_by_the_host(self):
        _, engine, script = run("capsule a dlen 8\ncut a\nphase\ninject 2 word 7 bits 63 2\n"
                                "capsule a dlen 8\ncut a\n")
        entry = engine.queues[2].posted[1]
        self.assertEqual(entry.flip, (7, (63, 2)))
        self.assertIsNone(engine.queues[2].posted[0].flip)
        self.assertEqual(engine.counters[md.EV_RING_ECC_UNCORRECTABLE], 2)
        burst = [line for line in script.lines if line.startswith("B %06x " % (gen.SQE_BASE + 65 * 64))][0]
        words = [int(w, 16) for w in burst.split()[3:]]
        stored = bytearray(entry.sqe)
        stored[63] ^= 0x80
        stored[56] ^= 0x04
        self.assertEqual(words, gen.words_of(bytes(stored)))
        self.assertEqual(engine.last_error & 0xFFFF, 3 | self.location(2, 1, 7))

    def test_injection_waits_for_a_post_to_its_queue(self):
        _, engine, script = run("inject 5 word 0 bits 1\ncapsule a count 2\ncut a\n")
        self.assertEqual(engine.injection, (5, 0, (1,)))
        self.assertIn("POLL 050000 %08x ffffffff 100000" % (1 | (5 << 8) | (1 << 16)), script.lines)
        self.assertEqual(engine.counters[md.EV_RING_ECC_CORRECTED], 0)

    def test_bad_injections(self):
        for text in ("inject 64 bits 1\n", "inject 1 word 8 bits 1\n", "inject 1 bits 72\n",
                     "inject 1 bits 3 3\n", "inject 1 word 2\n", "inject 1 bits 1 2 3\n"):
            with self.assertRaises(TrafficError, msg=text):
                parse_traffic(HEADER % ("0", "") + text)


class StagedSlotTest(unittest.TestCase):
    def staged(self, script):
        return [line for line in script.lines if line.startswith("STAGED ")]

    def test_posted_data_compared_whole(self):
        _, engine, script = run("capsule a dlen 8192\ncapsule a dlen 5\ncut a\n", digests="")
        lines = self.staged(script)
        self.assertEqual([line.split()[1:3] for line in lines], [["0080000", "2000"], ["0082000", "5"]])
        data = engine.queues[2].posted[0].data
        self.assertEqual(lines[0].split()[3:], ["%08x" % w for w in gen.words_of(data)])
        self.assertEqual(lines[1].split()[3:], ["%08x" % w for w in gen.words_of(engine.queues[2].posted[1].data + bytes(3))])

    def test_discarded_capsule_bytes_left_out(self):
        _, engine, script = run("capsule a dlen 300 ddgst_err\ncapsule a dlen 100\ncut a\n")
        self.assertEqual([line.split()[1:3] for line in self.staged(script)], [["0080000", "64"]])
        self.assertEqual(engine.known_ranges(64), [(0, 100)])

    def test_older_bytes_past_a_shorter_entry(self):
        _, engine, script = run("consumer 2 on\ncapsule a dlen 200\ncapsule a dlen 0 count 31\n"
                                "capsule a dlen 50\ncut a\n")
        first, last = engine.queues[2].posted[0], engine.queues[2].posted[32]
        self.assertEqual(last.slot, first.slot)
        line = self.staged(script)[0].split()
        self.assertEqual(line[1:3], ["0080000", "c8"])
        self.assertEqual(line[3:], ["%08x" % w for w in gen.words_of(last.data + first.data[50:])])

    def test_aborted_capsule_and_reset(self):
        _, engine, _ = run("capsule a dlen 1000\ncut a upto 500\nphase\nclose a\n")
        self.assertEqual(engine.known_ranges(64), [])
        _, engine, script = run("capsule a dlen 10\ncut a\nphase\nsdram_reset\n")
        self.assertEqual(engine.slots, {})
        self.assertEqual(self.staged(script), [])

    def test_order_free_queue_left_out(self):
        _, _, script = run("order_free queue 2\ncapsule a dlen 10\ncut a\n")
        self.assertEqual(self.staged(script), [])

    def test_core_reset_forgets_the_old_slots(self):
        text = "capsule a dlen 300\ncut a\nphase\ncore_reset\nphase\nopen a isn 0x900\n" \
            "capsule a dlen 40\ncut a\n"
        _, engine, script = run(text, digests="")
        self.assertEqual(engine.queues[2].posted[0].slot, 64)
        self.assertEqual(engine.known_ranges(64), [(0, 40)])
        self.assertEqual([line.split()[1:3] for line in self.staged(script)], [["0080000", "28"]])


class RefusedOpenTest(unittest.TestCase):
    def test_refused_open_keeps_the_stream(self):
        text = ("capsule a dlen 500\ncut a upto c0+200\nphase\nopen a isn 0x77777777\ncut a\n")
        scenario, engine, script = run(text)
        self.assertEqual(scenario.connections["a"].isn, 100)
        self.assertEqual(len(engine.queues[2].posted), 1)
        self.assertIn("W 01000c 77777777", script.lines)
        self.assertIn("POLL 010018 00000021 000000f3 100000", script.lines)

    def test_failed_owner_keeps_its_queue(self):
        text = ("conn b port 1 queue 2 host 10.0.0.2:6000 local 10.0.0.100:4420\n"
                "capsule a dlen 4 hdgst_err\ncut a\nphase\nopen b\nopen a\nphase\nclose a\nopen b\n")
        scenario, engine, script = run(text)
        self.assertIn("POLL 010038 00000010 000000f3 100000", script.lines)
        self.assertIn("POLL 010018 00000022 000000f3 100000", script.lines)
        self.assertEqual(engine.owner_word(2), 0x41)
        self.assertFalse(scenario.connections["b"].bound is False)

    def test_owner_read_after_commands(self):
        _, _, script = run("phase\nclose a\n")
        lines = script.lines[:script.lines.index("# FINAL CHECKS")]
        self.assertEqual(lines.count("R 030054 00000040 0000007f"), 1)
        self.assertEqual(lines.count("R 030054 00000000 00000040"), 1)

    def test_unbound_owner_checks_only_the_bound_bit(self):
        text = ("conn b port 1 queue 3 host 10.0.0.2:6000 local 10.0.0.100:4420\nopen b\n"
                "phase\nclose b\n")
        _, engine, script = run(text)
        self.assertEqual(engine.owner_word(3), 0)
        self.assertIn("R 030074 00000041 0000007f", script.lines)
        self.assertNotIn("R 030074 00000000 0000007f", script.lines)
        self.assertEqual(script.lines.count("R 030074 00000000 00000040"), 2)

    def test_refused_connection_has_no_stream(self):
        text = "conn b port 1 queue 2 host 10.0.0.2:6000 local 10.0.0.100:4420\nopen b\ncapsule b\n"
        with self.assertRaises(TrafficError):
            parse_traffic(HEADER % ("0", "") + text)


class SdramResetTest(unittest.TestCase):
    STATE = ("conn b port 1 queue 3 host 10.0.0.2:6000 local 10.0.0.100:4420\n"
             "conn c port 2 queue 4 host 10.0.0.3:6000 local 10.0.0.100:4420\n"
             "conn d port 3 queue 5 host 10.0.0.4:6000 local 10.0.0.100:4420\n"
             "open b\nopen c\nopen d\n"
             "capsule a dlen 100 count 3\ncapsule b dlen 100 count 2\ncapsule c dlen 100\n"
             "capsule d dlen 100\n"
             "cut a upto c1\nseg a c2 50\ncut b upto c1+80\ncut c\ncut d upto 40\nphase\n")

    def test_staged_connections_fail(self):
        _, engine, script = run(self.STATE + "sdram_reset\n", digests="")
        self.assertEqual(engine.state[:4], [md.FAILED, md.FAILED, md.OPEN, md.OPEN])
        self.assertEqual(lane(engine, md.EV_CONN_FAILED, 0), 1)
        self.assertEqual(lane(engine, md.EV_ABORTED, 0), 0)
        self.assertEqual(lane(engine, md.EV_ABORTED, 1), 1)
        self.assertEqual(lane(engine, md.EV_CONN_FAILED, 2), 0)
        self.assertEqual(lane(engine, md.EV_CONN_FAILED, 3), 0)
        self.assertEqual(engine.counters[md.EV_STG_FAR_RESET], 1)
        self.assertEqual(engine.counters[md.EV_STG_BASE], 0)
        self.assertEqual([e.staged for e in engine.queues[2].posted + engine.queues[4].posted], [False, False])
        self.assertIn("W 00000c 00000020", script.lines)
        self.assertIn("WAIT_NS 20000", script.lines)

    def test_backlog_fails(self):
        engine = md.Engine()
        engine.regs[0].queue = 1
        engine.open(0)
        engine.contexts[0].rcv_edge += 10
        engine.sdram_reset()
        self.assertEqual(engine.state[0], md.FAILED)

    def test_later_entries_and_streams_are_defined(self):
        text = self.STATE + "sdram_reset hold 8000\nphase\ncapsule c dlen 30\ncut c\nphase\nclose a\nopen a isn 5\n" \
            "capsule a dlen 20\ncut a\n"
        _, engine, script = run(text, digests="")
        self.assertEqual([(e.dlen, e.staged) for e in engine.queues[2].posted], [(100, False), (20, True)])
        self.assertEqual([(e.dlen, e.staged) for e in engine.queues[4].posted], [(100, False), (30, True)])
        self.assertEqual(engine.state[0], md.OPEN)
        self.assertIn("WAIT_NS 8000", script.lines)
        self.assertNotIn("W 040000 00080000", script.lines)
        self.assertIn("W 040000 00082000", script.lines)
        self.assertNotIn("W 040000 00100000", script.lines)
        self.assertIn("W 040000 00102000", script.lines)

    def test_expectations_mark_undefined_data(self):
        text = HEADER % ("0", "") + self.STATE + "sdram_reset\n"
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "t.traffic")
            with open(path, "w") as handle:
                handle.write(text)
            _, _, summary = gen.generate(path, folder)
        self.assertIsNone(summary["queues"]["2"]["entries"][0]["data"])
        self.assertEqual(summary["counters"][str(md.EV_STG_FAR_RESET)], 1)

    def test_bad_hold(self):
        with self.assertRaises(TrafficError):
            parse_traffic(HEADER % ("0", "") + "sdram_reset hold 100\n")
        with self.assertRaises(TrafficError):
            parse_traffic(HEADER % ("0", "") + "capsule a\ncut a\nsdram_reset\n")


class DataLimitTest(unittest.TestCase):
    def test_scenario_default_and_override(self):
        text = HEADER % ("0", "") + "data_limit 64\ncapsule a dlen 1000\ncut a\n"
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "t.traffic")
            with open(path, "w") as handle:
                handle.write(text)
            gen.generate(path, folder)
            script = open(os.path.join(folder, "host.script")).read().splitlines()
            self.assertIn("W 040000 %08x" % ((2 << 18) + 1000 - 64), script)
            gen.generate(path, folder, data_limit=128)
            script = open(os.path.join(folder, "host.script")).read().splitlines()
            self.assertIn("W 040000 %08x" % ((2 << 18) + 1000 - 128), script)

    def test_bad_limit(self):
        for value in ("0", "6", "-4"):
            with self.assertRaises(TrafficError):
                parse_traffic(HEADER % ("0", "") + "data_limit %s\n" % value)


class LateOperationTest(unittest.TestCase):
    def test_after_runs_between_send_and_wait_sent(self):
        _, engine, script = run("capsule a dlen 8\ncut a\nafter 3000\nclose a\nstg_latency 50 jitter 3\n")
        lines = script.lines
        send = lines.index("SEND 0 1")
        self.assertEqual(lines[send + 1], "WAIT_NS 3000")
        self.assertEqual(lines[send + 2], "# close a")
        self.assertIn("STG_LATENCY 50 3", lines)
        self.assertLess(lines.index("STG_LATENCY 50 3"), lines.index("WAIT_SENT"))
        self.assertEqual(len(engine.queues[2].posted), 1)
        self.assertEqual(engine.state[0], md.CLOSED)

    def test_frames_after_after_are_refused(self):
        for text in ("capsule a\ncut a upto 10\nafter 10\ncut a\n", "after 5\narp 0\n",
                     "stg_latency 0\n", "after -1\n"):
            with self.assertRaises(TrafficError, msg=text):
                parse_traffic(HEADER % ("0", "") + text)

    def test_reset_during_traffic_leaves_aborts_unchecked(self):
        _, engine, script = run("capsule a dlen 3000\ncut a upto c0+2000\nafter 16000\nsdram_reset\n",
                                digests="")
        self.assertEqual(engine.state[0], md.FAILED)
        self.assertTrue(set(md.STAGING_ABORT_EVENTS) <= engine.unpredicted)
        self.assertNotIn("POLL 020280 00000000 ffffffff 100000", script.lines)
        self.assertIn("POLL 020298 00000001 ffffffff 100000", script.lines)


class ClockLossTest(unittest.TestCase):
    # a segment of 1,000 bytes after one of 400, on the wire from about 3.9 to 12.4 us
    CUT = "capsule a dlen 3000\ncut a upto c0+400\ncut a upto c0+1400 mss 1460\n"

    def test_cut_frame_is_lost_and_the_port_fails(self):
        text = "conn b port 1 queue 3 host 10.0.0.2:5001 local 10.0.0.100:4420\nopen b\n" \
            "capsule b dlen 100\n" + self.CUT + "cut b\nafter 8000\nclock_stop 0\n"
        scenario, engine, script = run(text, digests="")
        frames = scenario.all_frames(0)
        self.assertTrue(frames[-1].cut)
        self.assertEqual(frames[-1].verdict, "cut by the clock stop, not received")
        self.assertEqual(lane(engine, md.EV_FRAME_GOOD), 1)
        self.assertEqual(engine.state[0], md.FAILED)
        self.assertEqual(lane(engine, md.EV_CONN_FAILED), 1)
        self.assertEqual(lane(engine, md.EV_ABORTED), 1)
        self.assertEqual(engine.counters[md.EV_SYS_BASE], 1)
        self.assertEqual(engine.state[1], md.OPEN)
        self.assertEqual(len(engine.queues[3].posted), 1)
        lines = script.lines
        stop = lines.index("STOP_CLOCK 0")
        self.assertEqual(lines[stop - 1 - 1], "WAIT_NS 8000")
        self.assertEqual(lines[stop + 1:stop + 4], ["R 000010 000000f0 000000f0",
                                                    "POLL 000010 000000e0 000000f0 90000",
                                                    "R 010018 00000002 000000f3"])
        self.assertIn("POLL 0202c0 00000001 ffffffff 100000", lines)
        self.assertIn("POLL 0202c4 00000000 ffffffff 100000", lines)
        self.assertNotIn(md.EV_SYS_BASE, engine.unpredicted)

    def test_stop_after_the_frames_cuts_nothing(self):
        _, engine, _ = run("capsule a dlen 8\ncut a\nafter 3000\nclock_stop 0\n")
        self.assertEqual(len(engine.queues[2].posted), 1)
        self.assertEqual(lane(engine, md.EV_ABORTED), 0)
        self.assertEqual(engine.state[0], md.FAILED)

    def test_clock_start_and_reopen(self):
        text = self.CUT + "after 8000\nclock_stop 0\nphase\nclock_start 0\nclose a\nopen a isn 5\n" \
            "capsule a dlen 4\ncut a\n"
        _, engine, script = run(text, digests="")
        lines = script.lines
        start = lines.index("START_CLOCK 0")
        self.assertEqual(lines[start + 1:start + 6], ["R 000010 000000e0 000000f0", "WAIT_NS 80000",
                                                      "R 000010 000000e0 000000f0",
                                                      "POLL 000010 000000f0 000000f0 100000",
                                                      "WAIT_NS 2000"])
        self.assertEqual([e.dlen for e in engine.queues[2].posted], [4])
        self.assertEqual(engine.queues[2].posted[0].entry, 0)
        self.assertEqual(engine.state[0], md.OPEN)

    def test_loss_counters_unchecked_without_a_stop(self):
        _, engine, script = run("capsule a dlen 8\ncut a\n")
        self.assertTrue(set(md.CLOCK_LOSS_EVENTS) <= engine.unpredicted)
        self.assertFalse(any(line.startswith("POLL 0202c") for line in script.lines))

    def test_bad_clock_commands(self):
        for text in (self.CUT + "after 3000\nclock_stop 0\n",       # inside the frame before
                     self.CUT + "after 11500\nclock_stop 0\n",      # too close to the end
                     self.CUT + "after 8000\nwait 10\nclock_stop 0\n",
                     self.CUT + "after 100\nwait 10\nafter 8000\nclock_stop 0\n",
                     "clock_stop 0\ncapsule a\ncut a\n",
                     "clock_stop 0\nphase\nclock_stop 0\n",
                     "clock_start 0\n", "clock_stop 4\n", "clock_stop 0 0\n",
                     "clock_stop 0 return\n", "clock_stop 0 return 60000\n",
                     "clock_stop 0\nphase\nclose a\nopen a\n"):
            with self.assertRaises(TrafficError, msg=text):
                parse_traffic(HEADER % ("0", "") + text)


    def test_two_ports_and_return(self):
        text = "conn b port 1 queue 3 host 10.0.0.2:5001 local 10.0.0.100:4420\nopen b\n" \
            "clock_stop 0 1 return 20000\nphase\nclock_start 0\nclock_start 1\n"
        _, engine, script = run(text, digests="")
        self.assertEqual(engine.counters[md.EV_SYS_BASE], 1)
        self.assertEqual(engine.counters[md.EV_SYS_BASE + 1], 1)
        lines = [line for line in script.lines if not line.startswith("#")]
        first = lines.index("STOP_CLOCK 0")
        self.assertEqual(lines[first:first + 2], ["STOP_CLOCK 0", "STOP_CLOCK 1"])
        self.assertTrue(lines[first + 3].startswith("POLL 000010 000000c0 000000f0"))
        self.assertEqual(lines[first + 4:first + 9], ["START_CLOCK 0", "START_CLOCK 1", "WAIT_NS 20000",
                                                      "STOP_CLOCK 0", "STOP_CLOCK 1"])


class SpeedTest(unittest.TestCase):
    def test_start_speed_and_change(self):
        text = "speed 0 100\ncapsule a dlen 8\ncut a\nidle 0 100\ncapsule a dlen 8\ncut a\n" \
            "phase\nspeed 0 10 down 5000\ncapsule a dlen 8\ncut a\n"
        scenario, _, script = run(text)
        self.assertEqual(script.lines[1], "LINK_SPEED 0 100 0")
        self.assertIn("LINK_SPEED 0 10 5000", script.lines)
        self.assertEqual(scenario.all_frames(0)[1].ipg, 12 + 2)    # 100 ns at 80 ns a byte
        for line in script.text().splitlines():
            self.assertTrue(script_line_ok(line), line)

    def test_stop_waits_for_the_fifo_to_publish(self):
        text = "speed 0 10\ncapsule a dlen 40\ncut a\nafter %d\nclock_stop 0\n"
        scenario = parse_traffic(HEADER % ("0", "") + text % 10 ** 7)
        frame = scenario.all_frames(0)[0]
        _, _, latest_end = last_frame_window([frame], 800)
        publish = -(-len(frame.data) // 8) * 400
        with self.assertRaises(TrafficError):
            parse_traffic(HEADER % ("0", "") + text % (latest_end + 1000 + publish - 1))
        parse_traffic(HEADER % ("0", "") + text % (latest_end + 1000 + publish))

    def test_bad_speed(self):
        for text in ("speed 0 1001\n", "speed 4 100\n", "capsule a\ncut a\nafter 10\nspeed 0 10\n",
                     "clock_stop 0\nphase\nspeed 0 100\n"):
            with self.assertRaises(TrafficError, msg=text):
                parse_traffic(HEADER % ("0", "") + text)


class OrderFreeTest(unittest.TestCase):
    def test_queue_and_counter_left_out(self):
        text = "order_free queue 2\norder_free counter 24\ncapsule a dlen 8\ncut a\n"
        scenario, engine, script = run(text)
        self.assertFalse(any(line.startswith("POLL 030044") or line.startswith("R 030044")
                             for line in script.lines))
        self.assertIn("R 030054 00000040 0000007f", script.lines)
        self.assertFalse(any(line.startswith("POLL 020060 ") for line in script.lines))
        self.assertFalse(any(line.startswith("B 100800") for line in script.lines))
        summary = gen.expectations(scenario, engine)
        self.assertEqual(summary["queues"]["2"], {"owner": 0x40, "order_free": True})
        self.assertIn(24, summary["counters_not_predicted"])
        self.assertNotIn("24", summary["counters"])

    def test_counters_read_where_written(self):
        text = "capsule a dlen 8\ncut a\nphase\ncounters 16 24 29\nrst a\nphase\ncounters 29\n"
        _, _, script = run(text)
        lines = script.lines
        first = lines.index("# event counters 16 24 29")
        self.assertEqual(lines[first + 1:first + 4], ["POLL 020040 00000001 ffffffff 100000",
                                                      "POLL 020060 00000001 ffffffff 100000",
                                                      "POLL 020074 00000000 ffffffff 100000"])
        second = lines.index("# event counters 29")
        self.assertEqual(lines[second + 1], "POLL 020074 00000001 ffffffff 100000")

    def test_counters_refused(self):
        for text in ("counters 192\n", "counters 29 29\n", "capsule a\ncut a\nafter 10\ncounters 29\n"):
            with self.assertRaises(TrafficError, msg=text):
                parse_traffic(HEADER % ("0", "") + text)
        for text in ("order_free counter 24\ncounters 24\n", "counters 21\n", "counters 140\n"):
            with self.assertRaises(md.ModelError, msg=text):
                run(text)

    def test_bad_order_free(self):
        for text in ("order_free queue 64\n", "order_free entry 1\n", "order_free counter 200\n"):
            with self.assertRaises(TrafficError, msg=text):
                parse_traffic(HEADER % ("0", "") + text)


class FullQueueTest(unittest.TestCase):
    FILL = "capsule a count 33\ncut a\nphase\n"

    def test_close_waits_and_open_is_ignored(self):
        text = self.FILL + "close a\nopen a isn 9 ignored\nphase\nfree 2\nphase\nopen a isn 9\n" \
            "capsule a dlen 4\ncut a\n"
        _, engine, script = run(text)
        self.assertIn("POLL 010018 00000031 000000f3 100000", script.lines)
        self.assertIn("POLL 010018 00000131 000001f3 100000", script.lines)
        self.assertIn("W 030040 00000020", script.lines)
        queue = engine.queues[2]
        self.assertEqual([e.entry for e in queue.posted[31:]], [31, 0, 1])
        self.assertEqual(queue.posted[-1].dlen, 4)
        self.assertEqual(engine.state[0], md.OPEN)

    def test_ignored_open_must_be_marked(self):
        with self.assertRaises(md.ModelError):
            run(self.FILL + "close a\nopen a isn 9\n")
        with self.assertRaises(md.ModelError):
            run("phase\nopen a ignored\n")

    def test_frame_while_waiting_is_an_error(self):
        with self.assertRaises(md.ModelError):
            run(self.FILL + "ack a\n")

    def test_free_lets_the_rest_of_the_segment_go_on(self):
        text = "capsule a count 32\ncapsule a dlen 20 count 2\ncut a\nphase\nfree 2\n"
        _, engine, _ = run(text)
        self.assertEqual([e.dlen for e in engine.queues[2].posted[32:]], [20, 20])


class LateConsumerTest(unittest.TestCase):
    def test_consumer_takes_entries_from_head(self):
        text = "capsule a dlen 5 count 3\ncut a\nphase\nfree 2\ncapsule a dlen 6 count 2\ncut a\n" \
            "phase\nconsumer 2 on\ncapsule a dlen 7\ncut a\n"
        _, engine, _ = run(text)
        queue = engine.queues[2]
        blob = b"".join(e.sqe + struct.pack("<HI", e.dlen, e.dcrc) for e in queue.posted[3:])
        self.assertEqual(queue.signature, crc32c(blob))
        self.assertEqual(queue.consumed(), 3)
        self.assertEqual(engine.counters[md.EV_RING_CONSUMED], 3)
        self.assertEqual(gen.ring_entries(queue), [])

    def test_lost_data_leaves_mismatch_unchecked(self):
        _, engine, script = run("capsule a dlen 8\ncut a\nphase\nsdram_reset\nconsumer 2 on\n")
        self.assertIn(md.EV_RING_CRC_MISMATCH, engine.unpredicted)
        self.assertFalse(any(line.startswith("POLL 020208 ") for line in script.lines))
        _, engine, _ = run("capsule a dlen 8\ncut a\nphase\nconsumer 2 on\n")
        self.assertNotIn(md.EV_RING_CRC_MISMATCH, engine.unpredicted)


SCRIPT_LINE = re.compile(r"^(#.*|W [0-9a-f]{6} [0-9a-f]{8}|R [0-9a-f]{6} [0-9a-f]{8} [0-9a-f]{8}|"
                      r"[BF] [0-9a-f]{6} [0-9a-f]+( [0-9a-f]{8})+|SEND [0-3] [0-9a-f]+|WAIT_SENT|"
                      r"WAIT_NS [0-9]+|POLL [0-9a-f]{6} [0-9a-f]{8} [0-9a-f]{8} [0-9]+|STG_LATENCY [0-9]+ [0-9]+|"
                      r"STOP_CLOCK [0-3]|START_CLOCK [0-3]|LINK_SPEED [0-3] (10|100|1000) [0-9]+|GATE (CORE|TX|SDRAM|USB) [0-7]|"
                      r"SEND_AT_RX_END [0-3] [0-9a-f]+|RESET_BUTTON [0-9]+|END|PLL_UNLOCK (CORE|DATA|REQUEST[0-5]|ACCEPT[0-5]) [0-9]+ [0-9]+|"
                      r"STAGED [0-9a-f]{7} [0-9a-f]{1,4}( [0-9a-f]{8})+|USB_BYTES( [0-9a-f]{2})+|"
                      r"SDRAM_DAMAGE [0-2] [0-3] [0-9a-f]{1,4} [0-9a-f]{1,3} [0-9a-f]{1,2}|SDRAM_MEND [0-2]|"
                      r"SDRAM_TRAIN_(FAIL|MEND) [0-2]|"
                      r"POLL [0-9a-f]{6} [0-9a-f]{8} [0-9a-f]{8} [0-9]+ [0-9]+|"
                      r"VIEW (FPGA|ASIC) (R [0-9a-f]{6} [0-9a-f]{8} [0-9a-f]{8}|"
                      r"POLL [0-9a-f]{6} [0-9a-f]{8} [0-9a-f]{8} [0-9]+( [0-9]+)?)|"
                      r"TRACE [12] [0-9]+ (W [0-9a-f]{6} [0-9a-f]{8}|T [0-9a-f]{6} [0-9a-f]+|"
                      r"POLL [0-9a-f]{6} [0-9a-f]{8} [0-9a-f]{8} [0-9]+))$")


def script_line_ok(line):
    if not SCRIPT_LINE.match(line):
        return False
    if line[0] in "BF":
        fields = line.split()
        return int(fields[2], 16) == len(fields) - 3
    if line.startswith("STAGED"):
        fields = line.split()
        return (int(fields[2], 16) + 3) // 4 == len(fields) - 3
    return True


class FormatTest(unittest.TestCase):

    def test_outputs(self):
        text = HEADER % ("0", "hdgst on ddgst on") + "capsule a dlen 1-99 count 5\ncut a mss 200\nidle 0 1000\narp 0\n"
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "t.traffic")
            with open(path, "w") as handle:
                handle.write(text)
            gen.generate(path, folder)
            lines = open(os.path.join(folder, "port0.frames")).read().splitlines()
            self.assertTrue(lines)
            for line in lines:
                ipg, data = line.split()
                self.assertGreaterEqual(int(ipg), 12)
                self.assertTrue(fcs_good(bytes.fromhex(data)))
            self.assertEqual(int(lines[-1].split()[0]), 12 + 125)
            script = open(os.path.join(folder, "host.script")).read().splitlines()
            self.assertEqual(script[-1], "END")
            for line in script:
                self.assertTrue(script_line_ok(line), line)
            self.assertEqual(open(os.path.join(folder, "port1.frames")).read(), "")

    def test_data_limit(self):
        self.assertEqual(gen.data_ranges(100, None), [(0, 100)])
        self.assertEqual(gen.data_ranges(100, 64), [(0, 100)])
        self.assertEqual(gen.data_ranges(8190, 256), [(0, 256), (7932, 8190)])
        scenario = parse_traffic(HEADER % ("0", "") + "capsule a dlen 1001\ncut a\n")
        _, script = gen.run(scenario, data_limit=100)
        self.assertIn("W 040000 00080000", script.lines)
        self.assertIn("W 040000 00080384", script.lines)
        self.assertEqual(script.lines[script.lines.index("W 040000 00080384") + 2],
                         "R 040004 000000%02x 000000ff" % scenario.connections["a"].stream[72 + 1000])

    def test_format_check_rejects_bad_line(self):
        for line in ("R 10000 0 ff", "B 100000 2 00000000", "SEND 4 1", "POLL 010018 1 f3 10"):
            self.assertFalse(script_line_ok(line), line)
        self.assertTrue(script_line_ok("B 100000 2 00000000 00000001"))

    def test_traffic_errors(self):
        for text in ("bogus\n", "capsule a dlen 9000\n", "seg a 0 10\n", "swap 0 0 1\n",
                     "capsule a\ncut a upto 500\n", "capsule a\nphase\ncut a\nopen a\n"):
            with self.assertRaises(TrafficError, msg=text):
                parse_traffic(HEADER % ("0", "") + text)



class TraceLineTest(unittest.TestCase):
    def test_trace_lines_keep_their_levels_and_budgets(self):
        _, _, script = run("capsule a dlen 100\ncut a\nafter 1000\ntrace_arm group 2 mask 0x100000000 pre 5\n"
                           "trace_done within 50000\ntrace_read\n")
        lines = [line for line in script.text().splitlines() if line.startswith("TRACE")]
        self.assertIn("TRACE 1 2000 W 080010 00000002", lines)
        self.assertIn("TRACE 1 2000 W 08003c 00000001", lines)
        self.assertEqual(lines[9], "TRACE 1 2000 W 080000 00000001")
        self.assertEqual(lines[10], "TRACE 1 50000 POLL 080004 00000003 00000003 47000")
        self.assertEqual(lines[-1], "TRACE 2 3800000 T 084000 3000")
        for line in lines:
            self.assertTrue(script_line_ok(line), line)

    def test_trace_settings_out_of_range(self):
        for text in ("trace_arm group 16\n", "trace_arm post 1024\n", "trace_arm bogus 1\n",
                     "trace_done within 10\n"):
            with self.assertRaises(TrafficError, msg=text):
                parse_traffic(HEADER % ("0", "") + text)


if __name__ == "__main__":
    unittest.main()


class DomainResetTest(unittest.TestCase):
    CUT = ClockLossTest.CUT

    def test_rx_hold_fails_the_port_without_a_loss_count(self):
        scenario, engine, script = run(self.CUT + "after 8000\nrx_hold 0\n", digests="")
        self.assertTrue(scenario.all_frames(0)[-1].cut)
        self.assertEqual(engine.state[0], md.FAILED)
        self.assertEqual(lane(engine, md.EV_CONN_FAILED), 1)
        self.assertEqual(engine.counters[md.EV_SYS_BASE], 0)
        self.assertIn("W 00000c 00000001", script.lines)

    def test_rx_release_sends_the_port_at_the_reset_end(self):
        text = self.CUT + "after 8000\nrx_hold 0\nphase\nclose a\nopen a isn 0x500\nrx_release 0\n" \
            "capsule a dlen 10\ncut a\n"
        _, engine, script = run(text, digests="")
        lines = script.lines
        at = lines.index("SEND_AT_RX_END 0 1")
        self.assertEqual(lines[at + 1], "W 00000c 00000000")
        self.assertNotIn("SEND 0 1", lines[at:])
        self.assertEqual(engine.queues[2].tail, 1)
        with self.assertRaises(TrafficError):
            parse_traffic(HEADER % ("100", "") + "rx_hold 0\ncapsule a\ncut a\n")

    def test_core_reset_clears_all_but_the_fields(self):
        text = "capsule a dlen 20\ncut a\nphase\ncore_reset first open a isn 0x900 during isn 0x77\n" \
            "phase\ncapsule a dlen 30\ncut a\n"
        _, engine, script = run(text, digests="")
        self.assertEqual(len(engine.queues[2].posted), 1)
        self.assertEqual(engine.queues[2].posted[0].dlen, 30)
        self.assertEqual(engine.regs[0].isn, 0x77)
        self.assertEqual(engine.latched[0].isn, 0x900)
        lines = script.lines
        gate = lines.index("GATE CORE 0")
        self.assertEqual(lines[gate - 2], "W 00000c 00000100")
        self.assertEqual(lines[gate + 1], "W 010014 00000001")
        self.assertEqual(lines[gate + 3], "W 01000c 00000077")

    def test_first_accesses(self):
        _, _, script = run("tx_reset hold 3000 first read\nsdram_reset first data\nusb_reset first read\n")
        lines = script.lines
        self.assertIn("GATE TX 3", lines)
        self.assertIn("GATE USB 0", lines)
        data = lines.index("GATE SDRAM 7")
        self.assertEqual(lines[data + 1:data + 4], ["W 040004 da7a0002", "R 040008 00000001 00000001",
                                                    "R 040000 01800024 ffffffff"])
