#!/usr/bin/env python3
import argparse
import gzip
import json
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import escaped, plain, read_chains, write_flavours  # noqa: E402

PERIOD_PS = 10000              # scan_clk
INPUT_CHANGE_PS = 2000         # scan_in moves this long after each rising edge
CANDIDATES = 3                 # heaviest cycles measured on their own
CHECKED_CYCLES = 16            # cycles in which every net is read between the edges
FUNCTIONAL_CLOCKS = ("core_clk", "hclk", "ls_clk_uhbr20", "ls_clk_uhbr10", "tp_clk_gen4", "tp_clk_gen3")
RESETS = ("core_rst_n", "ls_rst_n", "tp_rst_n", "hresetn")
TEST_CONTROLS = ("scan_mode", "scan_en")
CONSTANT = re.compile(r"\d+'[bhd]")


def fail(message):
    sys.exit(f"shift_activity: FAIL {message}")


def reference(name, port_bits):
    """Hierarchical reference to a net of the design under test."""
    bit = re.fullmatch(r"([A-Za-z_]\w*)\[(\d+)\]", name)
    return f"dut.{bit[1]}[{bit[2]}]" if bit and name in port_bits else f"dut.{escaped(name)}"


def existing(path, what):
    if not Path(path).is_file() or Path(path).stat().st_size == 0:
        fail(f"no {what} {path}")
    return Path(path)


