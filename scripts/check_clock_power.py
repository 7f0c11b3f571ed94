#!/usr/bin/env python3
import json
import sys

report_path, limit = sys.argv[1], float(sys.argv[2])

try:
    with open(report_path) as file:
        figures = json.load(file)["figures"]
    clock = float(figures["clock_power_mw"])
    total = float(figures["power_mw"])
except (OSError, ValueError, KeyError, TypeError) as error:
    print(f"CLOCK-POWER FAIL no clock power in {report_path}: {error!r}")
    sys.exit(1)

print(f"FIGURE clock_power_mw {clock:.3f}")
print(f"FIGURE power_mw {total:.3f}")
if clock > limit:
    print(f"CLOCK-POWER FAIL {clock:.3f} mW over {limit:.3f} mW")
    sys.exit(1)
print(f"CLOCK-POWER PASS {clock:.3f} mW within {limit:.3f} mW")
