#!/usr/bin/env python3
"""area_by_unit.py: cell count and area of a flat cht netlist by unit, by
function inside the update pipeline, and by kind of cell; hold buffers by the
endpoint they serve; optionally the hold endpoints of a stage before repair
(from scripts/hold_before_repair.tcl) by the same groups.

Areas are the LEF sizes of the kit's cells. A named cell takes its unit from
its instance name; every combinational cell takes its function from the
register groups whose input cones it lies in (the first registers, SRAM pins,
ports or clock-gate enables that it reaches going forward); a cell that reaches
several groups is split evenly between them. Cells that the layout added
(hold, rebuffer, fanout, remap...) carry no hierarchy and take their unit from
their cone in the same way. A register is a delay-line register when its D
input comes from another register's output through buffers and inverters only.
"""
import argparse
import collections
import os
import re
import sys

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------


def read_lefs(paths):
    """Cell sizes (um2) and pin directions from LEF files."""
    area, direction = {}, {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    direction[macro] = {}
                elif macro and words[0] == "SIZE":
                    area[macro] = float(words[1]) * float(words[3])
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    direction[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return area, direction


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
STATEMENT = re.compile(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]+)?\s*\)")


def read_netlist(path):
    """Instances {name: (cell, {pin: net})}, input ports, output ports."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", re.sub(r"//[^\n]*", "", text), flags=re.S)
    instances, inputs, outputs = {}, set(), set()
    for statement in text.split(";"):
        words = statement.split(None, 1)
        if not words:
            continue
        if words[0] in ("input", "output"):
            decl = words[1].strip()
            match = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", decl)
            names = [decl]
            if match:
                high, low, base = int(match.group(1)), int(match.group(2)), match.group(3)
                names = [f"{base}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            (inputs if words[0] == "input" else outputs).update(names)
            continue
        if words[0] in ("module", "wire", "endmodule", "assign"):
            continue
        match = STATEMENT.match(statement)
        if not match:
            sys.exit(f"area_by_unit: {path}: statement not understood: {statement.strip()[:80]}")
        cell, name, body = match.groups()
        pins = {}
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = net.lstrip("\\")
        instances[name.strip().lstrip("\\")] = (cell, pins)
    return instances, inputs, outputs


# ------------------------------------------------------------------------------
# Names: units, functions, kinds
# ------------------------------------------------------------------------------
SEQUENTIAL = re.compile(r"^(SDFH|DFF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER_OR_INVERTER = re.compile(r"^(BUF|INV|HB)")
ADDER_CELL = re.compile(r"^(FA|HA|MAJ|XOR|XNOR)")

UNITS = [
    ("correlators", r"^u_phase\.u_corr"),
    ("phase CORDIC", r"^u_phase\.u_cordic"),
    ("phase unit, rest", r"^u_phase\."),
    ("sequencer", r"^u_sequencer\."),
    ("registers", r"^u_regs\."),
    ("bin buffer", r"^u_bin_buffer\."),
    ("state-bank interface", r"^u_state\."),
    ("ingress", r"^u_ingress\."),
    ("update pipeline", r"^u_rls\."),
    ("reset synchronizers", r"^u_(core|cfg)_reset\."),
]

# Update pipeline: register name (hierarchy and bit indices taken off) to
# function, first match wins. Entry unit names start with "entry.".
# Names of release 1.0 and of release 1.1 (registers four stages apart,
# shared multipliers of k and of the P update) are both listed.
FUNCTIONS = [
    ("delay lines (pipeline)", r"^(g_carry_|tag_\d+$|d_2$|p_(7|11|15)$|p01_im_19$|lambda_inv_(5|9|13)$|u_(9|13)$|u1_17$|carry_(10|14|18|22)$)"),
    ("delay lines (entry unit)", r"^entry\.(g_line_|d_[123]$|y_[1234]$|carry_(re|im)_2$|rotated_(re|im)_u$)"),
    ("rotation", r"^entry\.(h_(re|im)_1|phasor_(re|im)_1|carry_(re|im)_[13]|rotate_|rotated_(re|im)_3)"),
    ("error", r"^entry\.(term_|accumulate_|error_(re|im)$)"),
    ("entry update", r"^entry\.(rotated_(re|im)_b|error_(re|im)_b|gain_(re|im)_b|update_|result_)"),
    ("entry control", r"^entry\."),
    ("stage 3 operands", r"^(p_row_3|h_3|carry_3|y_3|phasor_3|lambda_3|lambda_inv_3|d_3)$"),
    ("u = P d", r"^(pd_4|u_5)$"),
    ("denominator", r"^(du_6|x_7)$"),
    ("reciprocal", r"^u_recip\."),
    ("gain", r"^(ur_14|recip_shift_14|k_15|ur_(re|im)|k0_15|k1_16|u_ur_gate)$"),
    ("P update: k u^H and m", r"^(ku_16|m_17|ka|kb|m|u_(ka|m)_gate)$"),
    ("P update: m / lambda", r"^(lambda_inv_17|p_next_18|p_next|g_p_next\.p_next_register)$"),
    ("P update: keep rule, write", r"^(p_next_19|determinant_.*|square_.*|range_ok_19|p_write.*|keep_.*|range_ok|p_candidate|u_keep_\w+_gate)$"),
    ("rotation carry queue", r"^(carry_gather|carry_queue|queue_read|queue_write|carry_wdata|u_carry_gather_gate)$"),
    ("row assembly and port", r"^(row_next|mat_data_q|mat_index_q|mat_valid_q|h_write_addr)$"),
    ("stage control", r"^(stage_valid|g_stage_gate|u_row_gate|u_queue_gate|u_carry_gather_gate)"),
]

PRODUCT = re.compile(r"^(pd_4|du_6|ur_14|ku_16|p_next_18|determinant_.*|square_.*|u_recip\.product_[35]|ur_(re|im)|ka|kb|p_next|g_p_next\.p_next_register|keep_product"
                     r"|entry\.(rotate_|term_|update_)\w*|u_phase\.partial_(low|high))$")

FLOW_CELLS = [
    ("hold buffer", r"^hold\d+$"),
    ("repair buffer", r"^(rebuffer|fanout|split|load_slew|buffer)\d+$"),
    ("repair remap", r"^remap\d+$"),
    ("clock tree buffer", r"^clkbuf_|_clock_buffer_\d+$|^clkload"),
    ("port buffer", r"_port_buffer$|^scan_out_buffer_"),
]


def unit_of(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def register_base(name):
    """Register name without unit path, bit indices and the synthesis suffix."""
    base = re.sub(r"\$_.*$", "", name)
    base = re.sub(r"\[\d+\]", "", base)
    base = re.sub(r"^u_rls\.g_unit\.u_entry\.", "entry.", base)
    base = re.sub(r"^u_rls\.", "", base)
    base = re.sub(r"\.(d|lambda|lambda_inv|p|u|index|slot)_register$", "", base)
    base = re.sub(r"\.u_gate\.u_cell$|\.u_cell$", "", base)
    return base


def function_of(name):
    if not name.startswith("u_rls."):
        return None
    base = register_base(name)
    for function, pattern in FUNCTIONS:
        if re.match(pattern, base):
            return function
    return "other (pipeline)"


def flow_kind(name):
    for kind, pattern in FLOW_CELLS:
        if re.search(pattern, name):
            return kind
    return None


# ------------------------------------------------------------------------------
# Graph
# ------------------------------------------------------------------------------
class Design:
    def __init__(self, netlist, area, direction, sram_master):
        self.instances, self.inputs, self.outputs = read_netlist(netlist)
        self.area, self.direction, self.sram = area, direction, sram_master
        self.driver, self.loads = {}, collections.defaultdict(list)
        missing = set()
        for name, (cell, pins) in self.instances.items():
            if cell not in direction:
                missing.add(cell)
                continue
            for pin, net in pins.items():
                if direction[cell].get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                elif direction[cell].get(pin) == "INPUT":
                    self.loads[net].append((name, pin))
        if missing:
            sys.exit(f"area_by_unit: no LEF view of {sorted(missing)[:5]}")
        self.reach_memo = {}
        self.delay_memo = {}

    def cell(self, name):
        return self.instances[name][0]

    def is_register(self, name):
        return bool(SEQUENTIAL.match(self.cell(name)))

    def is_combinational(self, name):
        cell = self.cell(name)
        return not (SEQUENTIAL.match(cell) or CLOCK_GATE.match(cell) or cell == self.sram)

    def endpoint_label(self, name, pin):
        """(unit, function, kind of endpoint, product) of a sequential pin."""
        cell = self.cell(name)
        unit = unit_of(name) or "top level"
        if cell == self.sram:
            return (unit, "SRAM", "SRAM input", False)
        if CLOCK_GATE.match(cell):
            return (unit, function_of(name) or unit, "clock-gate enable" if pin == "ENA" else "clock gate", False)
        function = function_of(name) or unit
        if pin == "SI":
            return (unit, function, "scan input (SI)", False)
        if pin == "SE":
            return (unit, function, "scan enable", False)
        if pin in ("SETN", "RESETN"):
            return (unit, function, "reset", False)
        if pin == "CLK":
            return (unit, function, "clock", False)
        kind = "D of delay-line register" if self.is_delay_register(name) else "D of pipeline register"
        return (unit, function, kind, bool(PRODUCT.match(register_base(name))))

    def is_delay_register(self, name):
        if name in self.delay_memo:
            return self.delay_memo[name]
        net = self.instances[name][1].get("D")
        result = False
        for _ in range(64):
            source = self.driver.get(net)
            if source is None:
                break
            cell = self.cell(source[0])
            if SEQUENTIAL.match(cell):
                result = True
                break
            if not BUFFER_OR_INVERTER.match(cell):
                break
            net = self.instances[source[0]][1].get("A")
        self.delay_memo[name] = result
        return result

    def origin(self, name):
        """What drives a buffer chain: input port, register or logic."""
        net = self.instances[name][1].get("A")
        for _ in range(256):
            if net in self.inputs:
                return "input port"
            source = self.driver.get(net)
            if source is None:
                return "unknown"
            cell = self.cell(source[0])
            if SEQUENTIAL.match(cell):
                return "register"
            if cell == self.sram:
                return "SRAM output"
            if not BUFFER_OR_INVERTER.match(cell):
                return "logic"
            net = self.instances[source[0]][1].get("A")
        return "unknown"

    def reach(self, start):
        """Labels of the endpoints that a combinational cell's outputs reach."""
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in self.reach_memo and not expanded:
                continue
            cell, pins = self.instances[name]
            outs = [net for pin, net in pins.items() if self.direction[cell].get(pin) == "OUTPUT"]
            pending = []
            if not expanded:
                for net in outs:
                    for load, pin in self.loads.get(net, ()):
                        if self.is_combinational(load) and load not in self.reach_memo:
                            pending.append(load)
                if pending:
                    self.reach_memo.setdefault(name, None)
                    stack.append((name, True))
                    stack.extend((load, False) for load in pending)
                    continue
            labels = set()
            for net in outs:
                if net in self.outputs:
                    labels.add(("top level", "output port", "output port", False))
                for load, pin in self.loads.get(net, ()):
                    if self.is_combinational(load):
                        labels |= self.reach_memo.get(load) or set()
                    else:
                        labels.add(self.endpoint_label(load, pin))
            self.reach_memo[name] = frozenset(labels)
        return self.reach_memo[start] or frozenset()


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
def kind_of(design, name):
    cell = design.cell(name)
    if cell == design.sram:
        return "SRAM macro"
    if SEQUENTIAL.match(cell):
        return "flop, delay line" if design.is_delay_register(name) else "flop, pipeline"
    if CLOCK_GATE.match(cell):
        return "clock gate"
    kind = flow_kind(name)
    if kind:
        return kind
    if cell.startswith("TIE"):
        return "tie cell"
    return None


