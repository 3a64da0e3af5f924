#!/usr/bin/env python3
"""Corner factors for the SRAM banks, from the kit's own corner ratios

The kit's fakeram_256x64 has one Liberty view, at the typical corner. This
script reads the kit's RVT standard-cell Liberty at the typical, slow and fast
corners and compares each delay and constraint table entry by entry:

  delay      cell_rise and cell_fall of every arc (gates, clock to output)
  setup      rise_constraint and fall_constraint of setup arcs
  hold       rise_constraint and fall_constraint of hold arcs

It prints the least, median and largest ratio of each kind at each corner and,
with --sdc FILE, writes the bank derates that the constraints source. The
derivation is in the Tringa physical flow document, section "SRAM corner
factors".
"""

import argparse
import glob
import gzip
import math
import os
import re
import statistics
import sys

LIBRARIES = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")
CORNERS = {"TT": "typical", "SS": "slow", "FF": "fast"}
DELAY_TABLES = ("cell_rise", "cell_fall")
CHECK_TABLES = ("rise_constraint", "fall_constraint")
# Entries compared: input (or constrained and related pin) transitions up to 80 ps, loads up to 23.04 fF,
# and typical values of 5 ps or more
MAXIMUM_TRANSITION_PS = 80.0
MAXIMUM_LOAD_FF = 23.04
MINIMUM_PS = 5.0


