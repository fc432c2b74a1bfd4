#!/usr/bin/env python3
# ============================================================================
# check_sdc_derate.py  Aging and OCV derates in every mode's SDC
# ============================================================================
"""Check that each mode's SDC sets the long-life derates.

The modes and their SDC files are read from the sign-off configuration, or
given with --sdc. A missing file, a mode without SDC or a derate line that
cannot be read fails the check.
"""

import argparse
import re
import sys
import tomllib

# Required derates: (edge, kind, SRAM cells only) -> bound
REQUIRED = {
    ("late", "cell_delay", False): ("min", 1.113),
    ("early", "cell_delay", False): ("max", 0.950),
    ("late", "net_delay", False): ("min", 1.050),
    ("early", "net_delay", False): ("max", 0.950),
    ("late", "cell_delay", True): ("min", 1.166),
    ("early", "cell_delay", True): ("max", 0.900),
}

DERATE = re.compile(r"^set_timing_derate\s+-(late|early)\s+-(cell_delay|net_delay)\s+([0-9.]+)\s*(.*)$")


def sdc_files(config):
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    modes = settings.get("mode", [])
    if not modes:
        raise ValueError(f"{config} names no [[mode]]")
    return {mode["name"]: mode.get("sdc", []) for mode in modes}


def derates(path):
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text.startswith("set_timing_derate"):
                continue
            match = DERATE.match(text)
            if not match:
                raise ValueError(f"{path}:{number}: derate line not understood: {text}")
            edge, kind, value, target = match.groups()
            sram = "sky130_sram_" in target
            if target and not sram:
                raise ValueError(f"{path}:{number}: derate on an unexpected object: {target}")
            found[(edge, kind, sram)] = float(value)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", default="signoff/addax_ldpc.toml")
    parser.add_argument("--sdc", action="append", help="check these files as one mode instead")
    args = parser.parse_args()

    passed = 0
    failed = 0
    try:
        modes = {"given": args.sdc} if args.sdc else sdc_files(args.config)
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL configuration: {error}")
        print("0 passed, 1 failed")
        return 1

    for mode, files in modes.items():
        found = {}
        try:
            if not files:
                raise ValueError("no SDC file")
            for path in files:
                found.update(derates(path))
        except (OSError, ValueError) as error:
            print(f"FAIL {mode}: {error}")
            failed += 1
            continue
        for key, (sense, bound) in REQUIRED.items():
            edge, kind, sram = key
            name = f"{mode} {edge} {kind}{' on SRAM cells' if sram else ''}"
            value = found.get(key)
            good = value is not None and (value >= bound if sense == "min" else value <= bound)
            if good:
                print(f"PASS {name} {value:.3f}")
                passed += 1
            else:
                shown = "missing" if value is None else f"{value:.3f}"
                print(f"FAIL {name} {shown}, needs {'at least' if sense == 'min' else 'at most'} {bound:.3f}")
                failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
