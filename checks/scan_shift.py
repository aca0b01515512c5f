#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Unreadable, read_netlist  # noqa: E402

SLICE_CELL = "ssm_slice"
MEMORY_MODELS = ("fakeram7_256x34", "fakeram7_256x32", "fakeram7_128x64")
KIT_NAME = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<vt>R|L|SL)$")
ROLES = (
    ("scan", re.compile(r"^SDFHx\d+$")),
    ("buffer", re.compile(r"^(BUFx\w+|HB\dx\w+)$")),
    ("inverter", re.compile(r"^(INVx\w+|CKINVDCx\w+)$")),
    ("lockup", re.compile(r"^DLLx\d+$")),
    ("gate", re.compile(r"^ICGx\w+$")),
    ("physical", re.compile(r"^(TAPCELL\w*|FILLER\w*|DECAPx\w+)$")),
)
THROUGH = {"buffer": ("A", "Y", 0), "inverter": ("A", "Y", 1), "lockup": ("D", "Q", 0)}
CLOCKS = ("core_clk", "apb_pclk")
TIED = {"core_rst_n": "reset", "apb_presetn": "reset", "scan_en": "1'b1", "test_mode": "1'b1"}
PRINT_LIMIT = 8


def role(cell):
    if cell == SLICE_CELL:
        return "slice"
    match = KIT_NAME.match(cell)
    if not match:
        return "other"
    for name, pattern in ROLES:
        if pattern.match(match.group("base")):
            return name
    return "other"


def single(instance, pin):
    bits = instance.pins.get(pin)
    if not bits or len(bits) != 1 or bits[0] in ("0", "1", "x", "z"):
        return None
    return bits[0]


