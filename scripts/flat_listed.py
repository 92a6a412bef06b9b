#!/usr/bin/env python3
import re
import sys

log_path, pending_path = sys.argv[1:3]
with open(pending_path) as handle:
    rows = {line.split()[0] for line in handle if line.strip()}
with open(log_path) as handle:
    failures = [line.strip() for line in handle if line.startswith("FAIL")]
if not failures:
    sys.exit("FAIL: no failure in the flat timing log, so nothing to excuse")

unlisted = 0
for line in failures:
    if line.startswith("FAIL: flat timing,"):
        continue
    match = re.match(r"FAIL: (func|shift) (SS|FF): (setup|hold) worst slack (-?[\d.]+) ps$", line)
    key = match and f"siargaon_dir_flat_{match[1]}_{match[2].lower()}_{match[3]}"
    if key and key in rows:
        print(f"listed as open ({key}): {line}")
    else:
        print(f"not listed: {line}")
        unlisted += 1
if unlisted:
    sys.exit(f"FAIL: {unlisted} flat timing failures are not listed as open")
