# Generated case checks

import sys
import tempfile
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import make_cases

CASES = make_cases.CASES_DIR
REQUIRED = ["README.txt", "samples.hex", "events.hex", "apb.hex", "expected.hex", "boundaries.hex", "ready.hex"]
WIDTHS = {"samples.hex": 4, "events.hex": 8, "apb.hex": 17, "expected.hex": 12, "boundaries.hex": 6,
          "energy.hex": 8, "active.hex": 8, "overrun.hex": 4, "ready.hex": 8,
          "lists.hex": 8, "lists_sttd.hex": 8, "resetwindow.hex": 6, "energyblocks.hex": 11, "commits.hex": 1,
          "stallwords.hex": 8, "stalltaps.hex": 8}
ENDS = {"apb.hex": "f" * 17, "expected.hex": "0" * 12, "boundaries.hex": "ffffff", "ready.hex": "ffffffff"}


class GeneratedCasesTest(unittest.TestCase):
    revision = "base"

    def test_cases_are_current(self):
        cases, _ = make_cases.revision_cases(self.revision)
        with tempfile.TemporaryDirectory() as folder:
            make_cases.main(["--revision", self.revision, "--out", folder])
            for name in cases:
                fresh = Path(folder) / name
                kept = CASES / name
                self.assertTrue(kept.is_dir(), f"{name} is not generated")
                names = sorted(p.name for p in fresh.iterdir())
                self.assertEqual(sorted(p.name for p in kept.iterdir()), names, name)
                for file_name in names:
                    self.assertEqual((kept / file_name).read_bytes(), (fresh / file_name).read_bytes(),
                                     f"{name}/{file_name} differs from the generator's output")

    def test_case_format(self):
        total = 0
        cases, _ = make_cases.revision_cases(self.revision)
        for name in cases:
            folder = CASES / name
            for file_name in REQUIRED:
                self.assertTrue((folder / file_name).is_file(), f"{name}/{file_name}")
            self.assertEqual((folder / "README.txt").read_text().splitlines()[0], make_cases.README_LINE)
            lines = {}
            for path in folder.glob("*.hex"):
                total += path.stat().st_size
                lines[path.name] = path.read_text().splitlines()
                for number, line in enumerate(lines[path.name]):
                    self.assertEqual(len(line), WIDTHS[path.name], f"{name}/{path.name} line {number + 1}")
                    int(line, 16)
                if path.name in ENDS:
                    self.assertEqual(lines[path.name][-1], ENDS[path.name], f"{name}/{path.name}")
                    self.assertNotIn(ENDS[path.name], lines[path.name][:-1], f"{name}/{path.name}")
            self.assertEqual(len(lines["samples.hex"]), len(lines["events.hex"]), name)
            if "energy.hex" in lines:
                self.assertEqual(len(lines["energy.hex"]), 1020)
            if "active.hex" in lines:
                self.assertEqual(len(lines["active.hex"]), 16)
            self.assertEqual(len(lines["lists.hex"]), 14 * (len(lines["boundaries.hex"]) - 1), name)

            # Each block ends with one kind 2 symbol and its boundary is listed
            kinds = [(int(line[0], 16), int(line[1:3], 16)) for line in lines["expected.hex"][:-1]]
            blocks = [block for kind, block in kinds if kind == 2]
            self.assertEqual(blocks, sorted(set(blocks)), name)
            self.assertEqual({block for _, block in kinds}, set(blocks), name)
            self.assertLess(max(blocks), len(lines["boundaries.hex"]) - 1, name)
            print(f"cases: {name}: {len(lines['samples.hex'])} samples, {len(kinds)} symbols", flush=True)
        print(f"cases: {total} bytes of hex files", flush=True)
        self.assertLess(total, 10_000_000)


class GeneratedFourFingerCasesTest(GeneratedCasesTest):
    revision = "base4"


if __name__ == "__main__":
    unittest.main(verbosity=2)
