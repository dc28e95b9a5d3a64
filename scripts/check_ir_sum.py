#!/usr/bin/env python3

import argparse
import csv
import gzip
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path


class Failure(Exception):
    pass


def logged(path):
    """Names an input in the log, on stderr, because flat-ir keeps this script's stdout as its report."""
    print(f"read {path}", file=sys.stderr)
    return path


def nominal_volts(liberty):
    opener = gzip.open if liberty.endswith(".gz") else open
    try:
        with opener(logged(liberty), "rt") as stream:
            for line in stream:
                match = re.search(r"\bnom_voltage\s*:\s*\"?([\d.]+)", line)
                if match:
                    return float(match.group(1))
    except OSError as error:
        raise Failure(f"cannot read {liberty}: {error.strerror}")
    raise Failure(f"{liberty} states no nom_voltage")


def read_voltages(path):
    try:
        with open(logged(path), newline="") as stream:
            rows = [{key.strip(): (value or "").strip() for key, value in row.items() if key}
                    for row in csv.DictReader(stream)]
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    voltages = []
    for row in rows:
        if not row.get("Instance"):
            continue
        try:
            voltages.append((float(row["Voltage"]), row["Instance"]))
        except (KeyError, ValueError):
            raise Failure(f"unparsed row in {path}: {row}")
    if not voltages:
        raise Failure(f"{path} has no instance voltages")
    return voltages


