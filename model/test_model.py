import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gae_model as model
import make_cases as cases
from gae_model import Pose, Record

UNIT = 1 << 16
IDENTITY = Pose((UNIT, 0, 0, 0, UNIT, 0, 0, 0, UNIT), (0, 0, 0))
ORIGIN = Record((0, 0, 0), (0,) * 6)

# Every float comparison allows 2^-14 times the 1-norm condition number of S,
# four times the largest error seen over random realistic pairs.
TOLERANCE = 2.0 ** -14


def inverse(matrix):
    adjugate = [[matrix[(j + 1) % 3][(i + 1) % 3] * matrix[(j + 2) % 3][(i + 2) % 3]
                 - matrix[(j + 1) % 3][(i + 2) % 3] * matrix[(j + 2) % 3][(i + 1) % 3]
                 for j in range(3)] for i in range(3)]
    det = sum(matrix[0][k] * adjugate[k][0] for k in range(3))
    return [[value / det for value in row] for row in adjugate]


def norm(matrix):
    return max(sum(abs(value) for value in row) for row in matrix)


def real(values):
    s = [[value / UNIT for value in row] for row in model.full(values["S"])]
    m = [[value * 2.0 ** values["E"] for value in row] for row in model.full(values["Mn"])]
    return s, m, inverse(s)


def random_pairs(seed, count):
    rng = random.Random(seed)
    results = []
    while len(results) < count:
        pose = cases.random_pose(rng)
        point = tuple(round(v) for v in cases.lidar_point(rng))
        target = [a + b for a, b in zip(point, cases.residual_offset(rng, 0))]
        scan = Record(cases.scan_point(pose, target), cases.covariance(rng, 3, 300))
        result = model.pair(pose, scan, Record(point, cases.covariance(rng, 3, 300)))
        if result.values["pd"] and not result.values["saturated"]:
            results.append(result)
    return results


