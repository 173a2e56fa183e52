"""The floorplan check fails on a channel widened past 12 um and on a database it cannot read."""

import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "tests", "floorplan_check.py")
BUILD = os.environ.get("CLUSTER_BUILD", os.path.join(ROOT, "build", "rxe_cluster"))
PLACED = os.path.join(BUILD, "3_place.odb")
ENGINE_LEF = os.environ.get("ENGINE_LEF", os.path.join(ROOT, "build", "rxe_engine", "views", "rxe_engine.lef"))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
LEFS = [os.path.join(PLATFORM, "asap7_tech_1x_201209.lef"),
        os.path.join(PLATFORM, "asap7sc7p5t_28_L_1x_220121a.lef"),
        ENGINE_LEF]
SCRATCH = os.path.join(ROOT, "build", "flow_cluster", "check_test")


def run_check(*args):
    done = subprocess.run(["python3", CHECK, *args], cwd=ROOT, capture_output=True, text=True, timeout=600)
    return done.returncode, done.stdout + done.stderr


def placed_def():
    assert os.path.isfile(PLACED), f"{PLACED} is missing: run the cluster flow through placement first"
    os.makedirs(SCRATCH, exist_ok=True)
    path = os.path.join(SCRATCH, "placed.def")
    script = os.path.join(SCRATCH, "write_def.tcl")
    with open(script, "w") as out:
        out.write(f"read_db {PLACED}\nwrite_def {path}\n")
    subprocess.run(["openroad", "-no_init", "-exit", script], check=True, capture_output=True, timeout=600)
    return path


def widen_first_channel(source, target, shift_um=4.0):
    # Engines 1 and 5 move east, so the channel between the first two columns grows to 16 um
    with open(source) as text:
        lines = text.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", lines).group(1))
    moved = 0

    def shift(match):
        nonlocal moved
        moved += 1
        return f"{match.group(1)}( {int(match.group(2)) + int(shift_um * units)} {match.group(3)} )"

    lines = re.sub(r"(- u_engine[15] rxe_engine \+ \w+ )\( (-?\d+) (-?\d+) \)", shift, lines)
    assert moved == 2, "engines 1 and 5 not found in the DEF"
    with open(target, "w") as out:
        out.write(lines)


def test_widened_channel_fails():
    good = placed_def()
    bad = os.path.join(SCRATCH, "widened.def")
    widen_first_channel(good, bad)

    code, output = run_check("--def", good, "--lef", *LEFS)
    assert re.search(r"^pass  channels and strips at most 12 um", output, re.M), output

    code, output = run_check("--def", bad, "--lef", *LEFS)
    assert code == 1, output
    assert re.search(r"^FAIL  channels and strips at most 12 um .*channel 0-1 \(north\) 16\.000", output, re.M), output
    assert "FLOORPLAN FAIL" in output


def test_unreadable_database_fails():
    code, output = run_check("--odb", os.path.join(SCRATCH, "missing.odb"))
    assert code == 1, output
    assert "no database" in output


if __name__ == "__main__":
    sys.exit(subprocess.call([sys.executable, "-m", "pytest", "-q", __file__]))
