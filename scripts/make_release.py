#!/usr/bin/env python3
# Derive a memory release from an installed platform, less one withdrawn macro.

import argparse
import filecmp
import gzip
import os
import re
import shutil
import sys


def fail(message):
    sys.exit(f"make_release: {message}")


def read_text(path):
    data = open(path, "rb").read()
    if path.endswith(".gz"):
        data = gzip.decompress(data)
    return data


def definitions(text):
    lef = re.findall(rb"^\s*MACRO\s+(\S+)", text, re.M)
    liberty = re.findall(rb"^\s*cell\s*\(\s*\"?([^\s\")]+)", text, re.M)
    verilog = re.findall(rb"^\s*module\s+([A-Za-z_][\w$]*)", text, re.M)
    return set(lef) | set(liberty) | set(verilog)


def strip_lines(text, word):
    # A settings file keeps every line that does not name the macro
    kept = [line for line in text.split(b"\n") if not word.search(line)]
    return b"\n".join(kept)


def derive(source, staging, macro):
    name = macro.encode()
    word = re.compile(rb"\b" + re.escape(name) + rb"\b")
    removed = []
    edited = []
    for root, folders, files in os.walk(source):
        folders.sort()
        relative_root = os.path.relpath(root, source)
        os.makedirs(os.path.join(staging, relative_root), exist_ok=True)
        for file in sorted(files):
            origin = os.path.join(root, file)
            relative = os.path.normpath(os.path.join(relative_root, file))
            target = os.path.join(staging, relative)
            if os.path.islink(origin):
                link = os.readlink(origin)
                if os.path.isabs(link) or not os.path.exists(origin):
                    fail(f"{relative} links outside the platform or nowhere")
                os.symlink(link, target)
                continue
            text = read_text(origin)
            if not word.search(text):
                shutil.copy2(origin, target)
                continue

            # File that defines the macro
            defined = definitions(text)
            if name in defined:
                if defined == {name}:
                    removed.append(relative)
                    continue
                fail(f"{relative} defines {macro} beside other cells; no rule to split it")

            # File that refers to the macro
            if file.endswith((".mk", ".tcl", ".cfg", ".sdc")) and not origin.endswith(".gz"):
                open(target, "wb").write(strip_lines(text, word))
                shutil.copystat(origin, target)
                edited.append(relative)
                continue
            fail(f"{relative} refers to {macro} and is no settings file to edit")

    if not removed:
        fail(f"{source} holds no view of {macro}")
    manifest = os.path.join(staging, "RELEASE")
    with open(manifest, "w") as stream:
        stream.write(f"withdrawn {macro}\n")
        for relative in removed:
            stream.write(f"removed {relative}\n")
        for relative in edited:
            stream.write(f"edited {relative}\n")
    return removed, edited


def same_tree(left, right):
    if not os.path.isdir(right):
        return False
    comparison = filecmp.dircmp(left, right)
    if comparison.left_only or comparison.right_only or comparison.funny_files:
        return False
    for file in comparison.common_files:
        a = os.path.join(left, file)
        b = os.path.join(right, file)
        if os.path.islink(a) or os.path.islink(b):
            if not (os.path.islink(a) and os.path.islink(b) and os.readlink(a) == os.readlink(b)):
                return False
        elif not filecmp.cmp(a, b, shallow=False):
            return False
    return all(same_tree(os.path.join(left, folder), os.path.join(right, folder))
               for folder in comparison.common_dirs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--output", required=True)
    parser.add_argument("--withdraw", required=True)
    arguments = parser.parse_args()

    source = os.path.realpath(arguments.source)
    if not os.path.isfile(os.path.join(source, "config.mk")):
        fail(f"no platform at {source}")
    output = os.path.abspath(arguments.output)
    staging = output + ".staging"
    shutil.rmtree(staging, ignore_errors=True)

    removed, edited = derive(source, staging, arguments.withdraw)

    # Keep an unchanged release untouched, so that make sees no new file
    if same_tree(staging, output):
        shutil.rmtree(staging)
        print(f"make_release: {output} is up to date")
        return
    shutil.rmtree(output, ignore_errors=True)
    os.rename(staging, output)
    for relative in removed:
        print(f"make_release: removed {relative}")
    for relative in edited:
        print(f"make_release: edited {relative}")
    print(f"make_release: wrote {output}")


main()
