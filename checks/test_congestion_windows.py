#!/usr/bin/env python3
# ============================================================================
# test_congestion_windows.py    Window sums on good and bad reports
# ============================================================================

import contextlib
import io
import os
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import congestion_windows  # noqa: E402

ENTRY = ("violation type: {kind} congestion\n"
         "\tsrcs: net:_0001_ net:_0002_\n"
         "\tcomment: capacity:10 usage:{usage} congestion:{over}\n"
         "\tbbox = ({x0:.4f}, {y0:.4f}) - ({x1:.4f}, {y1:.4f}) on Layer -\n")


def entry(x0, y0, over, kind="Horizontal"):
    return ENTRY.format(kind=kind, usage=10 + over, over=over, x0=x0, y0=y0, x1=x0 + 7.2, y1=y0 + 7.2)


# Gcells at (0, 0), (7.2, 0) both ways, (14.4, 7.2) and (100.8, 100.8)
REPORT = (entry(0.0, 0.0, 3) + entry(7.2, 0.0, 2) + entry(7.2, 0.0, 4, "Vertical")
          + entry(14.4, 7.2, 1, "Vertical") + entry(100.8, 100.8, 5))


class CongestionWindowsTest(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()

    def tearDown(self):
        self.folder.cleanup()

    def report(self, name, text):
        path = os.path.join(self.folder.name, name)
        with open(path, "w") as handle:
            handle.write(text)
        return path

    def run_check(self, *argv):
        out = io.StringIO()
        with contextlib.redirect_stdout(out):
            congestion_windows.main(list(argv))
        return out.getvalue()

    def row(self, text, section, area):
        lines = text.splitlines()
        start = next(index for index, line in enumerate(lines) if line.startswith(section))
        for line in lines[start + 2:]:
            if line.startswith(area + "  "):
                return line[len(area):].split()
        self.fail(f"no row {area} under {section}")

    def test_whole_die_and_window_sums(self):
        path = self.report("one.rpt", REPORT)
        text = self.run_check(path, "--window", "south west=0,0,20,20", "--window", "far=90,90,120,120")
        self.assertEqual(self.row(text, "one.rpt", "whole die"), ["5", "10", "5", "15"])
        self.assertEqual(self.row(text, "one.rpt", "south west"), ["4", "5", "5", "10"])
        self.assertEqual(self.row(text, "one.rpt", "far"), ["1", "5", "0", "5"])

    def test_gcell_centre_decides(self):
        # Centres at x 3.6, 10.8 and 18.0: a window from 10.8 holds the
        # second and third, one ending at 10.8 the first only.
        path = self.report("one.rpt", REPORT)
        text = self.run_check(path, "--window", "east=10.8,0,30,30", "--window", "west=0,0,10.8,30")
        self.assertEqual(self.row(text, "one.rpt", "east"), ["3", "2", "5", "7"])
        self.assertEqual(self.row(text, "one.rpt", "west"), ["1", "3", "0", "3"])

    def test_two_reports_side_by_side(self):
        first = self.report("first.rpt", REPORT)
        second = self.report("second.rpt", REPORT + entry(0.0, 7.2, 6, "Vertical"))
        text = self.run_check(first, second, "--label", "revision", "--label", "ECO", "--window", "box=0,0,20,20")
        self.assertEqual(self.row(text, "ECO", "box"), ["5", "5", "11", "16"])
        self.assertEqual(self.row(text, "Side by side", "box"), ["4", "/", "10", "5", "/", "16", "+1", "/", "+6"])
        self.assertEqual(self.row(text, "Side by side", "whole die"), ["5", "/", "15", "6", "/", "21", "+1", "/", "+6"])

    def assertFails(self, pattern, *argv):
        with self.assertRaises(SystemExit) as caught:
            self.run_check(*argv)
        self.assertRegex(str(caught.exception.code), pattern)

    def test_unparsed_entry_fails(self):
        path = self.report("bad.rpt", REPORT + "violation type: Diagonal congestion\n" + entry(0.0, 14.4, 1))
        self.assertFails("unparsed text", path, "--window", "all=0,0,200,200")

    def test_cut_short_report_fails(self):
        path = self.report("short.rpt", REPORT + entry(0.0, 14.4, 1)[:70])
        self.assertFails("unparsed text", path, "--window", "all=0,0,200,200")

    def test_entry_without_overflow_fails(self):
        path = self.report("zero.rpt", REPORT + entry(0.0, 14.4, 0))
        self.assertFails("no overflow", path, "--window", "all=0,0,200,200")

    def test_entry_listed_twice_fails(self):
        path = self.report("twice.rpt", REPORT + entry(0.0, 0.0, 3))
        self.assertFails("listed twice", path, "--window", "all=0,0,200,200")

    def test_empty_report_fails_unless_allowed(self):
        path = self.report("empty.rpt", "")
        self.assertFails("no congestion entry", path, "--window", "all=0,0,200,200")
        text = self.run_check(path, "--window", "all=0,0,200,200", "--allow-empty")
        self.assertEqual(self.row(text, "empty.rpt", "all"), ["0", "0", "0", "0"])

    def test_no_window_fails(self):
        path = self.report("one.rpt", REPORT)
        self.assertFails("no --window", path)

    def test_bad_windows_fail(self):
        path = self.report("one.rpt", REPORT)
        self.assertFails("no area", path, "--window", "flat=0,5,10,5")
        self.assertFails("four coordinates", path, "--window", "short=0,0,10")
        self.assertFails("not a number", path, "--window", "text=0,0,ten,10")
        self.assertFails("not NAME", path, "--window", "0,0,10,10")
        self.assertFails("taken", path, "--window", "a=0,0,1,1", "--window", "a=1,1,2,2")

    def test_missing_report_fails(self):
        self.assertFails("No such file", os.path.join(self.folder.name, "none.rpt"), "--window", "all=0,0,1,1")


if __name__ == "__main__":
    unittest.main()
