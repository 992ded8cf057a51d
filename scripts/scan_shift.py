#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
MACRO_MODELS = ROOT / "tb/models"

LANE_CHAINS = 8
TOP_CHAINS = 4
MARGIN = 16            # shifts on each side of the walking one
OBSERVED = 64          # pattern bits compared at scan_out
SOLO_SHIFTS = 8        # shifts with one clock alone, per clock
PERIOD_NS = 10
FLOP_DELAY_NS = 0.1
SIMULATION_LIMIT_S = 1800

LEVELS = {
    "dfe_lane": {"netlist": "build/dfe_lane/6_final.v", "chains": "build/dfe_lane/scan_chains.json"},
    "dfe_top": {"netlist": "build/dfe_top/6_final.v", "chains": "build/dfe_top/scan_chains.json",
                "lane_netlist": "build/dfe_lane/6_final.v", "lane_chains": "build/dfe_lane/scan_chains.json"},
}


class CheckError(Exception):
    pass


def read_file(path, what):
    if not path.is_file():
        raise CheckError(f"{what} {path} is missing")
    return path.read_text()


# NETLIST
def module_text(text, name):
    match = re.search(rf"^module {re.escape(name)}\s*\(.*?^endmodule", text, re.DOTALL | re.MULTILINE)
    if match is None:
        raise CheckError(f"no module {name} in the netlist")
    return match.group(0)


def module_ports(module):
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;", module, re.MULTILINE):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports[name] = (direction, width)
    return ports


def module_instances(module):
    instances = {}
    for cell, name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", module, re.MULTILINE):
        if cell != "module":
            instances[name.lstrip("\\")] = cell
    return instances


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def flop_reference(prefix, instances, name, pin):
    if name in instances:
        return f"{prefix}.{escaped(name)}.{pin}"
    parts = name.split("/")
    if len(parts) > 1:
        return f"{prefix}.{'.'.join(escaped(part) for part in parts)}.{pin}"
    return None


# CHAIN FILES
def port_bit(text):
    match = re.fullmatch(r"([A-Za-z_]\w*)\[(\d+)\]", text)
    if match is None:
        raise CheckError(f"'{text}' is not a port bit")
    return match.group(1), int(match.group(2))


def read_chain_file(path):
    try:
        data = json.loads(read_file(path, "chain file"))
    except json.JSONDecodeError as error:
        raise CheckError(f"{path} is not JSON: {error}")
    for key in ("clock", "scan_enable", "flop_output", "chains"):
        if key not in data:
            raise CheckError(f"{path} has no '{key}'")
    for index, chain in enumerate(data["chains"]):
        for key in ("scan_in", "scan_out", "length", "inversions", "flops"):
            if key not in chain:
                raise CheckError(f"chain {index} of {path} has no '{key}'")
        if chain["length"] != len(chain["flops"]):
            raise CheckError(f"chain {chain['scan_in']} of {path} gives length {chain['length']} "
                             f"but lists {len(chain['flops'])} flops")
    return data


def chain_entries(data, instances, prefix, label):
    entries = []
    per_flop = 1 if data["flop_output"] == "QN" else 0
    for chain in data["chains"]:
        in_port, in_bit = port_bit(chain["scan_in"])
        out_port, out_bit = port_bit(chain["scan_out"])
        references = []
        for name in chain["flops"]:
            reference = flop_reference(prefix, instances, name, data["flop_output"])
            if reference is None:
                raise CheckError(f"{label}chain {in_bit} lists {name}, which the netlist does not hold")
            references.append(reference)
        entries.append({
            "name": f"{label}chain {in_bit}",
            "in_port": in_port, "in_bit": in_bit,
            "out_port": out_port, "out_bit": out_bit,
            "length": chain["length"],
            "parity": chain["inversions"] % 2,
            "per_flop": per_flop,
            "clock": chain.get("clock", data["clock"]),
            "flops": chain["flops"],
            "references": references,
        })
    return entries