class Level:
    def __init__(self, module, slice_module=None, slice_chains=None):
        self.module = module
        self.slice_module = slice_module
        self.slice_chains = slice_chains or []
        self.loads = collections.defaultdict(list)
        self.drivers = {}
        self.aliases = collections.defaultdict(list)
        for left, right in module.assigns:
            self.aliases[right].append(left)
            self.drivers[left] = ("assign", right)
        for instance in module.instances:
            kind = role(instance.cell)
            for pin, bits in instance.pins.items():
                if kind == "slice":
                    names = slice_module.bits(pin)
                    if len(names) != len(bits):
                        raise Unreadable(f"{module.name}: {instance.name}.{pin} has {len(bits)} bits, "
                                         f"{len(names)} expected")
                    output = slice_module.directions.get(pin) == "output"
                else:
                    names = [pin] * len(bits)
                    output = pin in ("Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out")
                for name, bit in zip(names, bits):
                    if output:
                        self.drivers[bit] = (instance, name)
                    else:
                        self.loads[bit].append((instance, name))
        self.outputs = {bit: index for index, bit in enumerate(reversed(module.bits("scan_out")))}
        self.flops = [instance for instance in module.instances if role(instance.cell) == "scan"]

    # chain elements reached from a net through buffers, inverters and lockup latches
    def reach(self, start):
        ends = []
        stack = [(start, 0, ())]
        seen = set()
        while stack:
            net, inversions, latches = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs:
                ends.append(("port", self.outputs[net], inversions, latches))
            for alias in self.aliases.get(net, ()):
                stack.append((alias, inversions, latches))
            for instance, pin in self.loads.get(net, ()):
                kind = role(instance.cell)
                if kind == "scan" and pin == "SI":
                    ends.append(("flop", instance, inversions, latches))
                elif kind == "slice" and pin.startswith("scan_in["):
                    ends.append(("slice", (instance, int(pin[8:-1])), inversions, latches))
                elif kind in THROUGH and pin == THROUGH[kind][0]:
                    following = single(instance, THROUGH[kind][1])
                    if following is not None:
                        stack.append((following, inversions + THROUGH[kind][2],
                                      latches + ((instance.name,) if kind == "lockup" else ())))
        return ends

    # the port a net comes from through buffers, inverters and clock gates
    def source(self, net, through_gates=False):
        inversions = 0
        for _ in range(10000):
            if net in self.module.directions and self.module.directions[net] == "input":
                return net, inversions
            driver = self.drivers.get(net)
            if driver is None:
                return None, inversions
            instance, pin = driver
            if instance == "assign":
                net = pin
                continue
            kind = role(instance.cell)
            if kind in ("buffer", "inverter") and pin == "Y":
                inversions += THROUGH[kind][2]
                net = single(instance, "A")
            elif kind == "gate" and through_gates and pin == "GCLK":
                net = single(instance, "CLK")
            else:
                return None, inversions
            if net is None:
                return None, inversions
        return None, inversions

    def trace(self, index, owner):
        chain = {"chain": index, "length": 0, "inversions": 0, "flops": [], "latches": [], "slices": [],
                 "domains": [], "problem": None}
        net = f"scan_in[{index}]"
        while True:
            ends = self.reach(net)
            if len(ends) != 1:
                names = ", ".join(describe(end) for end in ends[:4])
                chain["problem"] = (f"{net} reaches no chain element" if not ends else
                                    f"{net} reaches {len(ends)} chain elements ({names})")
                return chain
            kind, item, inversions, latches = ends[0]
            chain["inversions"] += inversions
            chain["latches"].extend(latches)
            if latches and chain["domains"]:
                chain["domains"].append("latch")
            if kind == "port":
                if item != index:
                    chain["problem"] = f"ends at scan_out[{item}]"
                elif not chain["length"]:
                    chain["problem"] = "holds no scan flop"
                return chain
            if kind == "flop":
                if item.name in owner:
                    chain["problem"] = f"reaches {item.name} a second time (chain {owner[item.name]})"
                    return chain
                owner[item.name] = index
                chain["flops"].append(item.name)
                chain["length"] += 1
                chain["inversions"] += 1
                self.add_domain(chain, single(item, "CLK"))
                net = single(item, "QN")
                if net is None:
                    chain["problem"] = f"{item.name} has no QN net"
                    return chain
            else:
                instance, slice_index = item
                key = f"{instance.name}/{slice_index}"
                if key in owner:
                    chain["problem"] = f"enters {key} a second time (chain {owner[key]})"
                    return chain
                owner[key] = index
                inner = self.slice_chains[slice_index]
                chain["slices"].append(key)
                chain["length"] += inner["length"]
                chain["inversions"] += inner["inversions"]
                chain["latches"].extend(f"{instance.name}.{name}" for name in inner["latches"])
                self.add_domain(chain, self.pin_net(instance, "core_clk"))
                net = self.pin_net(instance, f"scan_out[{slice_index}]")
                if net is None:
                    chain["problem"] = f"{instance.name} scan_out[{slice_index}] is not connected"
                    return chain

    def pin_net(self, instance, name):
        names = self.slice_module.bits(name.split("[")[0])
        bits = instance.pins.get(name.split("[")[0], [])
        for port, bit in zip(names, bits):
            if port == name and bit not in ("0", "1", "x", "z"):
                return bit
        return None

    def add_domain(self, chain, clock_net):
        clock, _ = self.source(clock_net, through_gates=True) if clock_net else (None, 0)
        clock = clock or "unknown"
        if not chain["domains"] or chain["domains"][-1] != clock:
            chain["domains"].append(clock)


def describe(end):
    kind, item = end[0], end[1]
    if kind == "port":
        return f"scan_out[{item}]"
    if kind == "flop":
        return item.name
    return f"{item[0].name}.scan_in[{item[1]}]"


