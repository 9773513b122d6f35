#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Read each hand-off SDC into a fresh OpenSTA with the hand-off netlist only.")
parser.add_argument("--netlist", required=True)
parser.add_argument("--sdc", nargs="+", required=True)
parser.add_argument("--lib-dir", required=True, help="the kit's NLDM folder")
parser.add_argument("--macros", nargs="+", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--top", default="pfe_top")
parser.add_argument("--sta", default="sta")
parser.add_argument("--timeout", type=int, default=900)
args = parser.parse_args()

failures = []


def report(ok, text):
    print(("check: pass " if ok else "check: FAIL ") + text)
    if not ok:
        failures.append(text)


# TEXT
# Commands are split as Tcl words, with bracketed and braced groups kept whole.
def commands(text):
    text = re.sub(r"\\\n", " ", text)
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = []
        word = ""
        depth = 0
        for char in line:
            if char in "[{":
                depth += 1
            elif char in "]}":
                depth -= 1
            if char.isspace() and depth == 0:
                if word:
                    words.append(word)
                word = ""
            else:
                word += char
        if word:
            words.append(word)
        yield number, line, words


NUMBER = re.compile(r"^-?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")
VALUE_OPTIONS = {
    "set_input_delay": {"-clock", "-reference_pin"},
    "set_output_delay": {"-clock", "-reference_pin"},
    "set_max_delay": {"-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to",
                      "-rise_through", "-fall_through", "-comment"},
    "set_min_delay": {"-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to",
                      "-rise_through", "-fall_through", "-comment"},
}
# Positional words: the delay and, for port delays, the ports.
POSITIONALS = {"set_input_delay": 2, "set_output_delay": 2, "set_max_delay": 1, "set_min_delay": 1}


# Braced words are literal names, which may hold any character.
def unbraced(line):
    kept = ""
    depth = 0
    for char in line:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            kept += char
    return kept


def text_faults(path):
    faults = []
    port_delays = 0
    for number, line, words in commands(path.read_text()):
        command = words[0]
        code = unbraced(line)
        if command == "source":
            faults.append(f"line {number} sources a script: {line}")
        if "$" in code:
            faults.append(f"line {number} reads a variable: {line}")
        if re.search(r"\[\s*expr\b", code):
            faults.append(f"line {number} computes a value: {line}")
        if command not in VALUE_OPTIONS:
            continue
        positional = []
        skip = False
        for word in words[1:]:
            if skip:
                skip = False
            elif word in VALUE_OPTIONS[command]:
                skip = True
            elif not word.startswith("-"):
                positional.append(word)
        if len(positional) != POSITIONALS[command] or not NUMBER.match(positional[0]):
            faults.append(f"line {number} has no numeric delay: {line}")
        if command in ("set_input_delay", "set_output_delay"):
            port_delays += 1
    if not port_delays:
        faults.append("no port delay")
    return faults, port_delays


# LIBERTY
# The slow corner's LVT, SLVT and RVT cells and the macros, as the kit installs them.
lib_dir = Path(args.lib_dir)
cells = sorted(path for path in lib_dir.glob("asap7sc7p5t_*_SS_nldm_*")
               if re.match(r"asap7sc7p5t_[A-Z]+_(LVT|SLVT|RVT)_SS_nldm_\d+\.lib(\.gz)?$", path.name))
libraries = cells + [lib_dir / f"{macro}.lib" for macro in args.macros]
missing = [str(path) for path in libraries if not path.exists()]
if len(cells) != 15 or missing:
    raise SystemExit(f"check: FAIL the kit's Liberty: {len(cells)} cell libraries of 15, missing {missing}")
netlist = Path(args.netlist)
if not netlist.exists():
    raise SystemExit(f"check: FAIL no netlist {netlist}")

# READ
# Anything OpenSTA says between the two markers is a fault: an object that matches nothing, a unit
# that differs from the kit's, or a command it can't take.
work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)
for sdc in map(Path, args.sdc):
    if not sdc.exists():
        report(False, f"{sdc} is missing")
        continue
    faults, port_delays = text_faults(sdc)
    for fault in faults[:10]:
        print(f"  {sdc.name}: {fault}")
    report(not faults, f"{sdc.name}: {port_delays} port delays, every one a number, no script sourced")

    script = work / f"read_{sdc.stem}.tcl"
    log = work / f"read_{sdc.stem}.log"
    lines = [f"read_liberty {{{path}}}" for path in libraries]
    lines += [f"read_verilog {{{netlist.resolve()}}}", f"link_design {args.top}",
              'puts "@@ sdc start"', f"read_sdc {{{sdc.resolve()}}}", 'puts "@@ sdc end"']
    script.write_text("\n".join(lines) + "\n")
    try:
        run = subprocess.run([args.sta, "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                             capture_output=True, text=True, timeout=args.timeout)
        output = run.stdout + run.stderr
        code = run.returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        output = str(error)
        code = None
    log.write_text(output)
    if "@@ sdc start" not in output:
        report(False, f"{sdc.name}: OpenSTA stopped before the SDC (exit {code}), see {log}")
        continue
    said = output.split("@@ sdc start", 1)[1]
    complete = "@@ sdc end" in said
    said = said.split("@@ sdc end", 1)[0]
    messages = [line for line in said.splitlines() if re.search(r"warning|error", line, re.I)]
    for message in messages[:10]:
        print(f"  {sdc.name}: {message.strip()}")
    report(complete and not messages and code == 0,
           f"{sdc.name}: read by OpenSTA with {netlist.name} alone, {len(messages)} warnings or errors"
           + ("" if complete else f", stopped (exit {code})"))

if failures:
    sys.exit(1)
