#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist against its chain order file."""

import argparse
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tb" / "scan_shift_tb.sv"
MACRO_MODELS = sorted((ROOT / "tb" / "macros").glob("*.v"))
SNAPSHOTS = 16
SIMULATION_TIMEOUT = 3600


class Failure(Exception):
    pass


def read_chains(path):
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            raise Failure(f"{path}:{number}: expected chain, position, clock, flop, inverting")
        chain, position, clock, flop, inverting = fields
        chains.setdefault(int(chain), []).append((int(position), clock, flop, int(inverting)))
    for chain, flops in chains.items():
        flops.sort()
        if [flop[0] for flop in flops] != list(range(len(flops))):
            raise Failure(f"chain {chain}: positions are not 0 to {len(flops) - 1}")
        if len({flop[1] for flop in flops}) != 1:
            raise Failure(f"chain {chain} mixes clocks")
    if sorted(chains) != list(range(len(chains))) or len(chains) > 16:
        raise Failure(f"chain numbers {sorted(chains)} must run from 0 and stay under 16")
    return chains


def scan_flops(netlist):
    pattern = re.compile(r"^\s*SDFHx\d+_ASAP7_75t_\w+\s+(\\\S+|\S+)")
    names = []
    with open(netlist) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                names.append(match.group(1).lstrip("\\"))
    if not names:
        raise Failure(f"no scan flops in {netlist}")
    return sorted(names)


