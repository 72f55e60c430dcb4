#!/usr/bin/env python3
"""Count the markers of a KLayout report database; any marker fails.

With --rule NAME, the report must also name that rule, so that a deck which
left the rule out can't pass.
"""
import argparse
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter


def main():
    parser = argparse.ArgumentParser(description="Count the markers of a KLayout report database")
    parser.add_argument("report")
    parser.add_argument("--rule", action="append", default=[], help="a rule the report must name")
    arguments = parser.parse_args()
    path = arguments.report
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"MARKERS FAIL: {path} can't be read: {error}")

    # A deck that ran writes both sections, even when empty
    if root.tag != "report-database":
        sys.exit(f"MARKERS FAIL: {path} is no report database ({root.tag})")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        sys.exit(f"MARKERS FAIL: {path} has no categories or items section")

    rules = [category.findtext("name", "").strip("'") for category in categories.iter("category")]
    if not rules:
        sys.exit(f"MARKERS FAIL: {path} names no rule, so the deck did not run")
    missing = [rule for rule in arguments.rule if rule not in rules]
    if missing:
        sys.exit(f"MARKERS FAIL: {path} names no rule {' '.join(missing)}, so the deck left it out")
    markers = Counter(item.findtext("category", "").strip("'") for item in items.iter("item"))

    for rule, count in sorted(markers.items()):
        print(f"{rule}: {count} markers")
    total = sum(markers.values())
    verdict = "PASS" if total == 0 else "FAIL"
    print(f"MARKERS {verdict}: {total} markers in {len(rules)} rules of {path}")
    sys.exit(0 if total == 0 else 1)


if __name__ == "__main__":
    main()