# CELL MODELS
# Run-time copies of the kit's RVT models, renamed to each Vt that the netlists use. Their
# timing sections go, and the delayed_* nets that only a specify block drives are tied to
# their pins.
# Every flop and latch output gets a small delay, because the clock tree has none, and a
# flop whose clock arrives some delta cycles late could take its neighbour's new value.
def cell_models(netlist_texts, output):
    vts = sorted({vt for text in netlist_texts for vt in re.findall(r"\b[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)\b", text)})
    sources = sorted(KIT_MODELS.glob("asap7sc7p5t_*.v")) + [KIT_MODELS / "empty.v"]
    if len(sources) < 6 or not all(source.is_file() for source in sources):
        raise CheckError(f"kit cell models are missing in {KIT_MODELS}")

    def rewrite(match):
        name, ports, body = match.group(1), match.group(2), match.group(3)
        pins = {pin.strip() for pin in ports.split(",")}
        body = re.sub(r"\n\s*// Timing\n.*", "\n", body, flags=re.DOTALL)
        ties = ""
        for declaration in re.findall(r"^\s*wire (delayed_\w+(?:, delayed_\w+)*);", body, re.MULTILINE):
            for net in declaration.split(", "):
                if net[len("delayed_"):] in pins:
                    ties += f"\tassign {net} = {net[len('delayed_'):]};\n"
        if ties:
            body = body.replace("\t// Function\n", ties + "\t// Function\n", 1)
        if re.search(r"\b(altos_dff|altos_latch)", body) and not name.startswith("ICG"):
            outputs = re.findall(r"^\s*output (\w+(?:, \w+)*);", body, re.MULTILINE)[0].split(", ")
            for pin in outputs:
                body, count = re.subn(rf"\bbuf \({pin},", f"buf #{FLOP_DELAY_NS} ({pin},", body)
                if count != 1:
                    raise CheckError(f"kit model {name} has no output buffer on {pin}")
        return f"module {name} ({ports});{body}endmodule"

    texts = []
    for source in sources:
        text = re.sub(r"module (\w+) \((.*?)\);(.*?)endmodule", rewrite, source.read_text(), flags=re.DOTALL)
        for vt in vts:
            texts.append(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}"))
    output.write_text("\n".join(texts))
    return vts


# STIMULUS
# A chain takes a walking one between zero stretches, a stretch of ones, and then a PRBS23
# pattern up to its last shift. The first OBSERVED bits of the pattern reach scan_out, and
# the rest stays in the flops, which are read after the last shift. Shorter chains start
# with zeros, because every toggle costs simulation time.
def prbs23(seed, count):
    state = seed & 0x7FFFFF or 1
    bits = []
    for _ in range(count):
        bit = ((state >> 22) ^ (state >> 17)) & 1
        state = ((state << 1) | bit) & 0x7FFFFF
        bits.append(bit)
    return bits


def stream(chain_index, length, shifts):
    pattern = [0] * MARGIN + [1] + [0] * MARGIN + [1] * MARGIN
    pattern += prbs23(0x5A5A5 + 7919 * chain_index, length + OBSERVED)
    return [0] * (shifts - len(pattern)) + pattern + [0]


def shift_plan(chains, clocks):
    longest = max(chain["length"] for chain in chains)
    plan = [set(clocks)] * (longest + 3 * MARGIN + 1 + OBSERVED)
    if len(clocks) > 1:
        for clock in clocks:
            plan += [{clock}] * SOLO_SHIFTS
    return plan


