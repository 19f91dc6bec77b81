#!/usr/bin/env python3
"""Check that two hand-off views are the same file"""

import sys


def main():
    if len(sys.argv) != 5:
        print("usage: same_views.py NAME RELEASE RELEASE_VIEW NEW_VIEW")
        return 2
    name, release, start, eco = sys.argv[1:]
    try:
        first = open(start).read().splitlines()
        second = open(eco).read().splitlines()
    except OSError as error:
        print(f"same_views: FAIL {name}: {error}")
        return 1
    for number, (left, right) in enumerate(zip(first, second), 1):
        if left != right:
            print(f"same_views: FAIL {name} differs at line {number}: {left.strip()!r} against {right.strip()!r}")
            return 1
    if len(first) != len(second):
        print(f"same_views: FAIL {name} has {len(first)} lines in release {release} and {len(second)} in the new one")
        return 1
    print(f"same_views: {name} equals release {release}'s ({len(first)} lines)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
