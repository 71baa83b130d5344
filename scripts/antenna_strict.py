#!/usr/bin/env python3
"""Strict antenna check of a GDS, with the metal and gates inside macros.

Usage: scripts/antenna_strict.py GDS TOPCELL OUTDIR [--expect CELL=flag|pass ...]

The kit's antenna deck (IHP SG13G2 KLayout rule decks, rule 7.1) counts a
net's diffusion as protection on every layer once the whole net joins it.
On a layer, a gate is protected only by diffusion that the metal up to that
layer joins to it: a driver or diode joined by a higher metal comes too
late. This script writes a copy of the deck, at run time and outside the
repository, in which a layer's ratio counts as 0 where that layer's net
joins over 0.16 um2 of diffusion and as its metal (or via) area over the
gate area where it does not, summed over the layers as the deck sums them,
and every gate is judged against the limits without a protection diode
(Ant.b metal 200, Ant.d via 20). It runs the copy in KLayout and reads its
report.

Verdict: a gate over 220 on a metal layer fails (a ratio up to 220 against
the limit of 200 may stand, and each such gate is listed); every item of
any other rule fails. Nothing read, a deck that did not take all three
edits, a KLayout error or an item without its ratio is a failure.

--expect runs the check's own test: each named cell of the report must
have a marker ("flag") or none ("pass"); the verdict line is then
ANTENNA TEST PASS or FAIL.
"""
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

LIMIT = 200.0
STAND = 220.0
THREADS = 4
EDITS = [
    ("s/area(d) > 0.16 ? 1 : 0/0/", "put('has_diode', 0)"),
    ('s/{ var =>/{ "d" => diode, var =>/', '{ "d" => diode, var =>'),
    ("s/area(#{var})/area(d) > 0.16 ? 0 : &/", "area(d) > 0.16 ? 0 : area(#{var})"),
]
METAL_SUM = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
             "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
             "TopMetal2": "sum_m1_tm2"}


def fail(message):
    print(f"ANTENNA FAIL {message}")
    sys.exit(1)


def write_deck(outdir):
    decks = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    source = os.path.join(decks, "antenna.drc")
    if not os.path.isfile(source):
        fail(f"no antenna deck at {source}")
    text = open(source).read()
    text = text.replace("area(d) > 0.16 ? 1 : 0", "0")
    text = text.replace("{ var =>", '{ "d" => diode, var =>')
    text = text.replace("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})")
    text = re.sub(r"(?m)^ *script_dir = .*$", f"script_dir = '{decks}'", text)
    for edit, mark in EDITS:
        if mark not in text:
            fail(f"the deck did not take the edit {edit}")
    deck = os.path.join(outdir, "strict_antenna.drc")
    with open(deck, "w") as file:
        file.write(text)
    return deck


def read_items(report):
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"report {report} not read: {error}")
    items = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        values = {}
        polygon = ""
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith(("polygon:", "box:", "edge-pair:")):
                polygon = text
        items.append((category, cell, polygon, values))
    return items


def main():
    args = sys.argv[1:]
    expect = {}
    if "--expect" in args:
        at = args.index("--expect")
        for pair in args[at + 1:]:
            cell, _, want = pair.partition("=")
            expect[cell] = want
        args = args[:at]
    if len(args) != 3:
        fail("usage: antenna_strict.py GDS TOPCELL OUTDIR [--expect CELL=flag|pass ...]")
    gds, topcell, outdir = args
    gds, outdir = os.path.abspath(gds), os.path.abspath(outdir)
    if not os.path.isfile(gds):
        fail(f"no GDS at {gds}")
    os.makedirs(outdir, exist_ok=True)
    deck = write_deck(outdir)
    report = os.path.join(outdir, "strict_antenna.lyrdb")
    log = os.path.join(outdir, "strict_antenna.log")
    if os.path.exists(report):
        os.remove(report)
    with open(log, "w") as file:
        run = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={topcell}",
                              "-rd", f"report={report}", "-rd", f"threads={THREADS}",
                              "-rd", f"log={os.path.join(outdir, 'strict_antenna_deck.log')}"],
                             stdout=file, stderr=subprocess.STDOUT)
    if run.returncode != 0:
        fail(f"KLayout exited {run.returncode}; see {log}")
    if not os.path.isfile(report):
        fail(f"KLayout wrote no report; see {log}")
    items = read_items(report)

    # one line for each gate: the first metal layer that flags it and its
    # largest cumulative ratio; other rules' items as they come
    gates = {}
    others = []
    for category, cell, polygon, values in items:
        match = re.match(r"Ant\.b_(\w+)$", category)
        if match:
            key = METAL_SUM.get(match.group(1))
            if key is None or key not in values:
                fail(f"item of {category} in {cell} without its ratio")
            ratio = values[key]
            # a gate is flagged on its first layer over the limit and on
            # every layer above: its per-layer ratios name it with its cell
            # and shape, since one cell's shape stands for many placements
            name = (cell, polygon, tuple(sorted((k, v) for k, v in values.items() if not k.startswith("sum_"))))
            if name not in gates:
                gates[name] = [match.group(1), ratio]
            gates[name][1] = max(gates[name][1], ratio)
        else:
            others.append((category, cell, polygon))

    over = sorted(((ratio, layer, cell, polygon) for (cell, polygon, _), (layer, ratio) in gates.items()),
                  reverse=True)
    for ratio, layer, cell, polygon in over:
        mark = "fail " if ratio > STAND else "stand"
        print(f"{mark} ratio {ratio:8.1f} from {layer:9s} cell {cell} gate {polygon}")
    for category, cell, polygon in others:
        print(f"fail  {category} cell {cell} {polygon}")
    failing = [entry for entry in over if entry[0] > STAND]
    standing = len(over) - len(failing)

    if expect:
        flagged = {cell for _, _, cell, _ in over} | {cell for _, cell, _ in others}
        wrong = [f"{cell} {'not ' if want == 'flag' else ''}flagged"
                 for cell, want in expect.items() if (cell in flagged) != (want == "flag")]
        if wrong:
            print(f"ANTENNA TEST FAIL: {', '.join(wrong)}")
            sys.exit(1)
        print(f"ANTENNA TEST PASS: {', '.join(f'{cell} {want}' for cell, want in expect.items())}")
        return

    worst = f", worst {over[0][0]:.1f} from {over[0][1]}" if over else ""
    summary = (f"{gds}: {len(failing)} gates over {STAND:.0f}, {standing} between {LIMIT:.0f} and "
               f"{STAND:.0f}, {len(others)} items of other rules{worst}")
    if failing or others:
        fail(summary)
    print(f"ANTENNA PASS {summary}")


if __name__ == "__main__":
    main()
