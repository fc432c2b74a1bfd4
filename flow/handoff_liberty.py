# ============================================================================
# handoff_liberty.py  Header and output arcs of a hand-off timing model
# ============================================================================
"""Finish a Liberty model that handoff_model.tcl wrote with
write_timing_model: add the header comment, end the area attribute, give
the supply ports as pg_pin groups, and for a hold model take every output
pin from the pass with early derates only.

    handoff_liberty.py --corner C --role setup|hold --rules FILE --sdc SDC
        --sram REPORT --supply NAME:power NAME:ground --model LIB
        [--outputs LIB] --out LIB
"""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_derate import read_derates  # noqa: E402

PIN = re.compile(r'^    pin\("([^"]+)"\) \{$')
AREA = re.compile(r"^(\s*area : [0-9.]+)\s*$")


class ModelError(Exception):
    pass


def read_text(path):
    with open(path) as handle:
        text = handle.read()
    if "cell (" not in text or "pin(" not in text:
        raise ModelError(f"{path}: no cell with pins")
    return text.split("\n")


def pin_blocks(lines, path):
    """{pin: (first line, last line)} of the cell's pin groups."""
    blocks = {}
    index = 0
    while index < len(lines):
        found = PIN.match(lines[index])
        if not found:
            index += 1
            continue
        end = index + 1
        while end < len(lines) and lines[end] != "    }":
            end += 1
        if end == len(lines):
            raise ModelError(f"{path}: pin {found.group(1)} has no end")
        blocks[found.group(1)] = (index, end)
        index = end + 1
    if not blocks:
        raise ModelError(f"{path}: no pin groups")
    return blocks


def merge_outputs(model, model_path, outputs, outputs_path):
    model_blocks = pin_blocks(model, model_path)
    output_blocks = pin_blocks(outputs, outputs_path)
    if set(model_blocks) != set(output_blocks):
        raise ModelError(f"{model_path} and {outputs_path} have different pins")
    head = min(first for first, last in model_blocks.values())
    if model[:head] != outputs[:min(first for first, last in output_blocks.values())]:
        raise ModelError(f"{model_path} and {outputs_path} differ ahead of the pins (templates)")
    starts = {first: (name, last) for name, (first, last) in model_blocks.items()}
    merged = []
    index = 0
    while index < len(model):
        if index not in starts:
            merged.append(model[index])
            index += 1
            continue
        name, last = starts[index]
        block = model[index:last + 1]
        if any(line.strip() == "direction : output;" for line in block):
            other_first, other_last = output_blocks[name]
            block = outputs[other_first:other_last + 1]
        merged.extend(block)
        index = last + 1
    return merged


def supply_pins(model, supplies, voltage):
    """Turn the supply ports, which write_timing_model gives as inputs, into pg_pin groups."""
    blocks = pin_blocks(model, "model")
    kinds = dict(entry.split(":") for entry in supplies)
    for name in kinds:
        if name not in blocks:
            raise ModelError(f"the model has no pin {name}")
    starts = {blocks[name][0]: name for name in kinds}
    lines = []
    index = 0
    while index < len(model):
        line = model[index]
        if index in starts:
            name = starts[index]
            lines.extend([f'    pg_pin("{name}") {{', f"      pg_type : primary_{kinds[name]};",
                          f'      voltage_name : "{name}";', "    }"])
            index = blocks[name][1] + 1
            continue
        lines.append(line)
        if line.strip().startswith("nom_voltage"):
            for name, kind in kinds.items():
                lines.append(f"  voltage_map ({name}, {voltage if kind == 'power' else 0.0:.2f});")
        index += 1
    if not any(line.startswith("  voltage_map") for line in lines):
        raise ModelError("the model has no nom_voltage")
    return lines


def bounded_arcs(model, bounded):
    """Give the ports that a latency-free set_max_delay bounds their path delays as setup arcs."""
    lines = list(model)
    for entry in bounded:
        name, values = entry.split("=")
        rise, fall = values.split(":")
        blocks = pin_blocks(lines, "model")
        if name not in blocks:
            raise ModelError(f"the model has no pin {name}")
        first, last = blocks[name]
        starts = [index for index in range(first, last + 1) if lines[index].strip() == "timing() {"]
        setup = [index for index in starts if "timing_type : setup_rising;" in lines[index + 2]]
        if len(setup) != 1 or "related_pin" not in lines[setup[0] + 1]:
            raise ModelError(f"pin {name} has no single setup arc")
        begin = setup[0]
        end = begin + 1
        while lines[end] != "      }":
            end += 1
        lines[begin:end + 1] = lines[begin:begin + 3] + [
            "        rise_constraint(scalar) {", f'          values("{float(rise):.5f}");', "        }",
            "        fall_constraint(scalar) {", f'          values("{float(fall):.5f}");', "        }",
            "      }"]
    return lines


