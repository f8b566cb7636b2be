#!/usr/bin/env python3
"""Delay ratios of the ASAP7 cells between corners, and the SRAM derates that follow."""

import argparse
import gzip
import os
import statistics
import sys
from concurrent.futures import ProcessPoolExecutor

LIBRARIES = {
    "SEQ": "asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib",
    "INVBUF": "asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
    "SIMPLE": "asap7sc7p5t_SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
    "AO": "asap7sc7p5t_AO_{vt}_{corner}_nldm_211120.lib.gz",
    "OA": "asap7sc7p5t_OA_{vt}_{corner}_nldm_211120.lib.gz",
}
VTS = ("LVT", "SLVT")
CORNERS = ("SS", "TT", "FF")
DELAY_TABLES = ("cell_rise", "cell_fall")
CHECK_TABLES = ("rise_constraint", "fall_constraint")
CLASSES = (
    "Flip-flop clock to output",
    "Buffer",
    "Inverter",
    "Simple gate",
    "AND-OR and OR-AND gate",
)

# Table points that a macro output and the first cells behind it see. The
# SRAMs' rd_out slew is 9 ps at 5 fF.
MAX_SLEW_PS = 40.0
MAX_LOAD_FF = 11.52

# A read spans ten or more gate delays, so its ratio lies near the mean of
# its stages. The 95th percentile bounds that mean with room to spare.
PERCENTILE = 0.95
OCV = 0.05
SRAM_READ_PS = 218.0
SRAM_SETUP_PS = 50.0
SRAM_HOLD_PS = 50.0

# Hold checks are scaled by the early factor in OpenSTA, so the FF ratio
# would shrink them. They take the typical-only margin instead.
HOLD_CHECK_DERATE = 1.10


def numbers(text):
    return [float(item) for item in text.replace('"', " ").replace(",", " ").replace("\\", " ").split()]


def parse(path):
    """Delay and check tables, keyed by (cell, pin, related pin, timing type, table)."""
    opener = gzip.open if path.endswith(".gz") else open
    tables = {}
    stack = []
    cell = pin = related = kind = None
    index_1 = index_2 = None
    values = None
    with opener(path, "rt") as lib:
        for raw in lib:
            line = raw.strip()
            if values is None and line.startswith("values"):
                values = ""
            if values is not None:
                values += " " + line
                if not line.endswith(");"):
                    continue
                if stack and stack[-1] in DELAY_TABLES + CHECK_TABLES:
                    body = values[values.index("(") + 1:values.rindex(")")]
                    rows = [numbers(row) for row in body.split('"') if numbers(row)]
                    tables[(cell, pin, related, kind, stack[-1])] = (index_1, index_2, rows)
                values = None
                continue

            if line.endswith("{"):
                head = line[:-1].strip()
                name = head.split("(")[0].strip()
                argument = head[head.find("(") + 1:head.rfind(")")].strip(' "') if "(" in head else ""
                stack.append(name)
                if name == "cell":
                    cell = argument
                elif name in ("pin", "bus"):
                    pin = argument
                elif name == "timing":
                    related = kind = None
                elif name in DELAY_TABLES + CHECK_TABLES:
                    index_1 = index_2 = None
            elif line == "}":
                stack.pop()
            elif line.startswith("index_1"):
                index_1 = numbers(line[line.index("(") + 1:line.rindex(")")])
            elif line.startswith("index_2"):
                index_2 = numbers(line[line.index("(") + 1:line.rindex(")")])
            elif stack and stack[-1] == "timing" and ":" in line:
                attribute, value = (part.strip(' ";') for part in line.split(":", 1))
                if attribute == "related_pin":
                    related = value
                elif attribute == "timing_type":
                    kind = value
    return tables


def classify(cell, kind, table):
    base = cell.split("_ASAP7")[0]
    flip_flop = base.startswith(("DFFHQN", "SDFH"))
    if table in CHECK_TABLES:
        if flip_flop and kind == "setup_rising":
            return "Flip-flop setup"
        if flip_flop and kind == "hold_rising":
            return "Flip-flop hold"
        return None
    if flip_flop and kind == "rising_edge":
        return "Flip-flop clock to output"
    if kind not in (None, "combinational"):
        return None
    if base.startswith("BUF"):
        return "Buffer"
    if base.startswith("INV"):
        return "Inverter"
    if base.startswith(("AND", "OR", "NAND", "NOR", "XOR", "XNOR")):
        return "Simple gate"
    if base.startswith(("AO", "OA", "A2O", "O2A", "MAJ")):
        return "AND-OR and OR-AND gate"
    return None


def window(index_1, index_2, table):
    """Points of a table inside the window. Check tables have a slew on both axes."""
    limit = MAX_SLEW_PS if table in CHECK_TABLES else MAX_LOAD_FF
    return [(row, column)
            for row, slew in enumerate(index_1) if slew <= MAX_SLEW_PS
            for column, other in enumerate(index_2 or [0.0]) if other <= limit]


