#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TAIL = 64                      # bits seen at each scan_out after its chain has filled
PERIOD_NS = 10.0               # scan_clk
FLOP_MASTER = re.compile(r"SDFHx\d_ASAP7_75t_(R|L|SL)$")
BUFFER_MASTER = re.compile(r"(BUF|HB\d)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER_MASTER = re.compile(r"(CK)?INV\w*_ASAP7_75t_(R|L|SL)$")


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


# NETLIST
def read_netlist(path):
    text = Path(path).read_text()
    header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"scan_shift: no module in {path}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    body = text[header.end():text.rindex("endmodule")]
    instances = {}
    drivers = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+ |[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    for master, name, pins in statement.findall(body):
        if master in ("wire", "input", "output", "assign"):
            continue
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
        instances[plain(name)] = (master, connections)
        output = "QN" if FLOP_MASTER.match(master) else "Y"
        if output in connections:
            drivers[plain(connections[output])] = plain(name)
    for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
        drivers.setdefault(plain(target), ("assign", plain(source)))
    return header.group(1), ports, instances, drivers


def trace(instances, drivers, scan_in, scan_out, limit):
    """Flops from scan_in to scan_out, and the inverters between them."""
    flops = []
    inverters = 0
    net = scan_out
    for _ in range(limit):
        if net == scan_in:
            return list(reversed(flops)), inverters, None
        driver = drivers.get(net)
        if driver is None:
            return list(reversed(flops)), inverters, f"net {net} has no driver"
        if isinstance(driver, tuple):
            net = driver[1]
            continue
        master, connections = instances[driver]
        if FLOP_MASTER.match(master):
            flops.append(driver)
            net = plain(connections.get("SI", ""))
        elif BUFFER_MASTER.match(master):
            net = plain(connections.get("A", ""))
        elif INVERTER_MASTER.match(master):
            inverters += 1
            net = plain(connections.get("A", ""))
        else:
            return list(reversed(flops)), inverters, f"{driver} ({master}) sits on the chain"
    return list(reversed(flops)), inverters, "no way back to the scan input"


# CHAIN LIST
def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        head = re.match(r"chain (\d+) domain (\w+) flops (\d+) (\S+) (\S+)$", line)
        if head:
            chains.append({"index": int(head[1]), "domain": head[2], "count": int(head[3]),
                           "scan_in": head[4], "scan_out": head[5], "flops": []})
        elif line.startswith("  ") and chains:
            chains[-1]["flops"].append(plain(line))
        elif line.strip():
            sys.exit(f"scan_shift: line not understood in {path}: {line}")
    for chain in chains:
        if len(chain["flops"]) != chain["count"]:
            sys.exit(f"scan_shift: chain {chain['index']} lists {len(chain['flops'])} flops, header says {chain['count']}")
    return chains


# PATTERN
def pattern(index, length):
    # A marker carrying the chain number leads, so that a chain that is one
    # period of the background too long or short, or joined to another chain,
    # still shows a wrong bit.
    marker = "1110" + format(index, "04b") + "1011"
    background = "0011" * (length // 4 + 1)
    return (marker + background)[:length]


def verilog_bits(bits):
    return f"{len(bits)}'b" + "".join(reversed(bits))


# TESTBENCH
def write_bench(path, top, ports, chains, cycles):
    lines = ["`timescale 1ns/1ps", "module tb_scan_shift;", ""]
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append("")
    lines.append("  // STIMULUS AND EXPECTED FLOP STATES")
    for chain in chains:
        k = chain["index"]
        length = chain["count"]
        bits = pattern(k, cycles)
        state = [str(int(bits[cycles - i]) ^ (i & 1)) for i in range(1, length + 1)]
        lines.append(f"  localparam int LENGTH_{k} = {length};")
        lines.append(f"  localparam logic [{cycles - 1}:0] PATTERN_{k} = {verilog_bits(bits)};")
        lines.append(f"  localparam logic [{length - 1}:0] STATE_{k} = {verilog_bits(state)};")
    lines.append("")
    lines.append("  logic       scan_clk = 1'b0;")
    lines.append("  logic [7:0] scan_in = '0;")
    lines.append("  wire  [7:0] scan_out;")
    lines.append("  int         errors = 0;")
    lines.append("")

    # Functional clocks stay low, resets released, scan mode and enable high.
    connections = []
    for name, (direction, width) in ports.items():
        if name in ("scan_clk", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "output":
            connections.append(f".{name}()")
        elif name in ("scan_mode", "scan_en") or name.endswith("rst_n") or name == "hresetn":
            connections.append(f".{name}(1'b1)")
        else:
            connections.append(f".{name}('0)")
    lines.append("  // DESIGN IN SHIFT")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {item}" for item in connections))
    lines.append("  );")
    lines.append("")

    lines.append("  // CHAIN FLOPS IN SHIFT ORDER")
    for chain in chains:
        k = chain["index"]
        lines.append(f"  wire [{chain['count'] - 1}:0] state_{k};")
        for position, name in enumerate(chain["flops"]):
            lines.append(f"  assign state_{k}[{position}] = dut.{escaped(name)}.QN;")
    lines.append("")

    lines.append("  // SHIFT")
    lines.append("  int first_known [8];")
    lines.append("  int mismatches [8];")
    lines.append("  int order_errors [8];")
    lines.append("")
    lines.append("  task automatic look(input int k, input int edge_count, input int length, input logic [CYCLES-1:0] bits, input logic out);")
    lines.append("    logic expected;")
    lines.append("    if (first_known[k] < 0 && !$isunknown(out)) first_known[k] = edge_count;")
    lines.append("    if (edge_count < length) return;")
    lines.append("    expected = bits[edge_count - length] ^ length[0];")
    lines.append("    if (out !== expected) begin")
    lines.append("      mismatches[k]++;")
    lines.append("      if (mismatches[k] <= 5)")
    lines.append("        $display(\"SCAN MISMATCH chain %0d scan_out[%0d] after edge %0d is %b, expected %b\", k, k, edge_count, out, expected);")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    foreach (first_known[k]) first_known[k] = -1;")
    lines.append("    for (int n = 0; n < CYCLES; n++) begin")
    for chain in chains:
        k = chain["index"]
        lines.append(f"      scan_in[{k}] = PATTERN_{k}[n];")
    lines.append(f"      #{PERIOD_NS / 4} scan_clk = 1'b1;")
    lines.append(f"      #{PERIOD_NS / 2};")
    for chain in chains:
        k = chain["index"]
        lines.append(f"      look({k}, n + 1, LENGTH_{k}, PATTERN_{k}, scan_out[{k}]);")
    lines.append(f"      #{PERIOD_NS / 4} scan_clk = 1'b0;")
    lines.append("    end")
    lines.append("")
    lines.append("    // Each flop must hold the bit that its place in the chain gives.")
    for chain in chains:
        k = chain["index"]
        lines.append(f"    for (int i = 0; i < LENGTH_{k}; i++) begin")
        lines.append(f"      if (state_{k}[i] !== STATE_{k}[i]) begin")
        lines.append(f"        order_errors[{k}]++;")
        lines.append(f"        if (order_errors[{k}] <= 5)")
        lines.append(f"          $display(\"SCAN ORDER chain {k} flop %0d holds %b, expected %b\", i + 1, state_{k}[i], STATE_{k}[i]);")
        lines.append("      end")
        lines.append("    end")
    lines.append("")
    for chain in chains:
        k = chain["index"]
        lines.append(f"    $display(\"SCAN CHAIN {k} length %0d first_known %0d mismatches %0d order_errors %0d\", "
                     f"LENGTH_{k}, first_known[{k}], mismatches[{k}], order_errors[{k}]);")
        lines.append(f"    if (first_known[{k}] != LENGTH_{k} || mismatches[{k}] != 0 || order_errors[{k}] != 0) errors++;")
    lines.append("    if (errors == 0) $display(\"SCAN SHIFT PASS\");")
    lines.append("    else $error(\"SCAN SHIFT FAIL on %0d chains\", errors);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# THRESHOLD FLAVOUR MODELS
# The kit ships models of its RVT cells only. The LVT and SLVT cells have the
# same function, so each is given a module that holds its RVT twin.
def write_flavours(path, masters, model_dir):
    headers = {}
    for model in sorted(Path(model_dir).glob("*.v")):
        text = model.read_text(errors="replace")
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(\((.*?)\))?\s*;(.*?)endmodule", text, re.S | re.M):
            name, _, port_list, body = match.groups()
            ports = [port.strip() for port in (port_list or "").split(",") if port.strip()]
            directions = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+(?:reg\s+)?([^;]+);", body, re.M):
                for port in names.split(","):
                    directions[port.strip()] = direction
            headers[name] = [(port, directions.get(port, "input")) for port in ports]
    lines = []
    for master in sorted(masters):
        flavour = re.match(r"(\w+_ASAP7_75t_)(L|SL)$", master)
        if not flavour:
            continue
        twin = flavour[1] + "R"
        if twin not in headers:
            sys.exit(f"scan_shift: the kit has no model of {twin} for {master}")
        ports = headers[twin]
        if not ports:
            lines += [f"module {master};", "endmodule", ""]
            continue
        lines.append(f"module {master} ({', '.join(port for port, _ in ports)});")
        for port, direction in ports:
            lines.append(f"  {direction} {port};")
        lines.append(f"  {twin} rvt ({', '.join(f'.{port}({port})' for port, _ in ports)});")
        lines += ["endmodule", ""]
    Path(path).write_text("\n".join(lines))


# PREPARE
def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    top, ports, instances, drivers = read_netlist(args.netlist)
    chains = read_chains(args.chains)
    if len(chains) != args.chain_count:
        sys.exit(f"scan_shift: {len(chains)} chains listed, {args.chain_count} expected")

    # Structural trace, for the report and to tell a wrong list from a wrong netlist
    report = []
    for chain in chains:
        flops, inverters, problem = trace(instances, drivers, chain["scan_in"], chain["scan_out"], 10 * chain["count"] + 1000)
        same = flops == chain["flops"]
        first = next((i for i, (a, b) in enumerate(zip(flops, chain["flops"])) if a != b), min(len(flops), len(chain["flops"])))
        report.append(f"TRACE chain {chain['index']} {chain['domain']} listed {chain['count']} traced {len(flops)} "
                      f"inverters {inverters} {'same order' if same and not problem else f'differs from flop {first + 1}'}"
                      + (f" ({problem})" if problem else ""))
    (out / "trace.txt").write_text("\n".join(report) + "\n")

    cycles = max(chain["count"] for chain in chains) + TAIL
    write_bench(out / "tb_scan_shift.sv", top, ports, chains, cycles)
    masters = {master for master, _ in instances.values()}
    write_flavours(out / "flavours.v", masters, args.cell_models)
    kit = sorted(str(path) for path in Path(args.cell_models).glob("asap7sc7p5t_*.v")) + [str(Path(args.cell_models) / "empty.v")]
    files = [str((out / "tb_scan_shift.sv").resolve()), str(Path(args.netlist).resolve()), str((out / "flavours.v").resolve())]
    files += [str(Path(macro).resolve()) for macro in args.macro_models] + kit
    (out / "files.f").write_text("\n".join(files) + "\n")
    print("\n".join(report))
    print(f"scan_shift: {len(chains)} chains, {cycles} shift cycles, bench in {out}")


# JUDGE
def judge(args):
    out = Path(args.out)
    chains = read_chains(args.chains)
    log = out / "sim.log"
    if not log.exists():
        sys.exit(f"scan_shift: FAIL, no simulation log {log}")
    text = log.read_text(errors="replace")
    results = {}
    for match in re.finditer(r"^SCAN CHAIN (\d+) length (\d+) first_known (-?\d+) mismatches (\d+) order_errors (\d+)$", text, re.M):
        results[int(match[1])] = tuple(int(group) for group in match.groups()[1:])
    trace_lines = (out / "trace.txt").read_text().splitlines() if (out / "trace.txt").exists() else []
    failures = []
    rows = []
    for chain in chains:
        k = chain["index"]
        traced = next((line for line in trace_lines if line.startswith(f"TRACE chain {k} ")), None)
        if traced is None or "same order" not in traced:
            failures.append(f"chain {k}: the netlist trace does not follow the chain list ({traced or 'no trace'})")
        if k not in results:
            failures.append(f"chain {k}: no result in {log}")
            continue
        length, first_known, mismatches, order_errors = results[k]
        rows.append(f"{k:5d}  {chain['domain']:6s} {length:6d}  {'odd' if length & 1 else 'even':6s} {first_known:11d}  {mismatches:10d}  {order_errors:12d}")
        if length != chain["count"]:
            failures.append(f"chain {k}: bench length {length}, list {chain['count']}")
        if first_known != length:
            failures.append(f"chain {k}: first known scan_out bit after edge {first_known}, the chain holds {length} flops")
        if mismatches:
            failures.append(f"chain {k}: {mismatches} wrong bits at scan_out[{k}]")
        if order_errors:
            failures.append(f"chain {k}: {order_errors} flops hold another place's bit")
    if args.status != 0:
        failures.append(f"the simulator exited with {args.status}")
    if "SCAN SHIFT PASS" not in text:
        failures.append("the bench did not print SCAN SHIFT PASS")
    summary = ["chain  domain length  parity first_known  mismatches  order_errors"] + rows
    summary += [f"FAIL {item}" for item in failures]
    summary.append("SCAN SHIFT FAIL" if failures else f"SCAN SHIFT PASS ({len(chains)} chains)")
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="step", required=True)
    step = sub.add_parser("prepare")
    step.add_argument("--netlist", required=True)
    step.add_argument("--chains", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--cell-models", required=True)
    step.add_argument("--macro-models", nargs="+", required=True)
    step.add_argument("--chain-count", type=int, default=8)
    step = sub.add_parser("judge")
    step.add_argument("--chains", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--status", type=int, required=True)
    args = parser.parse_args()
    if args.step == "prepare":
        prepare(args)
        return 0
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