def sram_ports(path):
    ports = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 2:
                raise ModelError(f"{path}: cannot read '{line.strip()}'")
            ports.add(words[0])
    return sorted(ports)


def header(name, arguments):
    design, cells = read_derates(arguments.sdc)
    sram = {edge: factor for pattern, edge, factor in cells if pattern.startswith("sky130_sram")}
    if set(sram) != {"early", "late"}:
        raise ModelError(f"{arguments.sdc}: no early and late SRAM derates")
    ports = sram_ports(arguments.sram)
    if arguments.role == "setup":
        outputs = ["Setup model: the clock-to-output arcs give the latest arrival at this", "corner."]
    else:
        outputs = ["Hold model: the clock-to-output arcs give the earliest arrival at this",
                   "corner, from a second pass with the early derates on both sides."]
    if ports:
        srams = ["Arcs of these ports start or end at an SRAM and rest on its typical-only",
                 "view, so they are estimates: " + ", ".join(ports) + "."]
    else:
        srams = ["No port reaches an SRAM without a register between, so no arc starts or",
                 "ends at one. The SRAMs' typical-only views enter no arc of this model."]
    text = [
        "=" * 76,
        f"{name}  Timing model of {arguments.design} at {arguments.corner}",
        "=" * 76,
        "Written by flow/handoff_model.tcl under 'make handoff' with OpenSTA's",
        "write_timing_model, in a session that loads this corner alone: the final",
        f"routed database, its parasitics extracted with {arguments.rules}",
        "and read back with read_spef, and the functional mode",
        f"({os.path.basename(arguments.sdc)}) with propagated clocks. Each input takes the",
        "transition of the SDC's driving cell in place of the cell, whose delay",
        "would enter every arc, and the outputs take no load beyond the table's.",
        "write_timing_model sets derates aside, so the derated delays enter as SDF:",
        f"cells {design[('late', 'cell_delay')]:.3f} late and {design[('early', 'cell_delay')]:.3f} early "
        f"(OCV with the aging derate), SRAMs {sram['late']:.3f}",
        f"and {sram['early']:.3f}, nets {design[('late', 'net_delay')]:.3f} and {design[('early', 'net_delay')]:.3f}. "
        "A mux select or an XOR input, whose",
        "positive and negative unate arcs share their pins, takes its delays by",
        "input edge there, and the timing checks keep the session's own values.",
    ] + outputs
    if arguments.bounded:
        names = ", ".join(entry.split("=")[0] for entry in arguments.bounded)
        text += [f"The setup arcs of {names}, which the SDC bounds by set_max_delay",
                 "-ignore_clock_latency, give the path delay to the endpoint with its check,",
                 "without the clock latency that write_timing_model takes off them."]
    text += srams
    lines = ["/* " + text[0]] + [" * " + line if line else " *" for line in text[1:]] + [" */"]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Finish a hand-off timing model")
    parser.add_argument("--design", default="addax_ldpc")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--role", required=True, choices=["setup", "hold"])
    parser.add_argument("--rules", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--sram", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--outputs")
    parser.add_argument("--supply", nargs="+", required=True, help="NAME:power or NAME:ground")
    parser.add_argument("--bounded", nargs="*", default=[], help="PORT=RISE:FALL in ns, ports under a latency-free bound")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if (arguments.role == "hold") != bool(arguments.outputs):
        sys.exit("handoff_liberty: a hold model needs --outputs, a setup model none")

    try:
        model = read_text(arguments.model)
        if arguments.outputs:
            model = merge_outputs(model, arguments.model, read_text(arguments.outputs), arguments.outputs)
        voltage = [line.split(":")[1].strip(" ;") for line in model if line.strip().startswith("nom_voltage")]
        if len(voltage) != 1:
            raise ModelError(f"{arguments.model}: no single nom_voltage")
        model = supply_pins(model, arguments.supply, float(voltage[0]))
        model = bounded_arcs(model, arguments.bounded)
        lines = header(f"{arguments.design}_{arguments.corner}.lib", arguments)
    except (OSError, ValueError, ModelError) as error:
        sys.exit(f"handoff_liberty: {error}")

    # write_timing_model leaves the area attribute without its semicolon
    body = [AREA.sub(r"\1;", line) for line in model]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines + body))
    print(f"handoff_liberty: {arguments.out}")


if __name__ == "__main__":
    main()
