#!/usr/bin/env python3
# Clock-path slew: a limit in the SDC needs a measurement on the final layout, which the project does not have

import re
import sys

files = sys.argv[1:]
if not files:
    sys.exit("check_clock_slew: no SDC file given")

limits = []
for path in files:
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        sys.exit(f"check_clock_slew: cannot read {path}: {error}")

    # Commands with their continuation lines, numbered by their first line
    command = ""
    for number, line in enumerate(lines, 1):
        if not command:
            start = number
        command += line
        if line.endswith("\\"):
            command = command[:-1] + " "
            continue
        if not command.lstrip().startswith("#") and re.search(r"(^|[\s;\[])set_max_transition\s", command) \
                and re.search(r"\s-clock_path\b", command):
            limits.append(f"{path}:{start}")
        command = ""

if limits:
    print(f"check_clock_slew: FAIL, {', '.join(limits)} limits the clock-path slew, and no measurement of it exists")
    sys.exit(1)
print(f"check_clock_slew: PASS, no clock-path slew limit (set_max_transition -clock_path) is set in {len(files)} SDC "
      "files, so nothing is measured")
