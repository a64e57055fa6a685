#!/usr/bin/env python3
import argparse
import os
import re
import sys


class CheckError(Exception):
    pass


def read(path, comments=False):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    return text if comments else re.sub(r"//[^\n]*", "", text)


def instances(text, module):
    """Instance name and pin connections of every instance of a module."""
    found = {}
    pattern = rf"^\s*{module}\s*(?:#\s*\((.*?)\)\s*)?(\w+)\s*\((.*?)\);"
    for match in re.finditer(pattern, text, re.M | re.S):
        parameters = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]+?)\s*\)", match.group(1) or ""))
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]+?)\s*\)", match.group(3)))
        found[match.group(2)] = (parameters, pins)
    return found


def bit_range(expression, where):
    """Bus name and lowest bit of 'bus[high:low]', 'bus[a * b +: width]' or 'bus[bit]'."""
    match = re.fullmatch(r"(\w+)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", expression)
    if match:
        return match.group(1), min(int(match.group(2)), int(match.group(3)))
    match = re.fullmatch(r"(\w+)\s*\[\s*(\d+)\s*\*\s*(\d+)\s*\+:\s*\d+\s*\]", expression)
    if match:
        return match.group(1), int(match.group(2)) * int(match.group(3))
    match = re.fullmatch(r"(\w+)\s*\[\s*(\d+)\s*\]", expression)
    if match:
        return match.group(1), int(match.group(2))
    raise CheckError(f"{where}: cannot read the bit range '{expression}'")


# ENGINES AND MACROS

def march_operations(engine_rtl):
    """Operations a word of the march, counted from the comments of the
    engine's element list, which name each element's operations."""
    text = read(engine_rtl, comments=True)
    elements = re.findall(r"^\s*\w+\s*=\s*\d+'d\d+,?\s*//\s*(.+)$", text, re.M)
    if not elements:
        raise CheckError(f"{engine_rtl}: no march elements")
    return sum(len(re.findall(r"\b[rw][01]\b", element)) for element in elements), elements


def wrapper_macro(rtl_dir, wrapper):
    text = read(os.path.join(rtl_dir, f"{wrapper}.sv"))
    match = re.search(r"^\s*(\w+)\s+(u_\w+)\s*\(", text, re.M)
    if not match:
        raise CheckError(f"{wrapper}.sv: no macro instance")
    return match.group(1), match.group(2)


def engine_of(text, where):
    engines = instances(text, "rxdk_mbist_engine")
    if len(engines) != 1:
        raise CheckError(f"{where}: {len(engines)} BIST engines, one expected")
    name, (parameters, pins) = next(iter(engines.items()))
    for key in ("ADDR_BITS", "DATA_BITS", "MEMORIES"):
        if key not in parameters:
            raise CheckError(f"{where}: {name} sets no {key}")
    return name, {key: int(value) for key, value in parameters.items()}, pins