def analyse(design):
    """Rows (unit, function, kind, share, count share, area share)."""
    rows = []
    for name, (cell, _pins) in design.instances.items():
        area = design.area[cell]
        kind = kind_of(design, name)
        named_unit = unit_of(name)
        if cell == design.sram or SEQUENTIAL.match(cell) or CLOCK_GATE.match(cell):
            unit = named_unit or "top level"
            rows.append((unit, function_of(name) or unit, kind, 1.0, area, 1))
            continue
        labels = design.reach(name)
        if kind is None:
            # Synthesized logic: multiplier when it feeds product registers
            products = [label for label in labels if label[3]]
            share = len(products) / len(labels) if labels else 0.0
            other = "other logic"
            if ADDER_CELL.match(cell):
                other = "adder cell"
            elif BUFFER_OR_INVERTER.match(cell):
                other = "inverter or buffer"
        if not labels:
            labels = {(named_unit or "top level", "no endpoint", "none", False)}
        split = 1.0 / len(labels)
        for label in labels:
            unit = named_unit if named_unit and kind is None else label[0]
            function = unit
            if unit == "update pipeline":
                function = label[1] if label[0] == unit else f"feeds {label[0]}"
            this_kind = kind
            if kind is None:
                this_kind = "multiplier" if label[3] else other
            rows.append((unit, function, this_kind, split, area * split, len(labels)))
    return rows


