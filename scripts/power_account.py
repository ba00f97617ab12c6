#!/usr/bin/env python3
# ============================================================================
# power_account.py : core power by row class and per frame
# ============================================================================

import argparse
import json
import math
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import macro_access  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent

# A 1080p30 frame: 1,125 line periods, of which 1,080 carry a sensor row.
# Passes 0 to 3 fill the raw and fused rows, passes 4 and 5 give the top
# border rows, passes 6 to 1079 the interior rows up to row 1075, and four
# flush passes give rows 1076 to 1079, the last two on the bottom border.
FRAME_LINES = 1125
FRAME_SECONDS = 1.0 / 30.0
LINE_COUNTS = {
    "interior":     1074,
    "border":       2,
    "extra":        4,
    "flush":        2,
    "flush_border": 2,
    "idle":         41,
}
CLASSES = [
    ("interior rows",         ["interior"]),
    ("border rows",           ["border"]),
    ("flush and extra lines", ["extra", "flush", "flush_border"]),
    ("idle blanking",         ["idle"]),
]
MACRO_CELLS = {
    "raw":    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "fused":  "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "weight": "RM_IHPSG13_1P_256x32_c2_bm_bist",
}


ENTRY_TOLERANCE_MW = 0.01


class AccountError(Exception):
    pass


class WholeOnly(Exception):
    pass


def existing(path, what):
    path = Path(path)
    if not path.is_file():
        raise AccountError(f"{what} {path} is missing")
    return path


def figures(folder):
    report = json.loads(existing(Path(folder) / "report.json", "sign-off report").read_text())
    values = report.get("figures", {})
    for name in ("power_mw", "pad_power_mw", "macro_power_mw", "clock_power_mw", "workload_ns"):
        if name not in values:
            raise AccountError(f"{folder}/report.json has no figure {name}")
    status = report.get("checks", {}).get("power", {}).get("status", "missing")
    if status != "pass":
        raise AccountError(f"{folder}: the power check is {status}")
    return values


def window_span(config):
    data = tomllib.loads(existing(config, "window configuration").read_text())
    power = data.get("power", {})
    if "from_ns" not in power or "to_ns" not in power:
        raise AccountError(f"{config} sets no [power] from_ns and to_ns")
    return float(power["from_ns"]), float(power["to_ns"])


def macro_entries(config):
    """[power] macro_mw entries of the grade's configuration, by cell."""
    data = tomllib.loads(existing(config, "sign-off configuration").read_text())
    return {cell: float(value) for cell, value in data.get("power", {}).get("macro_mw", {}).items()}


def counted_mw(events, energies, span):
    rows = macro_access.account(events, energies, span)
    return sum(row["energy_nj"] for row in rows.values()) / (span[1] - span[0]) * 1000.0, rows


def access_share(folder, events, energies, names):
    """The command's own A_CLK access power of all macros in a run: each
    condition's energy at the product of the pins' duties."""
    signoff = macro_access.SignOff(Path(folder).resolve(), list(names.values()))
    return sum(energies[events.cells[where]].product_mw(signoff.activity[name]) for where, name in names.items())


def core_row(name, values, counted, entries_mw, share_mw):
    # The command's macro group holds its own figure, of which share_mw is
    # the access energy at the product of the duties, and the macro_mw
    # entries. Both are replaced by the counted access energy; the macros'
    # other pins and leakage stay in core power.
    chip = values["power_mw"]
    pad = values["pad_power_mw"]
    macro = values["macro_power_mw"]
    core = chip - pad - entries_mw - share_mw + counted
    return {"name": name, "chip": chip, "pad": pad, "macro_tool": macro - entries_mw, "share": share_mw,
            "entries": entries_mw, "counted": counted, "clock": values["clock_power_mw"], "core": core,
            "chip_counted": core + pad}


