import hashlib
import os
import sys

folder, provenance_file, database = sys.argv[1:4]

CONTENTS = [
    ("bulkhead_ipf.gds", "layout of the routed block; the SRAM macros are empty cells, as the kit has no layout for them"),
    ("bulkhead_ipf.lef", "abstract: outline, signal pins on the left edge, M9 supply pins, obstructions"),
    ("bulkhead_ipf.v", "netlist for timing and simulation, without fillers and taps"),
    ("bulkhead_ipf_lvs.v", "netlist for LVS, with fillers, taps and supply connections"),
    ("bulkhead_ipf_SS.spef", "parasitics for SS"),
    ("bulkhead_ipf_TT.spef", "parasitics for TT, the same extraction as SS (the kit has one rule set)"),
    ("bulkhead_ipf_FF.spef", "parasitics for FF, the same extraction as SS (the kit has one rule set)"),
    ("bulkhead_ipf_func.sdc", "constraints of the functional mode, written at SS aged, driver included, in ps and fF"),
    ("bulkhead_ipf_shift.sdc", "constraints of scan shift, written at SS aged, driver included, in ps and fF"),
    ("bulkhead_ipf_SS_aged.lib", "timing model, SS 0.63 V 100 C, aged derates, late view for setup"),
    ("bulkhead_ipf_SS_aged_early.lib", "timing model, SS 0.63 V 100 C, aged derates, early view for hold"),
    ("bulkhead_ipf_TT_fresh.lib", "timing model, TT, 5% OCV, late view for setup"),
    ("bulkhead_ipf_TT_fresh_early.lib", "timing model, TT, 5% OCV, early view for hold"),
    ("bulkhead_ipf_FF_fresh.lib", "timing model, FF 0.77 V 0 C, 5% OCV, late view for setup"),
    ("bulkhead_ipf_FF_fresh_early.lib", "timing model, FF 0.77 V 0 C, 5% OCV, early view for hold"),
    ("bulkhead_ipf_pins.txt", "pin order from the bottom of the left edge, with layer and height"),
    ("pin_order_check.txt", "the pin order against the abstract's pin positions"),
    ("clock_layers.txt", "clock-layer report"),
    ("model_check_SS_aged.txt", "models against flat timing at SS"),
    ("model_check_TT_fresh.txt", "models against flat timing at TT"),
    ("model_check_FF_fresh.txt", "models against flat timing at FF"),
]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def verdict(name, prefixes):
    with open(os.path.join(folder, name)) as report:
        lines = [line.strip() for line in report if line.startswith(prefixes)]
    if not lines:
        sys.exit(f"{name} has no verdict line")
    return lines


with open(provenance_file) as provenance:
    origin = provenance.read().strip()
print("bulkhead_ipf hand-off views")
print(f"{origin}, from {database} (sha256 {digest(database)})")
print()
missing = []
for name, content in CONTENTS:
    path = os.path.join(folder, name)
    if not os.path.exists(path):
        missing.append(name)
        continue
    print(f"{name:34s} {os.path.getsize(path):>11d}  {digest(path)}")
    print(f"{'':34s} {content}")
if missing:
    sys.exit(f"missing views: {', '.join(missing)}")
print()
for line in verdict("pin_order_check.txt", ("PASS", "FAIL")):
    print(f"pin order: {line}")
for line in verdict("clock_layers.txt", ("PASS", "FAIL")):
    print(f"clock layers: {line}")
