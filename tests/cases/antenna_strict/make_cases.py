#!/usr/bin/env python3
"""Writes the test cases of scripts/antenna_strict.py in the form of KLayout's report database.

within.lyrdb: one gate at 202.9, which passes. over.lyrdb: one gate at 231.0, over 220.
other_rule.lyrdb: an item of another rule (Ant.g). missing_rule.lyrdb: a gate at 150 in a report
without the category Ant.f_TopVia2. unreadable.lyrdb: a report cut off in its first lines.
Run from this folder: python3 make_cases.py
"""
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + [f"Ant.{rule}_{metal}" for rule in "be" for metal in METALS]
         + [f"Ant.{rule}_{via}" for rule in "df" for via in VIAS])
SHAPE = "polygon: (661.1,1104.35;661.1,1104.77;661.23,1104.77;661.23,1104.35)"


def report(rules, category, values):
    lines = ['<?xml version="1.0" encoding="utf-8"?>',
             "<!-- Test case of scripts/antenna_strict.py, written by make_cases.py. -->",
             "<report-database>", " <top-cell>tdp_top</top-cell>", " <categories>"]
    lines += [f"  <category><name>{rule}</name></category>" for rule in rules]
    lines += [" </categories>", " <items>", "  <item>", f"   <category>'{category}'</category>",
              "   <cell>tdp_top</cell>", "   <values>"]
    lines += [f"    <value>{value}</value>" for value in values]
    lines += ["   </values>", "  </item>", " </items>", "</report-database>", ""]
    return "\n".join(lines)


def gate(ratio):
    return [SHAPE, "[#m2_ratio] float: 199.0", f"[#sum_m1_m2] float: {ratio}"]


CASES = {
    "within": report(RULES, "Ant.b_Metal2", gate(202.9)),
    "over": report(RULES, "Ant.b_Metal4", gate(231.0)),
    "other_rule": report(RULES, "Ant.g", [SHAPE]),
    "missing_rule": report(RULES[:-1], "Ant.b_Metal2", gate(150.0)),
}
CASES["unreadable"] = CASES["within"][:300]

for name, text in CASES.items():
    with open(f"{name}.lyrdb", "w") as handle:
        handle.write(text)
