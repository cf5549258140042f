#!/usr/bin/env python3
import os
import random
import subprocess
import sys
import unittest
from unittest import mock

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
CASES = os.path.join(ROOT, "tests", "cases")
sys.path.insert(0, HERE)

import balsamroot_model as model  # noqa: E402
from balsamroot_model import (  # noqa: E402
    CYCLE_PS, GRAY_BUS_PS, LANES, Comparator, Engine, PacketPort, PatternSet, ReadReturn,
    find_edges, pack_bytes, unpack_bytes,
)
import gen_cases  # noqa: E402

SPEC_CODES = {
    4: "000 001 011 010 110 111 101 100",
    6: "0011 0010 0110 0111 0101 0100 1100 1101 1111 1110 1010 1011",
}


def gray(value):
    return value ^ (value >> 1)


class PointerCode(unittest.TestCase):
    def test_spec_table(self):
        for depth, codes in SPEC_CODES.items():
            width = model.pointer_width(depth)
            self.assertEqual([format(code, "0%db" % width) for code in model.pointer_codes(depth)],
                             codes.split())
        self.assertEqual(model.pointer_codes(8), [gray(value) for value in range(16)])
        self.assertEqual(model.pointer_codes(8)[-1], 0b1000)
        self.assertEqual(model.pointer_codes(10), [gray(value) for value in range(6, 26)])

    def test_one_bit_per_step_cyclic(self):
        for depth in (4, 6, 8, 10):
            codes = model.pointer_codes(depth)
            self.assertEqual(len(set(codes)), 2 * depth)
            self.assertEqual(model.pointer_width(depth), {4: 3, 6: 4, 8: 4, 10: 5}[depth])
            for value in range(2 * depth):
                changed = codes[value] ^ codes[(value + 1) % (2 * depth)]
                self.assertEqual(bin(changed).count("1"), 1, (depth, value))
                self.assertEqual(model.pointer_decode(codes[value], depth), value)


class Lfsr(unittest.TestCase):
    def test_known_values(self):
        self.assertEqual(model.lfsr_next(0x01), 0x02)
        self.assertEqual(model.lfsr_next(0x08), 0x11)
        self.assertEqual(model.lfsr_next(0xC2), 0x85)
        self.assertEqual(model.BEAT_TABLE[0x01], (0x80, 0x1C))
        self.assertEqual(model.BEAT_TABLE[0xFF], (0xFF, 0x0B))
        self.assertEqual(model.BEAT_TABLE[0x00], (0x00, 0x00))

    def test_period(self):
        state = 0x5A
        for step in range(1, 256):
            state = model.lfsr_next(state)
            if state == 0x5A:
                break
        self.assertEqual(step, 255)

    def test_pattern_set(self):
        seeds = (0xC3, 0x17)
        select = 1 << 23 | 1 << 63
        invert = 1 << 63 | 1 << 5
        patterns = PatternSet(seeds, select, invert)
        self.assertEqual(patterns.state[23], 0)
        self.assertEqual(patterns.state[63], 0)
        self.assertEqual(patterns.state[0], 0xC3)
        self.assertEqual(patterns.state[41], 0xC3 ^ 1)
        low, high = patterns.beat(0), patterns.beat(1)
        self.assertEqual(low[23], 0x00)
        self.assertEqual(high[63 - 40], 0xFF)
        self.assertEqual(low[5], model.BEAT_TABLE[0xC3 ^ 5][0] ^ 0xFF)
        word = pack_bytes(low, high)
        self.assertEqual((word >> (8 * 5)) & 0xFF, low[5])
        self.assertEqual((word >> (8 * 41)) & 0xFF, high[1])
        self.assertEqual(unpack_bytes(word), (low, high))
        self.assertEqual(patterns.state[0], model.BEAT_TABLE[0xC3][1])


