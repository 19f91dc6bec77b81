#!/usr/bin/env python3
"""Check that two GDS files hold the same layout, whatever their time stamps"""

import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        print("usage: same_gds.py FIRST SECOND")
        return 2
    layouts = []
    for path in sys.argv[1:]:
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    differences = db.LayoutDiff().compare(layouts[0], layouts[1], db.LayoutDiff.Verbose | db.LayoutDiff.NoTextOrientation)
    if not differences:
        print("same_gds: FAIL %s and %s differ" % tuple(sys.argv[1:]))
        return 1
    print("same_gds: %s and %s hold the same layout (%d cells)" % (sys.argv[1], sys.argv[2], layouts[0].cells()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