class Rounding(unittest.TestCase):
    def test_ties_to_even(self):
        self.assertEqual([model.rne(x, 1) for x in (3, 5, 7, -3, -5, -7)], [2, 2, 4, -2, -2, -4])
        self.assertEqual([model.rne(x, 2) for x in (6, 10, -6, -10, 9, -9)], [2, 2, -2, -2, 2, -2])
        self.assertEqual(model.rne(-3, -2), -12)

    def test_transform_hand_values(self):
        # R = I/2 puts q exactly on ties: 1.5, 2.5 and -1.5 mm
        pose = Pose((UNIT // 2, 0, 0, 0, UNIT // 2, 0, 0, 0, UNIT // 2), (0, 0, 0))
        result = model.pair(pose, Record((3, 5, -3), (0,) * 6), Record((0, 0, 0), (0,) * 6))
        self.assertEqual(result.values["q"], [2, 2, -2])
        self.assertEqual(result.values["r"], [-2, -2, 2])

    def test_seeds(self):
        self.assertEqual((model.SEEDS[0], model.SEEDS[127]), (65281, 32832))
        for index, value in enumerate(model.SEEDS):
            self.assertLess(abs(value * (257 + 2 * index) - (1 << 24)), (257 + 2 * index) / 2)


class Words(unittest.TestCase):
    def test_pair_word(self):
        item = model.Pair(Record((1, -1, 5), (-2, 3, 4, 5, 6, -131072)), 0x1A5, 0x1FFFFF)
        word = model.pack_pair(item)
        self.assertEqual(word & 0x3FFFF, 1)
        self.assertEqual((word >> 18) & 0x3FFFF, 0x3FFFF)
        self.assertEqual((word >> 144) & 0x3FFFF, 0x20000)
        self.assertEqual((word >> 162) & 0x1FF, 0x1A5)
        self.assertEqual(word >> 171, 0x1FFFFF)
        self.assertEqual(model.unpack_pair(word), item)

    def test_map_beats(self):
        record = Record((7, -8, 9), (10, -11, 12, 13, -14, 15))
        beats = model.pack_map_beats(0x2FF, record)
        self.assertEqual(beats[0] & 0x3FF, 0x2FF)
        self.assertEqual((beats[0] >> 10) & 0x3FFFF, 7)
        self.assertEqual(beats[2] >> 26, 15 & 0x3FFFF)
        self.assertLess(beats[2], 1 << 44)
        self.assertEqual(model.unpack_map_beats(beats), (0x2FF, record))

    def test_pose_and_residual(self):
        pose = Pose(tuple(range(-4, 5)), (100, -200, 131071))
        word = model.pack_pose(pose)
        self.assertEqual(word & 0x3FFFF, 0x3FFFC)
        self.assertEqual(word >> 198, 131071)
        self.assertEqual(model.unpack_pose(word), pose)
        residual = model.pack_residual(12345, 1, 0, 1, 0x12345)
        self.assertEqual(model.unpack_residual(residual), dict(d2=12345, npd=1, sat=0, discard=1, tag=0x12345))


class Inverse(unittest.TestCase):
    def test_mn_never_saturates(self):
        # Every dm that a PD pair can give. y1 is positive, so Mn is largest at the limits of Cn.
        y1 = [model.reciprocal(dm)[3] for dm in range(1 << 16, 1 << 17)]
        self.assertEqual((min(y1), max(y1)), (32768, 65535))
        self.assertEqual([model.rne(cn * max(y1), 16) for cn in (-(1 << 17), (1 << 17) - 1)], [-131070, 131069])

    def test_inverse_against_float(self):
        for result in random_pairs(11, 500):
            s, m, _ = real(result.values)
            product = [[sum(m[i][k] * s[k][j] for k in range(3)) for j in range(3)] for i in range(3)]
            error = max(abs(product[i][j] - (i == j)) for i in range(3) for j in range(3))
            self.assertLessEqual(error, TOLERANCE * norm(s) * norm(inverse(s)))

    def test_distance_against_float(self):
        for result in random_pairs(12, 500):
            s, _, s_inverse = real(result.values)
            r = result.values["r"]
            expected = sum(r[i] * s_inverse[i][j] * r[j] for i in range(3) for j in range(3))
            if expected * 256 >= model.D2_LIMIT:
                continue
            allowed = TOLERANCE * norm(s) * norm(s_inverse) * expected + 1 / 256
            self.assertLessEqual(abs(result.d2 / 256 - expected), allowed)

    def test_normal_equations_against_jacobian(self):
        points = [0, 0, 0, 8, 8, 8, 0, 0, 8, 8, 8, 0, 8, 8, 8, 16, 16, 16, 16, 16, 16]
        for result in random_pairs(13, 300):
            s, _, s_inverse = real(result.values)
            condition = norm(s) * norm(s_inverse)
            q, r = result.values["q"], result.values["r"]
            cross = [[0, -q[2], q[1]], [q[2], 0, -q[0]], [-q[1], q[0], 0]]
            jacobian = [cross[i] + [-(i == j) for j in range(3)] for i in range(3)]
            h = [[sum(jacobian[a][c] * s_inverse[a][b] * jacobian[b][d] for a in range(3) for b in range(3))
                  for d in range(6)] for c in range(6)]
            g = [sum(jacobian[a][c] * s_inverse[a][b] * r[b] for a in range(3) for b in range(3)) for c in range(6)]

            k = 0
            scale = max(abs(value) for row in h for value in row)
            for i in range(6):
                for j in range(i, 6):
                    allowed = TOLERANCE * condition * scale + 2.0 ** -points[k]
                    self.assertLessEqual(abs(result.terms[k] / 2 ** points[k] - h[i][j]), allowed, f"H{i}{j}")
                    k += 1

            scale = max(1, max(map(abs, q))) * max(abs(v) for row in s_inverse for v in row) * max(map(abs, r))
            for k, point in enumerate((4, 4, 4, 8, 8, 8)):
                allowed = TOLERANCE * condition * scale + 2.0 ** -point
                self.assertLessEqual(abs(result.terms[21 + k] / 2 ** point - g[k]), allowed, f"g{k}")


class ReviewCases(unittest.TestCase):
    def test_rounded_cofactor_determinant(self):
        # S x 2^15 from the design review, with eigenvalues -1.7e-5, 1.03 and 1.03
        s = [2 * v for v in (23885, -3933, -14807, 32137, -5922, 11398)]
        result = model.pair(IDENTITY, ORIGIN, Record((5, 5, 5), tuple(s)))
        self.assertEqual(result.values["S"], s)
        self.assertEqual((result.npd, result.d2, result.terms), (1, 0, [0] * 28))
        self.assertEqual(result.word >> 40 & 7, 1)

    def test_small_covariance(self):
        covariance = (98, 0, 0, 98, 0, 98)
        result = model.pair(IDENTITY, Record((1000, 2000, 3000), covariance), Record((1010, 1990, 3005), covariance))
        self.assertEqual((result.npd, result.sat), (0, 0))
        s, m, _ = real(result.values)
        for i in range(3):
            for j in range(3):
                self.assertAlmostEqual(m[i][j], UNIT / 196 if i == j else 0, delta=0.05)
                product = sum(m[i][k] * s[k][j] for k in range(3))
                self.assertAlmostEqual(product, float(i == j), delta=1e-4)

    def test_saturated_cofactor_counts_twice(self):
        # truly positive definite, passes the single bound, fails the doubled one
        result = model.pair(IDENTITY, ORIGIN, Record((0, 0, 0), (631, -7791, 0, 96248, -2134, 89295)))
        values = result.values
        self.assertIn("Cn00", values["saturated"])
        self.assertGreater(2 * values["det"], sum(abs(v) for v in values["Sn"][:3]))
        self.assertEqual(result.npd, 1)


class Frames(unittest.TestCase):
    def test_sums(self):
        store = {}
        items = []
        pose = cases.random_pose(random.Random(15))
        for index in range(20):
            store[1 << 9 | index] = Record((1000 * index, 2000, -3000), (200, 10, 0, 300, -5, 250))
            items.append(model.Pair(Record((1000 * index + 7, 1990, -3004), (100, 0, 0, 100, 0, 100)), index, index))
        frame = model.frame(pose, items, store, 1, [3] * 20)
        self.assertEqual(frame.pairs, 60)
        self.assertFalse(frame.wrapped)
        for k in range(28):
            self.assertEqual(frame.sums[k], 3 * sum(result.terms[k] for result in frame.residuals))


class Cases(unittest.TestCase):
    def read(self, name, suffix, digits):
        path = cases.OUTPUT / f"{name}.{suffix}.hex"
        lines = path.read_text().splitlines()
        self.assertEqual(lines[0], cases.HEADER.strip(), path)
        for line in lines[1:]:
            self.assertRegex(line, f"^[0-9a-f]{{{digits}}}$", path)
        return [int(line, 16) for line in lines[1:]]

    def test_files_match_model(self):
        for name in ("workload", "frames", "corner", "single", "short", "long"):
            with self.subTest(name=name):
                records, count = self.read(name, "count", 8)
                store = {}
                lines = self.read(name, "map", 43)
                self.assertEqual(len(lines), records)
                for line in lines:
                    store[line >> 162] = model.unpack_record(line & ((1 << 162) - 1))
                frames = self.read(name, "frames", 75)
                pairs = [model.unpack_pair(word) for word in self.read(name, "pairs", 48)]
                residuals = self.read(name, "res", 16)
                sums = self.read(name, "sums", 16)
                self.assertEqual(len(frames), count)
                self.assertEqual(len(residuals), len(pairs))
                self.assertEqual(len(sums), 29 * count)
                self.assertEqual(len({item.tag for item in pairs}), len(pairs))

                used = 0
                for number, word in enumerate(frames):
                    pose = model.unpack_pose(word & ((1 << 216) - 1))
                    half = word >> 216 & 1
                    first = word >> 224 & 0xFFFFFF
                    distinct = word >> 248 & 0xFFFFFF
                    sent = word >> 272 & 0xFFFFFF
                    self.assertEqual(word >> 297, 0)
                    self.assertEqual(word >> 217 & 0x7F, 0)
                    self.assertEqual(first, used)
                    used += distinct
                    repeats = [sent // distinct + (k < sent % distinct) for k in range(distinct)]
                    frame = model.frame(pose, pairs[first:first + distinct], store, half, repeats)
                    self.assertEqual([result.word for result in frame.residuals], residuals[first:first + distinct])
                    expected = [model.unsigned(value, 64) for value in frame.sums] + [sent]
                    self.assertEqual(expected, sums[29 * number:29 * number + 29])
                self.assertEqual(used, len(pairs))


if __name__ == "__main__":
    unittest.main()