# TESTBENCH
def testbench(top, ports, clocks, scan_enable, chains, cycles, scan_ports):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    held = []
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        connections.append(f".{name}({name})")
        if direction != "input":
            lines.append(f"  wire {vector}{name};")
            continue
        if name in clocks:
            value = "1'b0"
        elif name == scan_enable:
            value = "1'b1"
        elif name in scan_ports:
            value = f"{width}'b0"
        elif re.search(r"(rst|reset)_n$", name):
            value = "1'b1"
            held.append(f"{name} = 1")
        else:
            value = f"{width}'b0"
        lines.append(f"  reg {vector}{name} = {value};")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines.append("")

    lines.append(f"  reg [{len(clocks) - 1}:0] plan [0:{cycles - 1}];")
    for port, width in scan_ports.items():
        lines.append(f"  reg [{width - 1}:0] stimulus_{port} [0:{cycles - 1}];")
    lines += ["  integer cycle;", "  integer file;", "", "  initial begin",
              '    $readmemb("plan.mem", plan);']
    for port in scan_ports:
        lines.append(f'    $readmemb("stimulus_{port}.mem", stimulus_{port});')
    lines.append('    file = $fopen("observed.txt", "w");')

    outputs = sorted({chain["out_port"] for chain in chains})
    strobe = '$fdisplay(file, "S ' + " ".join("%b" for _ in outputs) + '", ' + ", ".join(outputs) + ");"
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    for port in scan_ports:
        lines.append(f"      {port} = stimulus_{port}[cycle];")
    lines.append(f"      #{PERIOD_NS * 0.4} {strobe}")
    pulse = " ".join(f"{clock} = plan[cycle][{index}];" for index, clock in enumerate(clocks))
    release = " ".join(f"{clock} = 1'b0;" for clock in clocks)
    lines.append(f"      #{PERIOD_NS * 0.1} {pulse}")
    lines.append(f"      #{PERIOD_NS * 0.5} {release}")
    lines.append("    end")
    lines.append(f"    #{PERIOD_NS * 0.4} {strobe}")
    lines.append("")

    for chain_index, chain in enumerate(chains):
        for flop_index, reference in enumerate(chain["references"]):
            lines.append(f'    $fdisplay(file, "F {chain_index} {flop_index} %b", {reference});')
    lines += ['    $fdisplay(file, "END");', "    $fclose(file);", "    $finish;", "  end", "endmodule", ""]
    return "\n".join(lines), outputs, held


# COMPARISON
def shift_counts(plan, clock, strobes):
    counts = [0]
    for clocks in plan:
        counts.append(counts[-1] + (clock in clocks))
    return counts[:strobes]


def seen_length(observed, counts, bits, parity, longest):
    for length in range(1, longest):
        matched = 0
        for shifts, value in zip(counts, observed):
            if shifts < length:
                continue
            if value not in "01" or int(value) != bits[shifts - length] ^ parity:
                break
            matched += 1
        else:
            if matched > 3 * MARGIN:
                return length
    return None


def judge(chain, observed, counts, bits, final):
    length, parity = chain["length"], chain["parity"]
    problems = []
    for shifts, value in zip(counts, observed):
        if shifts < length:
            continue
        expected = bits[shifts - length] ^ parity
        if value not in "01":
            problems.append(f"{value.upper()} on {chain['out_port']}[{chain['out_bit']}] after {shifts} shifts")
            break
        if int(value) != expected:
            problems.append(f"{chain['out_port']}[{chain['out_bit']}] is {value} after {shifts} shifts, "
                            f"{expected} expected")
            break
    if problems:
        seen = seen_length(observed, counts, bits, parity, len(counts))
        seen_opposite = seen_length(observed, counts, bits, parity ^ 1, len(counts))
        if seen is not None:
            problems.append(f"the chain shifts as {seen} flops, not {length}")
        elif seen_opposite is not None:
            problems.append(f"the chain shifts as {seen_opposite} flops with the opposite inversion")
        else:
            problems.append("no chain length fits what scan_out shows")

    # Flop i holds the bit shifted in i + 1 shifts before the end
    if len(final) != length:
        problems.append(f"{len(final)} of {length} flops were read")
    total = counts[-1]
    for index, value in enumerate(final):
        expected = bits[total - 1 - index] ^ ((index + 1) * chain["per_flop"] % 2)
        if value != str(expected):
            problems.append(f"flop {index} of {length} ({chain['flops'][index]}) holds {value}, "
                            f"{expected} expected")
            break
    return problems