def table(header, rows, align):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate([header] + rows):
        cells = []
        for cell, width, side in zip(row, widths, align):
            cells.append(str(cell).ljust(width) if side == "l" else str(cell).rjust(width))
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Core power by row class and per 1080p30 frame")
    parser.add_argument("--config", default="signoff/ribwort_rmsc_133.toml", help="the grade's configuration")
    parser.add_argument("--signoff", required=True, help="sign-off folder of the whole workload")
    parser.add_argument("--window", action="append", default=[], metavar="NAME=FOLDER",
                        help="sign-off folder of one window, named as in signoff/windows")
    parser.add_argument("--windows", default="signoff/windows", help="folder of the window configurations")
    parser.add_argument("--events", required=True, help="event file of make macro-access")
    parser.add_argument("--kit", type=Path, default=macro_access.Path(
        macro_access.os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref")
    parser.add_argument("--against", help="TSV of an earlier release's account, for the comparison")
    parser.add_argument("--label", default="this release")
    parser.add_argument("--whole-only", action="store_true", help="the whole workload alone, without windows")
    parser.add_argument("--out", required=True, help="reStructuredText report; the TSV goes beside it")
    args = parser.parse_args()

    try:
        events = macro_access.read_events(args.events)
        energies = {cell: macro_access.MacroEnergy(args.kit / "sg13g2_sram" / "lib" /
                                                   f"{cell}_{macro_access.CORNER}.lib", cell)
                    for cell in sorted(set(events.cells.values()))}
        entries = macro_entries(args.config)
        entries_mw = sum(entries.get(cell, 0.0) for cell in events.cells.values())

        # Whole workload
        whole = figures(args.signoff)
        span = (0.0, whole["workload_ns"])
        if abs(events.end_ns - whole["workload_ns"]) > 0.01 * whole["workload_ns"]:
            raise AccountError(f"the event file ends at {events.end_ns:.3f} ns and the sign-off workload at "
                               f"{whole['workload_ns']:.3f} ns: not the same run")
        counted, macro_rows = counted_mw(events, energies, span)
        names = {where: macro_access.chip_name(where, events.top) for where in events.cells}
        rows = [core_row("whole workload", whole, counted, entries_mw,
                         access_share(args.signoff, events, energies, names))]

        # Entries for the IR solve: each kind's counted power less the
        # command's own A_CLK figure, the product of the pins' duties
        signoff = macro_access.SignOff(Path(args.signoff).resolve(), list(names.values()))
        derived = {}
        for where, row in macro_rows.items():
            cell = events.cells[where]
            share = energies[cell].product_mw(signoff.activity[names[where]])
            derived.setdefault(cell, []).append(row["energy_nj"] / (span[1] - span[0]) * 1000.0 - share)
        derived = {cell: sum(values) / len(values) for cell, values in derived.items()}
        for cell, value in derived.items():
            if entries and abs(entries.get(cell, 0.0) - value) > ENTRY_TOLERANCE_MW:
                raise AccountError(f"[power] macro_mw.{cell} is {entries.get(cell, 0.0):.3f} mW, and this run's "
                                   f"count less the command's share gives {value:.3f} mW")

        if args.whole_only:
            raise WholeOnly()

        # Windows
        folders = {}
        for item in args.window:
            if "=" not in item:
                raise AccountError(f"--window {item}: not NAME=FOLDER")
            name, folder = item.split("=", 1)
            folders[name] = folder
        missing = [name for name in LINE_COUNTS if name not in folders]
        if missing:
            raise AccountError(f"no sign-off folder for the windows {', '.join(missing)}")
        window_rows = {}
        for name in LINE_COUNTS:
            config = Path(args.windows) / f"ribwort_rmsc_133_{name}.toml"
            window = window_span(config)
            values = figures(folders[name])
            window_mw, _ = counted_mw(events, energies, window)
            row = core_row(name, values, window_mw, entries_mw,
                           access_share(folders[name], events, energies, names))
            row["span"] = window
            window_rows[name] = row
        total_lines = sum(LINE_COUNTS.values())
        if total_lines != FRAME_LINES:
            raise AccountError(f"the line counts add up to {total_lines}, not {FRAME_LINES}")
    except (AccountError, macro_access.AccessError) as error:
        print(f"power_account: FAIL: {error}")
        return 1
    except WholeOnly:
        row = rows[0]
        out = Path(args.out)
        out.parent.mkdir(parents=True, exist_ok=True)
        with open(out.with_suffix(".tsv"), "w") as handle:
            handle.write("item\tchip_mw\tpad_mw\tmacro_tool_mw\tmacro_access_tool_mw\tmacro_entries_mw\tmacro_counted_mw\tclock_mw\tcore_mw\n")
            handle.write(f"{row['name']}\t{row['chip']:.4f}\t{row['pad']:.4f}\t{row['macro_tool']:.4f}\t{row['share']:.4f}\t"
                         f"{row['entries']:.4f}\t{row['counted']:.4f}\t{row['clock']:.4f}\t{row['core']:.4f}\n")
        text = (f"Whole workload of {args.signoff} ({args.label}): chip {row['chip']:.3f} mW, pads {row['pad']:.3f} mW, "
                f"macros {row['macro_tool']:.3f} mW by the command and {row['counted']:.3f} mW counted, clock "
                f"network {row['clock']:.3f} mW, core {row['core']:.3f} mW, chip with the counted macros "
                f"{row['chip_counted']:.3f} mW.")
        out.write_text(text + "\n")
        print(text)
        return 0

    # Energy per frame by class. A window is one line period of the workload,
    # shorter than a 1080p30 line, and the rest of each line is blanking at
    # the idle window's power.
    line_seconds = FRAME_SECONDS / FRAME_LINES
    idle = window_rows["idle"]

    def line_energy(name, key):
        row = window_rows[name]
        window_seconds = (row["span"][1] - row["span"][0]) * 1e-9
        if window_seconds > line_seconds:
            raise AccountError(f"the {name} window is longer than a 1080p30 line")
        if name == "idle":
            return row[key] * line_seconds
        return row[key] * window_seconds + idle[key] * (line_seconds - window_seconds)

    class_rows = []
    frame_mj = 0.0
    frame_chip_mj = 0.0
    try:
        for label, names in CLASSES:
            lines = sum(LINE_COUNTS[name] for name in names)
            energy = sum(LINE_COUNTS[name] * line_energy(name, "core") for name in names)
            chip = sum(LINE_COUNTS[name] * line_energy(name, "chip_counted") for name in names)
            frame_mj += energy
            frame_chip_mj += chip
            class_rows.append((label, lines, energy / lines / line_seconds, energy))
    except AccountError as error:
        print(f"power_account: FAIL: {error}")
        return 1
    whole_row = rows[0]

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    tsv = out.with_suffix(".tsv")
    with open(tsv, "w") as handle:
        handle.write("item\tchip_mw\tpad_mw\tmacro_tool_mw\tmacro_access_tool_mw\tmacro_entries_mw\tmacro_counted_mw\tclock_mw\tcore_mw\n")
        for row in rows + [window_rows[name] for name in LINE_COUNTS]:
            handle.write(f"{row['name']}\t{row['chip']:.4f}\t{row['pad']:.4f}\t{row['macro_tool']:.4f}\t{row['share']:.4f}\t"
                         f"{row['entries']:.4f}\t{row['counted']:.4f}\t{row['clock']:.4f}\t{row['core']:.4f}\n")
        for label, lines, power, energy in class_rows:
            handle.write(f"class {label}\t\t\t\t\t\t\t\t{power:.4f}\n")
        handle.write(f"frame_core_mj\t\t\t\t\t\t\t\t{frame_mj:.6f}\n")
        handle.write(f"frame_chip_mj\t\t\t\t\t\t\t\t{frame_chip_mj:.6f}\n")

    previous = {}
    if args.against:
        for line in existing(args.against, "earlier account").read_text().splitlines()[1:]:
            fields = line.split("\t")
            previous[fields[0]] = float(fields[-1])

    text = []
    text.append(".. " + "=" * 76)
    text.append(f".. {out.name} : core power by row class and per 1080p30 frame")
    text.append(".. " + "=" * 76)
    text.append("")
    text.append("Core power by row class")
    text.append("=======================")
    text.append("")
    text.append("This report is generated by ``scripts/power_account.py`` and must not be edited by hand. "
                f"Sign-off folder {args.signoff}, {args.label}.")
    text.append("")
    text.append("Core power is the sign-off chip power less its pad group, less the command's own access "
                "energy of the macros (each ``A_CLK`` condition at the product of the pins' duties, from the "
                "run's activity) and the ``[power] macro_mw`` entries of the configuration "
                f"({entries_mw:.3f} mW in all), plus each macro's access energy counted in the workload "
                "(``make macro-access``) over the same span. The macros' other pins and leakage stay in it. "
                "Powers are in mW at the typical corner.")
    text.append("")
    text.append("The entries for the IR solve that this run's count gives, each kind's counted power less "
                "the command's own figure for its accesses (the product of the pins' duties), are "
                + ", ".join(f"{value:.3f} mW for {cell}" for cell, value in sorted(derived.items()))
                + (". The configuration sets none." if not entries else
                   ", and the configuration's entries agree within "
                   f"{ENTRY_TOLERANCE_MW} mW an instance."))
    text.append("")
    text.append("The table gives each span of the workload.")
    text.append("")
    header = ["Span", "From ns", "To ns", "Chip", "Pads", "Macros", "Access, tool", "Entries", "Counted",
              "Clock", "Core"]
    lines = []
    for row in rows + [window_rows[name] for name in LINE_COUNTS]:
        span = row.get("span", (0.0, whole["workload_ns"]))
        lines.append([row["name"], f"{span[0]:.3f}", f"{span[1]:.3f}", f"{row['chip']:.3f}", f"{row['pad']:.3f}",
                      f"{row['macro_tool']:.3f}", f"{row['share']:.3f}", f"{row['entries']:.3f}",
                      f"{row['counted']:.3f}",
                      f"{row['clock']:.3f}", f"{row['core']:.3f}"])
    text.append(table(header, lines, "lrrrrrrrrrr"))
    text.append("")
    text.append(f"A 1080p30 frame is {FRAME_LINES} line periods of {line_seconds * 1e6:.3f} us. A window is "
                "one line period of the workload, at the grade's sensor clock, and the rest of each 1080p30 "
                "line is blanking at the idle window's power. Each class takes the energy of its lines so "
                "made, weighted by its line counts, which the table gives with the mean core power of the "
                "class and its energy per frame.")
    text.append("")
    header = ["Class", "Lines", "Core mW", "Energy mJ"]
    lines = [[label, str(count), f"{power:.3f}", f"{energy:.4f}"] for label, count, power, energy in class_rows]
    lines.append(["frame", str(FRAME_LINES), f"{frame_mj / FRAME_SECONDS:.3f}", f"{frame_mj:.4f}"])
    text.append(table(header, lines, "lrrr"))
    text.append("")
    text.append(f"Core energy per 1080p30 frame: {frame_mj:.4f} mJ. Chip energy with the counted macros: "
                f"{frame_chip_mj:.4f} mJ. Core power over the whole workload: {whole_row['core']:.3f} mW.")
    if previous:
        before = previous.get("frame_core_mj")
        if before is None:
            print("power_account: FAIL: the earlier account has no frame_core_mj")
            return 1
        change = (frame_mj - before) / before * 100.0
        text.append("")
        text.append(f"Against the earlier account: {before:.4f} mJ to {frame_mj:.4f} mJ per frame "
                    f"({change:+.1f}%), whole-workload core power {previous.get('whole workload', math.nan):.3f} "
                    f"to {whole_row['core']:.3f} mW.")
    text.append("")
    out.write_text("\n".join(text))
    print("\n".join(text[7:]))
    print(f"report {out}")
    print(f"table {tsv}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
