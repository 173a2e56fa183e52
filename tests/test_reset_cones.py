"""The reset cone check on small tops, one with a register that the asynchronous reset reaches but does not clear"""

import json
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).resolve().parents[1] / "checks" / "reset_cones.py"

TOP = """
module top (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       presetn,
  input  logic       test_mode,
  input  logic       load,
  input  logic [3:0] d,
  output logic [3:0] q,
  output logic       busy,
  output logic       blk_out
);
  logic [1:0] stage;
  logic       core_rst_n;
  logic       edge_rst_n;
  logic [1:0] edge_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) stage <= 2'b00;
    else stage <= {stage[0], 1'b1};
  end
  assign core_rst_n = test_mode ? rst_n : stage[1];

  always_ff @(posedge clk) edge_stage <= {edge_stage[0], core_rst_n};
  assign edge_rst_n = test_mode ? rst_n : edge_stage[1];

  always_ff @(posedge clk) begin
    if (!core_rst_n) busy <= 1'b0;
    else busy <= load;
  end

  always_ff @(posedge clk) begin
    if (RESET_INTO_ENABLE && load) q <= d;
  end

  blk u_blk (.clk(clk), .rst_n(edge_rst_n), .y(blk_out));
endmodule
"""

BLOCK = """
module blk (
  input  logic clk,
  input  logic rst_n,
  output logic y
);
  always_ff @(posedge clk) y <= rst_n;
endmodule
"""


def run(tmp_path, reset_into_enable):
    (tmp_path / "top.sv").write_text(TOP.replace("RESET_INTO_ENABLE", reset_into_enable))
    (tmp_path / "blk.sv").write_text(BLOCK)
    (tmp_path / "design.json").write_text(json.dumps({"top": "top", "files": ["top.sv", "blk.sv"]}))
    return subprocess.run([sys.executable, str(CHECK), "--partition", "blk", "--partition-file", "blk.sv",
                           "--out", str(tmp_path / "out")], cwd=tmp_path, capture_output=True, text=True)


def test_register_behind_edge_copy_passes(tmp_path):
    result = run(tmp_path, "edge_rst_n")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "0 failing" in result.stdout


def test_register_with_asynchronous_reset_in_enable_fails(tmp_path):
    result = run(tmp_path, "core_rst_n")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "q " in result.stdout and "FAIL" in result.stdout


def test_partition_pin_without_register_fails(tmp_path):
    result = run(tmp_path, "edge_rst_n")
    assert result.returncode == 0
    (tmp_path / "top.sv").write_text((tmp_path / "top.sv").read_text().replace(".rst_n(edge_rst_n)", ".rst_n(core_rst_n)"))
    result = subprocess.run([sys.executable, str(CHECK), "--partition", "blk", "--partition-file", "blk.sv",
                             "--out", str(tmp_path / "out")], cwd=tmp_path, capture_output=True, text=True)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "partition pin" in result.stdout


def test_missing_file_is_an_error(tmp_path):
    (tmp_path / "design.json").write_text(json.dumps({"top": "top", "files": ["top.sv"]}))
    result = subprocess.run([sys.executable, str(CHECK), "--partition", "blk", "--partition-file", "blk.sv",
                             "--out", str(tmp_path / "out")], cwd=tmp_path, capture_output=True, text=True)
    assert result.returncode == 2