# LEVELS
def gather(arguments):
    level = LEVELS[arguments.level]
    netlist_path = Path(arguments.netlist or level["netlist"])
    chain_path = Path(arguments.chains or level["chains"])
    netlist = read_file(netlist_path, "netlist")
    chain_data = read_chain_file(chain_path)
    top = module_text(netlist, arguments.level)
    ports = module_ports(top)
    sources = [netlist_path]
    texts = [netlist]
    clocks = [chain_data["clock"]]

    if arguments.level == "dfe_lane":
        chains = chain_entries(chain_data, module_instances(top), "dut", "")
        expected = LANE_CHAINS
    else:
        lane_path = Path(arguments.lane_netlist or level["lane_netlist"])
        lane_netlist = read_file(lane_path, "lane netlist")
        lane_data = read_chain_file(Path(arguments.lane_chains or level["lane_chains"]))
        lane_instances = module_instances(module_text(lane_netlist, "dfe_lane"))
        top_instances = module_instances(top)
        chains = chain_entries(chain_data, top_instances, "dut", "top ")
        lanes = []
        for name, cell in top_instances.items():
            if cell == "dfe_lane":
                match = re.search(r"g_lane\[(\d+)\]", name)
                if match is None:
                    raise CheckError(f"lane instance {name} has no lane number")
                lanes.append((int(match.group(1)), name))
        if not lanes:
            raise CheckError("the top netlist holds no dfe_lane instance")
        lanes.sort()
        for lane, instance in lanes:
            for chain in chain_entries(lane_data, lane_instances, f"dut.{escaped(instance)}", f"lane {lane} "):
                chain["clock"] = chain_data["clock"]
                chain["in_bit"] += TOP_CHAINS + LANE_CHAINS * lane
                chain["out_bit"] += TOP_CHAINS + LANE_CHAINS * lane
                chains.append(chain)
        expected = TOP_CHAINS + LANE_CHAINS * len(lanes)
        sources.append(lane_path)
        texts.append(lane_netlist)

    for chain in chains:
        if chain["clock"] not in clocks:
            clocks.append(chain["clock"])
    for clock in clocks:
        if ports.get(clock, ("",))[0] != "input":
            raise CheckError(f"clock {clock} is not an input of {arguments.level}")
    if ports.get(chain_data["scan_enable"], ("",))[0] != "input":
        raise CheckError(f"scan enable {chain_data['scan_enable']} is not an input of {arguments.level}")

    # Every scan port bit carries exactly one chain
    scan_ports = {}
    for kind in ("in", "out"):
        names = {chain[f"{kind}_port"] for chain in chains}
        for name in names:
            direction, width = ports.get(name, (None, 0))
            if direction != ("input" if kind == "in" else "output"):
                raise CheckError(f"{name} is not an {kind}put of {arguments.level}")
            bits = sorted(chain[f"{kind}_bit"] for chain in chains if chain[f"{kind}_port"] == name)
            if bits != list(range(width)):
                missing = sorted(set(range(width)) - set(bits))
                raise CheckError(f"chains on {name} do not cover bits 0 to {width - 1} once each "
                                 f"(missing {missing[:8]}, {len(bits)} chains for {width} bits)")
            if kind == "in":
                scan_ports[name] = width
    if len(chains) < expected:
        raise CheckError(f"{len(chains)} chains found, {expected} expected")
    return chains, clocks, ports, scan_ports, chain_data["scan_enable"], sources, texts


