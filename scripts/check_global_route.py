#!/usr/bin/env python3
"""Holds a global route to the conditions for starting detailed routing."""

import json
import re
import sys

log_path, metrics_path, least_setup_ps = sys.argv[1], sys.argv[2], float(sys.argv[3])
failures = []

# overflow in the last congestion report
with open(log_path) as log:
    text = log.read()
totals = re.findall(r"^Total\s.*?(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", text, re.MULTILINE)
if not totals:
    failures.append(f"no congestion report in {log_path}")
else:
    overflow = int(totals[-1][2])
    print(f"check_global_route: overflow {overflow}")
    if overflow:
        failures.append(f"global route left an overflow of {overflow}")

# setup after the global route's repair
with open(metrics_path) as file:
    metrics = json.load(file)
slack = metrics.get("globalroute__timing__setup__ws")
if slack is None:
    failures.append(f"no setup slack in {metrics_path}")
else:
    print(f"check_global_route: setup worst slack {slack:.1f} ps")
    if slack < least_setup_ps:
        failures.append(f"setup worst slack {slack:.1f} ps is below {least_setup_ps:.0f} ps")

for failure in failures:
    print(f"check_global_route: FAIL {failure}")
if failures:
    sys.exit(1)
print("check_global_route: PASS, detailed routing may start")