# Platform models carry the RVT names. The netlist is LVT with some SLVT and,
# after the threshold-voltage recovery, RVT, whose function is the same, so
# the models are renamed into the work folder, the RVT and SLVT copies
# without the primitives that the LVT copy declares. Flops also get a
# 10 ps clock-to-output delay: the placed netlist has no clock tree yet, and in
# a zero-delay simulation a flop behind a clock gate would take the new value
# of the flop before it.
def cell_models(work):
    source = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7" / "verilog" / "stdcell"
    files = sorted(source.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if len(files) < 5:
        raise Failure(f"platform cell models not found in {source}")
    models = []
    for flavour, suffix in (("LVT", "L"), ("RVT", "R"), ("SLVT", "SL")):
        for path in files:
            target = work / "cells" / path.name.replace("_RVT_", f"_{flavour}_")
            target.parent.mkdir(parents=True, exist_ok=True)
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", path.read_text())
            text = text.replace("buf (QN, int_fwire_IQN);", "assign #0.01 QN = int_fwire_IQN;")
            if flavour != "LVT":
                text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
            target.write_text(text)
            models.append(target)
    return models


def build(netlist, flops, work):
    # The state goes out in words of 4096 bits, Verilator's limit for $fwrite.
    words = (len(flops) + 4095) // 4096
    header = [f"localparam int STATE_WORDS = {words};", "logic [STATE_WORDS * 4096 - 1:0] flop_state;"]
    if words * 4096 > len(flops):
        header.append(f"assign flop_state[STATE_WORDS * 4096 - 1:{len(flops)}] = '0;")
    header += [f"assign flop_state[{index}] = dut.\\{name} .QN;" for index, name in enumerate(flops)]
    include = work / "scan_flops.svh"
    include.write_text("\n".join(header) + "\n")
    sources = [TESTBENCH, netlist] + cell_models(work) + MACRO_MODELS
    # Light optimisation in 16 groups builds in about 11 minutes, against 15 with the defaults.
    command = ["verilator", "--binary", "--timing", "-j", "4", "--output-groups", "16",
               "-MAKEFLAGS", "OPT_FAST=-O1", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O1",
               "--top-module", "scan_shift_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "--x-initial", "unique", "--x-assign", "unique", "--no-sched-zero-delay",
               f"-I{work}", "--Mdir", str(work / "obj"), "-o", "scan_shift"] + [str(path) for path in sources]

    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources + [include]:
        digest.update(Path(path).read_bytes())
    stamp = work / "obj" / "stamp"
    binary = work / "obj" / "scan_shift"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        print("simulator is up to date with the netlist")
        return binary

    if shutil.which("verilator") is None:
        raise Failure("verilator not found")
    shutil.rmtree(work / "obj", ignore_errors=True)
    start = time.time()
    with open(work / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.exists():
        raise Failure(f"verilator build failed, see {work / 'build.log'}")
    stamp.write_text(digest.hexdigest())
    print(f"simulator built in {time.time() - start:.0f} s")
    return binary


def bits(hex_text, width):
    value = int(hex_text, 16)
    return [(value >> index) & 1 for index in range(width)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    errors = []
    try:
        for path in (arguments.netlist, arguments.chains, TESTBENCH):
            if not path.is_file():
                raise Failure(f"{path} not found")
        arguments.work.mkdir(parents=True, exist_ok=True)
        work = arguments.work.resolve()
        chains = read_chains(arguments.chains)
        flops = scan_flops(arguments.netlist)
        index_of = {name: index for index, name in enumerate(flops)}

        # Order file against the netlist
        chained = [flop[2] for members in chains.values() for flop in members]
        for name in sorted(set(chained) - set(index_of)):
            errors.append(f"{name} in the order file is not a scan flop of the netlist")
        for name in sorted(set(index_of) - set(chained)):
            errors.append(f"scan flop {name} is in no chain")
        if len(chained) != len(set(chained)):
            errors.append("a flop is listed twice in the order file")
        if errors:
            raise Failure(f"{len(errors)} order file errors")

        binary = build(arguments.netlist.resolve(), flops, work)

        # Stimulus
        # One random stream per chain, long enough to fill the longest chain,
        # take the flop states, and flush them to the outputs.
        longest = max(len(members) for members in chains.values())
        snapshot = longest + 8
        cycles = snapshot + SNAPSHOTS + longest + 8
        if cycles > 65536:
            raise Failure(f"{cycles} shift cycles exceed the testbench's stimulus memory")
        generator = random.Random(arguments.seed)
        stimulus = [generator.getrandbits(16) for _ in range(cycles)]
        (work / "stimulus.hex").write_text("".join(f"{word:04x}\n" for word in stimulus))
        core_mask = sum(1 << chain for chain, members in chains.items() if members[0][1] == "core_clk")

        observed_path = work / "observed.txt"
        state_path = work / "states.txt"
        for path in (observed_path, state_path):
            path.unlink(missing_ok=True)
        command = [str(binary), f"+stimulus={work / 'stimulus.hex'}", f"+cycles={cycles}",
                   f"+snapshot={snapshot}", f"+snapshots={SNAPSHOTS}", f"+core_mask={core_mask:04x}",
                   f"+observed={observed_path}", f"+states={state_path}",
                   "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"]
        start = time.time()
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=SIMULATION_TIMEOUT)
        except subprocess.TimeoutExpired:
            raise Failure(f"simulation ran past {SIMULATION_TIMEOUT} s")
        (work / "simulation.log").write_text(result.stdout + result.stderr)
        print(f"simulated {cycles} shift cycles and the functional case in {time.time() - start:.0f} s")
        if result.returncode != 0:
            raise Failure(f"simulation exited with {result.returncode}, see {work / 'simulation.log'}")

        # Chain outputs
        observed = {0: {}, 1: {}}
        for line in observed_path.read_text().splitlines():
            fabric, cycle, value = line.split()
            observed[int(fabric)][int(cycle)] = bits(value, 16)
        states = {0: {}, 1: {}}
        for line in state_path.read_text().splitlines():
            fabric, cycle, value = line.split()
            states[int(fabric)][int(cycle)] = bits(value, len(flops))
        for domain in (0, 1):
            if len(observed[domain]) != cycles or len(states[domain]) != SNAPSHOTS:
                raise Failure(f"simulation recorded {len(observed[domain])} cycles and "
                              f"{len(states[domain])} snapshots in domain {domain}")

        print("chain clock       length  measured  inverted  flops misplaced")
        for chain, members in sorted(chains.items()):
            clock = members[0][1]
            domain = 0 if clock == "core_clk" else 1
            length = len(members)
            inverted = sum(flop[3] for flop in members) % 2
            stream = [(word >> chain) & 1 for word in stimulus]
            output = [observed[domain][cycle][chain] for cycle in range(cycles)]

            # The output must be the input delayed by the chain length and
            # inverted once for every inverting flop.
            wrong = [cycle for cycle in range(length, cycles) if output[cycle] != stream[cycle - length] ^ inverted]
            if wrong:
                errors.append(f"chain {chain}: scan_out[{chain}] differs from the expected stream "
                              f"in {len(wrong)} cycles, first at cycle {wrong[0]}")

            measured = "none"
            for delay in range(1, cycles - 16):
                for polarity in (0, 1):
                    if all(output[cycle] == stream[cycle - delay] ^ polarity for cycle in range(delay, cycles)):
                        measured = f"{delay} {'yes' if polarity else 'no'}"
                        break
                if measured != "none":
                    break
            if measured != f"{length} {'yes' if inverted else 'no'}":
                errors.append(f"chain {chain}: measured length and inversion {measured}, "
                              f"order file {length} {'yes' if inverted else 'no'}")

            # Every flop must hold the bit that its position predicts.
            misplaced = []
            parity = 0
            for position, _, name, inverting in members:
                parity ^= inverting
                for cycle, state in states[domain].items():
                    if state[index_of[name]] != stream[cycle - 1 - position] ^ parity:
                        misplaced.append(name)
                        break
            if misplaced:
                errors.append(f"chain {chain}: {len(misplaced)} flops hold bits of another position, "
                              f"first {misplaced[0]}")
            measured_length, _, measured_inversion = measured.partition(" ")
            print(f"{chain:<5} {clock:<10} {length:>7}  {measured_length:>8}  {measured_inversion:>8}  {len(misplaced):>15}")

        # Functional case after test mode
        log = (work / "simulation.log").read_text()
        for line in log.splitlines():
            if line.startswith("functional"):
                print(line)
                if "FAIL" in line:
                    errors.append(line)
        if not re.search(r"^functional checks done, 0 errors", log, re.MULTILINE):
            errors.append("functional case did not finish cleanly")
    except Failure as failure:
        errors.append(str(failure))

    for error in errors[:20]:
        print(error)
    if errors:
        print(f"SCAN SHIFT FAIL ({len(errors)} errors)")
        return 1
    print(f"SCAN SHIFT PASS ({len(chains)} chains, {sum(len(m) for m in chains.values())} flops)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