def level_macros(rtl_path, rtl_dir, operations):
    """(fail bit of the level's engine, wrapper instance, macro cell, macro instance, words, bits) of one level."""
    text = read(rtl_path)
    engine, parameters, pins = engine_of(text, rtl_path)
    read_bus = pins.get("mem_read_data", "")
    rows = []
    for wrapper in ("rxdk_regfile_128x64", "rxdk_ram_64x256"):
        for name, (_, wrapper_pins) in instances(text, wrapper).items():
            bus, low = bit_range(wrapper_pins.get("read_data", ""), f"{rtl_path} {name}")
            if bus != read_bus:
                continue
            if low % parameters["DATA_BITS"]:
                raise CheckError(f"{rtl_path}: {name} reads from bit {low}, not on a word of {engine}")
            cell, inner = wrapper_macro(rtl_dir, wrapper)
            rows.append((low // parameters["DATA_BITS"], f"{name}/{inner}", cell))
    rows.sort()
    if [row[0] for row in rows] != list(range(parameters["MEMORIES"])):
        raise CheckError(f"{rtl_path}: {engine} tests {parameters['MEMORIES']} macros, "
                         f"the RTL gives it fail bits {[row[0] for row in rows]}")
    words = 2 ** parameters["ADDR_BITS"]
    return engine, [(index, path, cell, words, parameters["DATA_BITS"], operations * words)
                    for index, path, cell in rows], pins


def def_components(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    return {name.replace("\\", ""): cell for name, cell in re.findall(r"^\s*-\s+(\S+)\s+(\w+)\s", text, re.M)}


# TAP

def tap_registers(tap_rtl):
    text = read(tap_rtl)
    codes = dict(re.findall(r"localparam\s+logic\s*\[3:0\]\s*(\w+)\s*=\s*4'b([01]{4})\s*;", text))
    for name in ("IDCODE", "MBIST_CTRL", "MBIST_STATUS"):
        if name not in codes:
            raise CheckError(f"{tap_rtl}: no code of {name}")
    match = re.search(r"localparam\s+int\s+DR_BITS\s*=\s*(\d+)\s*;", text)
    status = re.search(r"MBIST_STATUS:\s*dr_q\s*<=\s*\{([^}]*)\}", text)
    control = re.search(r"MBIST_CTRL:\s*dr_q\s*<=\s*DR_BITS'\(\{([^}]*)\}\)", text)
    if not match or not status or not control:
        raise CheckError(f"{tap_rtl}: cannot read the data registers")
    fields = [field.strip() for field in status.group(1).split(",")]
    if "mbist_fail" not in fields:
        raise CheckError(f"{tap_rtl}: MBIST_STATUS does not capture mbist_fail")
    control_bits = len(control.group(1).split(","))
    return codes, int(match.group(1)), len(fields) - 1 - fields.index("mbist_fail"), control_bits


def settle_cycles(control_rtl):
    text = read(control_rtl)
    match = re.search(r"assign\s+settled\s*=\s*settle_count_q\[(\d+)\]", text)
    if not match:
        raise CheckError(f"{control_rtl}: cannot read the settling count")
    return 2 ** int(match.group(1))


# OUTPUT

def write_tsv(path, header, rows):
    with open(path, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(str(cell) for cell in row) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Memory BIST description of a level, from its RTL and final DEF.")
    parser.add_argument("--level", required=True, choices=["rx_module", "rxdk_top"])
    parser.add_argument("--def", dest="defs", action="append", required=True, help="NAME=final DEF of each level")
    parser.add_argument("--output", required=True, help="folder for the tables")
    parser.add_argument("--rtl", default="rtl", help="RTL folder")
    arguments = parser.parse_args()
    rtl = arguments.rtl
    try:
        defs = dict(item.split("=", 1) for item in arguments.defs)
        operations, elements = march_operations(os.path.join(rtl, "common/rxdk_mbist_engine.sv"))
        partition_engine, partition_rows, _ = level_macros(os.path.join(rtl, "rx_module/rx_module.sv"),
                                                           os.path.join(rtl, "common"), operations)
        placed = def_components(defs["rx_module"])
        for _, path, cell, *_ in partition_rows:
            if placed.get(path) != cell:
                raise CheckError(f"{defs['rx_module']} places no {cell} {path}")
        os.makedirs(arguments.output, exist_ok=True)
        march = ", ".join(elements)

        if arguments.level == "rx_module":
            rows = [[f"bist_fail[{index}]", partition_engine, path, cell, words, bits, cycles, march]
                    for index, path, cell, words, bits, cycles in partition_rows]
            write_tsv(os.path.join(arguments.output, "rx_module_mbist_macros.tsv"),
                      ["fail_bit", "engine", "macro", "cell", "words", "bits", "march_cycles", "march"], rows)
            settle = settle_cycles(os.path.join(rtl, "top/rxdk_mbist_control.sv"))
            steps = [
                ["1", "test_mode", "0", "held low for the whole test"],
                ["2", "bist_mode", "1", f"the write port and write clock change hands; keep it {settle} core cycles "
                                        "before the next step"],
                ["3", "bist_run", "1", "the engine starts one core cycle later"],
                ["4", "bist_done", "wait for 1", f"after {partition_rows[0][5]} core cycles of march and the read "
                                                 "pipeline"],
                ["5", "bist_fail[7:0]", "read", "one sticky bit a macro, final with bist_done"],
                ["6", "bist_run, bist_mode", "0", "the register files return to the functional ports"],
            ]
            write_tsv(os.path.join(arguments.output, "rx_module_mbist_sequence.tsv"),
                      ["step", "port", "value", "note"], steps)
            count = len(rows)
        else:
            text = read(os.path.join(rtl, "top/rxdk_top.sv"))
            top_engine, top_rows, top_pins = level_macros(os.path.join(rtl, "top/rxdk_top.sv"),
                                                          os.path.join(rtl, "common"), operations)
            _, top_base = bit_range(top_pins["fail"], "rxdk_top u_mbist_engine")
            codes, register_bits, status_offset, control_bits = tap_registers(os.path.join(rtl, "top/rxdk_tap.sv"))
            placed_top = def_components(defs["rxdk_top"])
            rows = []
            for name, (_, pins) in sorted(instances(text, "rx_module").items()):
                _, base = bit_range(pins.get("bist_fail", ""), f"rxdk_top {name}")
                if placed_top.get(name) != "rx_module":
                    raise CheckError(f"{defs['rxdk_top']} places no rx_module {name}")
                for index, path, cell, words, bits, cycles in partition_rows:
                    rows.append([base + index, f"{name}/{partition_engine}", f"{name}/{path}", cell, words, bits, cycles])
            for index, path, cell, words, bits, cycles in top_rows:
                if placed_top.get(path) != cell:
                    raise CheckError(f"{defs['rxdk_top']} places no {cell} {path}")
                rows.append([top_base + index, top_engine, path, cell, words, bits, cycles])
            rows.sort()
            if [row[0] for row in rows] != list(range(len(rows))):
                raise CheckError(f"the fail bits {[row[0] for row in rows]} are not one a macro from 0")
            engines = len({row[1] for row in rows})
            rows = [[row[0], row[0] + status_offset] + row[1:] + [march] for row in rows]
            write_tsv(os.path.join(arguments.output, "rxdk_top_mbist_macros.tsv"),
                      ["fail_bit", "mbist_status_bit", "engine", "macro", "cell", "words", "bits", "march_cycles",
                       "march"], rows)

            last = register_bits - 1
            steps = [
                ["0", "", "", "", "", "test_mode low, trst_n released with tms high; the TAP is in Test-Logic-Reset"],
                ["1", "MBIST_CTRL", codes["MBIST_CTRL"], control_bits, "01",
                 "memory BIST mode on, start off; the macros' ports change hands"],
                ["2", "MBIST_CTRL", codes["MBIST_CTRL"], control_bits, "11",
                 f"start; the controller raises bist_run to the {engines} engines once the mode has settled"],
                ["3", "MBIST_STATUS", codes["MBIST_STATUS"], register_bits, f"read bits [{last}:0]",
                 f"repeat until bit 0 (done) is 1; bit 1 is any fail, bits [{last}:{status_offset}] the fail bits "
                 "of the macros"],
                ["4", "MBIST_CTRL", codes["MBIST_CTRL"], control_bits, "00",
                 "memory BIST mode off; the block realigns and the elastic buffers are lost"],
            ]
            write_tsv(os.path.join(arguments.output, "rxdk_top_mbist_sequence.tsv"),
                      ["step", "instruction", "ir_code", "dr_bits", "dr_value_msb_first", "note"], steps)
            count = len(rows)
    except CheckError as error:
        print(f"FAIL cannot run: {error}")
        return 1
    except KeyError as error:
        print(f"FAIL cannot run: no {error}")
        return 1
    print(f"{arguments.level}: {count} macros under BIST, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
