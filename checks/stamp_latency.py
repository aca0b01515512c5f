#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Unreadable, kit_liberty, read_netlist  # noqa: E402

STAGES = 5
SLICE_CELL = "ssm_slice"
STAMP_PATTERN = r"u_tx_ingress\.stamp_(?P<field>data|client|two|valid|time)(?:\[(?P<bit>\d+)\])?\$"
FIELD_WIDTH = {"data": 132, "client": 7, "two": 1, "valid": 1, "time": 32}
FIELD_PIN = {"data": "cli_tx_data", "client": "cli_tx_id", "two": "cli_tx_two", "valid": "cli_tx_valid",
             "time": "tb_time"}
BEAT_PINS = ("cli_tx_valid", "cli_tx_data", "cli_tx_id", "cli_tx_two")
TIME_PINS = ("tb_time",)
PRINT_LIMIT = 8


def pin_name(bit):
    return bit.split("[")[0]


class Graph:
    def __init__(self, module, cells, boxes):
        self.module = module
        self.inputs = set(module.port_bits("input"))
        self.drivers = {}
        self.kinds = {}
        self.inputs_of = {}
        for instance in module.instances:
            if instance.cell in boxes:
                kind = "box"
                directions = boxes[instance.cell].directions
            elif instance.cell in cells:
                kind = cells[instance.cell]["kind"]
                directions = cells[instance.cell]["pins"]
            else:
                raise Unreadable(f"{module.name}: cell {instance.cell} of {instance.name} is in no library")
            self.kinds[instance.name] = kind
            data_inputs = []
            for pin, bits in instance.pins.items():
                direction = directions.get(pin)
                if direction is None:
                    raise Unreadable(f"{module.name}: {instance.name} has pin {pin}, which {instance.cell} lacks")
                if direction == "output":
                    for bit in bits:
                        self.drivers[bit] = instance
                elif kind == "register" and pin != "D":
                    continue
                elif kind == "memory" and pin.lower() in ("clk", "clock"):
                    continue
                else:
                    data_inputs.extend(bits)
            self.inputs_of[instance.name] = data_inputs
        self.aliases = dict(module.assigns)

    # fewest register stages from each input port bit to a net bit, from the given start count
    def cone(self, bit, start, limit):
        best = {bit: start}
        queue = collections.deque([(bit, start)])
        reached = {}
        while queue:
            net, depth = queue.popleft()
            if best.get(net, limit + 1) < depth:
                continue
            if net in self.inputs:
                reached[net] = min(reached.get(net, limit + 1), depth)
                continue
            if net in self.aliases:
                following = [(self.aliases[net], depth)]
            else:
                instance = self.drivers.get(net)
                if instance is None:
                    continue
                kind = self.kinds[instance.name]
                if kind in ("clock_gate", "box"):
                    continue
                if kind == "latch":
                    raise Unreadable(f"{self.module.name}: latch {instance.name} on a stamp path")
                step = 1 if kind in ("register", "memory") else 0
                following = [(source, depth + step) for source in self.inputs_of[instance.name]]
            for source, source_depth in following:
                if source_depth > limit or source_depth >= best.get(source, limit + 1):
                    continue
                best[source] = source_depth
                if source_depth == depth:
                    queue.appendleft((source, source_depth))
                else:
                    queue.append((source, source_depth))
        return reached


def stamp_registers(module, pattern):
    registers = {}
    for instance in module.instances:
        match = re.match(pattern, instance.name)
        if match:
            field = match.group("field")
            bit = int(match.group("bit")) if match.group("bit") is not None else 0
            registers[(field, bit)] = instance
    return registers


