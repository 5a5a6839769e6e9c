"""Self-test of the reference model: python3 -m unittest model/test_model.py"""

import json
import os
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_vectors  # noqa: E402
import prs_model as pm  # noqa: E402


def gold_by_definition(init, length):
    """TS 38.211, section 5.2.1, written out as two bit arrays."""
    total = pm.NC + length + 31
    x1 = [0] * total
    x2 = [0] * total
    x1[0] = 1
    for n in range(31):
        x2[n] = (init >> n) & 1
    for n in range(total - 31):
        x1[n + 31] = (x1[n + 3] + x1[n]) % 2
        x2[n + 31] = (x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2
    return [(x1[n + pm.NC] + x2[n + pm.NC]) % 2 for n in range(length)]


def read_text(path):
    with open(path) as handle:
        return handle.read()


def small_engine(n_id=5, slot=3, symbol=2, code=0):
    """One comb-12 resource of two PRBs, one repetition, one symbol."""
    engine = pm.Engine()
    engine.write(pm.CONFIG, 1)
    engine.write(pm.CLEAR_RANGE, 0x0A00)
    engine.write(pm.COMMAND, 2)
    engine.idle(pm.clear_bound(11) + 16)
    word0, word1 = pm.encode_descriptor(
        p_start=30, n=2, comb=12, k_offset=7, symbols=1 << symbol, n_id=n_id,
        repetitions=1, scale=1, base_block=0, phase0=0xE000, step_sc=0x0321,
        step_sym=0)
    for word, value in ((0, word0), (1, word1)):
        engine.write(pm.DESC_BASE + 8 * word, value & pm.MASK32)
        engine.write(pm.DESC_BASE + 8 * word + 4, value >> 32)
    for word in range(9 * symbol, 9 * symbol + 9):
        value = (code << 60) if word == 9 * symbol else 0
        engine.write(pm.MAP_BASE[0] + 8 * word, value & pm.MASK32)
        engine.write(pm.MAP_BASE[0] + 8 * word + 4, value >> 32)
    engine.write(pm.BANK_BASE[0], (7 << 8) | slot)
    engine.write(pm.BANK_BASE[0] + 4, 1)
    engine.write(pm.BANK_BASE[0] + 12, 1)
    engine.idle(1000)
    return engine


def expected_slots(seed, n_id, slot, symbol):
    """Slot values of the small resource, computed directly from the spec."""
    data = pm.xorshift_beats(seed, 24)
    sequence = gold_by_definition(pm.c_init(n_id, slot, symbol), 2 * 40)
    slots = {}
    for beat in range(24):
        k = 12 * 30 + beat
        if k % 12 != 7:
            continue
        m = k // 12
        quad = {(0, 0): 0, (1, 0): 1, (1, 1): 2, (0, 1): 3}[
            (sequence[2 * m], sequence[2 * m + 1])]
        phase = (0xE000 + 0x0321 * (k - 360)) & 0xFFFF
        for antenna in range(4):
            i_in, q_in = pm.unpack_iq(data[beat][antenna])
            o_i, o_q, _ = pm.lane(i_in, q_in, quad, phase, 1)
            slots[(antenna, k)] = pm.pack_iq(o_i, o_q)
    return slots


def drain_mismatches(drain, slots):
    """Words of a drain that differ from the expected slot values."""
    bad = []
    for parts, last, antenna, word in drain.words:
        for position, value in enumerate(parts):
            k = 360 + 4 * word + position
            if value != slots.get((antenna, k), 0):
                bad.append((antenna, k))
    return bad


class Sequence(unittest.TestCase):
    def test_gold_matches_definition(self):
        for init in (0, 1, 0x12345678 & 0x7FFFFFFF, 0x7FFFFFFF, pm.c_init(4095, 159, 13)):
            self.assertEqual(list(pm.gold(init, 300)), gold_by_definition(init, 300))

    def test_c_init(self):
        self.assertEqual(pm.c_init(0, 0, 0), 1024)
        self.assertEqual(pm.c_init(1025, 2, 5),
                         (1 << 22) + 1024 * (14 * 2 + 6) * 3 + 1)
        self.assertEqual(pm.c_init(4095, 79, 13),
                         ((3 << 22) + 1024 * (14 * 79 + 14) * 2047 + 1023) % (1 << 31))

    def test_quadrant(self):
        self.assertEqual([pm.quadrant(a, b) for a, b in ((0, 0), (1, 0), (1, 1), (0, 1))],
                         [0, 1, 2, 3])

    def test_stagger_rows_cover_every_offset(self):
        for comb, row in pm.STAGGER.items():
            self.assertEqual(len(row), 12)
            self.assertEqual(sorted(row[:comb]), list(range(comb)))
            if comb < 12:
                self.assertEqual(row[comb:2 * comb], row[:comb])
        self.assertEqual(pm.STAGGER[12], (0, 6, 3, 9, 1, 7, 4, 10, 2, 8, 5, 11))

    def test_comb_offset_from_first_symbol(self):
        symbols = 0b1111 << 5
        self.assertEqual([pm.comb_offset(1, 4, l, symbols) for l in range(5, 9)],
                         [1, 3, 2, 0])
        self.assertEqual(pm.comb_offset(0, 2, 13, 1), 1)


class Arithmetic(unittest.TestCase):
    def test_sine_table(self):
        self.assertEqual(pm.SINE[0], 25)
        self.assertEqual(pm.SINE[1023], 32767)
        for p in range(0, 4096, 37):
            self.assertEqual(pm.sine(p + 2048), -pm.sine(p))
            self.assertEqual(pm.cosine(p), pm.sine(p + 1024))

    def test_lane_rotation_and_rounding(self):
        self.assertEqual(pm.lane(1000, 0, 0, 0, 0), (1000, 1, False))
        self.assertEqual(pm.lane(1000, 0, 1, 0, 0), (1, -1000, False))
        self.assertEqual(pm.lane(-32768, -32768, 2, 0, 0), (32742, 32767, True))
        self.assertEqual(pm.lane(-32768, -32768, 2, 0, 1), (16371, 16396, False))

    def test_xorshift_and_hash(self):
        self.assertEqual(pm.xorshift_beats(1, 1)[0][0], 270369)
        self.assertEqual(pm.xorshift_beats(0, 2), pm.xorshift_beats(1, 2))
        self.assertEqual(pm.fnv(pm.FNV_BASIS, 0), 0x050C5D1F)
        self.assertEqual(pm.index_hash([]), pm.FNV_BASIS)


class Datapath(unittest.TestCase):
    def play(self, code=0):
        engine = small_engine(code=code)
        engine.beats(7, 2, 13, 0, 1, 1, 99)
        engine.idle(600)
        punctured, finished = engine.beats(7, 3, 2, 30, 2, 1, 1234)
        return engine, punctured, finished

    def test_drain_matches_direct_computation(self):
        engine, punctured, finished = self.play()
        self.assertEqual(punctured, [])
        self.assertEqual(len(finished), 1)
        self.assertEqual(drain_mismatches(finished[0], expected_slots(1234, 5, 3, 2)), [])
        self.assertEqual(finished[0].length, 24)
        self.assertEqual(finished[0].words[-1][1:], (1, 3, 5))

    def test_wrong_c_init_is_detected(self):
        _, _, finished = self.play()
        wrong = expected_slots(1234, 5, 3, 3)
        self.assertNotEqual(drain_mismatches(finished[0], wrong), [])

    def test_code_one_punctures_and_code_two_drops(self):
        _, punctured, finished = self.play(code=1)
        self.assertEqual(punctured, [7])
        _, punctured, finished = self.play(code=2)
        self.assertEqual(punctured, [])
        dropped = [(antenna, 367) for antenna in range(4)]
        self.assertEqual(drain_mismatches(finished[0], expected_slots(1234, 5, 3, 2)),
                         dropped)

    def test_hardware_disarm_window(self):
        engine = small_engine()
        engine.beats(7, 2, 13, 0, 1, 1, 1)
        self.assertTrue(engine.banks[0]["armed"])
        engine.beats(7, 4, 0, 0, 1, 1, 1)
        self.assertFalse(engine.banks[0]["armed"])
        engine = small_engine()
        engine.beats(7 + 600, 3, 0, 0, 1, 1, 1)
        self.assertTrue(engine.banks[0]["armed"])

    def test_refusal_and_ambiguous_jump(self):
        engine = small_engine()
        word0, word1 = pm.encode_descriptor(3000, 4, 2, 0, 1 << 2, 1, 1, 0, 0, 0, 0, 0)
        self.assertTrue(engine.refused(pm.Descriptor(word0, word1), 2))
        word0, word1 = pm.encode_descriptor(2650, 4, 2, 0, 1 << 2, 1, 1, 0, 0, 0, 0, 0)
        with self.assertRaises(pm.ModelError):
            engine.refused(pm.Descriptor(word0, word1), 2)
        word0, word1 = pm.encode_descriptor(0, 275, 4, 0, 1, 1, 1, 0, 50, 0, 0, 0)
        self.assertTrue(engine.refused(pm.Descriptor(word0, word1), 0))

    def test_table_holding_registers(self):
        engine = pm.Engine()
        self.assertTrue(engine.write(pm.DESC_BASE + 4, 5))
        self.assertFalse(engine.write(pm.DESC_BASE, 0x11))
        self.assertFalse(engine.write(pm.DESC_BASE + 4, 0x22))
        self.assertEqual(engine.read(pm.DESC_BASE)[0], 0x11)
        self.assertFalse(engine.write(pm.DESC_BASE, 0x33))
        self.assertFalse(engine.write(pm.DESC_BASE + 4, 0x44))
        self.assertEqual(engine.read(pm.DESC_BASE + 4)[0], 0x44)

    def test_uncertain_bist_start_is_refused_by_the_model(self):
        engine, _, _ = self.play()
        engine.wait_drained(0, 100000)
        engine.write(pm.BANK_BASE[0] + 12, 0)
        word0 = engine.descriptors[0]
        self.assertIsNotNone(word0)
        engine.beats(7, 3, 2, 30, 1, 1, 5)
        with self.assertRaises(pm.ModelError):
            engine.write(pm.COMMAND, 1)


class Generator(unittest.TestCase):
    def test_rerun_is_byte_identical(self):
        root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
        source = os.path.join(root, "tests", "cases", "collisions.json")
        with tempfile.TemporaryDirectory() as folder:
            copy = os.path.join(folder, "collisions.json")
            with open(source) as handle, open(copy, "w") as out:
                out.write(handle.read())
            first = read_text(gen_vectors.generate(copy)[0])
            second = read_text(gen_vectors.generate(copy)[0])
        self.assertEqual(first, second)
        self.assertTrue(first.startswith("// generated by model/gen_vectors.py"))

    def test_case_expectation_against_model(self):
        case = {"title": "t", "steps": [
            {"op": "write", "addr": "0x062", "data": 0, "expect": "okay"}]}
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "bad.json")
            with open(path, "w") as handle:
                json.dump(case, handle)
            with self.assertRaises(SystemExit):
                gen_vectors.generate(path)

    def test_record_fields(self):
        line = gen_vectors.record(gen_vectors.WRITE, (0x10, 172, 160), (5, 159, 128),
                                  (1, 127, 127))
        self.assertEqual(len(line), 48)
        value = int(line, 16)
        self.assertEqual(value >> 184, 1)
        self.assertEqual((value >> 160) & 0x1FFF, 0x10)
        self.assertEqual((value >> 127) & 1, 1)
        with self.assertRaises(gen_vectors.CaseError):
            gen_vectors.record(gen_vectors.IDLE, (1 << 32, 159, 128))


if __name__ == "__main__":
    unittest.main()