# NETLIST
def read_netlist(path):
    """Top name, ports with their bits, and every instance with its pins bit by bit."""
    text = existing(path, "netlist").read_text()
    header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S)
    if not header or "endmodule" not in text:
        fail(f"no module in {path}")
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                 text, re.M):
        for name in (item.strip() for item in names.split(",")):
            bits = [name] if msb == "" else [f"{name}[{i}]" for i in range(int(msb), int(lsb) - 1, -1)]
            ports[name] = (direction, bits)
    body = text[header.end():text.rindex("endmodule")]
    wires = [plain(name) for name in re.findall(r"^\s*wire\s+(\\\S+ |[A-Za-z_][\w$]*)\s*;", body, re.M)]
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+ |[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    for master, name, connections in statement.findall(body):
        if master in ("wire", "input", "output", "inout", "assign", "module"):
            continue
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            value = value.strip()
            if value.startswith("{"):
                items = [item.strip() for item in value.strip("{}").split(",")]
                for position, item in enumerate(items):
                    if not CONSTANT.match(item):
                        pins[f"{pin}[{len(items) - 1 - position}]"] = plain(item)
            elif value and not CONSTANT.match(value):
                pins[pin] = plain(value)
        instances[plain(name)] = (master, pins)
    if re.search(r"^\s*assign\b", body, re.M):
        fail(f"{path} has assign statements, which the activity does not follow")
    if not instances:
        fail(f"no instances in {path}")
    nets = [bit for _, bits in ports.values() for bit in bits] + wires
    known = set(nets)
    stray = sorted({net for _, pins in instances.values() for net in pins.values() if net not in known})
    if stray:
        fail(f"{len(stray)} nets of {path} are neither wires nor ports, first {stray[0]}")
    return header.group(1), ports, nets, instances


# LIBRARY
def read_library(paths):
    """Input pin capacitance in fF, output pins and kind of every cell."""
    cells = {}
    statement = re.compile(r"^\s*(cell|pin|bus|direction|capacitance|capacitive_load_unit|function|ff|latch|statetable"
                           r"|clock_gating_integrated_cell)\s*[(:]\s*\"?([^\")\s;,]*)(?:\s*,\s*(\w+))?", re.M)
    for path in paths:
        path = existing(path, "library")
        text = (gzip.open(path, "rt") if path.suffix == ".gz" else open(path)).read()
        scale = 1.0
        cell = pin = direction = None
        for keyword, value, unit in statement.findall(text):
            if keyword == "cell":
                cell = {"caps": {}, "outputs": {}, "kind": "combinational"}
                cells[value] = cell
                pin = None
            elif cell is None:
                if keyword == "capacitive_load_unit":
                    scale = {"ff": 1.0, "pf": 1000.0}.get(unit.lower())
                    if scale is None:
                        fail(f"capacitive load unit {unit} of {path} not understood")
            elif keyword in ("pin", "bus"):
                pin, direction = value, None
            elif keyword == "direction" and pin:
                direction = value
                if direction == "output":
                    cell["outputs"][pin] = False
            elif keyword == "function" and pin and direction == "output":
                cell["outputs"][pin] = True
            elif keyword == "capacitance" and pin and direction == "input":
                cell["caps"][pin] = float(value) * scale
            elif keyword in ("ff", "latch", "statetable") and cell["kind"] != "clock gate":
                cell["kind"] = "sequential"
            elif keyword == "clock_gating_integrated_cell":
                cell["kind"] = "clock gate"
        if not cells:
            fail(f"no cells in library {path}")
    for cell in cells.values():
        if cell["kind"] == "combinational" and not all(cell["outputs"].values()):
            cell["kind"] = "sequential"
    return cells


def cone(starts, instances, cells):
    """Nets that can follow the start nets within one time step."""
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    reached = set(starts)
    pending = list(starts)
    while pending:
        for name, pin in loads.get(pending.pop(), []):
            master, pins = instances[name]
            cell = cells[master]
            if pin in cell["outputs"]:
                continue
            if cell["kind"] == "sequential" or (cell["kind"] == "clock gate" and pin != "CLK"):
                continue
            for output in cell["outputs"]:
                net = pins.get(output)
                if net and net not in reached:
                    reached.add(net)
                    pending.append(net)
    return reached


# WIRE CAPACITANCE
def read_spef_caps(path):
    """Wire capacitance in fF by net."""
    names = {}
    caps = {}
    scale = None
    with existing(path, "SPEF").open() as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                if scale is None:
                    fail(f"{path} gives nets ahead of its capacitance unit")
                _, net, total = line.split()[:3]
                caps[names.get(net, net).replace("\\", "")] = float(total) * scale
            elif line.startswith("*") and line[1:2].isdigit():
                index, name = line.split(maxsplit=1)
                names[index] = name.strip()
            elif line.startswith("*C_UNIT"):
                _, value, unit = line.split()
                scale = float(value) * {"FF": 1.0, "PF": 1000.0}.get(unit.upper(), float("nan"))
                if scale != scale:
                    fail(f"capacitance unit {unit} of {path} not understood")
    if scale is None or not caps:
        fail(f"no capacitance unit or no nets in {path}")
    return caps


def net_weights(nets, instances, wire_caps, cells):
    loads = dict.fromkeys(nets, 0.0)
    for master, pins in instances.values():
        caps = cells[master]["caps"] if pins else {}
        for pin, net in pins.items():
            loads[net] += caps.get(pin.split("[")[0], 0.0)
    missing = [net for net in nets if net not in wire_caps]
    loaded = [net for net in missing if loads[net] > 0]
    if loaded:
        fail(f"{len(loaded)} loaded nets have no parasitics, first {loaded[0]}")
    return [round(1000 * (wire_caps.get(net, 0.0) + loads[net])) for net in nets], missing


# TESTBENCH
def write_bench(path, top, ports, chains, macros, nets, cones, fill, window, out):
    count = len(nets)
    words = (count + 63) // 64
    index = {net: i for i, net in enumerate(nets)}
    port_bits = {bit for _, bits in ports.values() for bit in bits}
    lines = ["`timescale 1ns/1ps", "module tb_shift_power;", ""]
    lines.append(f"  localparam int FILL = {fill};")
    lines.append(f"  localparam int WINDOW = {window};")
    lines.append(f"  localparam int NETS = {count};")
    lines.append(f"  localparam int SLOTS = {CANDIDATES};")
    lines.append(f"  localparam int CHECKED = {CHECKED_CYCLES};")
    lines.append(f"  localparam longint PERIOD = {PERIOD_PS};")
    lines.append("")
    lines.append("  logic       scan_clk = 1'b0;")
    lines.append("  logic [7:0] scan_in = '0;")
    lines.append("  wire  [7:0] scan_out;")
    lines.append("")

    connections = []
    for name, (direction, _) in ports.items():
        if name in ("scan_clk", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction != "input":
            connections.append(f".{name}()")
        elif name in TEST_CONTROLS or name in RESETS:
            connections.append(f".{name}(1'b1)")
        else:
            connections.append(f".{name}('0)")
    lines.append("  // DESIGN IN SHIFT")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {item}" for item in connections))
    lines.append("  );")
    lines.append("")

    lines.append("  // CHAIN FLOPS")
    for chain in chains:
        k = chain["index"]
        lines.append(f"  wire [{chain['count'] - 1}:0] state_{k};")
        for position, name in enumerate(chain["flops"]):
            lines.append(f"  assign state_{k}[{position}] = dut.{escaped(name)}.QN;")
    lines.append("")

    # Enables are sampled at the macro's own clock pin, as the macro takes them.
    lines.append("  // REGISTER FILE ENABLES")
    lines.append("  bit counting = 1'b0;")
    for kind in ("write", "read"):
        lines.append(f"  int {kind}_edges [{len(macros)}];")
        lines.append(f"  int {kind}_active [{len(macros)}];")
        lines.append(f"  int {kind}_unknown [{len(macros)}];")
    for number, (name, _) in enumerate(macros):
        for kind, clock, enable in (("write", "wclk", "wen_in"), ("read", "rclk", "ren_in")):
            pin = f"dut.{escaped(name)}.{enable}"
            lines.append(f"  always @(posedge dut.{escaped(name)}.{clock}) if (counting) begin")
            lines.append(f"    {kind}_edges[{number}]++;")
            lines.append(f"    if ({pin} === 1'b1) {kind}_active[{number}]++;")
            lines.append(f"    else if ({pin} !== 1'b0) {kind}_unknown[{number}]++;")
            lines.append("  end")
    lines.append("")

    lines.append("  // NET ACTIVITY")
    lines.append("  int unsigned weight [NETS];       // aF, wire and input pins")
    lines.append("  logic        value [NETS];        // at the last sample")
    lines.append(f"  logic [63:0] seen [{words}];")
    lines.append("  longint      changed_at [NETS];")
    lines.append("  longint      high_ps [NETS];")
    lines.append("  longint      unknown_ps [NETS];")
    lines.append("  int          toggles [NETS];")
    lines.append("  int          outside = 0;          // changes that the cones missed")
    lines.append("")
    lines.append("  // CYCLE ACTIVITY")
    lines.append("  int          cycle = -1;")
    lines.append("  longint      cycle_start;")
    lines.append("  longint      cycle_weight [WINDOW];")
    lines.append("  int          cycle_toggles [WINDOW];")
    lines.append("  int          stamp [NETS];")
    lines.append("  int          net_cycle_toggles [NETS];")
    lines.append("  longint      net_cycle_high [NETS];")
    lines.append("  longint      net_cycle_unknown [NETS];")
    lines.append("  longint      net_cycle_from [NETS];")
    lines.append("  longint      slot_weight [SLOTS];")
    lines.append("  int          slot_cycle [SLOTS];")
    lines.append("  int          slot_toggles [SLOTS][NETS];")
    lines.append("  longint      slot_high [SLOTS][NETS];")
    lines.append("  longint      slot_unknown [SLOTS][NETS];")
    lines.append("")
    lines.append("  function automatic void note(int i, longint at, logic v);")
    lines.append("    logic old = value[i];")
    lines.append("    value[i] = v;")
    lines.append("    if (cycle < 0) return;")
    lines.append("    if (old === 1'b1) high_ps[i] += at - changed_at[i];")
    lines.append("    else if (old !== 1'b0) unknown_ps[i] += at - changed_at[i];")
    lines.append("    changed_at[i] = at;")
    lines.append("    if (stamp[i] != cycle) begin")
    lines.append("      stamp[i] = cycle;")
    lines.append("      net_cycle_toggles[i] = 0;")
    lines.append("      net_cycle_high[i] = 0;")
    lines.append("      net_cycle_unknown[i] = 0;")
    lines.append("      net_cycle_from[i] = cycle_start;")
    lines.append("    end")
    lines.append("    if (old === 1'b1) net_cycle_high[i] += at - net_cycle_from[i];")
    lines.append("    else if (old !== 1'b0) net_cycle_unknown[i] += at - net_cycle_from[i];")
    lines.append("    net_cycle_from[i] = at;")
    lines.append("    if ((old === 1'b0 && v === 1'b1) || (old === 1'b1 && v === 1'b0)) begin")
    lines.append("      toggles[i]++;")
    lines.append("      net_cycle_toggles[i]++;")
    lines.append("      cycle_toggles[cycle]++;")
    lines.append("      cycle_weight[cycle] += weight[i];")
    lines.append("    end")
    lines.append("  endfunction")
    lines.append("")

    # Nets are read once their time step has settled, so that a zero-delay race
    # within the step never counts as toggles.
    lines.append("  function automatic int sample_all(longint at);")
    lines.append("    logic [63:0] w;")
    lines.append("    int changes = 0;")
    for word in range(words):
        group = nets[64 * word:64 * (word + 1)]
        bits = ", ".join(reference(net, port_bits) for net in reversed(group))
        if len(group) < 64:
            bits = f"{64 - len(group)}'b0, {bits}"
        lines.append(f"    w = {{{bits}}};")
        lines.append(f"    if (w !== seen[{word}]) begin")
        lines.append(f"      for (int b = 0; b < {len(group)}; b++) if (w[b] !== value[{64 * word} + b]) begin")
        lines.append(f"        note({64 * word} + b, at, w[b]);")
        lines.append("        changes++;")
        lines.append("      end")
        lines.append(f"      seen[{word}] = w;")
        lines.append("    end")
    lines.append("    return changes;")
    lines.append("  endfunction")
    lines.append("")
    for name, members in cones:
        lines.append(f"  function automatic void sample_{name}(longint at);")
        lines.append("    logic v;")
        for net in sorted(members, key=index.get):
            i = index[net]
            lines.append(f"    v = {reference(net, port_bits)};")
            lines.append(f"    if (v !== value[{i}]) begin note({i}, at, v); seen[{i // 64}][{i % 64}] = v; end")
        lines.append("  endfunction")
        lines.append("")

    lines.append("  function automatic void close_cycle(longint finish);")
    lines.append("    int lowest = 0;")
    lines.append("    for (int s = 1; s < SLOTS; s++) if (slot_weight[s] < slot_weight[lowest]) lowest = s;")
    lines.append("    if (cycle_weight[cycle] > slot_weight[lowest]) begin")
    lines.append("      slot_weight[lowest] = cycle_weight[cycle];")
    lines.append("      slot_cycle[lowest] = cycle;")
    lines.append("      for (int i = 0; i < NETS; i++) begin")
    lines.append("        bit touched = stamp[i] == cycle;")
    lines.append("        longint from = touched ? net_cycle_from[i] : cycle_start;")
    lines.append("        slot_toggles[lowest][i] = touched ? net_cycle_toggles[i] : 0;")
    lines.append("        slot_high[lowest][i] = (touched ? net_cycle_high[i] : 0) + (value[i] === 1'b1 ? finish - from : 0);")
    lines.append("        slot_unknown[lowest][i] = (touched ? net_cycle_unknown[i] : 0)")
    lines.append("                                  + (value[i] !== 1'b0 && value[i] !== 1'b1 ? finish - from : 0);")
    lines.append("      end")
    lines.append("    end")
    lines.append("    cycle++;")
    lines.append("    cycle_start = finish;")
    lines.append("  endfunction")
    lines.append("")

    # Between the edges only the nets behind scan_in and behind scan_clk can
    # move, so only they are read there. For the first cycles every net is read
    # as well, and a change that the two cones missed fails the run.
    lines.append("  // SHIFT")
    lines.append("  longint edge_at;")
    lines.append("")
    lines.append("  task automatic shift_cycle();")
    lines.append("    scan_clk = 1'b1;")
    lines.append("    #1 if (counting) void'(sample_all(edge_at));")
    lines.append(f"    #{INPUT_CHANGE_PS // 1000 - 1} scan_in = $urandom;")
    lines.append("    #1 if (counting) begin")
    lines.append(f"      sample_scan_in_cone(edge_at + {INPUT_CHANGE_PS});")
    lines.append(f"      if (cycle < CHECKED) outside += sample_all(edge_at + {INPUT_CHANGE_PS});")
    lines.append("    end")
    lines.append(f"    #{PERIOD_PS // 2000 - INPUT_CHANGE_PS // 1000 - 1} scan_clk = 1'b0;")
    lines.append("    #2 if (counting) begin")
    lines.append(f"      sample_scan_clk_cone(edge_at + {PERIOD_PS // 2});")
    lines.append(f"      if (cycle < CHECKED) outside += sample_all(edge_at + {PERIOD_PS // 2});")
    lines.append("    end")
    lines.append("    edge_at += PERIOD;")
    lines.append("    if (counting) close_cycle(edge_at);")
    lines.append(f"    #{PERIOD_PS // 2000 - 2};")
    lines.append("  endtask")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    int unknown;")
    lines.append("    int file;")
    lines.append("    unknown = 0;")
    lines.append(f"    $readmemh(\"{out / 'weights.hex'}\", weight);")
    lines.append("    foreach (stamp[i]) stamp[i] = -1;")
    lines.append("    foreach (slot_weight[s]) slot_weight[s] = -1;")
    lines.append("    scan_in = $urandom;")
    lines.append(f"    #{PERIOD_PS // 1000};")
    lines.append("    edge_at = PERIOD;")
    lines.append("    repeat (FILL) shift_cycle();")
    lines.append("")
    lines.append("    // Every chain flop must be known once the longest chain has filled.")
    for chain in chains:
        lines.append(f"    foreach (state_{chain['index']}[i]) if ($isunknown(state_{chain['index']}[i])) unknown++;")
    lines.append("    $display(\"SHIFT FILL edges %0d unknown_flops %0d\", FILL, unknown);")
    lines.append("    void'(sample_all(edge_at));")
    lines.append("    foreach (changed_at[i]) changed_at[i] = edge_at;")
    lines.append("    cycle = 0;")
    lines.append("    cycle_start = edge_at;")
    lines.append("    counting = 1'b1;")
    lines.append("    $display(\"SHIFT WINDOW start_ps %0d cycles %0d\", edge_at, WINDOW);")
    lines.append("    repeat (WINDOW) shift_cycle();")
    lines.append("    counting = 1'b0;")
    lines.append("    foreach (value[i]) begin")
    lines.append("      if (value[i] === 1'b1) high_ps[i] += edge_at - changed_at[i];")
    lines.append("      else if (value[i] !== 1'b0) unknown_ps[i] += edge_at - changed_at[i];")
    lines.append("    end")
    lines.append("    $display(\"SHIFT WINDOW end_ps %0d cycles %0d checked %0d outside %0d\", edge_at, cycle, CHECKED, outside);")
    for number, (name, master) in enumerate(macros):
        lines.append(f"    $display(\"REGFILE {name} {master} write_edges %0d write_active %0d write_unknown %0d "
                     f"read_edges %0d read_active %0d read_unknown %0d\", write_edges[{number}], "
                     f"write_active[{number}], write_unknown[{number}], read_edges[{number}], read_active[{number}], "
                     f"read_unknown[{number}]);")
    lines.append("")
    lines.append("    // ACTIVITY FILES")
    lines.append(f"    file = $fopen(\"{out / 'window_nets.txt'}\", \"w\");")
    lines.append("    foreach (toggles[i]) $fwrite(file, \"%0d %0d %0d %0d\\n\", i, toggles[i], high_ps[i], unknown_ps[i]);")
    lines.append("    $fclose(file);")
    lines.append(f"    file = $fopen(\"{out / 'cycles.txt'}\", \"w\");")
    lines.append("    foreach (cycle_weight[c]) $fwrite(file, \"%0d %0d %0d\\n\", c, cycle_weight[c], cycle_toggles[c]);")
    lines.append("    $fclose(file);")
    lines.append("    for (int s = 0; s < SLOTS; s++) begin")
    lines.append(f"      file = $fopen($sformatf(\"{out}/slot_%0d.txt\", s), \"w\");")
    lines.append("      $fwrite(file, \"cycle %0d weight %0d\\n\", slot_cycle[s], slot_weight[s]);")
    lines.append("      for (int i = 0; i < NETS; i++)")
    lines.append("        $fwrite(file, \"%0d %0d %0d %0d\\n\", i, slot_toggles[s][i], slot_high[s][i], slot_unknown[s][i]);")
    lines.append("      $fclose(file);")
    lines.append("    end")
    lines.append("    $display(\"SHIFT ACTIVITY written\");")
    lines.append("    if (unknown != 0) $error(\"SHIFT FAIL %0d chain flops unknown after the fill\", unknown);")
    lines.append("    if (outside != 0) $error(\"SHIFT FAIL %0d changes between the edges outside the cones\", outside);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# PREPARE
def prepare(args):
    started = time.time()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for stale in out.glob("*"):
        if stale.is_file():
            stale.unlink()
    top, ports, nets, instances = read_netlist(args.netlist)
    chains = read_chains(existing(args.chains, "chain list"))
    if len(chains) != args.chain_count:
        fail(f"{len(chains)} chains listed, {args.chain_count} expected")
    for name in ("scan_clk", "scan_in", "scan_out") + TEST_CONTROLS + FUNCTIONAL_CLOCKS + RESETS:
        if name not in ports:
            fail(f"port {name} missing from {args.netlist}")
    for chain in chains:
        missing = [name for name in chain["flops"] if name not in instances]
        if missing:
            fail(f"chain {chain['index']} lists {len(missing)} flops that the netlist lacks, first {missing[0]}")
    macros = sorted((name, master) for name, (master, _) in instances.items() if master.startswith("fakeregfile_"))
    if not macros:
        fail(f"no register file macros in {args.netlist}")

    cells = read_library(args.liberty)
    masters = {master for master, pins in instances.values() if pins}
    unknown_masters = sorted(masters - set(cells))
    if unknown_masters:
        fail(f"{len(unknown_masters)} cells of the netlist are in no library, first {unknown_masters[0]}")
    weights, without_wire = net_weights(nets, instances, read_spef_caps(args.spef), cells)
    (out / "weights.hex").write_text("".join(f"{weight:x}\n" for weight in weights))
    (out / "nets.txt").write_text("".join(f"{number} {net}\n" for number, net in enumerate(nets)))
    cones = [("scan_in_cone", cone(ports["scan_in"][1], instances, cells)),
             ("scan_clk_cone", cone(ports["scan_clk"][1], instances, cells))]
    (out / "clock_nets.txt").write_text("".join(f"{net}\n" for net in sorted(cones[1][1])))

    longest = max(chain["count"] for chain in chains)
    fill, window = longest, 2 * longest
    write_bench(out / "tb_shift_power.sv", top, ports, chains, macros, nets, cones, fill, window, out)
    write_flavours(out / "flavours.v", {master for master, _ in instances.values()}, args.cell_models)
    kit = sorted(str(path) for path in Path(args.cell_models).glob("asap7sc7p5t_*.v"))
    kit.append(str(Path(args.cell_models) / "empty.v"))
    files = [str(out / "tb_shift_power.sv"), str(Path(args.netlist).resolve()), str(out / "flavours.v")]
    files += [str(Path(macro).resolve()) for macro in args.macro_models] + kit
    (out / "files.f").write_text("\n".join(files) + "\n")

    held = ["port\tbits\tvalue"]
    for name, (direction, bits) in ports.items():
        if direction == "input":
            value = ("clock" if name == "scan_clk" else "random" if name == "scan_in"
                     else "1" if name in TEST_CONTROLS + RESETS else "0")
            held.append(f"{name}\t{len(bits)}\t{value}")
    (out / "ports.tsv").write_text("\n".join(held) + "\n")
    window_info = {"started": started, "top": top, "period_ps": PERIOD_PS, "fill": fill, "window": window,
                   "nets": len(nets),
                   "nets_without_wire_cap": len(without_wire), "candidates": CANDIDATES,
                   "scan_in_cone": len(cones[0][1]), "scan_clk_cone": len(cones[1][1]),
                   "macros": [name for name, _ in macros]}
    (out / "window.json").write_text(json.dumps(window_info, indent=1) + "\n")
    print(f"shift_activity: {top}, {len(chains)} chains, longest {longest}, fill {fill} and window {window} cycles, "
          f"{len(nets)} nets ({len(without_wire)} without SPEF capacitance), {len(cones[0][1])} behind scan_in, "
          f"{len(cones[1][1])} behind scan_clk, {len(macros)} register files")


# ACTIVITY
def saif_name(name):
    return re.sub(r"([\[\]\\/])", r"\\\1", name)


def write_saif(path, design, instances, port_bits, duration_ps, activity):
    """Activity as SAIF, every pin of a net carrying the net's figures."""
    def entry(pin, net):
        toggles, high, unknown = activity[net]
        return (f"      ({saif_name(pin)} (T0 {duration_ps - high - unknown}) (T1 {high}) (TX {unknown}) "
                f"(TC {toggles}) (IG 0))")

    lines = ["(SAIFILE", "(SAIFVERSION \"2.0\")", "(DIRECTION \"backward\")", f"(DESIGN \"{design}\")",
             "(PROGRAM_NAME \"scripts/shift_activity.py\")", "(DIVIDER / )", "(TIMESCALE 1 ps)",
             f"(DURATION {duration_ps})", "(INSTANCE tb_shift_power", "  (INSTANCE dut", "    (NET"]
    lines += [entry(bit, bit) for bit in port_bits]
    lines.append("    )")
    pins = 0
    for name, (_, connections) in instances.items():
        if not connections:
            continue
        lines.append(f"    (INSTANCE {saif_name(name)}")
        lines.append("     (NET")
        lines += [entry(pin, net) for pin, net in connections.items()]
        lines.append("     )")
        lines.append("    )")
        pins += len(connections)
    lines += ["  )", ")", ")"]
    Path(path).write_text("\n".join(lines) + "\n")
    return pins + len(port_bits)


def read_figures(path, nets, duration_ps):
    figures = {}
    text = existing(path, "activity file").read_text().splitlines()
    head = text[0] if text and text[0].startswith("cycle ") else None
    for line in text[1 if head else 0:]:
        fields = line.split()
        if len(fields) != 4 or not all(field.isdigit() for field in fields):
            fail(f"line not understood in {path}: {line}")
        number, toggles, high, unknown = (int(field) for field in fields)
        if number >= len(nets) or high + unknown > duration_ps:
            fail(f"line out of range in {path}: {line}")
        figures[nets[number]] = (toggles, high, unknown)
    if len(figures) != len(nets):
        fail(f"{path} gives {len(figures)} nets, the bench watched {len(nets)}")
    return head, figures


def activity(args):
    out = Path(args.out)
    info = json.loads(existing(out / "window.json", "window description").read_text())
    log = existing(out / "sim.log", "simulation log").read_text(errors="replace")
    if args.status != 0:
        fail(f"the simulator exited with {args.status}, see {out / 'sim.log'}")
    fill = re.search(r"^SHIFT FILL edges (\d+) unknown_flops (\d+)$", log, re.M)
    start = re.search(r"^SHIFT WINDOW start_ps (\d+) cycles (\d+)$", log, re.M)
    end = re.search(r"^SHIFT WINDOW end_ps (\d+) cycles (\d+) checked (\d+) outside (\d+)$", log, re.M)
    if not (fill and start and end and "SHIFT ACTIVITY written" in log):
        fail(f"the bench did not report its fill, window and activity in {out / 'sim.log'}")
    if int(fill[2]) != 0:
        fail(f"{fill[2]} chain flops unknown after {fill[1]} edges")
    if int(end[2]) != info["window"] or int(end[1]) - int(start[1]) != info["window"] * info["period_ps"]:
        fail(f"the window holds {end[2]} cycles over {int(end[1]) - int(start[1])} ps, {info['window']} expected")
    if int(end[4]) != 0:
        fail(f"{end[4]} net changes between the edges lay outside the scan_in and scan_clk cones")

    # Register files
    rows = ["instance\tcell\twrite_edges\twrite_active\twrite_unknown\tread_edges\tread_active\tread_unknown"]
    pattern = re.compile(r"^REGFILE (\S+) (\S+) write_edges (\d+) write_active (\d+) write_unknown (\d+) "
                         r"read_edges (\d+) read_active (\d+) read_unknown (\d+)$", re.M)
    macros = {match[1]: match.groups() for match in pattern.finditer(log)}
    if sorted(macros) != sorted(info["macros"]):
        fail(f"the log reports {len(macros)} register files, the netlist holds {len(info['macros'])}")
    rows += ["\t".join(macros[name]) for name in info["macros"]]
    (out / "regfiles.tsv").write_text("\n".join(rows) + "\n")

    # Window and heaviest cycles
    nets = [line.split(" ", 1)[1] for line in existing(out / "nets.txt", "net list").read_text().splitlines()]
    period = info["period_ps"]
    duration = info["window"] * period
    _, window = read_figures(out / "window_nets.txt", nets, duration)
    cycles = []
    for line in existing(out / "cycles.txt", "cycle file").read_text().splitlines():
        fields = line.split()
        if len(fields) != 3 or not all(field.isdigit() for field in fields):
            fail(f"line not understood in {out / 'cycles.txt'}: {line}")
        cycles.append(tuple(int(field) for field in fields))
    if [cycle for cycle, _, _ in cycles] != list(range(info["window"])):
        fail(f"{out / 'cycles.txt'} does not hold every cycle of the window once")
    if sum(toggles for _, _, toggles in cycles) != sum(toggles for toggles, _, _ in window.values()):
        fail("the toggles of the cycles do not add up to those of the window")
    candidates = []
    for slot in range(info["candidates"]):
        head, figures = read_figures(out / f"slot_{slot}.txt", nets, period)
        match = re.fullmatch(r"cycle (\d+) weight (\d+)", head or "")
        if not match or int(match[1]) >= len(cycles) or cycles[int(match[1])][1] != int(match[2]):
            fail(f"slot {slot} names no cycle of the window with its weight ({head})")
        if sum(toggles for toggles, _, _ in figures.values()) != cycles[int(match[1])][2]:
            fail(f"slot {slot} does not hold the toggles of cycle {match[1]}")
        candidates.append((int(match[2]), int(match[1]), figures))
    candidates.sort(key=lambda item: (-item[0], item[1]))
    ranked = sorted(cycles, key=lambda item: (-item[1], item[0]))
    if [cycle for _, cycle, _ in candidates] != [cycle for cycle, _, _ in ranked[:len(candidates)]]:
        fail("the cycles kept by the bench are not the heaviest of the window")

    top, ports, _, instances = read_netlist(args.netlist)
    if top != info["top"]:
        fail(f"{args.netlist} holds {top}, the bench was written for {info['top']}")
    port_bits = [bit for _, bits in ports.values() for bit in bits]
    pins = write_saif(out / "window.saif", top, instances, port_bits, duration, window)
    for rank, (_, _, figures) in enumerate(candidates, 1):
        write_saif(out / f"cycle_{rank}.saif", top, instances, port_bits, period, figures)
    with (out / "cycles.tsv").open("w") as table:
        table.write("cycle\tweighted_ff\ttoggles\trank\n")
        ranks = {cycle: rank for rank, (cycle, _, _) in enumerate(ranked, 1)}
        for cycle, weight, toggles in cycles:
            table.write(f"{cycle}\t{weight / 1000:.3f}\t{toggles}\t{ranks[cycle]}\n")

    # The tool takes a clock pin's activity from the clock, so every simulated
    # net behind scan_clk must toggle as the constraints define scan_clk.
    clock_nets = existing(out / "clock_nets.txt", "clock net list").read_text().split()
    off_rate = sorted(net for net in clock_nets if window[net][:2] != (2 * info["window"], duration // 2))
    if off_rate:
        fail(f"{len(off_rate)} nets behind scan_clk do not follow it, first {off_rate[0]} {window[off_rate[0]]}")

    toggling = sum(1 for toggles, _, _ in window.values() if toggles)
    with (out / "unknown_nets.tsv").open("w") as table:
        table.write("net\tunknown_ps\ttoggles\n")
        for net, (toggles, _, unknown_ps) in window.items():
            if unknown_ps:
                table.write(f"{net}\t{unknown_ps}\t{toggles}\n")
    unknown = sum(1 for _, _, unknown_ps in window.values() if unknown_ps)
    unknown_throughout = sum(1 for _, _, unknown_ps in window.values() if unknown_ps == duration)
    mean = sum(weight for _, weight, _ in cycles) / len(cycles) / 1e6
    summary = [f"window {info['window']} cycles of {period} ps after a fill of {info['fill']}, "
               f"{info['nets']} nets, {pins} pins",
               f"toggles {sum(toggles for _, _, toggles in cycles)}, nets toggling {toggling}, "
               f"nets unknown at some time {unknown}, throughout {unknown_throughout}",
               f"clock nets behind scan_clk {len(clock_nets)}, all at its rate and duty",
               f"weighted toggles per cycle mean {mean:.3f} pF, "
               f"highest {ranked[0][1] / 1e6:.3f} pF (cycle {ranked[0][0]}), "
               f"lowest {ranked[-1][1] / 1e6:.3f} pF (cycle {ranked[-1][0]})",
               f"cone check: {end[3]} cycles read in full between the edges, {end[4]} changes outside the cones"]
    for rank, (weight, cycle, _) in enumerate(candidates, 1):
        summary.append(f"candidate {rank} cycle {cycle} weighted {weight / 1e6:.3f} pF")
    if len(ranked) > len(candidates):
        following = ranked[len(candidates)]
        summary.append(f"first cycle left out: {following[0]} weighted {following[1] / 1e6:.3f} pF")
    (out / "activity.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    return 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="step", required=True)
    step = sub.add_parser("prepare")
    step.add_argument("--netlist", required=True)
    step.add_argument("--chains", required=True)
    step.add_argument("--spef", required=True)
    step.add_argument("--liberty", nargs="+", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--cell-models", required=True)
    step.add_argument("--macro-models", nargs="+", required=True)
    step.add_argument("--chain-count", type=int, default=8)
    step = sub.add_parser("activity")
    step.add_argument("--netlist", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--status", type=int, required=True)
    args = parser.parse_args()
    if args.step == "prepare":
        prepare(args)
        return 0
    return activity(args)


if __name__ == "__main__":
    sys.exit(main())