def main():
    parser = argparse.ArgumentParser(description="Register stages from the client bus and timebase pins to the "
                                     "stamp register of every slice instance.")
    parser.add_argument("top", help="synthesized top netlist, the slice kept as a box")
    parser.add_argument("slice", help="synthesized slice netlist")
    parser.add_argument("--stages", type=int, default=STAGES)
    parser.add_argument("--stamp-pattern", default=STAMP_PATTERN,
                        help="instance names of the stamp register bits in the slice")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME"))
    args = parser.parse_args()

    failures = []
    quiet = collections.Counter()

    def verdict(ok, item, text, group=None):
        if not ok:
            failures.append(item)
            if group is not None:
                quiet[group] += 1
                if quiet[group] > PRINT_LIMIT:
                    return
        print(f"{'PASS' if ok else 'FAIL'}  {item}: {text}")

    try:
        if not args.flow_home:
            raise Unreadable("FLOW_HOME is not set")
        cells = kit_liberty(args.flow_home)
        slice_module = read_netlist(args.slice).get(SLICE_CELL)
        if slice_module is None:
            raise Unreadable(f"{args.slice}: no module {SLICE_CELL}")
        top_modules = read_netlist(args.top)
        if len(top_modules) != 1:
            raise Unreadable(f"{args.top}: {len(top_modules)} modules, one expected with the slice as a box")
        top_module = next(iter(top_modules.values()))
        slice_graph = Graph(slice_module, cells, {})
        top_graph = Graph(top_module, cells, {SLICE_CELL: slice_module})
    except Unreadable as error:
        print(f"FAIL  input: {error}")
        return 2

    # stamp register bits of the slice
    registers = stamp_registers(slice_module, args.stamp_pattern)
    expected = {(field, bit) for field, width in FIELD_WIDTH.items() for bit in range(width)}
    missing = sorted(expected - set(registers))
    verdict(not missing, "registers",
            f"{len(registers)} stamp register bits found" +
            (f", {len(missing)} missing, first {missing[0][0]}[{missing[0][1]}]" if missing else ""))
    if missing:
        return 1

    limit = args.stages + 3
    inside = {}
    for key, instance in registers.items():
        d_bits = instance.pins.get("D")
        if not d_bits or len(d_bits) != 1:
            print(f"FAIL  input: {instance.name} has no single D connection")
            return 2
        inside[key] = slice_graph.cone(d_bits[0], 1, limit)

    # each slice instance: top pins to its slice ports, then the slice's own stages
    instances = [instance for instance in top_module.instances if instance.cell == SLICE_CELL]
    if not instances:
        print(f"FAIL  input: {args.top} holds no {SLICE_CELL} instance")
        return 2
    outside = {}
    rows = []
    for instance in sorted(instances, key=lambda item: item.name):
        port_net = {}
        for port, bits in instance.pins.items():
            for slice_bit, top_bit in zip(slice_module.bits(port), bits):
                port_net[slice_bit] = top_bit

        beat_counts = []
        time_counts = []
        for key, ports in sorted(inside.items()):
            field, bit = key
            total = {}
            for slice_bit, slice_stages in ports.items():
                net = port_net.get(slice_bit)
                if net is None or net in ("0", "1", "x", "z"):
                    continue
                if net not in outside:
                    outside[net] = top_graph.cone(net, 0, limit)
                for top_bit, top_stages in outside[net].items():
                    total[top_bit] = min(total.get(top_bit, limit + 1), top_stages + slice_stages)
            name = f"{FIELD_PIN[field]}[{bit}]" if FIELD_WIDTH[field] > 1 else FIELD_PIN[field]
            own = total.get(name)
            family = TIME_PINS if field == "time" else BEAT_PINS
            shortest = min((count for top_bit, count in total.items() if pin_name(top_bit) in family), default=None)
            register = f"stamp_{field}[{bit}]" if FIELD_WIDTH[field] > 1 else f"stamp_{field}"
            item = f"{instance.name}/{register}"
            if own is None:
                verdict(False, item, f"no path from {name} within {limit} stages", instance.name)
                continue
            if own != args.stages:
                verdict(False, item, f"{own} stages from {name}, {args.stages} required", instance.name)
            elif shortest is not None and shortest < own:
                verdict(False, item, f"a path of {shortest} stages from another {'/'.join(family)} pin",
                        instance.name)
            (time_counts if field == "time" else beat_counts).append(own)

        beat = f"{min(beat_counts)}" + (f"-{max(beat_counts)}" if max(beat_counts) != min(beat_counts) else "") \
            if beat_counts else "-"
        time = f"{min(time_counts)}" + (f"-{max(time_counts)}" if max(time_counts) != min(time_counts) else "") \
            if time_counts else "-"
        if quiet[instance.name] > PRINT_LIMIT:
            print(f"FAIL  {instance.name}/more: {quiet[instance.name] - PRINT_LIMIT} more stamp register bits")
        rows.append((instance.name, beat, time))
        aligned = bool(beat_counts) and bool(time_counts) and set(beat_counts) == set(time_counts) \
            and len(set(beat_counts)) == 1
        verdict(aligned, f"{instance.name}/aligned", f"beat {beat} stages, tb_time {time} stages")

    print()
    print(f"{'slice':<12} {'beat':>6} {'tb_time':>8}")
    for name, beat, time in rows:
        print(f"{name:<12} {beat:>6} {time:>8}")
    print()

    verdict(len({beat for _, beat, _ in rows}) == 1, "slices/equal",
            f"beat stages {', '.join(sorted({beat for _, beat, _ in rows}))} over {len(rows)} slices")
    print(f"STAMP LATENCY {'PASS' if not failures else 'FAIL'}: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