def library_ratios(job):
    key, vt, lib_dir = job
    tables = {corner: parse(os.path.join(lib_dir, LIBRARIES[key].format(vt=vt, corner=corner)))
              for corner in CORNERS}
    found = {}
    for arc, (index_1, index_2, typical) in tables["TT"].items():
        name = classify(arc[0], arc[3], arc[4])
        if name is None or any(arc not in tables[corner] for corner in ("SS", "FF")):
            continue
        slow = tables["SS"][arc]
        fast = tables["FF"][arc]
        # Only the same table point is compared, so the three tables must share their indices
        if any(other[0] != index_1 or other[1] != index_2 for other in (slow, fast)):
            continue
        entry = found.setdefault((name, vt), {"slow": [], "fast": []})
        for row, column in window(index_1, index_2, arc[4]):
            base = typical[row][column]
            if arc[4] in CHECK_TABLES:
                entry["slow"].append(slow[2][row][column] - base)
                entry["fast"].append(fast[2][row][column] - base)
            elif base > 0:
                entry["slow"].append(slow[2][row][column] / base)
                entry["fast"].append(fast[2][row][column] / base)
    return found


def quantile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + "\n     - ".join(row))
    return "\n".join(lines)


def plain_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    return "\n".join("  ".join(cell.rjust(width) if column else cell.ljust(width)
                               for column, (cell, width) in enumerate(zip(row, widths)))
                     for row in [header] + rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lib/NLDM"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--rst", action="store_true", help="print reStructuredText list-tables")
    args = parser.parse_args()

    merged = {}
    jobs = [(key, vt, args.lib_dir) for vt in VTS for key in LIBRARIES]
    with ProcessPoolExecutor(max_workers=args.threads) as pool:
        for found in pool.map(library_ratios, jobs):
            for name, entry in found.items():
                target = merged.setdefault(name, {"slow": [], "fast": []})
                target["slow"].extend(entry["slow"])
                target["fast"].extend(entry["fast"])

    # Delay ratios by class
    header = ["Cells", "VT", "Points", "SS/TT median", "SS/TT 95%", "SS/TT max",
              "FF/TT median", "FF/TT 5%", "FF/TT min"]
    rows = []
    slow_all = []
    fast_all = []
    for name in CLASSES:
        for vt in VTS:
            entry = merged.get((name, vt))
            if not entry:
                continue
            slow_all.extend(entry["slow"])
            fast_all.extend(entry["fast"])
            rows.append([name, vt, str(len(entry["slow"])),
                         f"{statistics.median(entry['slow']):.2f}", f"{quantile(entry['slow'], PERCENTILE):.2f}",
                         f"{max(entry['slow']):.2f}",
                         f"{statistics.median(entry['fast']):.2f}", f"{quantile(entry['fast'], 1 - PERCENTILE):.2f}",
                         f"{min(entry['fast']):.2f}"])
    slow_bound = quantile(slow_all, PERCENTILE)
    fast_bound = quantile(fast_all, 1 - PERCENTILE)
    rows.append(["All", "both", str(len(slow_all)),
                 f"{statistics.median(slow_all):.2f}", f"{slow_bound:.2f}", f"{max(slow_all):.2f}",
                 f"{statistics.median(fast_all):.2f}", f"{fast_bound:.2f}", f"{min(fast_all):.2f}"])

    # Derates: the bound with the OCV on top, rounded outwards
    late = slow_bound * (1 + OCV)
    early = fast_bound * (1 - OCV)
    late_derate = -(-round(late * 1000) // 10) / 100
    early_derate = (round(early * 1000) // 10) / 100
    derate_header = ["Derate", "Kit ratio", "With OCV", "SDC", "Read (ps)", "Check (ps)"]
    derate_rows = [
        ["Late, from SS", f"{slow_bound:.3f}", f"{late:.3f}", f"{late_derate:.2f}",
         f"{SRAM_READ_PS * late_derate:.0f}", f"setup {SRAM_SETUP_PS * late_derate:.0f}"],
        ["Early, from FF", f"{fast_bound:.3f}", f"{early:.3f}", f"{early_derate:.2f}",
         f"{SRAM_READ_PS * early_derate:.0f}", "-"],
        ["Early, hold check", "-", "-", f"{HOLD_CHECK_DERATE:.2f}", "-", f"hold {SRAM_HOLD_PS * HOLD_CHECK_DERATE:.0f}"],
    ]

    # Flip-flop checks move by a few picoseconds, not in proportion
    check_header = ["Check", "VT", "SS-TT min (ps)", "SS-TT max (ps)", "FF-TT min (ps)", "FF-TT max (ps)"]
    check_rows = []
    for name in ("Flip-flop setup", "Flip-flop hold"):
        for vt in VTS:
            entry = merged.get((name, vt))
            if entry:
                check_rows.append([name, vt, f"{min(entry['slow']):+.1f}", f"{max(entry['slow']):+.1f}",
                                   f"{min(entry['fast']):+.1f}", f"{max(entry['fast']):+.1f}"])

    print(f"Window: input slew up to {MAX_SLEW_PS:g} ps, load up to {MAX_LOAD_FF:g} fF, "
          f"cell_rise and cell_fall, {' and '.join(VTS)}")
    print()
    if args.rst:
        compact = [0, 1, 3, 4, 6, 7]
        print(list_table("Delay ratios of the kit's cells against TT",
                         [header[column] for column in compact],
                         [[row[column] for column in compact] for row in rows]))
        print()
        print(list_table("SRAM derates", derate_header, derate_rows))
        print()
        print(list_table("Flip-flop checks against TT", check_header, check_rows))
    else:
        print(plain_table(header, rows))
        print()
        print(plain_table(derate_header, derate_rows))
        print()
        print(plain_table(check_header, check_rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
