#!/usr/bin/env python3
# Read every hand-off view back once: LEF and Liberty in OpenROAD, netlist, SDC and SPEF in sta.

import argparse
import os
import re
import subprocess
import sys

CORNERS = ("slow", "typical", "fast")
EXTRACTIONS = ("SS", "TT", "FF")
MODES = ("func", "shift")

# Tool messages that leave a view read but wrong: an unlinked cell, or parasitics on a net that the netlist lacks
SUSPECT = re.compile(r"black box|not found|[Ww]arning.*(spef|SPEF)")


def expected_files(level):
    return ([f"{level}.gds", f"{level}.lef"] + [f"{level}_{corner}.lib" for corner in CORNERS] + [f"{level}.v"]
            + [f"{level}_{corner}.spef" for corner in EXTRACTIONS] + [f"{level}_{mode}.sdc" for mode in MODES])


def parse_level(text):
    match = re.fullmatch(r"(\w+):M(\d+)-M(\d+)", text)
    if not match:
        raise argparse.ArgumentTypeError(f"{text} is not NAME:Mlow-Mhigh")
    name, low, high = match.group(1), int(match.group(2)), int(match.group(3))
    return name, [f"M{number}" for number in range(low, high + 1)]


# Each read is framed by markers, so that the tool's own messages can be laid to the file that caused them
READ_PROC = """
proc check_read {name script} {
  puts "@@ begin $name"
  if {[catch {uplevel 1 $script} message]} {
    puts "@@ error $name [lindex [split $message \\n] 0]"
    puts "@@ end $name"
    return 0
  }
  puts "@@ end $name"
  return 1
}
"""


def views_script(tech_lef, levels, readable):
    lines = [READ_PROC, f"read_lef {{{tech_lef}}}"]
    for level, layers in levels:
        lef = f"{level}/{level}.lef"
        if lef in readable:
            lines += [
                f"if {{[check_read {lef} {{read_lef {{{readable[lef]}}}}}]}} {{",
                f"  set master [[ord::get_db] findMaster {level}]",
                "  if {$master eq \"NULL\"} {",
                f"    puts \"@@ fault {lef} defines no macro {level}\"",
                "  } else {",
                "    set obstructed {}",
                "    foreach box [$master getObstructions] { lappend obstructed [[$box getTechLayer] getName] }",
                f"    foreach layer {{{' '.join(layers)}}} {{",
                "      if {$layer ni $obstructed} {",
                f"        puts \"@@ fault {lef} leaves $layer unobstructed\"",
                "      }",
                "    }",
                "  }",
                "}",
            ]
        for corner in CORNERS:
            lib = f"{level}/{level}_{corner}.lib"
            if lib in readable:
                lines += [
                    f"if {{[check_read {lib} {{read_liberty {{{readable[lib]}}}}}]}} {{",
                    f"  if {{![llength [get_lib_cells -quiet {level}_{corner}/{level}]]}} {{",
                    f"    puts \"@@ fault {lib} has no cell {level} in library {level}_{corner}\"",
                    "  }",
                    "}",
                ]
    return "\n".join(lines) + "\n"


def netlist_script(level, libraries, readable):
    lines = [READ_PROC, "set ::clock_tree_built 1"]
    lines += [f"read_liberty {{{library}}}" for library in libraries]
    netlist = f"{level}/{level}.v"
    if netlist not in readable:
        return None
    link = f"read_verilog {{{readable[netlist]}}}; link_design {level}"
    lines.append(f"if {{![check_read {netlist} {{{link}}}]}} {{ exit 1 }}")
    for mode in MODES:
        sdc = f"{level}/{level}_{mode}.sdc"
        if sdc in readable:
            lines.append(f"check_read {sdc} {{read_sdc {{{readable[sdc]}}}}}")
    for corner in EXTRACTIONS:
        spef = f"{level}/{level}_{corner}.spef"
        if spef in readable:
            lines.append(f"check_read {spef} {{read_spef {{{readable[spef]}}}}}")
    return "\n".join(lines) + "\n"


