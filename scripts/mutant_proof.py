#!/usr/bin/env python3
# ============================================================================
# mutant_proof.py  Module-level equivalence proof of one RTL mutant
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_models import ICG_MODEL

MITER       = "mutant_miter"
GOLD        = "gold"
GATE        = "gate"
REACH       = "no_run_after_reset"
RUN_EDGES   = 4
STATE_CELLS = {"$ff", "$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff",
               "$aldffe", "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$anyinit"}


def fail(message):
    print(f"mutant_proof: {message}")
    sys.exit(1)


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            done = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran longer than {timeout} s, see {log}")
    if done.returncode != 0:
        with open(log) as handle:
            lines = handle.read().splitlines()
        print("\n".join(lines[-20:]))
        fail(f"{command[0]} ended with code {done.returncode}, see {log}")


# ----------------------------------------------------------------------------
# Mutant source
# ----------------------------------------------------------------------------

def module_file(files, top):
    found = [path for path in files
             if re.search(rf"^\s*module\s+{top}\b", open(path).read(), re.MULTILINE)]
    if len(found) != 1:
        fail(f"module {top} is defined in {len(found) or 'none'} of the given files")
    return found[0]


def write_mutant(args, original):
    targets = re.findall(r"^\+\+\+ b/(\S+)", open(args.patch).read(), re.MULTILINE)
    if targets != [os.path.relpath(original)]:
        fail(f"{args.patch} must change {original} alone, it changes {targets}")

    patched = os.path.join(args.work, "patched.sv")
    run(["patch", "--batch", "--silent", "--fuzz=0", "-o", patched, original, args.patch],
        os.path.join(args.work, "patch.log"), 30)

    text = open(patched).read()
    if text == open(original).read():
        fail(f"{args.patch} leaves {original} as it is")
    text, count = re.subn(rf"^(\s*module\s+){args.top}\b", rf"\g<1>{args.top}_mutant", text,
                          flags=re.MULTILINE)
    if count != 1:
        fail(f"the patched {original} defines {args.top} {count} times")

    mutant = os.path.join(args.work, f"{args.top}_mutant.sv")
    with open(mutant, "w") as handle:
        handle.write(text)
    return mutant


# Every kit clock gate of the sources gets the latch model of the simulations
def write_cells(args):
    names = set()
    for path in args.files:
        names.update(re.findall(r"\b(ICG\w+)\s+u_", open(path).read()))
    path = os.path.join(args.work, "cells.v")
    with open(path, "w") as handle:
        for name in sorted(names):
            handle.write(ICG_MODEL.format(name=name) + "\n")
    return path


# ----------------------------------------------------------------------------
# Miter
# ----------------------------------------------------------------------------

def read_commands(args, cells, mutant):
    sources = " ".join(os.path.abspath(path) for path in args.files + [mutant])
    params = " ".join(f"-G {param}" for param in args.param)
    return (f"read_verilog {os.path.abspath(cells)}\n"
            f"read_slang -j 1 --top {args.top} --top {args.top}_mutant {params} {sources}\n")


def module_ports(args, cells, mutant):
    script = os.path.join(args.work, "ports.ys")
    ports = os.path.join(args.work, "ports.json")
    with open(script, "w") as handle:
        handle.write(read_commands(args, cells, mutant))
        handle.write(f"select {args.top} {args.top}_mutant\nwrite_json -selected {ports}\n")
    run([args.yosys, "-q", "-s", script], os.path.join(args.work, "ports.log"), 60)

    modules = json.load(open(ports))["modules"]
    interfaces = []
    for name in (args.top, f"{args.top}_mutant"):
        if name not in modules:
            fail(f"Yosys gave no module {name}")
        interfaces.append([(port, item["direction"], len(item["bits"]))
                           for port, item in modules[name]["ports"].items()])
    if interfaces[0] != interfaces[1]:
        fail(f"the mutant changes the ports of {args.top}")
    return interfaces[0]