class WritePathTiming(unittest.TestCase):
    def test_two_cycles_and_pattern(self):
        path = model.WritePath(PatternSet((0x21, 0x43), 0, 0))
        reference = PatternSet((0x21, 0x43), 0, 0)
        data = (1 << 640) - 1
        outputs = [path.cycle(3, data, False), path.cycle(2, data, True), path.cycle(0, 0, True),
                   path.cycle(0, 0, True), path.cycle(0, 0, True)]
        self.assertEqual(outputs[0], (0, 0))
        self.assertEqual(outputs[1], (0, 0))
        self.assertEqual(outputs[2], (3, data))
        low = [0xFF] * 40
        self.assertEqual(outputs[3], (2, pack_bytes(low, reference.beat(1))))
        self.assertEqual(outputs[4], (0, 0))
        self.assertEqual(path.patterns.state[0], reference.state[0])


class Counting(unittest.TestCase):
    def test_saturation(self):
        comparator = Comparator((0x5A, 0xA5), 0, 0)
        comparator.start_step()
        source = PatternSet((0x5A, 0xA5), 0, 0)
        for beat in range(8200):
            data = source.beat(0)
            data[0] ^= 0xFF
            data[1] ^= 0x01
            comparator.compare(0, data)
        self.assertEqual(comparator.counts[0], 65535)
        self.assertEqual(comparator.counts[1], 8200)
        self.assertEqual(comparator.counts[2], 0)
        self.assertEqual(comparator.compared, [8200, 0])

    def test_map_layout(self):
        counts = list(range(80))
        word = model.map_word(counts, 3)
        self.assertEqual(model.map_counts(word), list(range(24, 32)))
        self.assertEqual(word & 0xFFFF, 24)
        edges = [(dq, 200 - dq) for dq in range(80)]
        word = model.table_word(edges, 2)
        self.assertEqual((word >> 16 * 5) & 0xFF, 37)
        self.assertEqual((word >> (16 * 5 + 8)) & 0xFF, 163)


