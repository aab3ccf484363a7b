"""Unit tests of the reference model on the cases in tests/cases."""

import copy
import json
import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import dongting_egress as model  # noqa: E402

CASES = ROOT / "tests" / "cases"


def load(name):
    with open(CASES / name) as handle:
        return json.load(handle)


def hexint(text):
    return int(text, 16)


def sequence_beats(tlp_items, sequence):
    tlps = {item["id"]: model.Tlp(item, ordinal) for ordinal, item in enumerate(tlp_items)}
    entries = []
    for step in sequence:
        tlp = tlps[step["tlp"]]
        nullified = step.get("nullified", False)
        if nullified:
            dwords = tlp.received[:step["dwords"]]
        else:
            dwords = tlp.header + tlp.payload
        entries.append((dwords, nullified, step.get("at_beat")))
    return model.pack_lanes(entries)


def run_scenario(scenario, run):
    tlps = scenario["tlps"]
    if "beats" in run:
        beats = [model.parse_beat(text) for text in run["beats"]]
    else:
        beats = sequence_beats(tlps, run["sequence"])
    return model.check_trace(
        tlps,
        beats,
        run.get("grants", scenario["grants"]),
        ring_writes=scenario.get("ring_writes", ()),
        hold=run.get("hold", ()),
        trace_start_ns=run.get("trace_start_ns", scenario["trace_start_ns"]),
    )


def check_scenario(test, scenario):
    for run in scenario["runs"]:
        with test.subTest(run=run["name"]):
            if run["expect"] != "pass":
                with test.assertRaises(model.ModelError) as caught:
                    run_scenario(scenario, run)
                test.assertIn(run["expect"], str(caught.exception))
                continue

            report = run_scenario(scenario, run)
            if "counters" in run:
                for name in model.COUNTER_BASES:
                    wanted = [0] * 8
                    for source, value in run["counters"].get(name, {}).items():
                        wanted[int(source)] = value
                    test.assertEqual(report.counters[name], wanted, name)
            for key in ("consumed", "delivered"):
                if key in run:
                    wanted = dict.fromkeys(report.consumed, 0)
                    wanted.update(run[key])
                    test.assertEqual(getattr(report, key), wanted, key)


class DecodeTest(unittest.TestCase):

    def test_accepted_types(self):
        for case in load("decode.json")["accepted"]:
            with self.subTest(dword0=case["dword0"]):
                decoded = model.decode_header(hexint(case["dword0"]), case["class"])
                self.assertIsNone(decoded.malformed)
                self.assertEqual(decoded.name, case["name"])
                self.assertEqual(decoded.tlp_class, case["class"])
                self.assertEqual(decoded.header_dwords, case["header"])
                self.assertEqual(decoded.payload_dwords, case["payload"])

    def test_malformed_kinds(self):
        for case in load("decode.json")["malformed"]:
            with self.subTest(note=case["note"]):
                decoded = model.decode_header(hexint(case["dword0"]), case["class"])
                self.assertEqual(decoded.malformed, case["reason"])

    def test_tail_errors(self):
        for case in load("decode.json")["tail"]:
            with self.subTest(keep=case["keep"], terr=case["terr"]):
                keeps = [hexint(keep) for keep in case["keep"]]
                self.assertEqual(model.tail_error(keeps, case["terr"], case["dwords"]), case["error"])


class ThresholdTest(unittest.TestCase):

    def test_formula(self):
        for case in load("threshold.json")["formula"]:
            with self.subTest(working=case["working"]):
                self.assertEqual(model.threshold_fraction(case["src_rate"], case["host_rate"]), case["fraction"])
                rows = model.threshold_rows(case["bytes"], case["src_rate"], case["host_rate"], case["margin"])
                self.assertEqual(rows, case["rows"])

    def test_copy_window(self):
        window = load("threshold.json")["window"]
        for arrival in window["arrivals"]:
            with self.subTest(time_ns=arrival["time_ns"]):
                item = dict(window["tlp"], time_ns=arrival["time_ns"])
                expected = model.expectations([item], window["ring_writes"])
                self.assertEqual(list(expected[0].thresholds), arrival["rows"])


class CreditTest(unittest.TestCase):

    def test_costs(self):
        for case in load("credit_cost.json"):
            with self.subTest(dword0=case["dword0"]):
                decoded = model.decode_header(hexint(case["dword0"]), case["class"])
                self.assertEqual(model.credit_cost(decoded.tlp_class, decoded.payload_dwords), case["cost"])

    def test_modular_availability(self):
        self.assertTrue(model.credits_available(3, 250, 9, 256))
        self.assertFalse(model.credits_available(3, 250, 10, 256))
        self.assertTrue(model.credits_available(5, 4095, 6, 4096))

    def test_gray_round_trip(self):
        for value in range(4096):
            code = model.gray_encode(value)
            self.assertEqual(model.gray_decode(code), value)
            self.assertEqual(bin(code ^ model.gray_encode((value + 1) % 4096)).count("1"), 1)

    def test_credit_scenarios(self):
        check_scenario(self, load("credits.json"))


class RingTest(unittest.TestCase):

    def test_register_access(self):
        node = model.RingNode()
        for case in load("ring.json"):
            with self.subTest(note=case["note"]):
                self.assertEqual(node.access(hexint(case["in"])), hexint(case["out"]))