def trace_level(level, failures):
    owner = {}
    chains = [level.trace(index, owner) for index in range(len(level.module.bits("scan_in")))]
    for chain in chains:
        if chain["problem"]:
            failures.append(f"chain {chain['chain']}: {chain['problem']}")
        steps = chain["domains"]
        if "unknown" in steps:
            failures.append(f"chain {chain['chain']}: a flop clock comes from no clock port")
        for before, after in zip(steps, steps[1:]):
            if "latch" not in (before, after):
                failures.append(f"chain {chain['chain']}: passes from {before} to {after} without a lockup latch")

    unchained = [flop.name for flop in level.flops if flop.name not in owner]
    if unchained and not any(chain["problem"] for chain in chains):
        failures.append(f"{len(unchained)} scan flops in no chain, first {unchained[0]}")
    for instance in level.module.instances:
        if role(instance.cell) != "slice":
            continue
        for index in range(len(level.slice_chains)):
            key = f"{instance.name}/{index}"
            if key not in owner and not any(chain["problem"] for chain in chains):
                failures.append(f"{key}: slice chain in no top chain")

    # shift enables of the scan flops, clock gates and slices
    enables = collections.Counter()
    wrong = collections.Counter()
    for instance in level.module.instances:
        kind = role(instance.cell)
        pin = {"scan": "SE", "gate": "SE", "slice": "scan_en"}.get(kind)
        if pin is None:
            continue
        enables[kind] += 1
        source, inversions = level.source(single(instance, pin)) if single(instance, pin) else (None, 0)
        if source != "scan_en" or inversions % 2:
            wrong[kind] += 1
            if wrong[kind] <= PRINT_LIMIT:
                failures.append(f"{instance.name}: {pin} does not come from scan_en")
    print(f"{level.module.name}: scan_en reaches {enables['scan']} scan flops, {enables['gate']} clock gates"
          f"{', %d slices' % enables['slice'] if enables['slice'] else ''}")
    return chains


def kit_models(paths, cells, target):
    modules = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule\b", text, re.S | re.M):
            modules[match.group(1)] = (path, match.group(0))
    written = []
    with open(target, "w") as handle:
        for cell in sorted(cells):
            if cell in modules or cell == SLICE_CELL or cell in MEMORY_MODELS:
                continue
            match = KIT_NAME.match(cell)
            if match and role(cell) == "physical":
                handle.write(f"module {cell};\nendmodule\n")
                written.append(f"{cell} (empty)")
                continue
            base = f"{match.group('base')}_ASAP7_75t_R" if match else None
            if base not in modules:
                raise Unreadable(f"no model of cell {cell}")
            # the kit models only the regular threshold; the others share its function
            text = re.sub(rf"\b{base}\b", cell, modules[base][1])
            handle.write(f"`timescale 1ns/10ps\n`celldefine\n{text}\n`endcelldefine\n")
            written.append(f"{cell} (from {base})")
    return written


def testbench(module, chains, cycles, period):
    count = len(chains)
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    parities = ", ".join(str(chain["inversions"] % 2) for chain in chains)
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in CLOCKS:
            value = "clock"
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif port in TIED:
            value = TIED[port]
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    joined = ",\n".join(connections)
    return f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit PARITY [CHAINS] = '{{{parities}}};

  logic clock = 1'b0;
  logic reset = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  bit stream [CHAINS][CYCLES];
  int errors [CHAINS];
  int unknown [CHAINS];
  int known_from [CHAINS];
  int first_error [CHAINS];
  int failed;

  {module.name} dut (
{joined}
  );

  always #{period // 2} clock = ~clock;

  initial begin
    if ($test$plusargs("reset")) reset = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      known_from[chain] = -1;
      first_error[chain] = -1;
    end

    // shift
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        stream[chain][cycle] = $urandom() & 1;
        scan_in[chain] = stream[chain][cycle];
      end
      @(posedge clock);
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (known_from[chain] < 0 && !$isunknown(scan_out[chain])) known_from[chain] = cycle;
        if (cycle < LENGTH[chain] - 1) continue;
        if ($isunknown(scan_out[chain])) begin
          unknown[chain]++;
          if (first_error[chain] < 0) first_error[chain] = cycle;
        end else if (scan_out[chain] !== (stream[chain][cycle - LENGTH[chain] + 1] ^ PARITY[chain])) begin
          errors[chain]++;
          if (first_error[chain] < 0) first_error[chain] = cycle;
        end
      end
    end

    // results
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d length %0d checked %0d errors %0d unknown %0d known_from %0d first_error %0d",
               chain, LENGTH[chain], CYCLES - LENGTH[chain] + 1, errors[chain], unknown[chain], known_from[chain],
               first_error[chain]);
      if (errors[chain] || unknown[chain]) failed++;
    end
    if (failed) $error("scan shift failed on %0d chains", failed);
    $display("scan_shift: done after %0d cycles", CYCLES);
    $finish;
  end
