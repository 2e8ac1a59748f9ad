#!/usr/bin/env python3
# Fail unless the memory release equals the installed kit less the withdrawn macro.

import argparse
import gzip
import os
import re
import sys

SETTINGS = (".mk", ".tcl", ".cfg", ".sdc")
MANIFEST = "RELEASE"


def stop(message):
    print(f"check_release: FAIL, {message}")
    sys.exit(1)


def entries(top):
    if not os.path.isdir(top):
        stop(f"no folder {top}")
    found = {}

    def unreadable(error):
        stop(f"cannot read {error.filename}: {error.strerror}")

    for root, folders, files in os.walk(top, onerror=unreadable):
        relative_root = os.path.relpath(root, top)
        for name in folders + files:
            path = os.path.join(root, name)
            relative = os.path.normpath(os.path.join(relative_root, name))
            if os.path.islink(path):
                found[relative] = ("link", os.readlink(path))
            elif os.path.isdir(path):
                found[relative] = ("folder", None)
            elif os.path.isfile(path):
                found[relative] = ("file", None)
            else:
                found[relative] = ("other", None)
    return found


def read(path):
    try:
        return open(path, "rb").read()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")


def text(path, data):
    if not path.endswith(".gz"):
        return data
    try:
        return gzip.decompress(data)
    except (OSError, EOFError) as error:
        stop(f"cannot read {path}: {error}")


def definitions(data):
    lef = re.findall(rb"^\s*MACRO\s+(\S+)", data, re.M)
    liberty = re.findall(rb"^\s*cell\s*\(\s*\"?([^\s\")]+)", data, re.M)
    verilog = re.findall(rb"^\s*module\s+([A-Za-z_][\w$]*)", data, re.M)
    return set(lef) | set(liberty) | set(verilog)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--withdraw", required=True)
    arguments = parser.parse_args()
    macro = arguments.withdraw.encode()
    word = re.compile(rb"\b" + re.escape(macro) + rb"\b")

    kit = entries(arguments.kit)
    release = entries(arguments.release)
    faults = []
    removed = 0
    edited = 0
    kept = 0
    for relative in sorted(set(kit) | set(release)):
        if relative == MANIFEST and relative not in kit:
            continue
        kit_path = os.path.join(arguments.kit, relative)
        release_path = os.path.join(arguments.release, relative)
        if relative in release and arguments.withdraw in os.path.basename(relative):
            faults.append(f"{relative} is a view of {arguments.withdraw}")
            continue
        if relative not in kit:
            faults.append(f"{relative} is not in the kit")
            continue
        kind = kit[relative][0]
        if relative not in release:
            if kind == "file" and definitions(text(kit_path, read(kit_path))) == {macro}:
                removed += 1
            else:
                faults.append(f"{relative} is missing")
            continue
        if release[relative][0] != kind:
            faults.append(f"{relative} is a {release[relative][0]} in the release and a {kind} in the kit")
            continue
        if kind == "other":
            faults.append(f"{relative} is neither file, folder nor link")
            continue
        if kind == "link":
            if release[relative] != kit[relative]:
                faults.append(f"{relative} links to {release[relative][1]}, in the kit to {kit[relative][1]}")
            else:
                kept += 1
            continue
        if kind == "folder":
            continue

        # Files in both
        kit_data = read(kit_path)
        release_data = read(release_path)
        release_text = text(release_path, release_data)
        if macro in release_text and word.search(release_text):
            if macro in definitions(release_text):
                faults.append(f"{relative} defines {arguments.withdraw}")
            else:
                faults.append(f"{relative} names {arguments.withdraw}")
            continue
        if release_data == kit_data:
            kept += 1
            continue
        kit_lines = text(kit_path, kit_data).split(b"\n")
        without = b"\n".join(line for line in kit_lines if not word.search(line))
        if relative.endswith(SETTINGS) and release_text == without:
            edited += 1
        else:
            faults.append(f"{relative} differs from the kit")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"check_release: FAIL, {len(faults)} faults")
        sys.exit(1)
    if removed == 0:
        stop(f"the kit holds no view of {arguments.withdraw} to withdraw")
    print(f"check_release: PASS, {kept} files and links equal to the kit's, {removed} views of "
          f"{arguments.withdraw} withdrawn, {edited} settings files without its lines")


main()
