#!/usr/bin/env python3
"""Verdict of the strict antenna check (scripts/antenna_strict.sh) from KLayout's report database.

The kit's rule limits a gate's cumulative metal area ratio to 200 (Ant.b). The notes of the sign-off
command (signoff help closing, ihp-sg13g2) let a ratio up to 220 stand under this stricter reading of the
deck. Every gate over 200 is listed. The check fails on any item that is not an Ant.b metal ratio, on any
ratio over 220, on an item whose ratio cannot be read, on a report that cannot be parsed, and on a report
that lacks one of the deck's 31 rules.

Usage: antenna_strict.py REPORT.lyrdb
"""
import re
import sys
import xml.etree.ElementTree as ElementTree

RULE_LIMIT = 200.0
STANDING_LIMIT = 220.0

# Every rule of the kit's antenna deck declares a category in the report, whether or not it found
# anything; a missing one means that the deck did not run to its end.
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + [f"Ant.{rule}_{metal}" for rule in "be" for metal in METALS]
         + [f"Ant.{rule}_{via}" for rule in "df" for via in VIAS])


def main(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"ANTENNA ERROR: cannot read {path}: {error}")
        return 1
    items = root.find("items")
    categories = root.find("categories")
    if items is None or categories is None:
        print(f"ANTENNA ERROR: {path} has no items or categories section")
        return 1
    declared = {category.findtext("name") for category in categories}
    missing = [rule for rule in RULES if rule not in declared]
    if missing:
        print(f"ANTENNA ERROR: {path} lacks the rules {', '.join(missing)}; the deck did not run to its end")
        return 1
    failures = 0
    over_rule = 0
    gates = {}
    for item in items:
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        shape = next((value for value in values if value.startswith("polygon:")), "")
        ratios = {}
        for value in values:
            match = re.match(r"\[#(sum_\w+)\] float: (\S+)$", value)
            if match:
                ratios[match.group(1)] = float(match.group(2))
        if not category.startswith("Ant.b_"):
            print(f"ANTENNA FAIL: {category} at {shape}")
            failures += 1
            continue
        if not ratios or not shape:
            print(f"ANTENNA ERROR: {category} item without a shape or a cumulative ratio: {values}")
            failures += 1
            continue
        worst = max(ratios.values())
        key = shape
        gates[key] = max(gates.get(key, 0.0), worst)
        if worst > STANDING_LIMIT:
            print(f"ANTENNA FAIL: {category} at {shape}: cumulative ratio {worst:.1f} over {STANDING_LIMIT:.0f}")
            failures += 1
    for shape, worst in sorted(gates.items(), key=lambda entry: -entry[1]):
        if worst > RULE_LIMIT:
            over_rule += 1
            print(f"gate {shape}: cumulative ratio {worst:.1f}, over the rule's {RULE_LIMIT:.0f}"
                  f" and within the {STANDING_LIMIT:.0f} that may stand" if worst <= STANDING_LIMIT else
                  f"gate {shape}: cumulative ratio {worst:.1f}")
    print(f"{len(list(items))} report items, {len(gates)} gate shapes, {over_rule} over {RULE_LIMIT:.0f}")
    if failures:
        print(f"ANTENNA STRICT FAIL: {failures} items")
        return 1
    print("ANTENNA STRICT PASS")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
