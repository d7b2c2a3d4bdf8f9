#!/usr/bin/env python3
# ==============================================================================
# scan_shift_sim.py: scan chains of a netlist, and shift results
# ==============================================================================

import argparse
import glob
import os
import re
import sys

SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(R|L|SL)$")
ANY_FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)\w*_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")
THRESHOLDS = ("R", "L", "SL")

CLOCK_DOMAINS = ("clk", "cfg_clk")
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SCAN_ENABLE = "scan_en"


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------
def read_blocks(text, keyword):
    pattern = re.compile(rf"^{keyword}\s+(\w+)\b.*?^end{keyword}\b", re.M | re.S)
    return [(match.group(1), match.group(0)) for match in pattern.finditer(text)]


def write_cell_models(kit_dir, path):
    """One run-time file of the kit's cell models in every threshold flavor."""
    files = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*.v")))
    files.append(os.path.join(kit_dir, "empty.v"))
    if len(files) < 6 or not all(os.path.isfile(name) for name in files):
        raise SystemExit(f"scan: cell models not found in {kit_dir}")

    primitives = {}
    modules = {}
    for name in files:
        with open(name) as handle:
            text = handle.read()
        for primitive, body in read_blocks(text, "primitive"):
            primitives.setdefault(primitive, body)
        for module, body in read_blocks(text, "module"):
            if module.endswith("_ASAP7_75t_R"):
                modules.setdefault(module, body)

    with open(path, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for body in primitives.values():
            out.write(body + "\n\n")
        for threshold in THRESHOLDS:
            for body in modules.values():
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", body) + "\n\n")
    return len(modules) * len(THRESHOLDS)


def output_pins(model_paths):
    """Output pin names of every module in the model files."""
    outputs = {}
    for path in model_paths:
        with open(path) as handle:
            text = handle.read()
        for module, body in read_blocks(text, "module"):
            names = set()
            for declaration in re.findall(r"\boutput\b([^;)]*)", body):
                declaration = re.split(r"\b(?:input|inout)\b", declaration)[0]
                declaration = re.sub(r"\b(logic|reg|wire)\b|\[[^\]]*\]", " ", declaration)
                names.update(re.findall(r"\w+", declaration.split("(")[0]))
            outputs[module] = names
    return outputs


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+|[^()\s]*)\s*\)")
IDENTIFIER = re.compile(r"\\\S+|[^\s,{}]+")


