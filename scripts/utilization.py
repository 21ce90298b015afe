#!/usr/bin/env python3
# ============================================================================
# utilization.py    Utilization and outline of a placed database
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

# Fill and decap cells (LEF class CORE SPACER) are left out. Taps, standard
# cells and every block master (SRAMs, and hardened lanes at the top) count.
MEASURE = r"""
read_db {DATABASE}
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

set die  [$block getDieArea]
set core [$block getCoreArea]
foreach {name box} [list die $die core $core] {
  puts [format "FIGURE %s_x0 %.4f" $name [expr {[$box xMin] / $units}]]
  puts [format "FIGURE %s_y0 %.4f" $name [expr {[$box yMin] / $units}]]
  puts [format "FIGURE %s_x1 %.4f" $name [expr {[$box xMax] / $units}]]
  puts [format "FIGURE %s_y1 %.4f" $name [expr {[$box yMax] / $units}]]
}

set counts [dict create cell 0 tap 0 macro 0 spacer 0 unplaced 0]
set areas  [dict create cell 0.0 tap 0.0 macro 0.0 spacer 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  set area   [expr {[$master getWidth] / $units * [$master getHeight] / $units}]
  if {[$master isBlock]} {
    set kind macro
  } elseif {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    set kind spacer
  } elseif {$type eq "CORE_WELLTAP"} {
    set kind tap
  } else {
    set kind cell
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  if {![$inst isPlaced]} {
    dict incr counts unplaced
  }
}
dict for {kind count} $counts {
  puts "FIGURE ${kind}_count $count"
}
dict for {kind area} $areas {
  puts [format "FIGURE %s_area %.4f" $kind $area]
}
puts "FIGURE done 1"
"""

FIGURE = re.compile(r"^FIGURE (\w+) (-?[\d.]+)$")


def fail(message):
    print(f"utilization: FAIL ({message})")
    return 1


def measure(database, timeout):
    if not shutil.which("openroad"):
        return None, "openroad not found"
    if not os.path.exists(database):
        return None, f"{database} not found"
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", prefix="utilization_") as script:
        script.write(MEASURE.replace("{DATABASE}", os.path.abspath(database)))
        script.flush()
        try:
            result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", script.name],
                                    capture_output=True, text=True, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None, f"openroad ran past {timeout} s"
    figures = {}
    for line in result.stdout.splitlines():
        found = FIGURE.match(line.strip())
        if found:
            figures[found[1]] = float(found[2])
    if result.returncode != 0 or "done" not in figures:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-10:])
        return None, f"openroad exit {result.returncode} before all figures:\n{tail}"
    return figures, None


def judge(database, figures, arguments):
    core_width = figures["core_x1"] - figures["core_x0"]
    core_height = figures["core_y1"] - figures["core_y0"]
    die_width = figures["die_x1"] - figures["die_x0"]
    die_height = figures["die_y1"] - figures["die_y0"]
    core_area = core_width * core_height
    if core_area <= 0:
        return fail(f"{database} has no core area")
    used = figures["cell_area"] + figures["tap_area"] + figures["macro_area"]
    utilization = 100.0 * used / core_area
    aspect = die_height / die_width if arguments.aspect_of == "die" else core_height / core_width

    print(f"Database {database}")
    print()
    print(f"{'Die':<28} {die_width:10.3f} x {die_height:<10.3f} um  "
          f"({figures['die_x0']:.3f}, {figures['die_y0']:.3f}) to ({figures['die_x1']:.3f}, {figures['die_y1']:.3f})")
    print(f"{'Core':<28} {core_width:10.3f} x {core_height:<10.3f} um  "
          f"({figures['core_x0']:.3f}, {figures['core_y0']:.3f}) to ({figures['core_x1']:.3f}, {figures['core_y1']:.3f})")
    print(f"{'Core area':<28} {core_area:12.2f} um2")
    print(f"{'Standard cells':<28} {figures['cell_area']:12.2f} um2  {int(figures['cell_count']):>8} instances")
    print(f"{'Taps':<28} {figures['tap_area']:12.2f} um2  {int(figures['tap_count']):>8} instances")
    print(f"{'Macros and blocks':<28} {figures['macro_area']:12.2f} um2  {int(figures['macro_count']):>8} instances")
    print(f"{'Fill and decap (left out)':<28} {figures['spacer_area']:12.2f} um2  {int(figures['spacer_count']):>8} instances")
    if figures["unplaced_count"]:
        print(f"{'Unplaced instances':<28} {int(figures['unplaced_count']):>26}")
    print()
    print(f"Utilization   {utilization:7.2f} %  (cells, taps and macros over the core)")
    print(f"Aspect ratio  {aspect:7.3f}    ({arguments.aspect_of} height over width; "
          f"die {die_height / die_width:.3f}, core {core_height / core_width:.3f})")

    misses = []
    bounds = [("utilization", utilization, arguments.min_utilization, arguments.max_utilization, "%"),
              ("aspect ratio", aspect, arguments.min_aspect, arguments.max_aspect, "")]
    for name, value, low, high, unit in bounds:
        if low is not None and value < low:
            misses.append(f"{name} {value:.3f}{unit} below {low}{unit}")
        if high is not None and value > high:
            misses.append(f"{name} {value:.3f}{unit} above {high}{unit}")
    if misses:
        return fail("; ".join(misses))
    print("utilization: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Utilization, outline and aspect ratio of an OpenROAD database")
    parser.add_argument("database", nargs="?", help="placed or routed .odb")
    parser.add_argument("--min-utilization", type=float, metavar="PCT")
    parser.add_argument("--max-utilization", type=float, metavar="PCT")
    parser.add_argument("--min-aspect", type=float, metavar="H/W", help="height over width")
    parser.add_argument("--max-aspect", type=float, metavar="H/W")
    parser.add_argument("--aspect-of", choices=("die", "core"), default="die",
                        help="outline that the aspect bounds apply to (default: die)")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--self-test", action="store_true",
                        help="judge DATABASE against a bound it cannot meet (utilization at most 1%%)")
    arguments = parser.parse_args()

    if not arguments.database:
        parser.print_usage()
        return fail("no database given")
    if arguments.self_test:
        arguments.min_utilization = None
        arguments.max_utilization = 1.0
        print("Self-test: utilization at most 1%, which no placed block meets")
    bounds = [arguments.min_utilization, arguments.max_utilization, arguments.min_aspect, arguments.max_aspect]
    if all(bound is None for bound in bounds):
        return fail("no bounds given")

    figures, error = measure(arguments.database, arguments.timeout)
    if error:
        return fail(error)
    return judge(arguments.database, figures, arguments)


if __name__ == "__main__":
    sys.exit(main())
