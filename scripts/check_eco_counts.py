#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import subprocess
import sys

ADDED_RESIZED_LIMIT = 4.0
MOVED_LIMIT = 2.0
TIMEOUT_SECONDS = 900

# A standard cell is an instance of a CORE master with a signal pin, which
# leaves out taps, fill and decap. Macros (BLOCK masters, which at the top
# include the partitions) are held apart and must not change at all.
DUMP = r"""
read_db $::env(ECO_COUNTS_ODB)
set block [ord::get_db_block]
set out [open $::env(ECO_COUNTS_TABLE) w]
puts $out "design\t[$block getName]\t[$block getDbUnitsPerMicron]"
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![info exists kind($name)]} {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {[$master isBlock]} {
      set kind($name) macro
    } elseif {[$master isCore] && $signal} {
      set kind($name) cell
    } else {
      set kind($name) physical
    }
  }
  lassign [$inst getLocation] x y
  puts $out "inst\t[$inst getName]\t$name\t$kind($name)\t$x\t$y\t[$inst getOrient]"
  incr count
}
puts $out "end\t$count"
close $out
"""


class Unreadable(Exception):
    pass


def start_dump(odb, folder, label):
    if not odb.is_file():
        raise Unreadable(f"{odb} does not exist")
    script = folder / "dump_cells.tcl"
    script.write_text(DUMP)
    table = folder / f"{label}.tsv"
    table.unlink(missing_ok=True)
    log = (folder / f"{label}.log").open("w")
    environment = dict(os.environ, ECO_COUNTS_ODB=str(odb.resolve()), ECO_COUNTS_TABLE=str(table.resolve()))
    process = subprocess.Popen(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", str(script)],
                               stdout=log, stderr=subprocess.STDOUT, env=environment)
    return process, log, table


def finish_dump(process, log, table, odb):
    try:
        code = process.wait(timeout=TIMEOUT_SECONDS)
    except subprocess.TimeoutExpired:
        process.kill()
        raise Unreadable(f"openroad did not finish reading {odb} in {TIMEOUT_SECONDS} s")
    finally:
        log.close()
    if code != 0:
        raise Unreadable(f"openroad exited with {code} on {odb} (see {log.name})")
    return read_table(table, odb)


# the last line gives the count, so a cut-off table is never taken as a small design
def read_table(table, odb):
    if not table.is_file():
        raise Unreadable(f"openroad wrote no cell table for {odb}")
    lines = table.read_text().splitlines()
    if len(lines) < 2 or not lines[0].startswith("design\t") or not lines[-1].startswith("end\t"):
        raise Unreadable(f"{table} lacks its design or end line")
    fields = lines[0].split("\t")
    if len(fields) != 3:
        raise Unreadable(f"{table} line 1 is not a design line: {lines[0]!r}")
    design = {"name": fields[1], "units": fields[2], "cell": {}, "macro": {}, "physical": {}}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        if len(fields) != 7 or fields[0] != "inst" or fields[3] not in ("cell", "macro", "physical"):
            raise Unreadable(f"{table} line {number} cannot be read: {line!r}")
        _, name, master, kind, x, y, orient = fields
        if any(name in design[group] for group in ("cell", "macro", "physical")):
            raise Unreadable(f"{table} line {number} repeats instance {name}")
        design[kind][name] = (master, f"{x} {y} {orient}")
    stated = lines[-1].split("\t")[1]
    found = sum(len(design[group]) for group in ("cell", "macro", "physical"))
    if stated != str(found):
        raise Unreadable(f"{table} ends with a count of {stated} but holds {found} instances")
    return design


def compare(base, eco):
    old, new = base["cell"], eco["cell"]
    both = old.keys() & new.keys()
    changes = {
        "added": sorted(new.keys() - old.keys()),
        "removed": sorted(old.keys() - new.keys()),
        "resized": sorted(name for name in both if old[name][0] != new[name][0]),
        "moved": sorted(name for name in both if old[name][1] != new[name][1]),
    }
    macros = sorted(name for name in base["macro"].keys() | eco["macro"].keys()
                    if base["macro"].get(name) != eco["macro"].get(name))
    return changes, macros