class Netlist:
    def __init__(self, path, outputs):
        if not os.path.isfile(path):
            raise SystemExit(f"scan: no netlist {path}")
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        modules = read_blocks(text, "module")
        if len(modules) != 1:
            raise SystemExit(f"scan: {path} holds {len(modules)} modules, a flat netlist has one")
        self.name, body = modules[0]

        self.masters = {}
        self.pins = {}
        self.drivers = {}
        self.ports = {}
        self.unknown_masters = set()
        statements = body.split(";")[1:]
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout"):
                self.add_port(head, statement)
                continue
            if head in ("wire", "endmodule"):
                continue
            if head == "assign":
                target, source = [part.strip() for part in statement[6:].split("=", 1)]
                self.drivers[target] = ("assign", source)
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise SystemExit(f"scan: cannot read the statement '{statement[:80]}'")
            master, instance, connections = match.groups()
            self.masters[instance] = master
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                if net.startswith("{"):
                    bits = IDENTIFIER.findall(net[1:-1])
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif net:
                    pins[pin] = net
            self.pins[instance] = pins
            if master not in outputs:
                self.unknown_masters.add(master)
                continue
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs[master]:
                    self.drivers[net] = (instance, pin)

    def add_port(self, direction, statement):
        match = re.match(r"\w+\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
        high, low, names = match.groups()
        for name in [part.strip() for part in names.split(",")]:
            if high is None:
                bits = [name]
            else:
                step = 1 if int(high) >= int(low) else -1
                bits = [f"{name}[{index}]" for index in range(int(low), int(high) + step, step)]
            for bit in bits:
                self.ports[bit] = direction
                if direction == "input":
                    self.drivers[bit] = ("port", bit)

    def port_width(self, name):
        return sum(1 for bit in self.ports if bit.split("[")[0] == name)


# ------------------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------------------
# Spare flops that a fix lists apart from the chains (--apart)
APART = set()


def trace_to_port(netlist, net, through_clock_gates, cache):
    """Port that drives net through buffers and inverters, and the inversions on the way."""
    path = []
    inversions = 0
    current = net
    while True:
        if current in cache:
            port, more = cache[current]
            result = (port, None if port is None else inversions + more)
            break
        driver = netlist.drivers.get(current)
        if driver is None:
            result = (None, None)
            break
        kind, pin = driver
        if kind == "port":
            result = (pin, inversions)
            break
        if kind == "assign":
            path.append((current, inversions))
            current = pin
            continue
        master = netlist.masters[kind]
        pins = netlist.pins[kind]
        if BUFFER.match(master):
            step, source = 0, pins.get("A")
        elif INVERTER.match(master):
            step, source = 1, pins.get("A")
        elif through_clock_gates and CLOCK_GATE.match(master):
            step, source = 0, pins.get("CLK")
        else:
            result = (None, None)
            break
        path.append((current, inversions))
        inversions += step
        current = source
        if current is None or len(path) > 10000:
            result = (None, None)
            break
    port, total = result
    for visited, before in path:
        cache[visited] = (port, None if port is None else total - before)
    return result


def trace_chain(netlist, index):
    """Scan flops from scan_out[index] back to its scan_in, last flop first."""
    flops = []
    inversions = 0
    net = f"{SCAN_OUT}[{index}]"
    driver = netlist.drivers.get(net)
    if driver is None:
        return {"source": None, "flops": flops, "inversions": 0, "error": f"{net} is undriven"}
    seen = set()
    while True:
        if net in seen:
            return {"source": None, "flops": flops, "inversions": inversions, "error": f"loop at net {net}"}
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            return {"source": None, "flops": flops, "inversions": inversions,
                    "error": f"net {net} is undriven after {len(flops)} flops"}
        kind, pin = driver
        if kind == "port":
            match = re.match(rf"{SCAN_IN}\[(\d+)\]$", pin)
            if not match:
                return {"source": None, "flops": flops, "inversions": inversions,
                        "error": f"reaches port {pin}, not a scan input"}
            source = int(match.group(1))
            error = None if source == index else f"starts at {pin}, not {SCAN_IN}[{index}]"
            return {"source": source, "flops": flops, "inversions": inversions, "error": error}
        if kind == "assign":
            net = pin
            continue
        master = netlist.masters[kind]
        pins = netlist.pins[kind]
        if SCAN_FLOP.match(master) and pin == "QN":
            flops.append(kind)
            inversions += 1
            net = pins.get("SI")
        elif BUFFER.match(master):
            net = pins.get("A")
        elif INVERTER.match(master):
            inversions += 1
            net = pins.get("A")
        else:
            return {"source": None, "flops": flops, "inversions": inversions,
                    "error": f"passes through {master} {kind} pin {pin}"}
        if net is None:
            return {"source": None, "flops": flops, "inversions": inversions,
                    "error": f"an unconnected pin after {len(flops)} flops"}


def chains_of(netlist):
    findings = []
    count = netlist.port_width(SCAN_OUT)
    if count == 0 or count != netlist.port_width(SCAN_IN):
        findings.append(f"{count} scan outputs against {netlist.port_width(SCAN_IN)} scan inputs")
    if netlist.unknown_masters:
        findings.append("cells without a model: " + " ".join(sorted(netlist.unknown_masters)[:10]))

    clock_cache = {}
    enable_cache = {}
    chains = []
    owner = {}
    for index in range(count):
        chain = trace_chain(netlist, index)
        chain["index"] = index
        if chain["error"]:
            findings.append(f"chain {index}: {chain['error']}")

        domains = set()
        for flop in chain["flops"]:
            port, _ = trace_to_port(netlist, netlist.pins[flop].get("CLK"), True, clock_cache)
            domains.add(port)
            enable, inversions = trace_to_port(netlist, netlist.pins[flop].get("SE"), False, enable_cache)
            if enable != SCAN_ENABLE or inversions % 2:
                findings.append(f"chain {index}: {flop} has its scan enable from {enable}")
            if flop in owner:
                findings.append(f"chain {index}: {flop} is also on chain {owner[flop]}")
            owner[flop] = index
        if len(domains) > 1:
            findings.append(f"chain {index}: mixes clocks {sorted(map(str, domains))}")
        domain = next(iter(domains)) if len(domains) == 1 else None
        if chain["flops"] and domain not in CLOCK_DOMAINS:
            findings.append(f"chain {index}: clocked from {domain}")
        chain["domain"] = domain
        chains.append(chain)

    scan_flops = [name for name, master in netlist.masters.items() if SCAN_FLOP.match(master)]
    orphans = sorted(set(scan_flops) - set(owner))
    # The spare flops of ECO 2 (specification, section 13.4) stand outside
    # every chain, their scan enable on their cluster's tie-low net
    spares = [flop for flop in orphans if flop.startswith("spare_")
              and str(netlist.pins[flop].get("SE", "")).startswith("spare_")
              and str(netlist.pins[flop].get("SE", "")).endswith("_tie_lo")]
    orphans = [flop for flop in orphans if flop not in spares]
    # Spare flops that a fix uses and lists apart, their scan pins still tied
    listed = [flop for flop in spares if flop in APART]
    if spares:
        print(f"scan: {len(spares) - len(listed)} tied spare flops outside the chains, first {spares[0]}")
    if APART:
        print(f"scan: {len(listed)} spare flops of a fix listed apart: {', '.join(listed)}")
        if len(listed) != len(APART):
            findings.append(f"listed apart but not tied spare flops: {sorted(APART - set(listed))[:2]}")
    if orphans:
        findings.append(f"{len(orphans)} scan flops on no chain, first {orphans[0]}")
    plain = sorted(name for name, master in netlist.masters.items()
                   if ANY_FLOP.match(master) and not SCAN_FLOP.match(master))
    return chains, findings, len(scan_flops) - len(spares), plain


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------
def prepare(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    cells = os.path.join(arguments.out, "cells.v")
    models = write_cell_models(arguments.cells, cells)

    netlist = Netlist(arguments.netlist, output_pins([cells, arguments.sram]))
    chains, findings, scan_count, plain = chains_of(netlist)

    with open(os.path.join(arguments.out, "chains.hex"), "w") as out:
        for chain in chains:
            domain = CLOCK_DOMAINS.index(chain["domain"]) if chain["domain"] in CLOCK_DOMAINS else 0
            word = len(chain["flops"]) | (chain["inversions"] % 2) << 16 | domain << 17
            out.write(f"{word:08x}\n")

    with open(os.path.join(arguments.out, "chains.rpt"), "w") as out:
        out.write(f"netlist      {arguments.netlist}\n")
        out.write(f"cell models  {models} modules from {arguments.cells}\n")
        out.write(f"scan flops   {scan_count}\n")
        out.write(f"other flops  {len(plain)} (not scanned: {' '.join(plain[:6])})\n\n")
        out.write("chain  clock      flops  inversions  output   last flop\n")
        for chain in chains:
            polarity = "inverted" if chain["inversions"] % 2 else "true"
            last = chain["flops"][0] if chain["flops"] else "-"
            out.write(f"{chain['index']:5d}  {str(chain['domain']):9s} {len(chain['flops']):6d}"
                      f"  {chain['inversions']:10d}  {polarity:8s} {last}\n")
        out.write("\n")
        for finding in findings:
            out.write(f"FINDING {finding}\n")

    with open(os.path.join(arguments.out, "findings.txt"), "w") as out:
        out.writelines(f"{finding}\n" for finding in findings)
    print(f"scan: {len(chains)} chains, {scan_count} scan flops, {len(findings)} findings")
    for finding in findings[:20]:
        print(f"scan: FINDING {finding}")


def judge(arguments):
    failures = []
    findings_path = os.path.join(arguments.out, "findings.txt")
    if not os.path.isfile(findings_path):
        failures.append("no chain trace")
    else:
        with open(findings_path) as handle:
            failures += [f"trace: {line.strip()}" for line in handle if line.strip()]

    status_path = arguments.log + ".status"
    status = open(status_path).read().strip() if os.path.isfile(status_path) else "missing"
    if status != "0":
        failures.append(f"simulator exit status {status}")

    lines = open(arguments.log).read().splitlines() if os.path.isfile(arguments.log) else []
    results = {}
    for line in lines:
        match = re.match(r"SCAN chain\s+(\d+)\s+length\s+(\d+)\s+inverted\s+(\d)\s+checked\s+(\d+)\s+errors\s+(\d+)", line)
        if match:
            index, length, inverted, checked, errors = map(int, match.groups())
            results[index] = (length, inverted, checked, errors)
    chain_count = sum(1 for _ in open(os.path.join(arguments.out, "chains.hex"))) \
        if os.path.isfile(os.path.join(arguments.out, "chains.hex")) else 0
    if chain_count == 0:
        failures.append("no chains to check")
    for index in range(chain_count):
        if index not in results:
            failures.append(f"chain {index}: no shift result")
            continue
        length, inverted, checked, errors = results[index]
        if checked == 0 or errors:
            failures.append(f"chain {index}: {errors} of {checked} bits wrong (length {length})")
    bench_lines = [line for line in lines if line.startswith("BENCH ")]
    if not bench_lines or bench_lines[-1].strip() != "BENCH PASS":
        failures.append("the bench did not end with BENCH PASS")

    checked_bits = sum(result[2] for result in results.values())
    print(f"scan shift: {len(results)} chains simulated, {checked_bits} bits compared")
    for failure in failures[:30]:
        print(f"scan shift: FAIL {failure}")
    if failures:
        print("scan shift: FAIL")
        sys.exit(1)
    print("scan shift: PASS")


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a netlist and their shift results")
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("prepare", help="trace the chains and write the bench's inputs")
    trace.add_argument("--netlist", required=True)
    trace.add_argument("--cells", required=True, help="folder of the kit's cell models")
    trace.add_argument("--sram", required=True, help="SRAM model")
    trace.add_argument("--out", required=True)
    trace.add_argument("--apart", help="file of spare flops that a fix uses and lists apart, a name a line")
    verdict = commands.add_parser("judge", help="judge the trace and the shift log")
    verdict.add_argument("--out", required=True)
    verdict.add_argument("--log", required=True)
    arguments = parser.parse_args()
    if getattr(arguments, "apart", None):
        with open(arguments.apart) as handle:
            APART.update(line.split()[0] for line in handle if line.strip() and not line.startswith("#"))
    if arguments.command == "prepare":
        prepare(arguments)
    else:
        judge(arguments)


if __name__ == "__main__":
    main()
