#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import subprocess
import sys
import tempfile

# A synchronized reset falls at any time against the clock. A register that
# it clears takes its reset value on that edge or the next, which is harmless,
# but a register that it leaves holding, or a macro pin, that takes it through
# logic can take half of a change while the register beside it takes the whole.

FLIP_FLOPS = {
    "$dff": ["D"], "$dffe": ["D", "EN"], "$sdff": ["D"], "$sdffe": ["D", "EN"],
    "$sdffce": ["D", "EN"], "$adff": ["D"], "$adffe": ["D", "EN"],
    "$aldff": ["D", "AD"], "$aldffe": ["D", "EN", "AD"], "$dffsr": ["D"], "$dffsre": ["D", "EN"],
}
MACROS = ["fakeregfile_128x64", "fakeram7_64x256"]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def run_yosys(commands):
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], capture_output=True, text=True)
    if result.returncode != 0:
        fail("cannot run: synthesis front end failed: " + (result.stderr or result.stdout).strip()[-400:])


def stub(path, work):
    """An empty module with the ports of the one in path, read as a black box."""
    with open(path) as handle:
        text = handle.read()
    start = text.find("module ")
    end = text.find(");", start)
    if start < 0 or end < 0:
        fail(f"cannot run: no module header in {path}")
    output = os.path.join(work, "stub_" + os.path.basename(path))
    with open(output, "w") as handle:
        handle.write(text[start:end + 2] + "\nendmodule\n")
    return output