def run(arguments):
    work = Path(arguments.work or f"build/scan/{arguments.level}")
    work.mkdir(parents=True, exist_ok=True)
    chains, clocks, ports, scan_ports, scan_enable, sources, texts = gather(arguments)
    macros = sorted(MACRO_MODELS.glob("fakeram*.sv"))
    if not macros:
        raise CheckError(f"no macro models in {MACRO_MODELS}")
    vts = cell_models(texts, work / "cells.v")

    # STIMULUS FILES
    plan = shift_plan(chains, clocks)
    cycles = len(plan)
    streams = []
    for index, chain in enumerate(chains):
        shifts = shift_counts(plan, chain["clock"], cycles + 1)[-1]
        streams.append(stream(index, chain["length"], shifts))
    (work / "plan.mem").write_text("".join(
        "".join("1" if clock in plan[cycle] else "0" for clock in reversed(clocks)) + "\n" for cycle in range(cycles)))
    for port, width in scan_ports.items():
        members = [(index, chain) for index, chain in enumerate(chains) if chain["in_port"] == port]
        counts = {index: shift_counts(plan, chain["clock"], cycles) for index, chain in members}
        rows = []
        for cycle in range(cycles):
            row = ["0"] * width
            for index, chain in members:
                row[width - 1 - chain["in_bit"]] = str(streams[index][counts[index][cycle]])
            rows.append("".join(row) + "\n")
        (work / f"stimulus_{port}.mem").write_text("".join(rows))

    bench, outputs, held = testbench(arguments.level, ports, clocks, scan_enable, chains, cycles, scan_ports)
    (work / "scan_shift_tb.v").write_text(bench)
    print(f"{arguments.level}: {len(chains)} chains, {cycles} shift cycles at {PERIOD_NS} ns on "
          f"{', '.join(clocks)}, scan_en = 1, {', '.join(held) or 'no reset held'}, cells {' '.join(vts)}")

    # COMPILE AND SIMULATE
    start = time.time()
    command = ["iverilog", "-g2012", "-o", str(work / "scan_shift.vvp"), "-s", "scan_shift_tb",
               str(work / "scan_shift_tb.v")] + [str(source) for source in sources] \
        + [str(work / "cells.v")] + [str(model) for model in macros]
    (work / "iverilog.cmd").write_text(" ".join(command) + "\n")
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "iverilog.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print("\n".join((result.stdout + result.stderr).splitlines()[:20]))
        raise CheckError(f"the netlist does not compile (see {work / 'iverilog.log'})")
    compiled = time.time()
    observed_path = work / "observed.txt"
    observed_path.unlink(missing_ok=True)
    try:
        result = subprocess.run(["vvp", "-n", "scan_shift.vvp"], cwd=work, capture_output=True, text=True,
                                timeout=SIMULATION_LIMIT_S)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation ran over {SIMULATION_LIMIT_S} s")
    (work / "vvp.log").write_text(result.stdout + result.stderr)
    lines = observed_path.read_text().splitlines() if observed_path.is_file() else []
    if result.returncode != 0 or not lines or lines[-1] != "END":
        raise CheckError(f"the simulation did not finish (see {work / 'vvp.log'})")
    print(f"compile {compiled - start:.0f} s, simulation {time.time() - compiled:.0f} s")

    # RESULTS
    strobes = [line.split()[1:] for line in lines if line.startswith("S ")]
    if len(strobes) != cycles + 1:
        raise CheckError(f"{len(strobes)} strobes recorded, {cycles + 1} expected")
    finals = [[] for _ in chains]
    for line in lines:
        if line.startswith("F "):
            _, chain_index, _, value = line.split()
            finals[int(chain_index)].append(value.lower())

    failed = []
    print(f"{'chain':<22} {'port bits':<26} {'clock':<9} {'length':>6}  result")
    for index, chain in enumerate(chains):
        word = strobes[0][outputs.index(chain["out_port"])]
        position = len(word) - 1 - chain["out_bit"]
        observed = [strobe[outputs.index(chain["out_port"])][position].lower() for strobe in strobes]
        counts = shift_counts(plan, chain["clock"], cycles + 1)
        problems = judge(chain, observed, counts, streams[index], finals[index])
        bits = f"{chain['in_port']}[{chain['in_bit']}] {chain['out_port']}[{chain['out_bit']}]"
        print(f"{chain['name']:<22} {bits:<26} {chain['clock']:<9} {chain['length']:>6}  "
              f"{'pass' if not problems else 'FAIL'}")
        for problem in problems:
            print(f"    {problem}")
        if problems:
            failed.append(chain["name"])
    return chains, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--netlist")
    parser.add_argument("--chains")
    parser.add_argument("--lane-netlist")
    parser.add_argument("--lane-chains")
    parser.add_argument("--work")
    parser.add_argument("--expect-failure", metavar="CHAIN",
                        help="pass only if the shift fails on this chain alone, as named in the report")
    arguments = parser.parse_args()
    os.chdir(ROOT)

    try:
        chains, failed = run(arguments)
    except CheckError as error:
        print(f"SCAN FAIL: {error}")
        return 1

    if arguments.expect_failure:
        if failed == [arguments.expect_failure]:
            print(f"SCAN PASS: the shift fails on {arguments.expect_failure} alone, as it must")
            return 0
        print(f"SCAN FAIL: failing chains {failed or 'none'}, {arguments.expect_failure} alone expected")
        return 1
    if failed:
        print(f"SCAN FAIL: {len(failed)} of {len(chains)} chains of {arguments.level} fail: {', '.join(failed)}")
        return 1
    print(f"SCAN PASS: all {len(chains)} chains of {arguments.level} shift")
    return 0


if __name__ == "__main__":
    sys.exit(main())