def liberty_path(folder, library, corner):
    found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{library}_RVT_{corner}_nldm_*.lib*")))
    # The SIMPLE library has a second, later fast view that has no typical or slow twin
    found = [path for path in found if "_250407" not in path]
    if len(found) != 1:
        raise SystemExit(f"error: expected one {library} RVT {corner} Liberty file in {folder}, found {found}")
    return found[0]


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def numbers(text):
    return [float(item) for item in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def tables(path):
    """Every delay and constraint table, keyed by cell, pin, arc and table."""
    text = read_text(path).replace("\\\n", " ")
    found = {}
    stack = []
    attributes = []
    position = 0
    token = re.compile(r"([A-Za-z_0-9]+)\s*\(([^()]*)\)\s*\{|\}|([A-Za-z_0-9]+)\s*:\s*([^;\n{}]*);?|"
                       r"(index_1|index_2|values)\s*\(([^;]*)\)\s*;")
    while True:
        match = token.search(text, position)
        if not match:
            break
        position = match.end()
        if match.group(1):
            name, argument = match.group(1), match.group(2).strip().strip('"')
            stack.append((name, argument))
            attributes.append({})
        elif match.group(0) == "}":
            if not stack:
                raise SystemExit(f"error: {path}: unbalanced braces")
            name, _ = stack.pop()
            table = attributes.pop()
            if name in DELAY_TABLES + CHECK_TABLES and "values" in table:
                cell = next((argument for group, argument in stack if group == "cell"), None)
                pin = next((argument for group, argument in stack if group in ("pin", "bus")), None)
                timing = attributes[-1] if stack and stack[-1][0] == "timing" else None
                if cell is None or pin is None or timing is None:
                    raise SystemExit(f"error: {path}: table {name} outside a cell's timing group")
                key = (cell, pin, timing.get("related_pin", ""), timing.get("timing_type", "combinational"),
                       timing.get("when", ""), 1, name)
                while key in found:
                    key = key[:5] + (key[5] + 1, name)
                found[key] = (table.get("index_1"), table.get("index_2"), table["values"])
        elif match.group(3):
            if attributes:
                attributes[-1][match.group(3)] = match.group(4).strip().strip('"')
        else:
            if attributes:
                attributes[-1][match.group(5)] = numbers(match.group(6))
    if stack:
        raise SystemExit(f"error: {path}: unbalanced braces at the end")
    return found


def kind(key):
    timing_type, table = key[3], key[6]
    if table in DELAY_TABLES:
        return "delay"
    if timing_type.startswith("setup"):
        return "setup"
    if timing_type.startswith("hold"):
        return "hold"
    return None


def in_region(group, first, second, base, value):
    """The part of each table where the design's cells work, away from values near zero."""
    if base < MINIMUM_PS or value <= 0:
        return False
    if group == "delay":
        return first <= MAXIMUM_TRANSITION_PS and second <= MAXIMUM_LOAD_FF
    return first <= MAXIMUM_TRANSITION_PS and second <= MAXIMUM_TRANSITION_PS


def ratios(folder):
    result = {corner: {"delay": [], "setup": [], "hold": []} for corner in ("SS", "FF")}
    compared = {corner: 0 for corner in ("SS", "FF")}
    unmatched = {corner: [] for corner in ("SS", "FF")}
    for library in LIBRARIES:
        typical = tables(liberty_path(folder, library, "TT"))
        if not typical:
            raise SystemExit(f"error: no tables read from the {library} typical view")
        for corner in ("SS", "FF"):
            other = tables(liberty_path(folder, library, corner))
            for key, (index_1, index_2, values) in typical.items():
                group = kind(key)
                if group is None:
                    continue
                if key not in other:
                    unmatched[corner].append(f"{library} {key}")
                    continue
                other_index_1, other_index_2, other_values = other[key]
                if (index_1, index_2) != (other_index_1, other_index_2) or len(values) != len(other_values):
                    raise SystemExit(f"error: {library} {corner}: table {key} has other indices than at typical")
                columns = len(index_2) if index_2 else 1
                for position, (base, value) in enumerate(zip(values, other_values)):
                    first = index_1[position // columns] if index_1 else 0.0
                    second = index_2[position % columns] if index_2 else 0.0
                    if not in_region(group, first, second, base, value):
                        continue
                    result[corner][group].append(value / base)
                    compared[corner] += 1
    for corner in result:
        for group, values in result[corner].items():
            if not values:
                raise SystemExit(f"error: no {group} ratios at {corner}")
    return result, compared, unmatched


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/lib/NLDM"))
    parser.add_argument("--sdc", help="write the bank derates to this file")
    arguments = parser.parse_args()

    result, compared, unmatched = ratios(arguments.lib)
    summary = {}
    for corner in ("SS", "FF"):
        print(f"{CORNERS[corner]} corner against typical, {compared[corner]} table entries; "
              f"{len(unmatched[corner])} typical tables have no twin there and are left out")
        for key in unmatched[corner][:5]:
            print(f"  no twin: {key}")
        for group in ("delay", "setup", "hold"):
            values = result[corner][group]
            ordered = sorted(values)
            low, middle, high = ordered[len(ordered) // 100], statistics.median(ordered), ordered[len(ordered) * 99 // 100]
            summary[(corner, group)] = (low, middle, high)
            print(f"  {group:5s} {len(values):7d} entries  least {ordered[0]:.3f}  1st percentile {low:.3f}  "
                  f"median {middle:.3f}  99th percentile {high:.3f}  largest {ordered[-1]:.3f}")

    # A bank's read or write is a chain of many stages, so it takes the median stage ratio, times the doubled
    # on-chip variation (10%), and at least the 99th (slow) or 1st (fast) percentile of single stages.
    def rounded(value):
        return round(value, 2)

    slow_delay = rounded(summary[("SS", "delay")][1])
    fast_delay = rounded(summary[("FF", "delay")][1])
    slow_setup = rounded(summary[("SS", "setup")][1])
    hold_check = rounded(max(summary[("SS", "hold")][1], summary[("FF", "hold")][1], 1.0))
    late_delay = max(slow_delay * 1.10, math.ceil(summary[("SS", "delay")][2] * 1000) / 1000)
    early_delay = min(fast_delay * 0.90, math.floor(summary[("FF", "delay")][0] * 1000) / 1000)
    setup_check, hold_check_derate = slow_setup * 1.10, hold_check * 1.10
    print(f"bank factors: slow delay {slow_delay}, fast delay {fast_delay}, slow setup {slow_setup}, "
          f"hold {hold_check}")
    print(f"derates: late delay {late_delay:.3f}, early delay {early_delay:.3f}, setup check {setup_check:.3f}, "
          f"hold check {hold_check_derate:.3f}")
    for corner, value, bound in (("SS", late_delay, 2), ("FF", early_delay, 0)):
        covered = value >= summary[(corner, "delay")][bound] if bound else value <= summary[(corner, "delay")][bound]
        if not covered:
            raise SystemExit(f"error: the {CORNERS[corner]} derate {value:.3f} does not reach the percentile "
                             f"{summary[(corner, 'delay')][bound]:.3f}")

    if arguments.sdc:
        slow, fast = summary[("SS", "delay")], summary[("FF", "delay")]
        with open(arguments.sdc, "w") as handle:
            handle.write(f"""# SRAM bank corner derates
# Generated by tools/bank_derate.py from the kit's RVT Liberty at the typical, slow and fast corners; do
# not edit. The derivation is in the Tringa physical flow document, section "SRAM corner factors".
# The bank has only a typical view, so its delays and timing checks take the median ratio of the kit's
# own cells between corners, times the doubled on-chip variation of 10%; a delay derate reaches at
# least the 99th (slow) or 1st (fast) percentile of single cells.
#   delay, slow/typical: median {slow[1]:.3f}, 99th percentile {slow[2]:.3f}
#   delay, fast/typical: median {fast[1]:.3f}, 1st percentile {fast[0]:.3f}
#   setup, slow/typical: median {summary[("SS", "setup")][1]:.3f}
#   hold, slow/typical: median {summary[("SS", "hold")][1]:.3f}; fast/typical: median {summary[("FF", "hold")][1]:.3f}
# One file serves both corners: late delays take the slow factor and early delays the fast one, setup
# checks the slow setup factor, and hold checks the larger hold factor of the two corners, at least 1.
set bank_cells [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay {late_delay:.3f} $bank_cells
set_timing_derate -early -cell_delay {early_delay:.3f} $bank_cells
set_timing_derate -late -cell_check {setup_check:.3f} $bank_cells
set_timing_derate -early -cell_check {hold_check_derate:.3f} $bank_cells
""")
    return 0


if __name__ == "__main__":
    sys.exit(main())
