"""Run scripts/check_handoff.py on bad copies of a build's hand-off views; it must fail on exactly those.

    check_handoff_probe.py --out DIR --build B --design D --top TOP --cell CELL --pins PINS

DIR (under the build) gets a copy of B/handoff with three faults, and the build's own files stay as
they are:

* D_func.sdc is the tool's own file (B/views/D_func.sdc), left under the RTL top's name TOP;
* D.gds has its top cell named CELL, as it should, but the first path on Metal2 (GDS layer 10/0) in the
  top cell moved 0.5 um east;
* D.pins is missing.

The check is then run on DIR with --handoff DIR. The probe passes when the check exits 1, prints FAIL for
exactly the items D_func.sdc, D.gds geometry and D.pins, PASS for every other item, and ends in
'check-handoff: FAIL, 3 items'. It needs a build whose hand-off cell is not the RTL top, since at such a
level there is no old name to leave in place.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_handoff.py")
MOVE_UM = 0.5


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    for option in ("--build", "--design", "--top", "--cell", "--pins"):
        parser.add_argument(option, required=True)
    args = parser.parse_args()
    design = args.design
    if args.cell == args.top:
        print(f"check-handoff-probe: FAIL, the hand-off cell is the RTL top {args.top}: no old name to "
              "leave in place; run it on a build with another HANDOFF_CELL")
        return 1

    handoff = os.path.join(args.build, "handoff")
    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    shutil.copytree(handoff, args.out)

    # fault 1: a view left under the old name
    shutil.copyfile(os.path.join(args.build, "views", f"{design}_func.sdc"), os.path.join(args.out, f"{design}_func.sdc"))
    print(f"probe: {design}_func.sdc replaced by the tool's own file, which names {args.top}")

    # fault 2: the renamed GDS with one shape of its top cell moved
    import klayout.db as db

    gds = os.path.join(args.out, f"{design}.gds")
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    metal2 = layout.find_layer(10, 0)
    shapes = [s for s in top.shapes(metal2).each() if s.is_path()] if metal2 is not None else []
    if top.name != args.cell or not shapes:
        print(f"check-handoff-probe: FAIL, the hand-off GDS has no top cell {args.cell} with a path on 10/0 to move")
        return 1
    before = str(shapes[0].path)
    shapes[0].transform(db.Trans(db.Vector(round(MOVE_UM / layout.dbu), 0)))
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(gds, options)
    print(f"probe: {design}.gds top cell {top.name}, path {before} on 10/0 moved {MOVE_UM} um east")

    # fault 3: a view missing
    os.remove(os.path.join(args.out, f"{design}.pins"))
    print(f"probe: {design}.pins removed")

    command = [sys.executable, CHECK, "--build", args.build, "--design", design, "--top", args.top,
               "--cell", args.cell, "--pins", args.pins, "--handoff", args.out]
    print("probe: " + " ".join(command), flush=True)
    run = subprocess.run(command, capture_output=True, text=True)
    sys.stdout.write(run.stdout)
    sys.stdout.write(run.stderr)

    expected = {f"{design}_func.sdc", f"{design}.gds geometry", f"{design}.pins"}
    failed = set(re.findall(r"^FAIL (.+?): ", run.stdout, re.M))
    passed = set(re.findall(r"^PASS (.+?): ", run.stdout, re.M))
    lines = run.stdout.strip().splitlines()
    faults = []
    if run.returncode != 1:
        faults.append(f"the check exited {run.returncode}, expected 1")
    if failed != expected:
        faults.append(f"the check failed {sorted(failed)}, expected {sorted(expected)}")
    # the check has 15 items: 14 views, the GDS counted twice (top cell, geometry)
    if len(passed) != 12:
        faults.append(f"the check passed {len(passed)} items, expected the other 12")
    if not lines or lines[-1] != "check-handoff: FAIL, 3 items":
        faults.append("the last line is not 'check-handoff: FAIL, 3 items'")
    if faults:
        print("check-handoff-probe: FAIL, " + "; ".join(faults))
        return 1
    print("check-handoff-probe: PASS, the check failed on exactly the three bad items and passed the other 12")
    return 0


if __name__ == "__main__":
    sys.exit(main())
