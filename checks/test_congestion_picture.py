#!/usr/bin/env python3
# ============================================================================
# test_congestion_picture.py    Congestion report reader on good and bad input
# ============================================================================

import os
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import congestion_picture  # noqa: E402

ENTRY = ("violation type: {kind} congestion\n"
         "\tsrcs: net:_0001_ net:_0002_\n"
         "\tcomment: capacity:{capacity} usage:{usage} congestion:{over}\n"
         "\tbbox = ({x0}, 7.2000) - ({x1}, 14.4000) on Layer -\n")


def entry(kind="Horizontal", capacity=10, usage=13, over=3, x0="0.0000", x1="7.2000"):
    return ENTRY.format(kind=kind, capacity=capacity, usage=usage, over=over, x0=x0, x1=x1)


class CongestionReportTest(unittest.TestCase):

    def read(self, text):
        with tempfile.NamedTemporaryFile("w", suffix=".rpt", delete=False) as handle:
            handle.write(text)
        try:
            return congestion_picture.read_report(handle.name)
        finally:
            os.unlink(handle.name)

    def test_both_directions_of_one_gcell(self):
        edges = self.read(entry() + entry(kind="Vertical", over=5) + entry(x0="7.2000", x1="14.4000", over=1))
        self.assertEqual(edges[(0.0, 7.2, 7.2, 14.4)], {"Horizontal": 3, "Vertical": 5})
        self.assertEqual(edges[(7.2, 7.2, 14.4, 14.4)], {"Horizontal": 1})

    def test_entry_without_sources(self):
        text = entry().replace("\tsrcs: net:_0001_ net:_0002_\n", "")
        self.assertEqual(len(self.read(text)), 1)

    def test_unread_line_fails(self):
        with self.assertRaisesRegex(congestion_picture.PictureError, "unread text"):
            self.read(entry() + "violation type: Diagonal congestion\n" + entry())

    def test_cut_short_fails(self):
        with self.assertRaisesRegex(congestion_picture.PictureError, "unread text"):
            self.read(entry() + entry()[:60])

    def test_entry_without_overflow_fails(self):
        with self.assertRaisesRegex(congestion_picture.PictureError, "no overflow"):
            self.read(entry(over=0))

    def test_missing_report_fails(self):
        with self.assertRaises(congestion_picture.PictureError):
            congestion_picture.read_report("/nonexistent/congestion.rpt")


if __name__ == "__main__":
    unittest.main()
