#!/usr/bin/env python3
# Scan shift simulation through every chain

import argparse
import os
import random
import re
import shlex
import subprocess
import sys

from netlist import NetlistError, cell_outputs, expression_bits, read_netlists

SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUFx\d+\w*|HB\dxp\d+)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INVx\d+\w*_ASAP7_75t_\w+$")
CLOCK_HALF_NS = 5


def say(message):
    print(f"check_scan_shift: {message}", flush=True)


class Design:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.drivers = {}
        self.pins_on = {}

    def output_pins(self, master):
        if master in self.modules:
            module = self.modules[master]
            return {name for name, direction in module.directions.items() if direction == "output"}
        return self.outputs.get(master)

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for left, right in module.assigns:
            drivers[left] = ("assign", right)
        for instance in module.instances:
            outputs = self.output_pins(instance.master)
            if outputs is None:
                continue
            for pin, expression in instance.connections.items():
                if pin not in outputs:
                    continue
                bits = expression_bits(module, expression)
                if instance.master in self.modules:
                    pin_bits = self.modules[instance.master].bits(pin)
                else:
                    pin_bits = [pin]
                for net, pin_bit in zip(bits, pin_bits):
                    drivers[net] = (instance, pin_bit)
        self.drivers[module.name] = drivers
        return drivers

    def connection_bit(self, module, instance, pin_bit):
        """Net of the parent that meets one bit of an instance's port."""
        pin = pin_bit.split("[")[0]
        if pin not in instance.connections:
            return None
        bits = expression_bits(module, instance.connections[pin])
        pin_bits = self.modules[instance.master].bits(pin) if instance.master in self.modules else [pin]
        if len(bits) != len(pin_bits):
            raise NetlistError(f"{instance.name}.{pin} has {len(bits)} bits for a port of {len(pin_bits)}")
        return bits[pin_bits.index(pin_bit)]

    def trace(self, top, out_bit):
        """Follow a scan output back to a top input; return the input, the flops and the inversions."""
        path = [(self.modules[top], None)]
        net = out_bit
        flops = 0
        inversions = 0
        seen = set()
        while True:
            module, _ = path[-1]
            key = (tuple(id(entry[1]) for entry in path), net)
            if key in seen:
                raise NetlistError(f"{out_bit} runs in a loop at {net}")
            seen.add(key)
            if net in ("0", "1", "x"):
                raise NetlistError(f"{out_bit} is tied to {net} at {self.where(path)}")
            if module.directions.get(net.split("[")[0]) == "input":
                if len(path) == 1:
                    return net, flops, inversions
                _, instance = path.pop()
                parent = path[-1][0]
                port_bit = net
                net = self.connection_bit(parent, instance, port_bit)
                if net is None:
                    raise NetlistError(f"{instance.name} leaves its input {port_bit} open")
                continue
            driver = self.driver_map(module).get(net)
            if driver is None:
                raise NetlistError(f"{out_bit} reaches {net} in {self.where(path)}, which nothing drives")
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance, pin_bit = driver
            master = instance.master
            if master in self.modules:
                path.append((self.modules[master], instance))
                net = pin_bit
                continue
            if SCAN_FLOP.match(master):
                flops += 1
                inversions += 1
                pin = "SI"
            elif BUFFER.match(master):
                pin = "A"
            elif INVERTER.match(master):
                inversions += 1
                pin = "A"
            elif master.startswith("TIE"):
                raise NetlistError(f"{out_bit} is tied by {instance.name} ({master}) in {self.where(path)}")
            else:
                raise NetlistError(f"{out_bit} is driven through {instance.name} ({master}) in {self.where(path)}")
            if pin not in instance.connections:
                raise NetlistError(f"{instance.name} ({master}) has no {pin} connection")
            bits = expression_bits(module, instance.connections[pin])
            if len(bits) != 1:
                raise NetlistError(f"{instance.name}.{pin} is not one bit")
            net = bits[0]

    @staticmethod
    def where(path):
        names = [entry[1].name for entry in path[1:]]
        return "/".join(names) if names else "the top"

    def count_scan_flops(self, module_name, excluded=None):
        excluded = excluded or {}
        total = 0
        for instance in self.modules[module_name].instances:
            if instance.master in self.modules:
                total += self.count_scan_flops(instance.master, excluded)
            elif SCAN_FLOP.match(instance.master) and instance.name not in excluded.get(module_name, ()):
                total += 1
        return total

    def copies(self, top, module_name):
        """Number of times a module is instanced under the top, the top itself counting once."""
        if top == module_name:
            return 1
        return sum(self.copies(instance.master, module_name)
                   for instance in self.modules[top].instances if instance.master in self.modules)

    def pin_map(self, module):
        """Every instance pin, output port and assign on each net bit of a module."""
        if module.name in self.pins_on:
            return self.pins_on[module.name]
        pins_on = {}
        for instance in module.instances:
            for pin, expression in instance.connections.items():
                for net in expression_bits(module, expression):
                    pins_on.setdefault(net, []).append(f"{instance.name}.{pin}")
        for left, right in module.assigns:
            pins_on.setdefault(right, []).append(f"the assign to {left}")
        for port, direction in module.directions.items():
            if direction != "input":
                for net in module.bits(port):
                    pins_on.setdefault(net, []).append(f"the port {net}")
        self.pins_on[module.name] = pins_on
        return pins_on

    def constant_zero(self, module, net):
        """None when a net of a module is a constant 0, else what it comes from."""
        seen = set()
        while net not in seen:
            seen.add(net)
            if net == "0":
                return None
            if net in ("1", "x"):
                return f"the constant {net}"
            if module.directions.get(net.split("[")[0]) == "input":
                return f"the input port {net}"
            driver = self.driver_map(module).get(net)
            if driver is None:
                return f"{net}, which nothing drives"
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance = driver[0]
            if instance.master.startswith("TIELO"):
                return None
            return f"{instance.name} ({instance.master})"
        return f"a loop at {net}"

    def spare_faults(self, module, name):
        """Ways in which a listed spare flop is not unused: open outputs and inputs at a constant 0."""
        instance = next((entry for entry in module.instances if entry.name == name), None)
        if instance is None:
            return [f"is not in {module.name}"]
        if not SCAN_FLOP.match(instance.master):
            return [f"is a {instance.master}, not a scan flop"]
        faults = []
        outputs = self.output_pins(instance.master) or {"QN"}
        for pin in sorted(outputs & set(instance.connections)):
            for net in expression_bits(module, instance.connections[pin]):
                if net in ("0", "1", "x"):
                    faults.append(f"{pin} is tied to {net}")
                    continue
                loads = [entry for entry in self.pin_map(module).get(net, []) if entry != f"{name}.{pin}"]
                if loads:
                    more = f" and {len(loads) - 3} more" if len(loads) > 3 else ""
                    faults.append(f"{pin} drives {net} to {', '.join(loads[:3])}{more}")
        for pin in ("D", "SI", "SE"):
            if pin not in instance.connections:
                faults.append(f"leaves {pin} open")
                continue
            bits = expression_bits(module, instance.connections[pin])
            if len(bits) != 1:
                faults.append(f"{pin} is not one bit")
                continue
            source = self.constant_zero(module, bits[0])
            if source is not None:
                faults.append(f"{pin} comes from {source}, not a constant 0")
        return faults