def worst_drop(path, supply, prefixes=None):
    """The largest drop from the rail's own voltage, in volts, and the instance where it is; with prefixes, only at
    instances whose names start with one of them."""
    voltages = read_voltages(path)
    # A power rail sits near the supply and a ground rail near 0 V.
    middle = sorted(volts for volts, _ in voltages)[len(voltages) // 2]
    rail = supply if middle > supply / 2 else 0.0
    if prefixes is not None:
        voltages = [(volts, name) for volts, name in voltages if name.startswith(tuple(prefixes))]
        if not voltages:
            raise Failure(f"{path} has no voltage at {', '.join(prefixes)}")
    drop, instance = max((abs(volts - rail), name) for volts, name in voltages)
    return drop, instance


def read_json(path):
    try:
        with open(logged(path)) as stream:
            return json.load(stream)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Failure(f"{path} is not JSON: {error}")


def rail_files(folder):
    files = sorted(Path(folder).glob("*.voltage.csv"))
    if not files:
        raise Failure(f"no voltage files under {folder}")
    return {path.name[:-len(".voltage.csv")]: path for path in files}


def read_level(folder, supply):
    report = read_json(folder / "report.json")
    checks = report.get("checks", {})
    if "ir" not in checks or "ir_drop_pct" not in report.get("figures", {}):
        raise Failure(f"{folder / 'report.json'} has no ir check and figure ir_drop_pct, so the ir check did not run")
    rails = {}
    for rail, path in rail_files(folder / "ir").items():
        drop, instance = worst_drop(path, supply)
        rails[rail] = (100.0 * drop / supply, drop, instance)
    return report, rails


def instance_powers(folder):
    """Instance, cell and watts of each row of a sign-off run's power table."""
    path = folder / "power" / "instances.tsv"
    try:
        with open(logged(path), newline="") as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    try:
        return [(row["instance"], row["cell"], float(row["total_w"])) for row in rows]
    except (KeyError, TypeError, ValueError):
        raise Failure(f"unparsed row in {path}")


def blocks_of(levels):
    """For each lower level: its design's name and its run's power in mW."""
    blocks = {}
    for folder, report, _ in levels[:-1]:
        if "power_mw" not in report.get("figures", {}):
            raise Failure(f"{folder / 'report.json'} has no figure power_mw, so the level's power is unknown")
        blocks[report["top"]] = report["figures"]["power_mw"]
    return blocks


def top_carries_blocks(top_folder, top_report, blocks):
    """Whether the top's run drew the blocks' own power: its macro power must hold every copy of every block."""
    figures = top_report.get("figures", {})
    if "macro_power_mw" not in figures:
        raise Failure(f"{top_folder / 'report.json'} has no figure macro_power_mw, so it cannot tell whether the "
                      f"top's run drew the blocks' power")
    cells = [cell for _, cell, _ in instance_powers(top_folder)]
    expected = sum(cells.count(name) * milliwatts for name, milliwatts in blocks.items())
    counts = {name: cells.count(name) for name in blocks}
    return figures["macro_power_mw"] >= 0.99 * expected, counts


def macro_milliwatts(files):
    found = {}
    for path in files:
        try:
            with open(logged(path), "rb") as stream:
                data = tomllib.load(stream)
        except OSError as error:
            raise Failure(f"cannot read {path}: {error.strerror}")
        except tomllib.TOMLDecodeError as error:
            raise Failure(f"{path} is not TOML: {error}")
        found.update(data.get("power", {}).get("macro_mw", {}))
    return found


def file_hash(path):
    digest = hashlib.sha256()
    with open(logged(path), "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_own_run(folder):
    """The summary that scripts/flat_ir.tcl writes beside its voltage files."""
    path = Path(folder) / "run.txt"
    try:
        lines = logged(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    run = {"nets": []}
    for line in lines:
        fields = line.split(maxsplit=1)
        if len(fields) != 2 or fields[0] not in ("def", "power_w", "supply_v", "net"):
            raise Failure(f"unparsed line in {path}: {line}")
        if fields[0] == "net":
            run["nets"].append(fields[1])
        else:
            run[fields[0]] = fields[1]
    if "def" not in run or "power_w" not in run or not run["nets"]:
        raise Failure(f"{path} is incomplete, so the analysis did not finish")
    return run


def write_power(arguments):
    """Each instance of the top's run with its power in watts: the run's own, the macros' stated power, and, for a
    hardened block, its own run's power unless the blocks are left out."""
    levels = [Path(folder) for folder in arguments.levels]
    top = levels[-1]
    blocks = {}
    if not arguments.without_blocks:
        for folder in levels[:-1]:
            report = read_json(folder / "report.json")
            if "power_mw" not in report.get("figures", {}):
                raise Failure(f"{folder / 'report.json'} has no figure power_mw")
            blocks[report["top"]] = report["figures"]["power_mw"]
    macros = macro_milliwatts(arguments.macro_power)
    lines = []
    for instance, cell, watts in instance_powers(top):
        watts += macros.get(cell, 0.0) * 1e-3 + blocks.get(cell, 0.0) * 1e-3
        lines.append(f"{instance} {watts!r}")
    Path(arguments.write_power).write_text("\n".join(lines) + "\n")
    print(f"wrote {arguments.write_power}: {len(lines)} instances")


def judge(arguments):
    supply = nominal_volts(arguments.liberty)
    if len(set(arguments.levels)) != len(arguments.levels):
        raise Failure("a level is given twice")
    levels = [(Path(folder), *read_level(Path(folder), supply)) for folder in arguments.levels]
    names = [set(rails) for _, _, rails in levels]
    if any(rails != names[0] for rails in names):
        raise Failure("the levels have different rails: " + "; ".join(
            f"{folder} {' '.join(sorted(rails))}" for (folder, _, _), rails in zip(levels, names)))

    # LEVELS
    print(f"supply {supply:g} V")
    for folder, report, rails in levels:
        print(f"{folder}: ir_drop_pct {report['figures']['ir_drop_pct']:.3f} "
              f"(ir check {report['checks']['ir'].get('status', '?')})")
        for rail, (share, drop, instance) in sorted(rails.items()):
            print(f"  {rail}: {share:.3f}% ({drop * 1e3:.2f} mV at {instance})")

    # THE TOP WITH THE BLOCKS' CURRENT
    # The top's run serves alone where it drew every block's own power. Otherwise our own analysis of the same layout
    # with the blocks' power serves, raised by the ratio of the sign-off's drop to ours on the same layout without
    # the blocks, so that it is never read more kindly than the sign-off's solver would read it.
    top_folder, top_report, top_rails = levels[-1]
    top = {}
    if len(levels) == 1:
        for rail, (share, _, instance) in top_rails.items():
            top[rail] = (share, f"{top_folder} alone, at {instance}")
    else:
        blocks = blocks_of(levels)
        carried, counts = top_carries_blocks(top_folder, top_report, blocks)
        copies = ", ".join(f"{counts[name]} of {name} at {milliwatts:.2f} mW each" for name, milliwatts in blocks.items())
        if carried:
            for rail, (share, _, instance) in top_rails.items():
                top[rail] = (share, f"run {top_folder}, which drew the blocks' own power ({copies}), at {instance}")
        elif arguments.own_top and arguments.own_top_bare:
            own = read_own_run(arguments.own_top)
            bare = read_own_run(arguments.own_top_bare)
            layout = top_folder / "layout" / "final.def"
            for run, folder in ((own, arguments.own_top), (bare, arguments.own_top_bare)):
                if not Path(run["def"]).exists() or file_hash(run["def"]) != file_hash(layout):
                    raise Failure(f"{folder} analysed {run['def']}, not the layout of {top_folder}")
            run_power = top_report.get("figures", {}).get("power_mw")
            if run_power is None or abs(float(bare["power_w"]) * 1e3 - run_power) > 0.005 * run_power:
                raise Failure(f"{arguments.own_top_bare} drew {float(bare['power_w']) * 1e3:.3f} mW, not the "
                              f"{run_power} mW of {top_folder}")
            block_cells = [instance for instance, cell, _ in instance_powers(top_folder) if cell in blocks]
            own_files = rail_files(arguments.own_top)
            bare_files = rail_files(arguments.own_top_bare)
            for rail, (share, _, _) in top_rails.items():
                if rail not in own_files or rail not in bare_files:
                    raise Failure(f"the own analysis has no voltage file of {rail}")
                drop, instance = worst_drop(own_files[rail], supply)
                bare_drop, _ = worst_drop(bare_files[rail], supply)
                at_blocks, block = worst_drop(own_files[rail], supply, block_cells)
                ratio = max(1.0, share / (100.0 * bare_drop / supply)) if bare_drop > 0 else None
                if ratio is None:
                    raise Failure(f"{arguments.own_top_bare} shows no drop on {rail}")
                top[rail] = (100.0 * drop / supply * ratio,
                             f"own analysis of the layout of run {top_folder} with {copies}, because that run "
                             f"left the blocks' current out; worst at {instance}, "
                             f"{100.0 * drop / supply:.3f}% raised by {ratio:.3f} (sign-off {share:.3f}% against "
                             f"our {100.0 * bare_drop / supply:.3f}% without the blocks); "
                             f"{100.0 * at_blocks / supply:.3f}% at the block pins ({block})")
        else:
            raise Failure(f"not checked: the run {top_folder} left the blocks' current out ({copies}), and no own "
                          f"analysis of the top with it was given (--own-top and --own-top-bare)")

    # SUM PER RAIL
    failed = 0
    for rail in sorted(names[0]):
        lower = [(folder, rails[rail]) for folder, _, rails in levels[:-1]]
        total = sum(share for _, (share, _, _) in lower) + top[rail][0]
        over = total > arguments.limit
        failed += over
        parts = [f"{share:.3f}% in {folder} (its own run, fed at its pins, at {instance})"
                 for folder, (share, _, instance) in lower]
        parts.append(f"{top[rail][0]:.3f}% in the top ({top[rail][1]})")
        print(f"{'FAIL' if over else 'pass'} {rail}: {total:.3f}% (at most {arguments.limit:g}%) = "
              + " + ".join(parts))
    if failed:
        print(f"FAIL ir sum: {failed} of {len(names[0])} rails over {arguments.limit:g}%")
        return 1
    print(f"PASS ir sum: {len(names[0])} rails within {arguments.limit:g}%")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Adds the worst IR drop of the levels on each rail.")
    parser.add_argument("levels", nargs="+", help="sign-off output folder of each level, the top last")
    parser.add_argument("--liberty", help="Liberty file of the analysed corner, for its supply")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply, on each rail")
    parser.add_argument("--own-top", help="folder of an own analysis of the top with the blocks' power")
    parser.add_argument("--own-top-bare", help="folder of the same analysis without the blocks' power")
    parser.add_argument("--write-power", help="writes the instance powers of the top for an own analysis, and stops")
    parser.add_argument("--without-blocks", action="store_true", help="with --write-power: the blocks draw nothing")
    parser.add_argument("--macro-power", nargs="*", default=[],
                        help="with --write-power: configuration files whose [power] macro_mw add to the macros")
    arguments = parser.parse_args()

    try:
        if arguments.write_power:
            write_power(arguments)
            return 0
        if not arguments.liberty:
            raise Failure("--liberty is needed")
        return judge(arguments)
    except Failure as failure:
        print(f"FAIL ir sum: {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