def netlist(design, blackboxes, resets, work):
    with open(design) as handle:
        description = json.load(handle)
    sources = [path for path in description["files"]
               if os.path.splitext(os.path.basename(path))[0] not in blackboxes]
    boxed = [path for path in description["files"] if path not in sources]
    if len(boxed) != len(blackboxes):
        fail(f"cannot run: black boxes {blackboxes} are not all files of {design}")
    boxed += [os.path.join("macros", name + ".sv") for name in MACROS]
    files = sources + [stub(path, work) for path in boxed]
    output = os.path.join(work, "design.json")
    rtlil = os.path.join(work, "design.il")
    run_yosys([f"read_slang -D SYNTHESIS --ignore-assertions --empty-blackboxes --top {description['top']} {' '.join(files)}",
               f"hierarchy -top {description['top']}", "proc", "flatten", "opt_clean",
               "setattr -set keep 1 t:$*dff*", f"write_json {output}", f"write_rtlil {rtlil}"])
    with open(output) as handle:
        modules = json.load(handle)["modules"]
    top = modules[description["top"]]

    # Each reset held asserted alone: its driver is removed and its net tied to 0
    for index, reset in enumerate(resets):
        net = top["netnames"].get(reset)
        if net is None:
            fail(f"cannot run: reset {reset} is not a net of the design")
        driving = {name for name, cell in top["cells"].items()
                   for port, direction in cell["port_directions"].items()
                   if direction == "output" and set(cell["connections"][port]) & set(net["bits"])}
        if len(driving) != 1:
            fail(f"cannot run: reset {reset} has {len(driving)} drivers")
        cell = next(iter(driving)).replace("\\", "")
        run_yosys([f"read_rtlil {rtlil}", f"delete {description['top']}/{cell}",
                   f"connect -set {reset} 1'b0", "opt -full -noff",
                   f"write_json {os.path.join(work, f'reset_{index}.json')}"])
    held = []
    for index in range(len(resets)):
        with open(os.path.join(work, f"reset_{index}.json")) as handle:
            held.append(json.load(handle)["modules"][description["top"]])
    return top, held, MACROS + blackboxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--reset", action="append", required=True)
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--allow", action="append", default=[])
    parser.add_argument("--work")
    arguments = parser.parse_args()

    allowed = {}
    for entry in arguments.allow:
        name, _, reason = entry.partition("=")
        if not reason.strip():
            fail(f"cannot run: --allow {name} has no reason")
        allowed[name] = reason

    work = arguments.work or tempfile.mkdtemp(prefix="reset_holds_")
    os.makedirs(work, exist_ok=True)
    top, held, blackboxes = netlist(arguments.design, arguments.blackbox, arguments.reset, work)

    # A register that a reset clears has a constant next state while that
    # reset is held, with its enable at 1 or gone. Registers are paired with
    # the held copies by the name of the net on Q.
    def flip_flops_by_output(module):
        found = {}
        for cell in module["cells"].values():
            if cell["type"] in FLIP_FLOPS:
                for index, bit in enumerate(cell["connections"]["Q"]):
                    found[bit] = (cell, index)
        return found

    held_outputs = [flip_flops_by_output(module) for module in held]

    def cleared(output_name, output_index, reset):
        module = held[arguments.reset.index(reset)]
        net = module["netnames"].get(output_name)
        if net is None:
            return False
        bit = net["bits"][output_index]
        if isinstance(bit, str):
            return True
        if bit not in held_outputs[arguments.reset.index(reset)]:
            return False
        cell, index = held_outputs[arguments.reset.index(reset)][bit]
        data = cell["connections"]["D"][index]
        enables = cell["connections"].get("EN", ["1"])
        active = "1" if int(str(cell["parameters"].get("EN_POLARITY", "1")), 2) else "0"
        return isinstance(data, str) and all(enable == active for enable in enables)

    # NET NAMES AND DRIVERS
    names = {}
    for name, net in top["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                if bit not in names or (net.get("hide_name") == 0 and "$" not in name):
                    names[bit] = (name, index)

    reset_bits = {}
    for reset in arguments.reset:
        net = top["netnames"].get(reset)
        if net is None:
            fail(f"cannot run: reset {reset} is not a net of the design")
        for bit in net["bits"]:
            reset_bits[bit] = reset

    drivers = {}
    for cell_name, cell in top["cells"].items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        drivers[bit] = cell_name

    # COMBINATIONAL FAN-IN
    def is_sequential(cell):
        return cell["type"] in FLIP_FLOPS or cell["type"] in blackboxes or not cell["type"].startswith("$")

    cache = {}

    def resets_behind(bit, trail):
        if not isinstance(bit, int):
            return set()
        if bit in reset_bits:
            return {reset_bits[bit]}
        if bit in cache:
            return cache[bit]
        if bit in trail:
            return set()
        found = set()
        cell_name = drivers.get(bit)
        if cell_name is not None:
            cell = top["cells"][cell_name]
            if not is_sequential(cell):
                trail.add(bit)
                for port, direction in cell["port_directions"].items():
                    if direction == "input":
                        for source in cell["connections"][port]:
                            found |= resets_behind(source, trail)
                trail.discard(bit)
        cache[bit] = found
        return found

    # REGISTERS AND MACRO PINS
    findings = []
    checked = 0
    for cell_name, cell in sorted(top["cells"].items()):
        if cell["type"] in FLIP_FLOPS:
            ports = FLIP_FLOPS[cell["type"]]
            bits = range(len(cell["connections"]["Q"]))
        elif cell["type"] in blackboxes:
            ports = [port for port, direction in cell["port_directions"].items() if direction == "input"]
            bits = [None]
        else:
            continue
        checked += 1
        for index in bits:
            resets = set()
            for port in ports:
                pins = cell["connections"].get(port, [])
                if index is not None and len(pins) > 1:
                    pins = [pins[index]]
                for bit in pins:
                    resets |= resets_behind(bit, set())
            if index is None:
                if resets:
                    findings.append((f"macro {cell_name} ({cell['type']})", resets, None))
                continue
            output_name, output_index = names.get(cell["connections"]["Q"][index], (cell_name, index))
            resets = {reset for reset in resets if not cleared(output_name, output_index, reset)}
            if not resets:
                continue
            register = output_name
            reason = next((allowed[pattern] for pattern in allowed if fnmatch.fnmatchcase(register, pattern)), None)
            findings.append((f"register {register}[{output_index}]", resets, reason))

    if checked == 0:
        fail("cannot run: no register or macro found")
    failures = 0
    used = set()
    for what, resets, reason in findings:
        if reason is None:
            failures += 1
            print(f"FAIL {what} depends on {', '.join(sorted(resets))} through logic")
        else:
            used.add(reason)
            print(f"allowed  {what}: {reason}")
    unused = [name for name, reason in allowed.items() if reason not in used]
    for name in unused:
        failures += 1
        print(f"FAIL --allow {name} matches no register that depends on a reset")
    if failures:
        sys.exit(1)
    print(f"PASS {checked} registers and macros, {len(findings)} allowed")


if __name__ == "__main__":
    main()
