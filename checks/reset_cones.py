#!/usr/bin/env python3
"""Flops of the top that an asynchronously asserted reset reaches, in the functional mode

A reset that falls between clock edges may only reach flops that it clears, because any other flop keeps whatever it
took at that edge. We evaluate each such flop's next state with the reset asserted and every other input unknown.
"""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

# Flops that the asserted reset reloads on every edge with a value other than a constant
ALLOWED = {
    "u_config_bus.seen_toggle": "follows the synchronized request toggle on every edge of the core reset",
    "response_toggle": "follows the synchronized request toggle on every edge of the core reset",
}

RESETS = {"rst_n": 0, "presetn": 0}
FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
ASYNC_FLOPS = {"$adff", "$adffe"}
X = "x"


def fail(message):
    print(f"reset_cones: ERROR {message}")
    sys.exit(2)


def partition_stub(path, module):
    text = Path(path).read_text()
    match = re.search(rf"^module {module}\b.*?^\);", text, re.S | re.M)
    if not match:
        fail(f"no port list of {module} in {path}")
    return "(* blackbox *)\n" + match.group(0) + "\nendmodule\n"


def synthesize(args, out):
    design = json.loads(Path(args.design).read_text())
    files = [f for f in design["files"] if f not in args.partition_files]
    stubs = out / "stubs.sv"
    stub_text = "".join(partition_stub(path, module) for module, path in zip(args.partition, args.partition_files))
    stub_text += "(* blackbox *)\nmodule ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);\nendmodule\n"
    stubs.write_text(stub_text)
    netlist = out / "top.json"
    script = out / "top.ys"
    script.write_text("\n".join([
        f"read_slang --top {design['top']} {' '.join(files)} {stubs}",
        f"hierarchy -top {design['top']}",
        "proc",
        "flatten",
        "opt_clean",
        f"connect -set {args.test_mode} 1'b0",
        "opt -full",
        "opt_dff",
        "opt_clean",
        f"write_json {netlist}",
    ]) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", str(out / "yosys.log"), "-s", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not netlist.exists():
        fail(f"yosys failed ({result.returncode}), see {out / 'yosys.log'}")
    modules = json.loads(netlist.read_text())["modules"]
    if design["top"] not in modules:
        fail(f"no module {design['top']} in {netlist}")
    return modules[design["top"]]


class Netlist:
    def __init__(self, module):
        self.module = module
        self.names = {}
        for name, wire in module["netnames"].items():
            for bit in wire["bits"]:
                if isinstance(bit, int):
                    old = self.names.get(bit)
                    if old is None or (old[0].startswith("$") and not name.startswith("$")):
                        self.names[bit] = (name, wire["bits"].index(bit))
        self.driver = {}
        for name, cell in module["cells"].items():
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port, index)
        self.port_bits = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    self.port_bits[bit] = name

    def cell(self, name):
        return self.module["cells"][name]

    def flop_name(self, cell):
        bit = cell["connections"]["Q"][0]
        name = self.names.get(bit, (str(bit), 0))[0]
        return name.lstrip("\\")


def cone(net, bits):
    """Register, port and partition outputs behind the bits, through logic only"""
    seen, stack, ends = set(), [b for b in bits if isinstance(b, int)], set()
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in net.port_bits:
            ends.add(("port", net.port_bits[bit]))
            continue
        if bit not in net.driver:
            continue
        name, _, _ = net.driver[bit]
        cell = net.cell(name)
        if cell["type"] in FLOPS or cell["type"] in ASYNC_FLOPS or not cell["type"].startswith("$"):
            ends.add(("cell", name))
            continue
        for port, pins in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                stack.extend(b for b in pins if isinstance(b, int))
    return ends


