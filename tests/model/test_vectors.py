import tempfile
import unittest
from fractions import Fraction
from pathlib import Path

from model import fp32
from model import schedule
from model import tile
from model import vectors

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases"
FILES = ("fma_vectors.hex", "seed_vectors.hex", "tile_vectors.hex", "tile_directed.txt", "top_cache.hex",
         "top_cands.hex", "top_corners.hex")


def body(name):
    lines = (CASES / name).read_text().splitlines()
    return lines[0], lines[1:]


def words_of(value, count, width=32):
    return [(value >> (width * index)) & ((1 << width) - 1) for index in range(count)]


class Committed(unittest.TestCase):

    def test_files_match_generator(self):
        with tempfile.TemporaryDirectory() as folder:
            vectors.generate(Path(folder))
            for name in FILES:
                self.assertEqual((Path(folder) / name).read_text(), (CASES / name).read_text(), name)

    def test_first_lines(self):
        for name in FILES:
            self.assertEqual(body(name)[0], vectors.GENERATED_NOTE)

    def test_sizes(self):
        self.assertGreater(len(body("fma_vectors.hex")[1]), 19000)
        total = sum((CASES / name).stat().st_size for name in FILES)
        self.assertLess(total, 4_000_000)


class TileFile(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        _, lines = body("tile_vectors.hex")
        cls.records = [lines[i:i + 29] for i in range(0, len(lines), 29)]

    def test_results_follow_beats(self):
        hits = 0
        for record in self.records:
            beats = [int(line, 16) for line in record[:28]]
            hit, t, u, v, tag = (int(x, 16) for x in record[28].split())
            self.assertEqual(tuple(tile.evaluate(beats)), (hit, t, u, v, tag))
            hits += hit
        self.assertGreater(len(self.records), 300)
        self.assertTrue(0.35 < hits / len(self.records) < 0.65)

    def test_directed_index(self):
        _, lines = body("tile_directed.txt")
        named = dict(vectors.corner_cases())
        for line in lines:
            index, name = line.split()
            beats = [int(x, 16) for x in self.records[int(index)][:28]]
            self.assertEqual(beats, tile.pack_beats(named[name]))
        self.assertEqual(len(lines), len(named))


def exact(x):
    x = fp32.flush(x)
    if fp32.is_zero(x):
        return Fraction(0)
    return (-1) ** fp32.sign_of(x) * Fraction(fp32.significand(x)) * Fraction(2) ** (fp32.exponent_of(x) - 150)


def power_below(magnitude):
    power = Fraction(2) ** (magnitude.numerator.bit_length() - magnitude.denominator.bit_length())
    while power > magnitude:
        power /= 2
    while 2 * power <= magnitude:
        power *= 2
    return power


def is_tie(value):
    if value == 0:
        return False
    units = abs(value) / power_below(abs(value)) * 2 ** 24
    return units.denominator == 1 and units.numerator % 2 == 1


def corner_of(a, b, c, neg_p, neg_c):
    a, b, c = fp32.flush(a), fp32.flush(b), fp32.flush(c)
    if (fp32.is_zero(a) and fp32.is_nan(b)) or (fp32.is_nan(a) and fp32.is_zero(b)):
        return "zero times nan"
    if (fp32.is_zero(a) and fp32.is_inf(b)) or (fp32.is_inf(a) and fp32.is_zero(b)):
        return "zero times infinity"
    if any(fp32.exponent_of(x) == 0xFF for x in (a, b)) or fp32.is_nan(c):
        return None
    product_sign = fp32.sign_of(a) ^ fp32.sign_of(b) ^ neg_p
    addend_sign = fp32.sign_of(c) ^ neg_c
    if fp32.is_inf(c):
        return "infinite addend" if product_sign != addend_sign else None
    product = (-1) ** neg_p * exact(a) * exact(b)
    addend = (-1) ** neg_c * exact(c)
    total = product + addend
    if fp32.is_inf(fp32.fma(a, b, c, neg_p, neg_c)):
        return "overflow"
    if product == 0 and addend == 0:
        return "negative zeros" if product_sign and addend_sign else None
    if product == 0 or addend == 0:
        return None
    if total == 0:
        return "exact cancellation"
    if abs(total) < abs(product) / 2 ** 24:
        return "cancellation"
    if Fraction(1, 2 ** 127) <= abs(total) < Fraction(1, 2 ** 126):
        return "flush boundary"
    if abs(addend) > power_below(abs(product)) / 2 ** 25:
        return None
    if is_tie(total):
        return "tie below product"
    lowest = fp32.significand(c) & -fp32.significand(c)
    if is_tie(total - addend * lowest / fp32.significand(c)):
        return "tie broken by addend"
    return None


class DatapathCorners(unittest.TestCase):

    def test_corners_on_their_pipelines(self):
        plan = schedule.build()
        ops = {op.name: op for op in tile.OPS}
        cases = vectors.datapath_candidates()
        self.assertEqual(sorted(name for name, _ in cases), sorted(vectors.DATAPATH_CORNERS))
        for name, fields in cases:
            values = {}
            tile.evaluate(fields, trace=values)
            prescale = fp32.seed(values["det"])[1]
            constants = {"ONE": fp32.ONE, "ZERO": fp32.ZERO, "S": fp32.scale_constant(prescale)}
            for op_name, slot, corner in vectors.DATAPATH_CORNERS[name]:
                op = ops[op_name]
                a, b, c = (constants[x] if x in constants else values[x] for x in op.sources)
                self.assertEqual(plan.slot[op_name], slot, f"{name}: {op_name} left FMA slot {slot}")
                self.assertEqual(corner_of(a, b, c, op.neg_p, op.neg_c), corner, f"{name}: {op_name}")


def seed_gaps(cases):
    """Exponents one bit from 0 or 0xFF that no case gives det as a hit with a nonzero t."""
    neighbours = {1 << bit for bit in range(8)} | {0xFF ^ (1 << bit) for bit in range(8)}
    for _, fields in cases:
        values = {}
        result = tile.evaluate(fields, trace=values)
        if result.hit and not fp32.is_zero(result.t):
            neighbours.discard(fp32.exponent_of(values["det"]))
    return sorted(neighbours)


class SeedExponents(unittest.TestCase):

    def test_cases_hit_at_their_exponent(self):
        cases = vectors.seed_candidates()
        self.assertEqual(len(cases), len(vectors.SEED_EXPONENTS))
        for (name, fields), biased in zip(cases, vectors.SEED_EXPONENTS):
            values = {}
            result = tile.evaluate(fields, trace=values)
            self.assertEqual(fp32.exponent_of(values["det"]), biased, name)
            self.assertEqual(result.hit, 1, name)
            self.assertEqual(result.t, fp32.ONE, name)
            self.assertNotEqual(fp32.seed(values["det"])[0], 0, name)

    def test_every_neighbour_covered(self):
        self.assertEqual(seed_gaps(vectors.corner_cases()), [])

    def test_missing_case_is_seen(self):
        cases = [case for case in vectors.corner_cases() if case[0] != "det_exponent_191"]
        self.assertEqual(seed_gaps(cases), [191])


class TopFiles(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        _, lines = body("top_cache.hex")
        words = [int(line, 16) for line in lines]
        transform_lines = vectors.TRANSFORM_ENTRIES * 6
        cls.transforms = [[[words[(e * 3 + k) * 2 + version] for k in range(3)] for version in range(2)]
                          for e in range(vectors.TRANSFORM_ENTRIES)]
        cls.vertices = [[[words[transform_lines + (j * 3 + k) * 2 + version] for k in range(3)]
                         for version in range(2)] for j in range(vectors.VERTEX_ENTRIES)]
        cls.line_count = len(words)
        _, cls.candidates = body("top_cands.hex")

    def test_cache_layout(self):
        self.assertEqual(self.line_count, (vectors.TRANSFORM_ENTRIES + vectors.VERTEX_ENTRIES) * 3 * 2)

    def test_versions_differ_in_one_row(self):
        for e, (old, new) in enumerate(self.transforms):
            self.assertEqual([k for k in range(3) if old[k] != new[k]], [e % 3])
        for j, (old, new) in enumerate(self.vertices):
            self.assertEqual([k for k in range(3) if old[k] != new[k]], [j % 3])
            for k in range(3):
                self.assertEqual(words_of(old[k], 8)[3], 0)
                self.assertEqual(words_of(old[k], 8)[7], 0)

    def test_results_follow_cache(self):
        per_version = [0] * 4
        changed = 0
        for line in self.candidates:
            parts = line.split()
            data = int(parts[0], 16)
            self.assertEqual((data >> 320) & 0xFF, 0)
            self.assertEqual(data >> 341, 0)
            words = words_of(data, 9)
            prim_id = (data >> 288) & 0xFFFFFF
            inst_id = (data >> 312) & 0xFF
            tri_index = (data >> 328) & 0x7F
            inst_index = (data >> 335) & 0x3F
            listed = [tuple(int(x, 16) for x in parts[1 + 4 * i:5 + 4 * i]) for i in range(4)]
            computed = []
            for transform_version in range(2):
                for vertex_version in range(2):
                    rows = self.transforms[inst_index][transform_version]
                    corners = self.vertices[tri_index][vertex_version]
                    fields = tile.make_candidate(
                        words[6], words[7], words[8], words[0:3], words[3:6],
                        [words_of(row, 4) for row in rows], [words_of(row >> 128, 4) for row in rows],
                        [words_of(corner, 3) for corner in corners], [words_of(corner >> 128, 3) for corner in corners],
                        (inst_id << 24) | prim_id)
                    computed.append(tuple(tile.evaluate(fields))[:4])
            self.assertEqual(listed, computed)
            for index, result in enumerate(listed):
                per_version[index] += result[0]
            changed += len(set(listed)) > 1
        count = len(self.candidates)
        self.assertEqual(count, vectors.TOP_CANDIDATES)
        for hits in per_version:
            self.assertGreater(hits, count * 0.3)
        self.assertGreater(changed, count * 0.5)
        self.assertTrue(all(fp32.exponent_of(int(line.split()[2], 16)) != 0xFF for line in self.candidates
                            if line.split()[1] == "1"))


def corner_records(lines):
    """(name, fills, candidate, listed result) for each case of top_corners.hex."""
    records = []
    for start in range(0, len(lines), 8):
        name = lines[start].removeprefix("// ")
        fills = [tuple(int(x, 16) for x in line.split()) for line in lines[start + 1:start + 7]]
        parts = lines[start + 7].split()
        records.append((name, fills, int(parts[0], 16), tuple(int(x, 16) for x in parts[1:])))
    return records


def corner_mismatches(lines):
    problems = []
    for name, fills, data, listed in corner_records(lines):
        words = words_of(data, 9)
        tri_index = (data >> 328) & 0x7F
        inst_index = (data >> 335) & 0x3F
        if data >> 341 or (data >> 320) & 0xFF:
            problems.append(f"{name}: slot, first, last or reserved bits set")
        addresses = sorted(address for address, _ in fills)
        wanted = [(k << 7) | inst_index for k in range(3)] + [512 | (k << 7) | tri_index for k in range(3)]
        if addresses != wanted:
            problems.append(f"{name}: fills {addresses} miss the candidate's entries")
        rows = {address: value for address, value in fills}
        for k in range(3):
            vertex = rows.get(512 | (k << 7) | tri_index, 0)
            if words_of(vertex, 8)[3] or words_of(vertex, 8)[7]:
                problems.append(f"{name}: unused vertex word set")
        fields = tile.make_candidate(
            words[6], words[7], words[8], words[0:3], words[3:6],
            [words_of(rows.get((k << 7) | inst_index, 0), 4) for k in range(3)],
            [words_of(rows.get((k << 7) | inst_index, 0) >> 128, 4) for k in range(3)],
            [words_of(rows.get(512 | (k << 7) | tri_index, 0), 3) for k in range(3)],
            [words_of(rows.get(512 | (k << 7) | tri_index, 0) >> 128, 3) for k in range(3)], 0)
        if tuple(tile.evaluate(fields))[:4] != listed:
            problems.append(f"{name}: listed {listed} against {tuple(tile.evaluate(fields))[:4]}")
    return problems


class TopCorners(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        _, cls.lines = body("top_corners.hex")

    def test_results_follow_fills(self):
        self.assertEqual(corner_mismatches(self.lines), [])

    def test_every_tile_case_once(self):
        cases = vectors.corner_cases()
        records = corner_records(self.lines)
        self.assertEqual([name for name, *_ in records], [name for name, _ in cases])
        for (name, fields), (_, _, data, listed) in zip(cases, records):
            self.assertEqual(tuple(tile.evaluate(fields))[:4], listed, name)
        self.assertEqual(len({data >> 328 for _, _, data, _ in records}), len(records))
        self.assertTrue(0.3 < sum(listed[0] for *_, listed in records) / len(records) < 0.8)

    def test_bad_result_is_seen(self):
        lines = list(self.lines)
        parts = lines[7].split()
        parts[2] = f"{int(parts[2], 16) ^ 1:08x}"
        lines[7] = " ".join(parts)
        self.assertEqual(len(corner_mismatches(lines)), 1)
        lines = list(self.lines)
        address, value = lines[9].split()
        lines[9] = f"{address} {int(value, 16) ^ (1 << 20):064x}"
        self.assertEqual(len(corner_mismatches(lines)), 1)


if __name__ == "__main__":
    unittest.main()
