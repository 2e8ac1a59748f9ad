#!/usr/bin/env python3
# Fail when a netlist, DEF or database of any level instantiates the withdrawn macro.

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

NETLIST = (".v", ".sv", ".vg")
LAYOUT = (".def",)
DATABASE = (".odb",)


def collect(paths):
    found = []
    for path in paths:
        if os.path.isfile(path):
            found.append(path)
            continue
        if not os.path.isdir(path):
            sys.exit(f"check_withdrawn: {path} does not exist")
        for root, _, files in os.walk(path):
            found += [os.path.join(root, file) for file in files if file.endswith(NETLIST + LAYOUT + DATABASE)]
    return sorted(found)


def database_masters(path):
    # Masters of every instance, written by OpenROAD from the database itself
    openroad = shutil.which("openroad")
    if openroad is None:
        sys.exit("check_withdrawn: openroad is not on PATH")
    with tempfile.TemporaryDirectory() as folder:
        listing = os.path.join(folder, "masters.txt")
        script = os.path.join(folder, "masters.tcl")
        with open(script, "w") as stream:
            stream.write(f"read_db {{{os.path.abspath(path)}}}\n"
                         f"set out [open {{{listing}}} w]\n"
                         "foreach inst [[ord::get_db_block] getInsts] { puts $out [[$inst getMaster] getName] }\n"
                         "close $out\n")
        result = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", script],
                                capture_output=True, text=True, timeout=600)
        if result.returncode != 0 or not os.path.exists(listing):
            sys.exit(f"check_withdrawn: openroad could not read {path}\n{result.stdout}{result.stderr}")
        return open(listing).read().split()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macro", default="fakeregfile_64x64")
    parser.add_argument("paths", nargs="+")
    arguments = parser.parse_args()
    macro = re.escape(arguments.macro)

    # Instantiation patterns
    netlist = re.compile(r"^\s*" + macro + r"\s*(#\s*\(|\\\S+|[A-Za-z_][\w$]*)", re.M)
    layout = re.compile(r"^\s*-\s+\S+\s+" + macro + r"\b", re.M)

    files = collect(arguments.paths)
    if not files:
        sys.exit("check_withdrawn: no netlist, DEF or database to check")

    offenders = []
    for path in files:
        if path.endswith(DATABASE):
            if arguments.macro in database_masters(path):
                offenders.append(path)
            continue
        text = open(path, errors="replace").read()
        pattern = layout if path.endswith(LAYOUT) else netlist
        if pattern.search(text):
            offenders.append(path)

    for path in offenders:
        print(f"check_withdrawn: {path} instantiates {arguments.macro}")
    print(f"check_withdrawn: {len(files)} files checked, {len(offenders)} with {arguments.macro}")
    sys.exit(1 if offenders else 0)


main()