def read_edge_cases(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            setting, counts, expected = line.split(":")
            threshold, first = map(int, setting.split())
            rows.append((threshold, first, list(map(int, counts.split())), tuple(map(int, expected.split()))))
    return rows


class EdgeFinder(unittest.TestCase):
    def test_cases_file(self):
        path = os.environ.get("EDGE_CASES", os.path.join(CASES, "edge_finder_ties.txt"))
        rows = read_edge_cases(path)
        self.assertGreater(len(rows), 4)
        for threshold, first, counts, expected in rows:
            self.assertEqual(find_edges(counts, threshold, first), expected, (threshold, first, counts))

    def test_ties_and_no_pass(self):
        self.assertEqual(find_edges([0, 1, 0, 1, 0], 0, 10), (10, 10))
        self.assertEqual(find_edges([1, 0, 0, 1, 0, 0], 0, 0), (1, 2))
        self.assertEqual(find_edges([1] * 256, 0, 0), (255, 0))
        self.assertEqual(find_edges([0] * 256, 0, 0), (0, 255))


class Registers(unittest.TestCase):
    def setUp(self):
        self.engine = Engine(depth=6)
        self.port = PacketPort(self.engine)

    def test_reset_values(self):
        expected = {
            "ID": 0x6_4252_4E54, "CONTROL": 0, "STATUS": 1 << 32, "SWEEP": 0x0001_1F00_FF00_3F00,
            "MR": 0x0100_700A, "PATTERN": 0x5AA5, "REFRESH": 0x0310_0136_1000, "DRAIN": 64,
            "TIMEOUT": 1024, "LANE_OFFSET": 0, "THRESHOLD": 0,
        }
        for name, value in expected.items():
            response = self.port.read(name)
            self.assertEqual(response["status"], 0)
            self.assertEqual(response["data"], [value], name)
        sweep = model.sweep_fields(0x0001_1F00_FF00_3F00)
        self.assertEqual((sweep["vref_last"], sweep["delay_last"], sweep["settle"], sweep["beats"]), (63, 255, 31, 1))
        refresh = model.refresh_fields(0x0310_0136_1000)
        self.assertEqual(refresh, {"trefi": 4096, "trfc": 310, "tmrd": 16, "rank_mask": 3})

    def test_access_types(self):
        self.assertEqual(self.port.write("ID", 0)["status"], 0)
        self.assertEqual(self.port.read("ID")["data"], [0x6_4252_4E54])
        self.assertEqual(self.port.write("DQ_SELECT1", (1 << 64) - 1)["status"], 0)
        self.assertEqual(self.port.read("DQ_SELECT1")["data"], [0xFFFF])
        self.engine.regs["LANE_SLIP"] = 0xF00F0
        self.port.write("LANE_SLIP", 0x000F0)
        self.assertEqual(self.port.read("LANE_SLIP")["data"], [0xF0000])
        self.port.write("SWEEP", (1 << 64) - 1)
        self.assertEqual(self.port.read("SWEEP")["data"], [0xFFFF_FF03_FFFF_3F3F])

    def test_busy_in_run(self):
        self.port.write("CONTROL", model.CONTROL_START)
        self.assertEqual(self.engine.state, model.RUN)
        self.assertEqual(self.port.write("THRESHOLD", 5)["status"], 1)
        self.assertEqual(self.port.read("THRESHOLD")["data"], [0])
        self.assertEqual(self.port.write("LANE_OFFSET", 5)["status"], 0)
        self.assertEqual(self.port.read_map(0, 0, 1)["status"], 1)
        self.assertEqual(self.port.read_table(0, 0, 1)["status"], 1)
        self.port.write("CONTROL", model.CONTROL_ABORT)
        status = self.port.read("STATUS")["data"][0]
        self.assertEqual((status & 3, (status >> 4) & 0xF), (model.DONE, model.ERROR_ABORTED))


class Packets(unittest.TestCase):
    def setUp(self):
        self.engine = Engine()
        self.port = PacketPort(self.engine)

    def test_header_and_errors(self):
        header = PacketPort.header
        response = self.port.request([header(0x02, 0x5C, 0, 0x028)])
        self.assertEqual(response, [(0x02 << 56) | (0x5C << 48) | 1, 0x5AA5])
        response = self.port.request([header(0x7E, 0x11, 0, 0)])
        self.assertEqual(response, [(0x7E << 56) | (0x11 << 48) | (2 << 40)])
        self.assertEqual(self.port.request([header(0x01, 1, 0, 0x050)])[0] >> 40 & 0xFF, 4)
        self.assertEqual(self.port.request([header(0x02, 1, 0, 0x050), 0])[0] >> 40 & 0xFF, 4)
        self.assertEqual(self.port.request([header(0x02, 1, 0, 0x0A8)])[0] >> 40 & 0xFF, 3)
        self.assertEqual(self.port.request([header(0x10, 1, 0, 0xA00)])[0] >> 40 & 0xFF, 3)
        self.assertEqual(self.port.request([header(0x11, 1, 0, 0x500)])[0] >> 40 & 0xFF, 3)
        self.assertEqual(self.port.request([header(0x20, 1, 0, 0x5000)])[0] >> 40 & 0xFF, 3)

    def test_memory_reads_wrap(self):
        for step in range(256):
            self.engine.maps[4][step] = (step << 64) | (step + 1000)
        for step in range(64):
            self.engine.tables[2][step] = sum((step + q) << (64 * q) for q in range(4))
        response = self.port.read_map(4, 254, 3)
        self.assertEqual(response["words"], 6)
        self.assertEqual(response["data"][:2], [1254, 254])
        self.assertEqual([entry >> 64 for entry in response["entries"]], [254, 255, 0])
        self.assertEqual(len(self.port.read_map(4, 0, 0)["entries"]), 1)
        self.assertEqual(len(self.port.read_map(4, 0, 256)["entries"]), 256)
        response = self.port.read_table(2, 63, 2)
        self.assertEqual(response["data"], [63, 64, 65, 66, 0, 1, 2, 3])

    def test_delay_write(self):
        self.assertEqual(self.port.request([PacketPort.header(0x20, 3, 0, 0x8000 | 77)])[0], (0x20 << 56) | (3 << 48))
        self.port.request([PacketPort.header(0x20, 3, 0, (79 << 8) | 12)])
        self.assertEqual(self.engine.delay_updates, [(1, 0, 77), (0, 79, 12)])


class PacketsAcrossReadyFall(unittest.TestCase):
    def setUp(self):
        self.engine = Engine()
        self.port = PacketPort(self.engine)

    def test_carried_out_rule(self):
        self.assertTrue(model.request_carried_out(10, None))
        self.assertTrue(model.request_carried_out(10, 12))
        self.assertFalse(model.request_carried_out(10, 11))
        self.assertFalse(model.request_carried_out(None, 30))

    def test_cut_after_header(self):
        header = PacketPort.header
        harmful = header(0x20, 0x5A, 0, 0x80A5)
        self.assertEqual(self.port.request_across_fall([header(0x01, 1, 0, 0x050), harmful], None, 20),
                         (False, None))
        self.assertEqual(self.port.read("THRESHOLD", tag=2)["data"], [0])
        self.assertEqual(self.engine.delay_updates, [])

    def test_boundary(self):
        header = PacketPort.header
        carried, response = self.port.request_across_fall([header(0x01, 1, 0, 0x050), 0x2222], 40, 42)
        self.assertEqual((carried, response), (True, None))
        carried, response = self.port.request_across_fall([header(0x01, 2, 0, 0x050), 0x3333], 50, 51)
        self.assertEqual((carried, response), (False, None))
        self.assertEqual(self.port.read("THRESHOLD")["data"], [0x2222])
        carried, response = self.port.request_across_fall([header(0x01, 3, 0, 0x050), 0x4444], 60, 70, 63)
        self.assertEqual((carried, response[0]), (True, header(0x01, 3, 0, 0)))

    def test_cut_response(self):
        for step in range(256):
            self.engine.maps[3][step] = (step << 64) | (step + 500)
        whole = self.port.read_map(3, 16, 16)
        carried, response = self.port.request_across_fall([PacketPort.header(0x10, 4, 16, 0x310)], 80, 90, 120)
        self.assertEqual((carried, response), (True, None))
        self.assertEqual(self.port.read_map(3, 16, 16), whole)


def full_rate_stream(rng, words, spread=2, start=12, drift_ps=0.0):
    """drift_ps is the phase slope in ps per rck edge, as a triangle of 1400 ps peak to peak."""
    lag = [rng.randint(0, spread) for _ in range(LANES)]
    lag[0], lag[9], lag[10], lag[19] = 0, spread, 0, spread
    phase = [rng.uniform(0, CYCLE_PS) for _ in range(LANES)]
    turn = [rng.uniform(0, 1400) for _ in range(LANES)]
    lane_words = [[(start + lag[i] + k, (i, k)) for k in range(words)] for i in range(LANES)]

    def rck_edge(lane, edge):
        if not drift_ps:
            return edge * CYCLE_PS + phase[lane]
        position = (edge * drift_ps + turn[lane]) % 2800
        return edge * CYCLE_PS + phase[lane] + min(position, 2800 - position) - 700
    return lane_words, rck_edge


def delivered_in_order(result, words):
    streams = model.subchannel_streams(result)
    return all(streams[sub] == [[(10 * sub + j, k) for j in range(10)] for k in range(words)] for sub in (0, 1))


class ReadReturnTiming(unittest.TestCase):
    def test_latency_window(self):
        rng = random.Random(3)
        for trial in range(6):
            lane_words, rck_edge = full_rate_stream(rng, 200)
            delays = [rng.uniform(0, GRAY_BUS_PS - 1) for _ in range(LANES)]
            result = ReadReturn(6, gray_delay_ps=delays).run(lane_words, rck_edge)
            self.assertTrue(delivered_in_order(result, 200))
            self.assertFalse(any(result["overflow"]) or result["corrupt"])
            for latency in result["latency_ps"]:
                self.assertGreater(latency, 6 * CYCLE_PS)
                self.assertLessEqual(latency, 7 * CYCLE_PS + GRAY_BUS_PS)
            # a lane with a shorter pointer bus can launch later and still be seen first
            for _, beat in result["beats"]:
                for part in beat["parts"].values():
                    self.assertLess(max(part["launches"]), part["launch"] + GRAY_BUS_PS)

    def test_latency_with_drift(self):
        rng = random.Random(13)
        slope = 2.0
        for trial in range(6):
            lane_words, rck_edge = full_rate_stream(rng, 300, drift_ps=slope)
            delays = [rng.uniform(0, GRAY_BUS_PS - 1) for _ in range(LANES)]
            result = ReadReturn(6, gray_delay_ps=delays).run(lane_words, rck_edge)
            self.assertTrue(delivered_in_order(result, 300))
            self.assertFalse(any(result["overflow"]) or result["corrupt"])
            for _, beat in result["beats"]:
                for part in beat["parts"].values():
                    lane = part["lane"]
                    first_edge = lane_words[lane][0][0]
                    edge = round((part["launch"] - rck_edge(lane, 0)) / CYCLE_PS)
                    phases = [rck_edge(lane, e) - e * CYCLE_PS for e in range(first_edge, edge + 1)]
                    advance = max(phases) - phases[-1]
                    latency = beat["appear"] * CYCLE_PS - part["launch"] - part["offset"] * CYCLE_PS
                    # two rck cycles from launch to buffer write, each off T by the slope
                    self.assertGreater(latency, 6 * CYCLE_PS - 2 * slope)
                    self.assertLessEqual(latency, 7 * CYCLE_PS + GRAY_BUS_PS + 2 * slope + advance)

    def test_full_rate(self):
        rng = random.Random(4)
        lane_words, rck_edge = full_rate_stream(rng, 200, spread=0)
        result = ReadReturn(4).run(lane_words, rck_edge)
        cycles = sorted(cycle for cycle, _ in result["beats"])
        self.assertEqual(cycles[-1] - cycles[0], len(cycles) - 1)
        self.assertEqual(len(cycles), 200)

    def test_stall_tolerance(self):
        rng = random.Random(5)
        for depth in (4, 6, 8, 10):
            for trial in range(4):
                lane_words, rck_edge = full_rate_stream(rng, 100)
                delays = [rng.uniform(0, GRAY_BUS_PS - 1) for _ in range(LANES)]
                offsets = [0] * LANES if trial % 2 else ReadReturn(depth, gray_delay_ps=delays).run(
                    lane_words, rck_edge)["arrival"]
                at = 40 + rng.randint(0, 10)
                pieces = sorted(rng.sample(range(at, at + 20), depth - 4))
                ready = (lambda cycle, low=set(pieces): cycle not in low)
                result = ReadReturn(depth, offsets=offsets, gray_delay_ps=delays).run(lane_words, rck_edge, ready)
                self.assertTrue(delivered_in_order(result, 100), (depth, trial))
                self.assertFalse(any(result["overflow"]) or result["corrupt"], (depth, trial))

    def test_gap_gives_allowance_back(self):
        rng = random.Random(21)
        for trial in range(12):
            depth = (4, 6, 8, 10)[trial % 4]
            base, rck_edge = full_rate_stream(rng, 160)
            gap = rng.randint(1, 3)
            lane_words = [[(edge + (gap if k >= 80 else 0), token) for k, (edge, token) in enumerate(words)]
                          for words in base]
            delays = [rng.uniform(0, GRAY_BUS_PS - 1) for _ in range(LANES)]
            first = rng.randint(0, depth - 4)
            second = min(depth - 4, depth - 4 - first + gap)
            low = set(range(40, 40 + first)) | set(range(140, 140 + second))
            result = ReadReturn(depth, gray_delay_ps=delays).run(lane_words, rck_edge, lambda cycle: cycle not in low)
            self.assertTrue(delivered_in_order(result, 160), (depth, trial))
            self.assertFalse(any(result["overflow"]) or result["corrupt"], (depth, trial))

    def test_overrun_always_declared(self):
        rng = random.Random(6)
        declared = 0
        for trial in range(24):
            depth = rng.choice((4, 6, 8, 10))
            lane_words, rck_edge = full_rate_stream(rng, 80)
            delays = [rng.uniform(0, GRAY_BUS_PS - 1) for _ in range(LANES)]
            offsets = [rng.randint(0, 3) for _ in range(LANES)]
            at, length = 30 + rng.randint(0, 10), depth - 3 + rng.randint(0, 6)
            ready = (lambda cycle, a=at, n=length: not (a <= cycle < a + n))
            result = ReadReturn(depth, offsets=offsets, gray_delay_ps=delays, drain_cycles=16).run(
                lane_words, rck_edge, ready)
            for cycle, lane, pointer in result["corrupt"]:
                flagged = [i for i in range(LANES) if i // 10 == lane // 10 and result["overflow"][i]]
                self.assertTrue(flagged, (trial, lane))
            for _, beat in result["beats"]:
                for part in beat["parts"].values():
                    self.assertFalse([token for token in part["tokens"] if token[0] == "corrupt"], trial)
            declared += any(result["overflow"])
            if not any(result["overflow"]):
                self.assertTrue(delivered_in_order(result, 80))
        self.assertGreater(declared, 4)

    def test_flush_and_realign(self):
        rng = random.Random(8)
        depth = 6
        first, rck_edge = full_rate_stream(rng, 60)
        second = [[(edge + 300, ("second", token)) for edge, token in words] for words in first]
        lane_words = [a + b for a, b in zip(first, second)]
        ready = (lambda cycle: not (40 <= cycle < 52))
        result = ReadReturn(depth, drain_cycles=20).run(lane_words, rck_edge, ready)
        self.assertEqual(result["flush"], [1, 1])
        self.assertTrue(any(result["overflow"]))
        self.assertFalse(all(result["ctl_ready"]))
        self.assertTrue(result["ctl_ready"][-1])
        streams = model.subchannel_streams(result)
        for sub in (0, 1):
            tail = [beat for beat in streams[sub] if beat[0][0] == "second"]
            self.assertEqual(tail, [[("second", (10 * sub + j, k)) for j in range(10)] for k in range(60)])
            for beat in streams[sub]:
                if beat[0][0] != "second" and all(token[0] != "corrupt" for token in beat):
                    self.assertEqual(len({token[1] for token in beat}), 1)

    def test_arrival_training(self):
        rng = random.Random(9)
        lane_words, rck_edge = full_rate_stream(rng, 50)
        delays = [rng.uniform(0, GRAY_BUS_PS - 1) for _ in range(LANES)]
        untrained = ReadReturn(6, gray_delay_ps=delays).run(lane_words, rck_edge)
        self.assertTrue(any(untrained["arrival"]))
        trained = ReadReturn(6, offsets=untrained["arrival"], gray_delay_ps=delays).run(lane_words, rck_edge)
        self.assertEqual(trained["arrival"], [0] * LANES)
        self.assertEqual(trained["slip"], [0] * LANES)
        late = [list(words) for words in lane_words]
        late[4] = [(edge + 3, token) for edge, token in late[4]]
        skewed = ReadReturn(6, offsets=untrained["arrival"], gray_delay_ps=delays).run(late, rck_edge)
        self.assertEqual(skewed["slip"][4], 1)
        self.assertEqual(sum(skewed["slip"]), 1)


class SweepEndedEarly(unittest.TestCase):
    def setUp(self):
        self.case = gen_cases.case_sweep_discard()
        self.fresh = gen_cases.run_case({key: value for key, value in self.case.items() if key != "end_early"})

    def test_counts_discarded(self):
        ended = gen_cases.run_case(self.case)
        self.assertEqual(ended["maps"], self.fresh["maps"])
        self.assertEqual(ended["tables"], self.fresh["tables"])

    def test_kept_counts_change_the_first_entry(self):
        with mock.patch.object(Comparator, "discard", lambda comparator: None):
            kept = gen_cases.run_case(self.case)
        first = [entries[0] for entries in kept["maps"]]
        self.assertNotEqual(first, [entries[0] for entries in self.fresh["maps"]])
        self.assertEqual([entries[1:] for entries in kept["maps"]], [entries[1:] for entries in self.fresh["maps"]])
        self.assertEqual(model.map_counts(kept["maps"][0][0])[0], 8 * (64 + 16))


def clean_step(beats, column):
    engine = Engine()
    engine.regs["SWEEP"] = model.sweep_value(0, 0, 40, 40, 0, 0, beats)
    engine.regs["REFRESH"] = model.refresh_value(60000, 10, 16, 0b0011)
    engine.regs["TIMEOUT"] = 60000
    engine.regs["TRAIN_ADDR"] = model.train_addr_value(2, 1, 0x1234, column)
    engine.control(model.CONTROL_START)
    engine.run_sweep(model.WindowPhy([[(0, 255)] * model.DQS], 0))
    return engine


class LongSteps(unittest.TestCase):
    def test_clean_channel_counts_zero(self):
        for beats, column in ((2085, 0), (2085, 1900), (10000, 517)):
            engine = clean_step(beats, column)
            self.assertEqual((engine.state, engine.error), (model.DONE, model.ERROR_NONE))
            self.assertEqual([model.map_counts(entries[40]) for entries in engine.maps], [[0] * 8] * 10,
                             (beats, column))
            self.assertEqual(len(engine.phy_writes[0]), beats)

    def test_block_order(self):
        column = 1900
        engine = clean_step(2085, column)
        accesses = [((word >> 60) & 0xF, (word >> 16) & 0x7FF) for word in engine.commands[0]
                    if (word >> 60) & 0xF in (model.CMD_WRITE, model.CMD_READ)]
        expected = []
        for first, last in ((0, 2047), (2048, 2084)):
            for opcode in (model.CMD_WRITE, model.CMD_READ):
                expected += [(opcode, (column + k) % 2048) for k in range(first, last + 1)]
        self.assertEqual(len(accesses), 2 * 2085)
        self.assertEqual(accesses, expected)
        self.assertEqual([len(block) for block in model.step_blocks(65535)], [2048] * 31 + [2047])
        self.assertEqual([list(block) for block in model.step_blocks(3)], [[0, 1, 2]])


class CaseFiles(unittest.TestCase):
    def test_generated_files_current(self):
        run = subprocess.run([sys.executable, os.path.join(HERE, "gen_cases.py"), "--check", "--out", CASES],
                             capture_output=True, text=True)
        self.assertEqual(run.returncode, 0, run.stdout + run.stderr)

    def test_headers(self):
        names = [name for name in os.listdir(CASES) if name.endswith(".hex")]
        self.assertGreaterEqual(len(names), 20)
        for name in names:
            with open(os.path.join(CASES, name)) as handle:
                self.assertEqual(handle.readline().rstrip("\n"), gen_cases.HEADER, name)

    def test_maps_follow_windows(self):
        for name in gen_cases.CASES:
            case = gen_cases.CASES[name]()
            sweep = model.sweep_fields(dict(case["regs"])["SWEEP"])
            with open(os.path.join(CASES, name + ".maps.hex")) as handle:
                words = [int(line, 16) for line in handle if not line.startswith("//")]
            delays = range(sweep["delay_first"], sweep["delay_last"] + 1)
            windows = case["windows"][-1]
            for dq in range(80):
                for k, delay in enumerate(delays):
                    left, right = windows[dq]
                    if delay < left - 1 or delay > right + 1:
                        expected = min(65535, 8 * sweep["beats"])
                    elif delay in (left - 1, right + 1):
                        expected = sweep["beats"]
                    else:
                        expected = 0
                    word = words[(dq // 8) * len(delays) + k]
                    self.assertEqual((word >> (16 * (dq % 8))) & 0xFFFF, expected, (name, dq, delay))


if __name__ == "__main__":
    unittest.main()