def judge(base, eco):
    items = []
    items.append((base["name"] == eco["name"], f"both databases hold design {base['name']}"
                  + ("" if base["name"] == eco["name"] else f" (the ECO holds {eco['name']})")))
    items.append((base["units"] == eco["units"], f"database units {base['units']} and {eco['units']} per um agree"))
    cells = len(base["cell"])
    if cells == 0:
        return items + [(False, "the base database holds no standard cell")], {}, {}, []

    changes, macros = compare(base, eco)
    counts = {key: len(names) for key, names in changes.items()}
    changed = counts["added"] + counts["resized"]
    changed_percent = 100.0 * changed / cells
    moved_percent = 100.0 * counts["moved"] / cells
    items.append((changed_percent <= ADDED_RESIZED_LIMIT,
                  f"added and resized {counts['added']} + {counts['resized']} of {cells} cells "
                  f"= {changed_percent:.3f}% (limit {ADDED_RESIZED_LIMIT:g}%), {counts['removed']} removed"))
    items.append((moved_percent <= MOVED_LIMIT,
                  f"moved {counts['moved']} of {cells} cells = {moved_percent:.3f}% (limit {MOVED_LIMIT:g}%)"))
    items.append((not macros, f"macros added, removed, moved or changed: {len(macros)}"
                  + (f" ({', '.join(macros[:5])})" if macros else "")))
    figures = dict(base_cells=cells, eco_cells=len(eco["cell"]), base_macros=len(base["macro"]),
                   cells_added=counts["added"], cells_removed=counts["removed"], cells_resized=counts["resized"],
                   cells_moved=counts["moved"], macros_changed=len(macros),
                   added_resized_percent=round(changed_percent, 3), moved_percent=round(moved_percent, 3))
    return items, figures, changes, macros


def write_changes(path, base, eco, changes, macros):
    rows = ["change\tinstance\tbase\teco"]
    for change, names in changes.items():
        for name in names:
            before, after = base["cell"].get(name), eco["cell"].get(name)
            rows.append("\t".join([change, name, " ".join(before) if before else "-", " ".join(after) if after else "-"]))
    for name in macros:
        before, after = base["macro"].get(name), eco["macro"].get(name)
        rows.append("\t".join(["macro", name, " ".join(before) if before else "-", " ".join(after) if after else "-"]))
    path.write_text("\n".join(rows) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Count the standard cells that an ECO added, resized and moved.")
    parser.add_argument("base", type=pathlib.Path, help="the frozen base revision's final .odb")
    parser.add_argument("eco", type=pathlib.Path, help="the ECO revision's final .odb")
    parser.add_argument("--out", type=pathlib.Path, required=True,
                        help="folder for the cell tables, changes.tsv and check.json")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    for stale in ("check.json", "changes.tsv"):
        (args.out / stale).unlink(missing_ok=True)

    figures, running = {}, []
    try:
        for odb, label in ((args.base, "base"), (args.eco, "eco")):
            running.append((*start_dump(odb, args.out, label), odb))
        base, eco = [finish_dump(*one) for one in running]
        items, figures, changes, macros = judge(base, eco)
        if changes or macros:
            write_changes(args.out / "changes.tsv", base, eco, changes, macros)
    except (OSError, Unreadable) as error:
        items = [(False, f"cannot read the inputs: {error}")]
    finally:
        for process, log, _, _ in running:
            if process.poll() is None:
                process.kill()
                process.wait()
            log.close()

    failed = 0
    for passed, text in items:
        print(f"{'PASS' if passed else 'FAIL'} {text}")
        failed += not passed
    (args.out / "check.json").write_text(json.dumps({
        "base": str(args.base), "eco": str(args.eco), "failed": failed, "figures": figures,
        "items": [{"pass": passed, "text": text} for passed, text in items]}, indent=2) + "\n")
    print(f"check_eco_counts: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