class Evaluator:
    """Three-valued evaluation of the logic with one reset asserted"""

    def __init__(self, net, fixed):
        self.net = net
        self.fixed = fixed
        self.values = {}

    def bits(self, bits):
        return [self.bit(b) for b in bits]

    def bit(self, bit):
        if isinstance(bit, str):
            return bit if bit in "01" else X
        if bit in self.fixed:
            return self.fixed[bit]
        if bit in self.values:
            return self.values[bit]
        if bit not in self.net.driver:
            return X
        name, port, index = self.net.driver[bit]
        cell = self.net.cell(name)
        if not cell["type"].startswith("$") or cell["type"] in FLOPS or cell["type"] in ASYNC_FLOPS:
            return X
        out = self.evaluate(cell)
        for i, b in enumerate(cell["connections"][port]):
            if isinstance(b, int):
                self.values[b] = out[i]
        return self.values[bit]

    def evaluate(self, cell):
        kind = cell["type"]
        conn = cell["connections"]
        param = {k: int(v, 2) if isinstance(v, str) and set(v) <= set("01") else v
                 for k, v in cell["parameters"].items()}
        width = len(conn["Y"])
        if kind in ("$not", "$and", "$or", "$xor", "$xnor"):
            a = self.extend(self.bits(conn["A"]), width, param.get("A_SIGNED", 0))
            b = self.extend(self.bits(conn["B"]), width, param.get("B_SIGNED", 0)) if "B" in conn else None
            return [self.gate(kind, a[i], b[i] if b else None) for i in range(width)]
        if kind in ("$logic_not", "$logic_and", "$logic_or", "$reduce_or", "$reduce_and", "$reduce_bool"):
            a = self.bool(self.bits(conn["A"]), kind == "$reduce_and")
            if kind == "$logic_not":
                value = self.gate("$not", a, None)
            elif kind == "$logic_and":
                value = self.gate("$and", a, self.bool(self.bits(conn["B"]), False))
            elif kind == "$logic_or":
                value = self.gate("$or", a, self.bool(self.bits(conn["B"]), False))
            else:
                value = a
            return [value] + ["0"] * (width - 1)
        if kind in ("$eq", "$ne"):
            size = max(len(conn["A"]), len(conn["B"]))
            a = self.extend(self.bits(conn["A"]), size, param.get("A_SIGNED", 0))
            b = self.extend(self.bits(conn["B"]), size, param.get("B_SIGNED", 0))
            if any(x != X and y != X and x != y for x, y in zip(a, b)):
                value = "0"
            elif X in a or X in b:
                value = X
            else:
                value = "1"
            if kind == "$ne" and value != X:
                value = "1" if value == "0" else "0"
            return [value] + ["0"] * (width - 1)
        if kind in ("$mux", "$pmux", "$bmux"):
            return self.select(kind, conn, width)
        if kind in ("$add", "$sub", "$gt", "$ge", "$lt", "$le", "$shl", "$shr", "$mul"):
            a = self.bits(conn["A"])
            b = self.bits(conn["B"])
            if X in a or X in b:
                return [X] * width
            av = int("".join(reversed(a)), 2) if a else 0
            bv = int("".join(reversed(b)), 2) if b else 0
            if param.get("A_SIGNED", 0) and a and a[-1] == "1":
                av -= 1 << len(a)
            if param.get("B_SIGNED", 0) and b and b[-1] == "1":
                bv -= 1 << len(b)
            result = {"$add": av + bv, "$sub": av - bv, "$gt": int(av > bv), "$ge": int(av >= bv),
                      "$lt": int(av < bv), "$le": int(av <= bv), "$shl": av << bv, "$shr": av >> bv,
                      "$mul": av * bv}[kind]
            return [str((result >> i) & 1) for i in range(width)]
        fail(f"cell type {kind} ({cell.get('attributes', {}).get('src', '')}) has no evaluation")

    @staticmethod
    def extend(bits, width, signed):
        pad = bits[-1] if signed and bits else "0"
        return (bits + [pad] * width)[:width]

    @staticmethod
    def bool(bits, all_ones):
        if all_ones:
            if "0" in bits:
                return "0"
            return X if X in bits else "1"
        if "1" in bits:
            return "1"
        return X if X in bits else "0"

    @staticmethod
    def gate(kind, a, b):
        if kind == "$not":
            return X if a == X else ("1" if a == "0" else "0")
        if kind == "$and":
            if a == "0" or b == "0":
                return "0"
            return X if X in (a, b) else "1"
        if kind == "$or":
            if a == "1" or b == "1":
                return "1"
            return X if X in (a, b) else "0"
        if X in (a, b):
            return X
        value = "1" if a != b else "0"
        return value if kind == "$xor" else ("1" if value == "0" else "0")

    @staticmethod
    def merge(options):
        return [o[0] if all(x == o[0] for x in o) else X for o in zip(*options)]

    def select(self, kind, conn, width):
        a = self.bits(conn["A"])
        b = self.bits(conn["B"]) if "B" in conn else []
        s = self.bits(conn["S"])
        if kind == "$mux":
            if s[0] == X:
                return self.merge([a, b])
            return b if s[0] == "1" else a
        if kind == "$pmux":
            slices = [b[i * width:(i + 1) * width] for i in range(len(s))]
            if X not in s:
                hot = [i for i, v in enumerate(s) if v == "1"]
                return slices[hot[0]] if hot else a
            options = [slices[i] for i, v in enumerate(s) if v != "0"]
            if "1" not in s:
                options.append(a)
            return self.merge(options)
        slices = [a[i * width:(i + 1) * width] for i in range(len(a) // width)]
        if X not in s:
            return slices[int("".join(reversed(s)), 2)]
        return self.merge(slices)


def self_enabled(values, conn, param):
    if "EN" not in conn:
        return "1"
    enabled = values.bit(conn["EN"][0])
    return enabled if enabled == X else str(int(enabled == str(int(param["EN_POLARITY"], 2))))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--partition", action="append")
    parser.add_argument("--partition-file", dest="partition_files", action="append")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--out", default="build/checks/reset_cones")
    args = parser.parse_args()
    if args.partition is None:
        args.partition, args.partition_files = ["rxe_engine"], ["rtl/engine/rxe_engine.sv"]
    if len(args.partition) != len(args.partition_files or []):
        fail("each --partition needs its --partition-file")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in [args.design] + args.partition_files:
        if not Path(path).exists():
            fail(f"no file {path}")

    net = Netlist(synthesize(args, out))
    for pin in RESETS:
        if pin not in net.module["ports"]:
            fail(f"no reset port {pin}")
    clock_enables = {}
    for name, cell in net.module["cells"].items():
        if cell["type"].startswith("ICG"):
            for bit in cell["connections"]["GCLK"]:
                clock_enables[bit] = cell["connections"]["ENA"] + cell["connections"]["SE"]

    lines, violations, groups = [], 0, {}
    for pin, active in RESETS.items():
        pin_bits = net.module["ports"][pin]["bits"]
        fixed = {b: str(active) for b in pin_bits}
        sources = {("port", pin)}
        for name, cell in net.module["cells"].items():
            if cell["type"] in ASYNC_FLOPS and ("port", pin) in cone(net, cell["connections"]["ARST"]):
                sources.add(("cell", name))
                value = cell["parameters"]["ARST_VALUE"]
                for i, bit in enumerate(cell["connections"]["Q"]):
                    fixed[bit] = value[len(value) - 1 - i]
        values = Evaluator(net, fixed)
        for name, cell in sorted(net.module["cells"].items()):
            kind = cell["type"]
            conn = cell["connections"]
            if kind in FLOPS:
                param = cell["parameters"]
                shared = conn.get("EN", []) + conn.get("SRST", [])
                for bit in conn["CLK"]:
                    shared = shared + clock_enables.get(bit, [])
                shared_hit = bool(cone(net, shared) & sources)
                cleared_by_reset = False
                if "SRST" in conn and values.bit(conn["SRST"][0]) == str(int(param["SRST_POLARITY"], 2)):
                    cleared_by_reset = kind != "$sdffce" or self_enabled(values, conn, param) == "1"
                enabled = self_enabled(values, conn, param)
                for index, (d_bit, q_bit) in enumerate(zip(conn["D"], conn["Q"])):
                    if not shared_hit and not cone(net, [d_bit]) & sources:
                        continue
                    name_, position = net.names.get(q_bit, (str(q_bit), index))
                    flop = f"{name_.lstrip(chr(92))}[{position}]"
                    cleared = cleared_by_reset or (enabled == "1" and values.bit(d_bit) != X)
                    groups.setdefault((pin, name_.lstrip(chr(92))), []).append((flop, cleared))
            elif not kind.startswith("$") and not kind.startswith("ICG"):
                for port, bits in conn.items():
                    if cell["port_directions"].get(port) != "input":
                        continue
                    if cone(net, bits) & sources:
                        lines.append(f"{pin:8} {name}.{port:50} FAIL: partition pin reached without a register")
                        violations += 1
    for (pin, name), flops in sorted(groups.items()):
        failing = [flop for flop, cleared in flops if not cleared]
        if not failing:
            verdict = "cleared"
        elif name in ALLOWED:
            verdict = f"allowed: {ALLOWED[name]}"
        else:
            verdict = f"FAIL: not cleared by the reset that reaches it ({len(failing)} of {len(flops)} bits)"
            violations += 1
        lines.append(f"{pin:8} {name:60} {verdict}")
    checked = len(groups)
    if checked == 0:
        fail("no flop is reached by either reset, so the netlist was not read as expected")
    (out / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if "FAIL" in line))
    print(f"reset_cones: {checked} flop groups reached by an asynchronous reset, {violations} failing "
          f"(report {out / 'report.txt'})")
    sys.exit(1 if violations else 0)


if __name__ == "__main__":
    main()