def read_spare_flops(items, top):
    """Listed spare flops by module, from MODULE=FILE or FILE (the top's)."""
    listed = {}
    for item in items:
        match = re.match(r"^(\w+)=(.+)$", item)
        module, path = (match.group(1), match.group(2)) if match else (top, item)
        if module in listed:
            raise NetlistError(f"two spare flop lists for {module}")
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
        names = []
        for number, line in enumerate(lines, start=1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if len(text.split()) != 1:
                raise NetlistError(f"{path} line {number}: '{text}' is not one instance name")
            names.append(text)
        if len(set(names)) != len(names):
            raise NetlistError(f"{path} names an instance twice")
        listed[module] = set(names)
    return listed


def write_testbench(path, module, args, chains, cycles, patterns):
    port_lines = []
    for name in module.ports:
        direction = module.directions.get(name)
        width = len(module.bits(name))
        if direction == "output":
            if name == args.scan_out:
                port_lines.append(f"    .{name}(scan_out_bits)")
            continue
        if name in args.clock:
            value = "clock"
        elif name == args.scan_en:
            value = "1'b1"
        elif name == args.scan_in:
            value = "scan_in_bits"
        elif name in args.holds:
            value = f"{width}'d{args.holds[name]}"
        else:
            value = f"{width}'d0"
        port_lines.append(f"    .{name}({value})")
    in_width = len(module.bits(args.scan_in))
    out_width = len(module.bits(args.scan_out))

    lines = [
        "// Scan shift testbench, written by scripts/check_scan_shift.py",
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        f"  localparam int CYCLES = {cycles};",
        "  logic clock = 1'b0;",
        f"  logic [{in_width - 1}:0] scan_in_bits = '0;",
        f"  wire [{out_width - 1}:0] scan_out_bits;",
        "  int misses = 0;",
    ]
    for chain, length, inversions in chains:
        bits = "".join(str(bit) for bit in reversed(patterns[chain]))
        lines.append(f"  localparam logic [CYCLES-1:0] PATTERN_{chain} = {cycles}'b{bits};")
        lines.append(f"  int misses_{chain} = 0;")
    lines += [
        "",
        f"  always #{CLOCK_HALF_NS} clock = ~clock;",
        "",
        f"  {args.top} dut (",
        ",\n".join(port_lines),
        "  );",
        "",
        "  initial begin",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(negedge clock);",
    ]
    for chain, length, inversions in chains:
        polarity = inversions % 2
        lines += [
            f"      if (cycle >= {length} && scan_out_bits[{chain}] !== (PATTERN_{chain}[cycle - {length}] ^ 1'b{polarity})) begin",
            f"        if (misses_{chain} < 4) $display(\"SCAN MISS chain {chain} cycle %0d: %b, expected %b\", cycle, scan_out_bits[{chain}], PATTERN_{chain}[cycle - {length}] ^ 1'b{polarity});",
            f"        misses_{chain}++;",
            "        misses++;",
            "      end",
            f"      scan_in_bits[{chain}] = PATTERN_{chain}[cycle];",
        ]
    lines.append("    end")
    for chain, length, inversions in chains:
        lines.append(f"    $display(\"SCAN CHAIN {chain} LENGTH {length} CHECKED %0d MISSES %0d\", CYCLES - {length}, misses_{chain});")
    lines += [
        "    if (misses == 0) $display(\"SCAN PASS\");",
        "    else $display(\"SCAN FAIL %0d misses\", misses);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists of the level and of its partitions")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clock", nargs="+", required=True, help="clock ports, all driven by the shift clock")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held during the shift")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-en", default="scan_en")
    parser.add_argument("--models", nargs="+", required=True, help="cell model file lists (.f) and macro models")
    parser.add_argument("--sim", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--extra-cycles", type=int, default=200)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--spare-flops", nargs="+", default=[], metavar="[MODULE=]FILE",
                        help="unused spare flops of a module, the top's by default, one instance name a line")
    args = parser.parse_args()
    args.holds = {}
    for item in args.hold:
        name, _, value = item.partition("=")
        args.holds[name] = int(value)

    for path in args.netlist:
        if not os.path.isfile(path):
            say(f"FAIL no netlist {path}")
            return 1
    model_files = []
    for path in args.models:
        if not os.path.isfile(path):
            say(f"FAIL no model file {path}")
            return 1
        if path.endswith(".f"):
            with open(path, encoding="utf-8") as handle:
                model_files += [line.strip() for line in handle if line.strip()]
        else:
            model_files.append(os.path.abspath(path))

    # Read the netlists and the models' output pins
    for path in args.netlist:
        say(f"reading {path}")
    try:
        design = Design(read_netlists(args.netlist), cell_outputs(model_files))
    except (NetlistError, OSError) as error:
        say(f"FAIL {error}")
        return 1
    if args.top not in design.modules:
        say(f"FAIL no module {args.top} in the netlists")
        return 1
    top = design.modules[args.top]
    for port in [args.scan_in, args.scan_out, args.scan_en] + args.clock + list(args.holds):
        if port not in top.directions:
            say(f"FAIL {args.top} has no port {port}")
            return 1
    if len(top.bits(args.scan_out)) != args.chains or len(top.bits(args.scan_in)) != args.chains:
        say(f"FAIL {args.top} has {len(top.bits(args.scan_in))} scan inputs and {len(top.bits(args.scan_out))} outputs for {args.chains} chains")
        return 1

    # Check that every listed spare flop is there and unused
    try:
        spare_flops = read_spare_flops(args.spare_flops, args.top)
    except (NetlistError, OSError) as error:
        say(f"FAIL {error}")
        return 1
    spare_faults = 0
    for module_name, names in sorted(spare_flops.items()):
        if module_name not in design.modules or design.copies(args.top, module_name) == 0:
            say(f"FAIL the spare flops' module {module_name} is not in {args.top}")
            return 1
        faulty = 0
        for name in sorted(names, key=lambda text: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]):
            faults = design.spare_faults(design.modules[module_name], name)
            for fault in faults:
                say(f"FAIL spare flop {name} of {module_name}: {fault}")
            faulty += 1 if faults else 0
        spare_faults += faulty
        copies = "" if module_name == args.top else f" ({design.copies(args.top, module_name)} copies in {args.top})"
        say(f"{len(names)} spare flops listed in {module_name}{copies}, {faulty} of them missing or not unused")

    # Trace every chain from its output back to its input
    chains = []
    failed = False
    for chain in range(args.chains):
        out_bit = f"{args.scan_out}[{chain}]"
        try:
            start, flops, inversions = design.trace(args.top, out_bit)
        except NetlistError as error:
            say(f"FAIL chain {chain}: {error}")
            failed = True
            continue
        expected = f"{args.scan_in}[{chain}]"
        if start != expected:
            say(f"FAIL chain {chain}: {out_bit} traces back to {start}, not to {expected}")
            failed = True
            continue
        if flops == 0:
            say(f"FAIL chain {chain}: no scan flop between {expected} and {out_bit}")
            failed = True
            continue
        say(f"chain {chain}: {flops} scan flops from {expected} to {out_bit}, {inversions} inversions")
        chains.append((chain, flops, inversions))
    on_chains = sum(length for _, length, _ in chains)
    total = design.count_scan_flops(args.top, spare_flops)
    if spare_flops:
        left_out = design.count_scan_flops(args.top) - total
        say(f"{total} scan flops in {args.top} besides {left_out} listed spare flops, {on_chains} on the traced chains")
    else:
        say(f"{total} scan flops in {args.top}, {on_chains} on the traced chains")
    if not failed and spare_flops and on_chains > total:
        say(f"FAIL the chains hold {on_chains - total} flops beyond the count, so a listed spare flop is on a chain")
        failed = True
    elif not failed and on_chains != total:
        say(f"FAIL {total - on_chains} scan flops are on no chain")
        failed = True
    if failed:
        say("FAIL the chains could not all be traced, so no shift was simulated")
        return 1
    if spare_faults:
        say("FAIL the listed spare flops are not all unused, so no shift was simulated")
        return 1

    # Shift a random pattern through every chain at once
    os.makedirs(args.work, exist_ok=True)
    cycles = max(length for _, length, _ in chains) + args.extra_cycles
    generator = random.Random(1)
    patterns = {chain: [generator.randint(0, 1) for _ in range(cycles)] for chain, _, _ in chains}
    testbench = os.path.join(args.work, "scan_shift_tb.sv")
    write_testbench(testbench, top, args, chains, cycles, patterns)
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w", encoding="utf-8") as handle:
        handle.write("\n".join(model_files + [os.path.abspath(path) for path in args.netlist] + [os.path.abspath(testbench)]) + "\n")
    command = shlex.split(args.sim.format(files=file_list, top="scan_shift_tb"))
    log_path = os.path.join(args.work, "sim.log")
    say(f"shifting {cycles} cycles with {args.scan_en} at 1, log in {log_path}")
    try:
        with open(log_path, "w", encoding="utf-8") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout, check=False)
    except subprocess.TimeoutExpired:
        say(f"FAIL the simulation ran past {args.timeout} s")
        return 1
    except OSError as error:
        say(f"FAIL the simulator did not start: {error}")
        return 1
    with open(log_path, encoding="utf-8", errors="replace") as handle:
        log_lines = handle.read().splitlines()

    # Judge the run by its own lines
    results = {}
    for line in log_lines:
        if line.startswith("SCAN MISS"):
            say(line)
        match = re.match(r"SCAN CHAIN (\d+) LENGTH (\d+) CHECKED (\d+) MISSES (\d+)", line)
        if match:
            results[int(match.group(1))] = (int(match.group(3)), int(match.group(4)))
    if result.returncode != 0:
        say(f"FAIL the simulator exited with {result.returncode}; last lines:")
        for line in log_lines[-10:]:
            say(f"  {line}")
        return 1
    for chain, length, _ in chains:
        if chain not in results:
            say(f"FAIL chain {chain}: no result in the log")
            failed = True
            continue
        checked, misses = results[chain]
        if misses:
            say(f"FAIL chain {chain}: {misses} of {checked} bits wrong at {args.scan_out}[{chain}] after {length} cycles")
            failed = True
        else:
            say(f"chain {chain}: {checked} bits right at {args.scan_out}[{chain}] after {length} cycles")
    if "SCAN PASS" not in log_lines:
        failed = True
    if failed:
        say("FAIL")
        return 1
    say(f"PASS {len(chains)} chains shift")
    return 0


if __name__ == "__main__":
    sys.exit(main())
