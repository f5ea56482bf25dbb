#!/usr/bin/env python3
"""Known answers for the grid analysis: one inverter at the end of a rail."""

import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
LEF = os.path.join(os.environ.get("PLATFORM_DIR", os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")), "lef")

VIAS = """VIAS 5 ;
    - via1 + VIARULE via1Array + CUTSIZE 190 190 + LAYERS Metal1 Via1 Metal2 + CUTSPACING 220 220 + ENCLOSURE 50 125 5 50 + ROWCOL 1 5 ;
    - via2 + VIARULE via2Array + CUTSIZE 190 190 + LAYERS Metal2 Via2 Metal3 + CUTSPACING 220 220 + ENCLOSURE 5 50 50 5 + ROWCOL 1 5 ;
    - via3 + VIARULE via3Array + CUTSIZE 190 190 + LAYERS Metal3 Via3 Metal4 + CUTSPACING 220 220 + ENCLOSURE 50 5 5 50 + ROWCOL 1 5 ;
    - via4 + VIARULE via4Array + CUTSIZE 190 190 + LAYERS Metal4 Via4 Metal5 + CUTSPACING 220 220 + ENCLOSURE 5 50 50 5 + ROWCOL 1 5 ;
    - via5 + VIARULE viagen56 + CUTSIZE 420 420 + LAYERS Metal5 TopVia1 TopMetal1 + CUTSPACING 420 420 + ENCLOSURE 100 100 470 420 + ROWCOL 1 2 ;
END VIAS
"""

# VDD is fed from TopMetal1 through a via stack at x = 50 um, VSS at the
# rail's west end; the inverter sits at x = 99 um.
LAYOUT = """VERSION 5.8 ;
DESIGN rail ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 110000 3780 ) ;
{vias}COMPONENTS 1 ;
    - u_inv sg13g2_inv_1 + PLACED ( 99000 0 ) N ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -1000 ) ( 1100 1000 )
        + FIXED ( 50000 3780 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER Metal1 ( 0 -220 ) ( 1000 220 )
        + FIXED ( 0 0 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 110000 3780 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 50000 1780 ) ( 50000 5780 )
{stack}      ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 0 ) ( 110000 0 ) ;
END SPECIALNETS
END DESIGN
"""

STACK = "".join(f"      NEW Metal{level} 0 + SHAPE STRIPE ( 50000 3780 ) via{level}\n" for level in range(5, 0, -1))
BROKEN_STACK = "".join(line for line in STACK.splitlines(True) if not line.rstrip().endswith("via3"))

POWER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\nu_inv\tsg13g2_inv_1\t0.0001\t0\t0\t0.0001\n"

# 0.1 mW at 1.25 times and 1.2 V; Metal1 0.135 ohm/sq, 0.44 um wide; five
# 20-ohm cuts a level on Via1 to Via4 and two 4-ohm cuts on TopVia1
CURRENT_MA = 0.1 * 1.25 / 1.2
VSS_MV = CURRENT_MA * 0.135 * (99.72 - 1.0) / 0.44
VDD_MV = CURRENT_MA * (0.135 * (99.72 - 50.0) / 0.44 + 4 * 20 / 5 + 4 / 2)


def analyse(folder, layout, drop_pct):
    with open(os.path.join(folder, "rail.def"), "w") as out:
        out.write(layout)
    with open(os.path.join(folder, "rail.tsv"), "w") as out:
        out.write(POWER)
    command = [sys.executable, os.path.join(HERE, "flat_grid.py"),
               "--tech", os.path.join(LEF, "sg13g2_tech.lef"), "--lef", os.path.join(LEF, "sg13g2_stdcell.lef"),
               "--def", os.path.join(folder, "rail.def"), "--power", os.path.join(folder, "rail.tsv"),
               "--scale", "1.25", "--drop-pct", str(drop_pct), "--density-fraction", "0.7",
               "--report", os.path.join(folder, "rail.rpt")]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


# a second VSS pin at the rail's east end: the tap stretches end at 1 um and
# 109 um, so the inverter's current splits by the rail lengths to each
EAST_PIN = """    - VSS_E + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER Metal1 ( -1000 -220 ) ( 0 220 )
        + FIXED ( 110000 0 ) N ;
END PINS"""
EAST_MA = CURRENT_MA * (99.72 - 1.0) / (109.0 - 1.0)
WEST_MA = CURRENT_MA - EAST_MA


def tap_current(text, pin):
    match = re.search(rf"^{pin}\s+\S+\s+\S+\s+[-0-9.]+\s+[-0-9.]+\s+[0-9.]+\s+[0-9.]+\s+([-0-9.]+)\s", text, re.M)
    return float(match.group(1)) if match else None


def drop_of(text, net):
    match = re.search(rf"^{net}\s+([0-9.]+)\s", text, re.M)
    return float(match.group(1)) if match else None


def main():
    failures = []
    with tempfile.TemporaryDirectory() as folder:
        status, text = analyse(folder, LAYOUT.format(vias=VIAS, stack=STACK), 2)
        for net, expected in (("VDD", VDD_MV), ("VSS", VSS_MV)):
            found = drop_of(text, net)
            print(f"{net}: {found} mV, expected {expected:.3f} mV")
            if found is None or abs(found - expected) > 0.002:
                failures.append(f"{net} drop")
        if status != 0:
            failures.append(f"exit {status} where every limit is met")

        for pin, expected in (("VDD", CURRENT_MA), ("VSS", CURRENT_MA)):
            found = tap_current(text, pin)
            print(f"tap {pin}: {found} mA, expected {expected:.4f} mA")
            if found is None or abs(found - expected) > 1e-4:
                failures.append(f"{pin} tap current")

        layout = LAYOUT.format(vias=VIAS, stack=STACK).replace("PINS 2 ;", "PINS 3 ;").replace("END PINS", EAST_PIN)
        status, text = analyse(folder, layout, 2)
        for pin, expected in (("VSS", WEST_MA), ("VSS_E", EAST_MA)):
            found = tap_current(text, pin)
            print(f"tap {pin} of two: {found} mA, expected {expected:.4f} mA")
            if found is None or abs(found - expected) > 1e-4:
                failures.append(f"{pin} tap current of two")
        if status != 0:
            failures.append(f"exit {status} with two VSS taps")

        status, text = analyse(folder, LAYOUT.format(vias=VIAS, stack=STACK), 0.2)
        print(f"with a 0.2% limit: exit {status}")
        if status != 1 or "static drop" not in text:
            failures.append("a drop over the limit passed")

        status, text = analyse(folder, LAYOUT.format(vias=VIAS, stack=BROKEN_STACK), 2)
        print(f"without the Via3 level: exit {status}")
        if status != 1 or "no path to a tap" not in text:
            failures.append("a stack with a missing level passed")

        layout = LAYOUT.format(vias=VIAS, stack=STACK).replace("SHAPE FOLLOWPIN", "SHAPE FOLOWPIN", 1)
        status, text = analyse(folder, layout, 2)
        print(f"with an unknown shape: exit {status}")
        if status != 1 or "unknown shape" not in text:
            failures.append("an unreadable wire passed")
    for failure in failures:
        print("FAIL", failure)
    print("GRID SELF-TEST " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