def table(title, rows, key, total_area, order=None):
    count = collections.Counter()
    area = collections.Counter()
    for row in rows:
        count[key(row)] += row[3]
        area[key(row)] += row[4]
    keys = order or sorted(area, key=lambda k: -area[k])
    keys = [k for k in keys if k in count] + [k for k in sorted(area, key=lambda k: -area[k]) if k not in keys]
    width = max([len(str(k)) for k in keys] + [len(title)])
    print(f"\n{title:<{width}}  {'cells':>9}  {'area um2':>10}  {'share':>6}")
    for k in keys:
        if count[k] < 0.5 and area[k] < 0.05:
            continue
        print(f"{str(k):<{width}}  {count[k]:9.0f}  {area[k]:10.1f}  {100 * area[k] / total_area:5.1f}%")
    print(f"{'total':<{width}}  {sum(count.values()):9.0f}  {sum(area.values()):10.1f}")


KIND_COLUMNS = [
    ("flops", ("flop, pipeline",)),
    ("delay", ("flop, delay line",)),
    ("mult", ("multiplier",)),
    ("adder", ("adder cell",)),
    ("inv/buf", ("inverter or buffer",)),
    ("logic", ("other logic", "tie cell")),
    ("hold", ("hold buffer",)),
    ("repair", ("repair buffer", "repair remap", "port buffer")),
    ("clock", ("clock tree buffer", "clock gate")),
]


