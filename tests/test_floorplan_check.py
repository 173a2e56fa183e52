"""The floorplan check fails on a channel widened past 12 um and on a database it cannot read."""

import os
import re
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "tests", "floorplan_check.py")
KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef",
                       "asap7_tech_1x_201209.lef")

# The planned floorplan: 130 x 136 um engines, 12 um strips and channels, a spine of 44 rows
ENGINE = (130.0, 136.0)
DIE = (579.96, 284.31)
COLUMNS = [12.0 + 142.0 * k for k in range(4)]
NORTH_Y = 148.04
SOUTH_Y = 0.27

ENGINE_LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
MACRO rxe_engine
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 130 BY 136 ;
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 64.988 0 65.012 0.3 ;
    END
  END in_valid
  OBS
    LAYER M1 ;
      RECT 0 0 130 136 ;
    LAYER M5 ;
      RECT 0 0.5 130 136 ;
  END
END rxe_engine
END LIBRARY
"""


def floorplan_def(channel_shift=0.0):
    # Engines 1 and 5 move east by channel_shift, which widens the first channel
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN rxe_cluster ;",
             "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {round(DIE[0] * 1000)} {round(DIE[1] * 1000)} ) ;", "COMPONENTS 8 ;"]
    for index in range(8):
        x = COLUMNS[index % 4] + (channel_shift if index % 4 == 1 else 0.0)
        y, orient = (NORTH_Y, "N") if index < 4 else (SOUTH_Y, "FS")
        lines.append(f"- u_engine{index} rxe_engine + FIXED ( {round(x * 1000)} {round(y * 1000)} ) {orient} ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def run_check(*args):
    done = subprocess.run(["python3", CHECK, *args], cwd=ROOT, capture_output=True, text=True, timeout=600)
    return done.returncode, done.stdout + done.stderr


def check_def(folder, text):
    lef = os.path.join(folder, "rxe_engine.lef")
    with open(lef, "w") as out:
        out.write(ENGINE_LEF)
    path = os.path.join(folder, "floorplan.def")
    with open(path, "w") as out:
        out.write(text)
    return run_check("--def", path, "--lef", KIT_LEF, lef)


def test_planned_floorplan_keeps_its_channels(tmp_path):
    code, output = check_def(str(tmp_path), floorplan_def())
    assert re.search(r"^pass  channels and strips at most 12 um +widest 12\.000 um", output, re.M), output
    assert re.search(r"^pass  orientation \(north R0, south MX\)", output, re.M), output


def test_widened_channel_fails(tmp_path):
    code, output = check_def(str(tmp_path), floorplan_def(channel_shift=4.0))
    assert code == 1, output
    assert re.search(r"^FAIL  channels and strips at most 12 um .*channel 0-1 \(north\) 16\.000", output, re.M), output
    assert "FLOORPLAN FAIL" in output


def test_unreadable_database_fails(tmp_path):
    code, output = run_check("--odb", os.path.join(str(tmp_path), "missing.odb"))
    assert code == 1, output
    assert "no database" in output