def write_miter(args, ports):
    resets = dict(item.split(":") for item in args.reset)
    clocks = sorted(set(resets.values()))
    names = {port for port, _, _ in ports}
    for reset, clock in resets.items():
        if reset not in names or clock not in names:
            fail(f"--reset {reset}:{clock} names a port that {args.top} does not have")

    inputs = [(port, width) for port, direction, width in ports if direction == "input"]
    outputs = [(port, width) for port, direction, width in ports if direction == "output"]
    if len(inputs) + len(outputs) != len(ports):
        fail(f"{args.top} has an inout port")

    lines = [f"module {MITER} ("]
    lines += [f"  input [{width - 1}:0] {port}," for port, width in inputs[:-1]]
    lines += [f"  input [{inputs[-1][1] - 1}:0] {inputs[-1][0]}", ");", ""]
    for port, width in outputs:
        lines.append(f"  wire [{width - 1}:0] {GOLD}_{port}, {GATE}_{port};")
    lines.append("")

    # No register takes an edge in the first step, where the two designs are
    # made equal, so every clock is held low there
    for clock in clocks:
        lines.append(f"  wire {clock}_run = {clock} & !$initstate;")
    lines.append("")

    for module, prefix in ((args.top, GOLD), (f"{args.top}_mutant", GATE)):
        connections = [f"    .{port} ({port}_run)" if port in clocks else f"    .{port} ({port})"
                       for port, _ in inputs]
        connections += [f"    .{port} ({prefix}_{port})" for port, _ in outputs]
        lines += [f"  {module} {prefix} (", ",\n".join(connections), "  );", ""]

    # A synchronous reset acts at the first edge of its clock
    for reset, clock in resets.items():
        lines += [f"  reg {reset}_taken = 1'b0;",
                  f"  always @(posedge {clock}_run) if ({reset}) {reset}_taken <= 1'b1;",
                  f"  always @* if (!{reset}_taken) assume ({reset});", ""]

    # Edges after reset, which the proof must be able to reach
    taken = " && ".join(f"{reset}_taken" for reset in resets)
    for clock in clocks:
        lines += [f"  reg [2:0] {clock}_edges = 3'd0;",
                  f"  always @(posedge {clock}_run)",
                  f"    if ({taken} && {clock}_edges != 3'd{RUN_EDGES}) {clock}_edges <= {clock}_edges + 3'd1;"]
    ran = " && ".join(f"{clock}_edges == 3'd{RUN_EDGES}" for clock in clocks)
    lines += ["", "  always @* begin", f"    {REACH}: assert (!({ran}));"]
    for port, _ in outputs:
        lines.append(f"    same_{port}: assert ({GOLD}_{port} == {GATE}_{port});")
    lines += ["  end", "", "endmodule"]

    path = os.path.join(args.work, f"{MITER}.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path, [port for port, _ in outputs]


def named_bits(module):
    return {name: item["bits"] for name, item in module["netnames"].items() if not item["hide_name"]}


# Both designs start from one arbitrary state. After clk2fflogic every register
# and latch is a plain register that samples its visible output, and in the
# first step each such register of the mutant is given the value of its
# namesake in the original. Registers that no reset reaches would otherwise
# start apart. The link is a mux rather than an assumption, so that ABC can
# merge the two copies.
def link_state(before, after, linked):
    module = json.load(open(before))["modules"][MITER]
    names = named_bits(module)
    state = set()
    for cell in module["cells"].values():
        if cell["type"] in STATE_CELLS:
            state.update(cell["connections"]["Q"])
        elif cell["type"].startswith("$mem"):
            fail("the miter holds a memory, which this proof does not link")
    gold_state = {(name[len(GOLD) + 1:], index) for name, bits in names.items() if name.startswith(GOLD + ".")
                  for index, bit in enumerate(bits) if bit in state}

    design = json.load(open(after))
    module = design["modules"][MITER]
    cells = module["cells"]
    names = named_bits(module)
    bit_names = {}
    for name, bits in names.items():
        if name.startswith(GATE + "."):
            for index, bit in enumerate(bits):
                bit_names.setdefault(bit, []).append((name[len(GATE) + 1:], index))

    used = [bit for item in module["netnames"].values() for bit in item["bits"]]
    used += [bit for cell in cells.values() for bits in cell["connections"].values() for bit in bits]
    next_bit = max(bit for bit in used if isinstance(bit, int)) + 1
    first, next_bit = next_bit, next_bit + 1

    raw, gold, gate, linked_state = [], [], [], set()
    for cell in cells.values():
        if cell["type"] != "$ff":
            if cell["type"] in STATE_CELLS:
                fail(f"clk2fflogic left a {cell['type']} cell")
            continue
        for position, bit in enumerate(cell["connections"]["D"]):
            places = [(path, index) for path, index in bit_names.get(bit, [])
                      if index < len(names.get(f"{GOLD}.{path}", []))]
            if not places:
                continue
            path, index = places[0]
            raw.append(next_bit)
            gold.append(names[f"{GOLD}.{path}"][index])
            gate.append(cell["connections"]["Q"][position])
            cell["connections"]["Q"][position] = next_bit
            next_bit += 1
            linked_state.update(place for place in places if place in gold_state)

    missing = sorted(gold_state - linked_state)
    if missing:
        shown = ", ".join(f"{path}[{index}]" for path, index in missing[:5])
        fail(f"{len(missing)} state bits of {GOLD} have no register to link in {GATE}, {shown}")

    width = format(len(raw), "032b")
    cells["link_initstate"] = {"type": "$initstate", "parameters": {}, "attributes": {},
                               "port_directions": {"Y": "output"}, "connections": {"Y": [first]}}
    cells["link_mux"] = {"type": "$mux", "parameters": {"WIDTH": width}, "attributes": {},
                         "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                         "connections": {"A": raw, "B": gold, "S": [first], "Y": gate}}
    module["netnames"]["link_first"] = {"hide_name": 0, "bits": [first], "attributes": {}}
    module["netnames"]["link_raw"] = {"hide_name": 0, "bits": raw, "attributes": {}}

    with open(linked, "w") as handle:
        json.dump(design, handle)
    return len(gold_state), len(raw)


def build_miter(args, cells, mutant, miter):
    before = os.path.join(args.work, "miter_before.json")
    after = os.path.join(args.work, "miter_after.json")
    script = os.path.join(args.work, "miter.ys")
    with open(script, "w") as handle:
        handle.write(read_commands(args, cells, mutant))
        handle.write(f"read_verilog -formal {os.path.abspath(miter)}\n"
                     f"hierarchy -check -top {MITER}\n"
                     "proc\nflatten\nopt_expr -mux_undef\nopt_clean\ncheck -assert\n"
                     f"write_json {before}\n"
                     "clk2fflogic\nopt_clean\n"
                     f"write_json {after}\n")
    run([args.yosys, "-q", "-s", script], os.path.join(args.work, "miter.log"), 60)

    linked = os.path.join(args.work, "miter_linked.json")
    counts = link_state(before, after, linked)

    # The proof sees the output compares alone, the reach check the run
    # after reset alone
    model = os.path.join(args.work, "model.il")
    script = os.path.join(args.work, "aiger.ys")
    with open(script, "w") as handle:
        handle.write(f"read_json {linked}\n"
                     f"hierarchy -top {MITER}\n"
                     "techmap\nopt -fast\nsimplemap\ndffunmap\naigmap\nopt_clean\n"
                     f"write_rtlil {model}\n"
                     "design -save model\n"
                     f"delete {MITER}/{REACH}\n"
                     f"write_aiger -I -B -zinit -ywmap {args.work}/proof.ywa {args.work}/proof.aig\n"
                     "design -load model\n"
                     f"delete {MITER}/same_*\n"
                     f"write_aiger -I -B -zinit -ywmap {args.work}/reach.ywa {args.work}/reach.aig\n")
    run([args.yosys, "-q", "-s", script], os.path.join(args.work, "aiger.log"), 60)
    return model, counts


# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

def assert_names(args, task):
    asserts = json.load(open(os.path.join(args.work, f"{task}.ywa")))["asserts"]
    return [path[-1].lstrip("\\") for path in asserts]


# scorr merges the registers that the two copies share, and pdr proves the
# rest. pdr calls a model without registers undecided, so when scorr has
# merged them all the outputs are asked again one by one.
def prove(args, task):
    aiger = os.path.join(args.work, f"{task}.aig")
    witness = os.path.join(args.work, f"{task}_cex.aiw")
    log = os.path.join(args.work, f"{task}_abc.log")
    script = (f"read_aiger {aiger}; fold; strash; scorr; print_stats; pdr -T {args.timeout}; "
              f"write_cex -a {witness}")
    run([args.abc, "-c", script], log, args.timeout + 30)
    text = open(log).read()

    names = assert_names(args, task)
    latches = re.findall(r"\blat =\s*(\d+)", text)
    frames = re.findall(r"^Invariant F\[(\d+)\]", text, re.MULTILINE)
    result = {"latches": int(latches[-1]) if latches else None,
              "frames": int(frames[-1]) if frames else None, "failed": None, "witness": witness}
    if re.search(r"^Property proved\.", text, re.MULTILINE):
        return dict(result, status="proved")
    asserted = re.findall(r"^Output (\d+) of miter .* was asserted in frame (\d+)\.", text, re.MULTILINE)
    if len(asserted) == 1:
        return dict(result, status="failed", failed=names[int(asserted[0][0])])
    if result["latches"] != 0:
        return dict(result, status="undecided")

    log = os.path.join(args.work, f"{task}_abc_each.log")
    script = f"read_aiger {aiger}; fold; strash; scorr; pdr -a -T {args.timeout}"
    run([args.abc, "-c", script], log, args.timeout + 30)
    summary = re.findall(r"^Properties:\s+All = (\d+)\. Proved = (\d+)\. Disproved = (\d+)\. "
                         r"Undecided = (\d+)\.", open(log).read(), re.MULTILINE)
    if len(summary) == 1 and int(summary[0][0]) == int(summary[0][1]) == len(names):
        return dict(result, status="proved", frames=0)
    return dict(result, status="undecided")


# A counterexample counts only when the simulation of its inputs shows the
# outputs apart
def replay(args, task, model, witness):
    if not os.path.isfile(witness):
        fail(f"ABC wrote no counterexample {witness}")
    trace = os.path.join(args.work, f"{task}_cex.yw")
    run(["yosys-witness", "aiw2yw", witness, os.path.join(args.work, f"{task}.ywa"), trace],
        os.path.join(args.work, f"{task}_witness.log"), 60)

    vcd = os.path.join(args.work, f"{task}_cex.vcd")
    run([args.yosys, "-q", "-p", f"read_rtlil {model}; sim -r {trace} -vcd {vcd} -q"],
        os.path.join(args.work, f"{task}_sim.log"), 60)
    return vcd, last_values(vcd)


def last_values(vcd):
    codes, values, steps = {}, {}, 0
    with open(vcd) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$var" and len(words) >= 5:
                codes.setdefault(words[4], words[3])
            elif words[0].startswith("#"):
                steps += 1
            elif words[0][0] in "01xz" and len(words) == 1:
                values[words[0][1:]] = words[0][0]
            elif words[0][0] == "b" and len(words) == 2:
                values[words[1]] = words[0][1:]
    return {name: values.get(code) for name, code in codes.items()}, steps


def main():
    parser = argparse.ArgumentParser(description="Prove an RTL mutant equivalent to its module.")
    parser.add_argument("--top", required=True, help="mutated module")
    parser.add_argument("--patch", required=True, help="patch of the module's source")
    parser.add_argument("--files", nargs="+", required=True, help="sources of the module, in order")
    parser.add_argument("--param", action="append", default=[], help="NAME=VALUE of the instance")
    parser.add_argument("--reset", action="append", required=True, help="RESET:CLOCK, synchronous")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--timeout", type=int, default=30, help="seconds for ABC")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--abc", default="yosys-abc")
    args = parser.parse_args()

    for tool in (args.yosys, args.abc, "yosys-witness", "patch"):
        if not shutil.which(tool):
            fail(f"{tool} not found")
    for path in args.files + [args.patch]:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    for param in args.param:
        if not re.fullmatch(r"\w+=\d+", param):
            fail(f"--param {param} is not NAME=NUMBER")

    # patch writes through no symbolic link, and build is often one
    args.work = os.path.realpath(args.work)
    name = os.path.basename(args.patch)
    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)
    start = time.monotonic()

    mutant = write_mutant(args, module_file(args.files, args.top))
    cells = write_cells(args)
    ports = module_ports(args, cells, mutant)
    miter, outputs = write_miter(args, ports)
    model, (state_bits, links) = build_miter(args, cells, mutant, miter)
    print(f"mutant_proof: {name} on {args.top}, {len(outputs)} outputs compared, "
          f"{state_bits} state bits linked by {links} registers")

    # The miter must run past reset, or the proof would hold for want of runs
    reach = prove(args, "reach")
    if reach["failed"] != REACH:
        fail(f"FAIL {name}, no run of {RUN_EDGES} edges of each clock after reset was found")
    print(f"mutant_proof: a run of {RUN_EDGES} edges of each clock after reset was found")

    proof = prove(args, "proof")
    seconds = time.monotonic() - start
    if proof["status"] == "proved":
        if proof["latches"] == 0:
            how = "scorr merged every register of the two copies"
        else:
            how = f"pdr converged at frame {proof['frames']} on the {proof['latches']} registers left by scorr"
        print(f"mutant_proof: PASS {name}, all {len(outputs)} outputs are equal in every step, {how}, "
              f"{seconds:.1f} s")
        return

    if proof["status"] == "failed":
        vcd, (values, steps) = replay(args, "proof", model, proof["witness"])
        apart = [port for port in outputs
                 if values.get(f"{GOLD}_{port}") not in (None, values.get(f"{GATE}_{port}"))]
        if not apart:
            fail(f"FAIL {name}, ABC found {proof['failed']} false but the replay in {vcd} shows no output apart")
        for port in apart:
            print(f"mutant_proof: counterexample on output {port}")
        print(f"mutant_proof: trace of {steps} steps in {vcd}")
        fail(f"FAIL {name}, the outputs differ, {seconds:.1f} s")

    fail(f"FAIL {name}, the proof is undecided after {args.timeout} s, {seconds:.1f} s")


if __name__ == "__main__":
    main()