def matrix(title, rows, key, order):
    """Area (um2) by a key and by groups of kinds."""
    area = collections.defaultdict(collections.Counter)
    for row in rows:
        for column, kinds in KIND_COLUMNS:
            if row[2] in kinds:
                area[key(row)][column] += row[4]
    keys = [k for k in order if k in area] + sorted(k for k in area if k not in order)
    width = max(len(str(k)) for k in keys + [title])
    print(f"\n{title:<{width}}" + "".join(f"  {column:>7}" for column, _ in KIND_COLUMNS) + f"  {'total':>7}")
    for k in keys:
        if sum(area[k].values()) < 0.05:
            continue
        print(f"{str(k):<{width}}" + "".join(f"  {area[k][column]:7.1f}" for column, _ in KIND_COLUMNS)
              + f"  {sum(area[k].values()):7.1f}")
    totals = collections.Counter()
    for k in keys:
        totals.update(area[k])
    print(f"{'total':<{width}}" + "".join(f"  {totals[column]:7.1f}" for column, _ in KIND_COLUMNS)
          + f"  {sum(totals.values()):7.1f}")


def hold_groups(design):
    """Hold buffers by the endpoints their chains feed."""
    groups = collections.Counter()
    by_unit = collections.Counter()
    area = collections.Counter()
    for name, (cell, _pins) in design.instances.items():
        if flow_kind(name) != "hold buffer":
            continue
        labels = design.reach(name)
        kinds = sorted({label[2] for label in labels}) or ["none"]
        group = (kinds[0] if len(kinds) == 1 else " + ".join(kinds)) + ", from " + design.origin(name)
        groups[group] += 1
        area[group] += design.area[cell]
        for label in labels:
            by_unit[(label[2], label[1])] += 1.0 / len(labels)
    return groups, area, by_unit


def endpoint_group(design, pin_name):
    if "/" not in pin_name:
        return ("top level", "output port", "output port", False)
    name, pin = pin_name.rsplit("/", 1)
    if name not in design.instances:
        return ("?", "?", "not in netlist", False)
    return design.endpoint_label(name, pin)


