import glob
import os
import unittest

from refmodel import gen
from refmodel.traffic import load

from refmodel.tests.test_model import script_line_ok

CASES = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases")

# Capsules each scenario must post
POSTED = {
    "smoke": 8,
    "smoke4": 8,
    "hdr_split": 105,
    "reorder_dup": 30,
    "digest_err": 19,
    "bad_frames": 16,
    "queue_refusal": 12,
    "review_post_block": 34,
    "review_sdram_decay": 7,
    "review_latency_drop": 12,
    "review_many_conns": 128,
    "model_close_in_capsule": 0,
    "model_close_unposted": 1,
    "close_discard_count": 26,
    "model_open_stale_tail": 33,
    "model_reset_in_stage": 0,
    "model_reset_posted": 1,
    "model_stale_replay_chunk": 1,
    "clock_loss": 32,
    "trace_noninterference": 76,
    "fourstate": 4,
    "reset_rx": 27,
    "reset_tx": 17,
    "reset_usb": 16,
    "reset_core": 4,
    "reset_core_staging": 32,
    "reset_core_bytes": 3,
    "reset_button": 3,
    "reset_sdram": 12,
    "plant_far_post": 2,
    "mdio": 16,
    "error_mix": 89,
    "speed_mix": 12,
    "speed_change": 16,
    "clock_loss_speeds": 16,
    "clock_loss_return": 13,
    "clock_loss_replay": 14,
    "replay_rst_close": 16,
    "sdtrain_spread": 4,
    "sdtrain_assumed": 3,
    "host_access": 7,
    "trace_capture": 3,
    "reg_holes": 3,
    "lock_loss_phases": 8,
    "lock_loss_host": 2,
    "sdram_check_count": 0,
    "sdram_train_count": 0,
}
LONG = {"linerate_8k": 1024, "min_capsules": 32000, "model_window_stall": 16, "min_frames": 1600,
        "replay_linerate": 236, "error_mix_long": 306,
        "replay_alone": 128}


def posted_in_generated_order(scenario, engine):
    """Every posted entry is a generated capsule of its connection, in generation order."""
    position = {}
    for queue in engine.queues:
        for entry in queue.posted:
            log = scenario.capsule_log.get(entry.conn, [])
            start = position.get(entry.conn, 0)
            for index in range(start, len(log)):
                sqe, data, faults = log[index]
                if sqe == entry.sqe and data == entry.data:
                    if faults and "data_err" not in faults:
                        return "connection %d posted faulty capsule %d" % (entry.conn, index)
                    position[entry.conn] = index + 1
                    break
            else:
                return "connection %d posted an entry that was never generated" % entry.conn
    return None


class ScenarioTest(unittest.TestCase):
    def test_every_case_is_listed(self):
        names = {os.path.splitext(os.path.basename(p))[0] for p in glob.glob(os.path.join(CASES, "*.traffic"))}
        self.assertEqual(names, set(POSTED) | set(LONG))

    def test_short_scenarios(self):
        for name, expected in POSTED.items():
            with self.subTest(name):
                scenario = load(os.path.join(CASES, name + ".traffic"))
                engine, script = gen.run(scenario)
                self.assertEqual(sum(q.tail for q in engine.queues), expected)
                self.assertIsNone(posted_in_generated_order(scenario, engine))
                for line in script.text().splitlines():
                    self.assertTrue(script_line_ok(line), line)
                frames = sum(len(scenario.all_frames(port)) for port in range(4))
                self.assertLess(frames, 200)

    def test_smoke_is_small(self):
        scenario = load(os.path.join(CASES, "smoke.traffic"))
        self.assertLessEqual(len(scenario.all_frames(0)), 40)

    def test_order_check_catches_a_foreign_entry(self):
        scenario = load(os.path.join(CASES, "smoke.traffic"))
        engine, _ = gen.run(scenario)
        entry = engine.queues[1].posted[1]
        entry.data = entry.data[:-1] + bytes([entry.data[-1] ^ 1])
        self.assertIsNotNone(posted_in_generated_order(scenario, engine))

    def test_long_scenarios(self):
        for name, expected in LONG.items():
            with self.subTest(name):
                scenario = load(os.path.join(CASES, name + ".traffic"))
                engine, _ = gen.run(scenario)
                self.assertEqual(sum(q.tail for q in engine.queues), expected)
                self.assertIsNone(posted_in_generated_order(scenario, engine))