class LaneTest(unittest.TestCase):

    def test_lane_rules(self):
        for case in load("lane_rules.json"):
            with self.subTest(name=case["name"]):
                beats = [model.parse_beat(text) for text in case["beats"]]
                if case["error"] is None:
                    occurrences = model.assemble(beats)
                    self.assertEqual([occurrence.nullified for occurrence in occurrences], [True])
                    continue
                with self.assertRaises(model.ModelError) as caught:
                    model.assemble(beats)
                self.assertIn(case["error"], str(caught.exception))

    def test_beat_needs_eight_lanes(self):
        with self.assertRaises(model.ModelError) as caught:
            model.parse_beat("VF:00000001 V:00000002 VL:00000003")
        self.assertIn("does not have 8 lanes", str(caught.exception))

    def test_packer_refuses_a_taken_beat(self):
        entries = [([1, 2, 3] * 4, False, None), ([4, 5, 6], False, 0)]
        with self.assertRaises(model.ModelError) as caught:
            model.pack_lanes(entries)
        self.assertIn("beat 0 is already taken", str(caught.exception))

    def test_beat_from_ports(self):
        text = "VF:40000002 V:0000000f V:10000000 V:a0000000 VL:a0000001 VF:00000001 V:00010f0f VL:20000000"
        lanes = model.parse_beat(text)
        tx_data = sum(data << (32 * lane) for lane, (data, _) in enumerate(lanes))
        tx_ctl = sum(ctl << (4 * lane) for lane, (_, ctl) in enumerate(lanes))
        self.assertEqual(model.beat_from_ports(tx_data, tx_ctl), lanes)

    def test_packer_matches_hand_trace(self):
        scenario = load("one_beat.json")
        hand = [model.parse_beat(text) for text in scenario["runs"][0]["beats"][:2]]
        packed = sequence_beats(scenario["tlps"], [{"tlp": name} for name in ("a", "b", "c", "d")])
        self.assertEqual(packed, hand)

    def test_several_tlps_end_in_one_beat(self):
        check_scenario(self, load("one_beat.json"))

    def test_hold(self):
        check_scenario(self, load("hold.json"))


class OutcomeTest(unittest.TestCase):

    def test_nullified_then_resent(self):
        check_scenario(self, load("nullify_resend.json"))

    def test_errors_and_malformed(self):
        check_scenario(self, load("errors.json"))


class OrderingTest(unittest.TestCase):

    def pair(self, row, later_source):
        templates = load("ordering.json")["templates"]
        earlier = copy.deepcopy(templates[row["earlier"]])
        later = copy.deepcopy(templates[row["later"]])
        earlier.update(id="earlier", channel=1, time_ns=0.0, src=0)
        later.update(id="later", channel=0, time_ns=2.0, src=later_source)
        earlier["header"][2] = "00001000"
        later["header"][2] = "00002000"
        return [earlier, later]

    def run_order(self, tlps, names):
        beats = sequence_beats(tlps, [{"tlp": name} for name in names])
        grants = [{"time_ns": 0.0, "ph": 2, "pd": 2, "nph": 2, "npd": 2, "cplh": 2, "cpld": 2}]
        return model.check_trace(tlps, beats, grants, trace_start_ns=20.0)

    def test_table(self):
        for row in load("ordering.json")["table"]:
            with self.subTest(earlier=row["earlier"], later=row["later"]):
                same_source = self.pair(row, 0)
                self.run_order(same_source, ["earlier", "later"])
                if row["later_may_pass"]:
                    self.run_order(same_source, ["later", "earlier"])
                else:
                    with self.assertRaises(model.ModelError) as caught:
                        self.run_order(same_source, ["later", "earlier"])
                    self.assertIn("TLP later started before TLP earlier", str(caught.exception))
                self.run_order(self.pair(row, 1), ["later", "earlier"])

    def test_constraints_list_only_fixed_pairs(self):
        row = {"earlier": "non-posted", "later": "posted"}
        expected = model.expectations(self.pair(row, 0))
        self.assertEqual(model.order_constraints(expected), [])
        row = {"earlier": "posted", "later": "completion"}
        expected = model.expectations(self.pair(row, 0))
        self.assertEqual(model.order_constraints(expected), [("earlier", "later")])

    def test_swapped_posted_pair(self):
        check_scenario(self, load("ordering.json")["swapped_posted_pair"])


class StimulusTest(unittest.TestCase):

    def test_overlapping_channel_rejected(self):
        tlps = load("credits.json")["tlps"]
        tlps = copy.deepcopy(tlps)
        tlps[3]["time_ns"] = 1.0
        with self.assertRaises(model.ModelError) as caught:
            model.expectations(tlps)
        self.assertIn("overlaps an earlier TLP of its channel", str(caught.exception))

    def test_beat_times_must_match_beats(self):
        item = dict(load("one_beat.json")["tlps"][0], beat_ns=[0.0, 1.0])
        with self.assertRaises(model.ModelError) as caught:
            model.expectations([item])
        self.assertIn("beat_ns and keep differ in length", str(caught.exception))

    def test_length_mismatch_rejected(self):
        item = dict(load("one_beat.json")["tlps"][0], payload=["a0000000"])
        with self.assertRaises(model.ModelError) as caught:
            model.expectations([item])
        self.assertIn("does not match its Length field", str(caught.exception))


if __name__ == "__main__":
    unittest.main()