POINT = re.compile(r"(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\(")
AMOUNT = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(clock uncertainty|clock reconvergence pessimism|library hold time)")


def failing_paths(path):
    """Per path: endpoint pin, launch and capture clock arrival, CRPR, hold."""
    paths, current = [], None
    for line in open(path):
        if line.startswith("Startpoint:"):
            current = {"side": "launch", "clocks": {}}
            paths.append(current)
            continue
        if current is None:
            continue
        match = POINT.search(line)
        if match:
            time, pin = float(match.group(1)), match.group(2)
            if pin.endswith(("/CLK", "/clk")):
                current["clocks"].setdefault(current["side"], time)
            elif current["side"] == "launch":
                current["end"], current["arrival"] = pin, time
        if "data arrival time" in line and current["side"] == "launch":
            current["side"] = "capture"
        match = AMOUNT.match(line)
        if match:
            current[match.group(3)] = float(match.group(1))
        if "slack (" in line:
            current["slack"] = float(line.split()[0])
    return [p for p in paths if "launch" in p["clocks"] and "capture" in p["clocks"] and "end" in p]


def median(values):
    values = sorted(values)
    return values[len(values) // 2] if values else float("nan")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="flat netlist, synthesized or written by the layout")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--def", dest="def_file", help="layout DEF: taps and fill counted from it")
    parser.add_argument("--hold", help="hold_endpoints.txt of scripts/hold_before_repair.tcl")
    parser.add_argument("--paths", help="hold_paths.rpt of scripts/hold_before_repair.tcl: skew by endpoint")
    parser.add_argument("--sram", default="fakeram7_128x64")
    parser.add_argument("--expect-cells", type=int,
                        help="fail unless the standard cells (SRAMs, taps and fill left out) number this")
    args = parser.parse_args()

    lef_dir = os.path.join(args.platform, "lef")
    lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs.append(os.path.join(lef_dir, f"{args.sram}.lef"))
    area, direction = read_lefs(lefs)
    design = Design(args.netlist, area, direction, args.sram)

    cells = design.instances
    sram_count = sum(1 for cell, _ in cells.values() if cell == args.sram)
    std_area = sum(area[cell] for cell, _ in cells.values() if cell != args.sram)
    print(f"area_by_unit: {args.netlist}")
    print(f"area_by_unit: {len(cells)} instances: {len(cells) - sram_count} standard cells "
          f"({std_area:.1f} um2, placed cells with taps and fill left out) and {sram_count} SRAMs "
          f"({sram_count * area[args.sram]:.1f} um2); taps and fill are not in the netlist")

    if args.expect_cells is not None:
        verdict = "PASS" if len(cells) - sram_count == args.expect_cells else "FAIL"
        print(f"area_by_unit: standard cells {len(cells) - sram_count} against {args.expect_cells}: {verdict}")
        if verdict == "FAIL":
            sys.exit(1)

    rows = analyse(design)
    std_rows = [row for row in rows if row[2] != "SRAM macro"]
    multi = sum(row[3] for row in std_rows if row[5] > 1)
    multi_area = sum(row[4] for row in std_rows if row[5] > 1)
    print(f"area_by_unit: {multi:.0f} cells ({multi_area:.1f} um2) reach more than one group and are split evenly")

    unit_order = [unit for unit, _ in UNITS] + ["top level"]
    table("Unit (standard cells)", std_rows, lambda r: r[0], std_area, unit_order)
    pipe = [row for row in std_rows if row[0] == "update pipeline"]
    table("Update pipeline, by function", pipe, lambda r: r[1], std_area, [f for f, _ in FUNCTIONS])
    table("Kind (standard cells)", std_rows, lambda r: r[2], std_area)
    matrix("Area (um2) by unit and kind", std_rows, lambda r: r[0], unit_order)
    matrix("Update pipeline area (um2) by function and kind", pipe, lambda r: r[1], [f for f, _ in FUNCTIONS])

    # Scan: the mux lives inside the scan flop; its cost is the flop's growth
    flops = collections.Counter(cell for cell, _ in cells.values() if SEQUENTIAL.match(cell))
    scan_extra = 0.0
    for cell, n in flops.items():
        plain = cell.replace("SDFH", "DFFHQN")
        if cell.startswith("SDFH") and plain in area:
            scan_extra += n * (area[cell] - area[plain])
    print(f"\narea_by_unit: scan muxes are inside the scan flops (no separate mux cells); "
          f"the scan flops' growth over DFFHQN of the same size is {scan_extra:.1f} um2")

    groups, garea, by_unit = hold_groups(design)
    print(f"\n{'Hold buffers by the endpoints they feed':<72}  {'cells':>6}  {'area um2':>9}")
    for group in sorted(groups, key=lambda g: -groups[g]):
        print(f"{group:<72}  {groups[group]:6d}  {garea[group]:9.1f}")
    print(f"{'total':<72}  {sum(groups.values()):6d}  {sum(garea.values()):9.1f}")
    print("\nHold buffers by endpoint and function (largest 25)")
    for (kind, function), n in by_unit.most_common(25):
        print(f"  {kind:<28} {function:<28} {n:7.0f}")

    if args.def_file:
        physical = collections.Counter()
        components = 0
        with open(args.def_file) as handle:
            inside = False
            for line in handle:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside and line.lstrip().startswith("- "):
                    components += 1
                    master = line.split()[2]
                    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
                        physical[master] += 1
        print(f"\narea_by_unit: {args.def_file}: {components} components, "
              f"{components - sum(physical.values())} without taps and fill")
        for master, n in sorted(physical.items()):
            print(f"  {master:<26} {n:7d}  {n * area.get(master, 0.0):9.1f} um2")

    if args.hold:
        print(f"\nHold endpoints before repair ({args.hold}), by kind of endpoint")
        counts = collections.defaultdict(collections.Counter)
        worst = {}
        required = collections.defaultdict(list)
        by_function = collections.Counter()
        for line in open(args.hold):
            if line.startswith("#"):
                continue
            corner, slack, req, endpoint, start = line.split()
            slack = float(slack)
            label = endpoint_group(design, endpoint)
            key = (corner, label[2] + (", from input port" if "/" not in start else ""))
            counts[key]["margin"] += 1
            if slack < 0:
                counts[key]["failing"] += 1
                if corner == "fast":
                    by_function[(label[2], label[1])] += 1
            worst[key] = min(worst.get(key, slack), slack)
            if slack < 0:
                required[key].append(float(req))
        print(f"  {'corner':<6} {'endpoint':<44} {'<margin':>8} {'<0':>6} {'worst ps':>9}")
        for key in sorted(counts):
            print(f"  {key[0]:<6} {key[1]:<44} {counts[key]['margin']:8d} {counts[key]['failing']:6d} "
                  f"{worst[key]:9.1f}")
        print("  failing at FF by endpoint and function (largest 20)")
        for (kind, function), n in by_function.most_common(20):
            print(f"    {kind:<28} {function:<28} {n:6d}")

    if args.paths:
        groups = collections.defaultdict(list)
        parsed = failing_paths(args.paths)
        if not parsed:
            sys.exit(f"area_by_unit: no path read from {args.paths}")
        for path in parsed:
            label = endpoint_group(design, path["end"])
            groups[label[2]].append(path)
        print(f"\nHold paths at FF from registers under the margin ({args.paths}), medians")
        print(f"  {'endpoint':<26} {'paths':>6} {'<0':>5} {'skew':>6} {'max skew':>8} {'data':>6} "
              f"{'CRPR':>6} {'hold':>6} {'slack':>6}")
        for kind, paths in sorted(groups.items(), key=lambda item: -len(item[1])):
            skews = [p["clocks"]["capture"] - p["clocks"]["launch"] for p in paths]
            data = [p["arrival"] - p["clocks"]["launch"] for p in paths]
            crpr = [p.get("clock reconvergence pessimism", 0.0) for p in paths]
            hold = [p.get("library hold time", 0.0) for p in paths]
            slack = [p.get("slack", 0.0) for p in paths]
            failing = sum(1 for p in paths if p.get("slack", 0.0) < 0)
            print(f"  {kind:<26} {len(paths):6d} {failing:5d} {median(skews):6.1f} {max(skews):8.1f} {median(data):6.1f} "
                  f"{median(crpr):6.1f} {median(hold):6.1f} {median(slack):6.1f}")


if __name__ == "__main__":
    main()