endmodule
"""


def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    failures = []
    try:
        for path in [args.netlist, args.slice] + args.memory_models + args.cells:
            if path and not os.path.isfile(path):
                raise Unreadable(f"{path}: missing")
        netlist = os.path.join(args.out, f"{args.level}.v")
        shutil.copyfile(args.netlist, netlist)
        modules = read_netlist(netlist)
        if args.level not in modules:
            raise Unreadable(f"{args.netlist}: no module {args.level}")
        module = modules[args.level]
        sources = [netlist]
        slice_chains = []
        slice_module = None
        if any(instance.cell == SLICE_CELL for instance in module.instances):
            if not args.slice:
                raise Unreadable(f"{args.level} holds {SLICE_CELL} instances and no slice netlist is given")
            slice_netlist = os.path.join(args.out, f"{SLICE_CELL}.v")
            shutil.copyfile(args.slice, slice_netlist)
            slice_modules = read_netlist(slice_netlist)
            if SLICE_CELL not in slice_modules:
                raise Unreadable(f"{args.slice}: no module {SLICE_CELL}")
            slice_module = slice_modules[SLICE_CELL]
            slice_failures = []
            slice_chains = trace_level(Level(slice_module), slice_failures)
            failures += [f"{SLICE_CELL} {failure}" for failure in slice_failures]
            modules.update(slice_modules)
            sources.append(slice_netlist)
        level = Level(module, slice_module, slice_chains)
        if slice_module is None or not failures:
            chains = trace_level(level, failures)
        else:
            chains = []
        cells = {instance.cell for item in modules.values() for instance in item.instances}
        memories = {cell for cell in cells if cell in MEMORY_MODELS}
        models = [path for path in args.memory_models
                  if os.path.basename(path).split(".")[0] in memories]
        missing = memories - {os.path.basename(path).split(".")[0] for path in models}
        if missing:
            raise Unreadable(f"no model of macro {sorted(missing)[0]}")
        made = kit_models(args.cells, cells, os.path.join(args.out, "cells.v"))
    except (Unreadable, OSError) as error:
        message = str(error)
        for copy, source in ((os.path.join(args.out, f"{args.level}.v"), args.netlist),
                             (os.path.join(args.out, f"{SLICE_CELL}.v"), args.slice)):
            if source:
                message = message.replace(copy, source)
        print(f"FAIL  input: {message}")
        return 2

    for failure in failures[:PRINT_LIMIT * 2]:
        print(f"FAIL  {failure}")
    if failures:
        print(f"SCAN SHIFT FAIL: {len(failures)} faults in the chains of {args.level}")
        return 1

    longest = max(chain["length"] for chain in chains)
    cycles = longest + args.extra
    with open(os.path.join(args.out, "scan_shift_tb.sv"), "w") as handle:
        handle.write(testbench(module, chains, cycles, args.period))
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        for path in [os.path.join(args.out, "scan_shift_tb.sv")] + sources + models:
            handle.write(f"{path}\n")
        for path in args.cells:
            handle.write(f"-v {path}\n")
        handle.write(f"-v {os.path.join(args.out, 'cells.v')}\n")
    summary = {"level": args.level, "cycles": cycles, "models": made,
               "flops": sum(chain["length"] for chain in chains),
               "chains": chains}
    with open(os.path.join(args.out, "chains.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"{args.level}: {len(chains)} chains, {summary['flops']} scan flops, longest {longest}, "
          f"{cycles} shift cycles")
    copied = sum("(from " in line for line in made)
    if copied:
        print(f"models: {copied} cells of the L and SL thresholds take the function of their R model")
    return 0


def report(args):
    try:
        summary = json.load(open(os.path.join(args.out, "chains.json")))
        log = open(args.log).read()
    except (OSError, ValueError) as error:
        print(f"FAIL  input: {error}")
        return 2
    results = {}
    for match in re.finditer(r"^scan_shift: chain (\d+) length (\d+) checked (\d+) errors (\d+) unknown (\d+) "
                             r"known_from (-?\d+) first_error (-?\d+)$", log, re.M):
        values = [int(value) for value in match.groups()]
        results[values[0]] = dict(zip(("length", "checked", "errors", "unknown", "known_from", "first_error"),
                                      values[1:]))
    failures = 0
    for chain in summary["chains"]:
        index = chain["chain"]
        result = results.get(index)
        route = [f"{len(chain['flops'])} {summary['level']} flops"]
        route += [f"{name.split('/')[0]} chain {name.split('/')[1]}" for name in chain["slices"]]
        if len(chain["domains"]) > 1:
            route.append(" > ".join(chain["domains"]).replace("latch", "lockup latch"))
        route.append("inverting" if chain["inversions"] % 2 else "non-inverting")
        route = ", ".join(route)
        if result is None:
            print(f"FAIL  chain {index}: length {chain['length']} ({route}), no result from the simulator")
            failures += 1
            continue
        ok = result["length"] == chain["length"] and not result["errors"] and not result["unknown"] \
            and result["checked"] > 0
        text = f"length {chain['length']} ({route}), {result['checked']} bits checked"
        if not ok:
            text += (f", {result['errors']} wrong, {result['unknown']} unknown, first at cycle "
                     f"{result['first_error']}")
        # flops start unknown, so the output turns known exactly when the chain has filled
        if result["known_from"] != chain["length"] - 1:
            ok = False
            text += f", output known from cycle {result['known_from']}, {chain['length'] - 1} expected"
        print(f"{'PASS' if ok else 'FAIL'}  chain {index}: {text}")
        failures += not ok

    ended = re.search(r"^scan_shift: done after (\d+) cycles$", log, re.M)
    if args.status != 0 or not ended:
        print(f"FAIL  simulator: exit {args.status}" + ("" if ended else ", no end of run"))
        failures += 1
    seconds = f" in {args.seconds} s" if args.seconds is not None else ""
    print(f"SCAN SHIFT {'PASS' if not failures else 'FAIL'}: {summary['level']}, {len(summary['chains'])} chains, "
          f"{summary['cycles']} shift cycles{seconds}, {failures} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a routed netlist: trace them, then check a "
                                     "simulated shift through every chain.")
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare", help="trace the chains and write the testbench and file list")
    setup.add_argument("level")
    setup.add_argument("netlist")
    setup.add_argument("--slice", help="slice netlist, for a level that holds slice instances")
    setup.add_argument("--out", required=True)
    setup.add_argument("--cells", nargs="+", default=[], help="cell model files of the kit")
    setup.add_argument("--memory-models", nargs="*", default=[])
    setup.add_argument("--extra", type=int, default=50, help="shift cycles beyond the longest chain")
    setup.add_argument("--period", type=int, default=10)
    result = commands.add_parser("report", help="judge the simulator's log")
    result.add_argument("--out", required=True)
    result.add_argument("--log", required=True)
    result.add_argument("--status", type=int, required=True)
    result.add_argument("--seconds", type=int)
    args = parser.parse_args()
    return prepare(args) if args.command == "prepare" else report(args)


if __name__ == "__main__":
    sys.exit(main())