def run(command, script, log):
    with open(log + ".tcl", "w") as stream:
        stream.write(script)
    result = subprocess.run(command + [log + ".tcl"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(log + ".log", "w") as stream:
        stream.write(result.stdout)
    return result.returncode, result.stdout


def judge(output, faults):
    """Faults from the markers and from suspect messages inside a read; returns the names read without an error."""
    current = None
    message = ""
    suspects = {}
    finished = set()
    failed = set()
    for line in output.splitlines():
        words = line.split(" ", 3)
        if words[0] == "@@" and words[1] == "begin":
            current = words[2]
            message = ""
        elif words[0] == "@@" and words[1] == "end":
            finished.add(words[2])
            current = None
        elif words[0] == "@@" and words[1] == "error":
            faults.append(f"{words[2]} does not read: {message or (words[3] if len(words) > 3 else '')}")
            failed.add(words[2])
        elif current and re.match(r"\[ERROR|Error", line):
            message = line.strip()
        elif words[0] == "@@" and words[1] == "fault":
            faults.append(" ".join(words[2:]))
        elif current and SUSPECT.search(line):
            suspects.setdefault(current, []).append(line.strip())
    for name, lines in suspects.items():
        plural = "" if len(lines) == 1 else "s"
        faults.append(f"{name} reads with {len(lines)} warning{plural}, the first: {lines[0]}")
    return finished - failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="hand-off folder, one sub-folder a level")
    parser.add_argument("--level", action="append", type=parse_level, required=True,
                        help="NAME:Mlow-Mhigh, the layers that its LEF must obstruct; lower levels first")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="cell Liberty that the netlists link against")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--log", required=True, help="stem of the session scripts and logs")
    args = parser.parse_args()
    os.makedirs(os.path.dirname(os.path.abspath(args.log)), exist_ok=True)

    # Files
    faults = []
    readable = {}
    for level, _ in args.level:
        for name in expected_files(level):
            relative = f"{level}/{name}"
            path = os.path.abspath(os.path.join(args.dir, level, name))
            if not os.path.isfile(path):
                faults.append(f"{relative} is missing")
            elif os.path.getsize(path) == 0:
                faults.append(f"{relative} is empty")
            else:
                readable[relative] = path
    expected = set(readable)

    # LEF and Liberty
    status, output = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads)],
                         views_script(args.tech_lef, args.level, readable), args.log + "_views")
    finished = judge(output, faults)
    if status != 0:
        faults.append(f"openroad stopped reading LEF and Liberty (exit code {status})")

    # Netlists, SDC and SPEF; a level links against the slow Liberty of the levels before it
    libraries = list(args.liberty)
    for level, _ in args.level:
        script = netlist_script(level, libraries, readable)
        if script is not None:
            status, output = run(["sta", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads)],
                                 script, f"{args.log}_{level}")
            finished |= judge(output, faults)
            if status != 0 and f"{level}/{level}.v" in finished:
                faults.append(f"sta stopped reading the views of {level} (exit code {status})")
        block = f"{level}/{level}_slow.lib"
        if block in readable:
            libraries.append(readable[block])

    # Every readable view must have been read, apart from the GDS and the SDC and SPEF of a netlist that did not link
    unlinked = {level for level, _ in args.level if f"{level}/{level}.v" not in finished}
    for name in sorted(expected - finished):
        level = name.split("/")[0]
        if name.endswith(".gds") or (level in unlinked and name.endswith((".sdc", ".spef"))):
            continue
        if not any(fault.startswith(name + " ") for fault in faults):
            faults.append(f"{name} was not read")

    for fault in faults:
        print(f"FAIL {fault}")
    names = ", ".join(level for level, _ in args.level)
    if faults:
        print(f"check_handoff: FAIL, {len(faults)} faults in {names}")
        return 1
    print(f"check_handoff: PASS, {len(expected)} files of {names} read back")
    return 0


if __name__ == "__main__":
    sys.exit(main())
