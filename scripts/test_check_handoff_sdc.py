#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CHECK = Path(__file__).resolve().parent / "check_handoff_sdc.py"
DELAY = re.compile(r"^(set_(?:input|output)_delay) (\S+) (-clock \[get_clocks \{[^}]*\}\]) (.*?)"
                   r"(-reference_pin \[get_pins \{[^}]*\}\] )?(\[get_ports .*)$", re.M)


class Unmade(Exception):
    pass


def first_delay(text, kind="set_input_delay"):
    for found in DELAY.finditer(text):
        if found.group(1) == kind:
            return found
    raise Unmade(f"no {kind} line with a -clock")


def replace_delay(text, kind, build):
    found = first_delay(text, kind)
    return text[:found.start()] + build(found) + text[found.end():]


def after_design(text, line):
    edited, count = re.subn(r"^(current_design .*)$", lambda found: found.group(1) + "\n" + line, text, count=1,
                            flags=re.M)
    if count != 1:
        raise Unmade("no current_design line")
    return edited


# each bad copy and a word that the check's refusal must name
CASES = {
    "source_helper": (lambda text: after_design(text, "source /opt/signoff/sdc.tcl"), "source"),
    "expanded_variable": (lambda text: replace_delay(text, "set_input_delay", lambda found:
                          f"{found.group(1)} {{*}}$outside {found.group(4)}{found.group(6)}"), "$outside"),
    "helper_call": (lambda text: replace_delay(text, "set_input_delay", lambda found:
                    f"{found.group(1)} {found.group(2)} {{*}}[at_mean_arrival clk] {found.group(4)}{found.group(6)}"),
                    "at_mean_arrival"),
    "reads_file": (lambda text: after_design(text, "read_sdc extra.sdc"), "read_sdc"),
    "parent_path": (lambda text: after_design(text, "set_load 4 [get_ports {../extra/clk}]"), "parent path"),
    "variable_delay": (lambda text: replace_delay(text, "set_output_delay", lambda found:
                       f"{found.group(1)} $budget {found.group(3)} {found.group(4)}{found.group(5) or ''}"
                       f"{found.group(6)}"), "$budget"),
    "no_clock": (lambda text: replace_delay(text, "set_output_delay", lambda found:
                 f"{found.group(1)} {found.group(2)} {found.group(4)}{found.group(6)}"), "without -clock"),
    "hidden_in_comment": (lambda text: after_design(text, "# resolved delays \\\nsource /opt/signoff/sdc.tcl"),
                          "comment continued"),
    "glob_ports": (lambda text: after_design(text, "set_load 4 [glob *.sdc]"), "glob"),
    "unbalanced": (lambda text: after_design(text, "set_load 4 [get_ports {clk}"), "unbalanced"),
}


def run_check(folder):
    result = subprocess.run([sys.executable, str(CHECK), str(folder)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def try_case(base, text, name, out):
    """Check one bad copy of base alone in its folder; the fault found, or None when it was refused."""
    edit, expected = CASES[name]
    try:
        edited = edit(text)
    except Unmade as error:
        return f"can't be made, {error}"
    folder = out / base.stem / name
    folder.mkdir(parents=True)
    (folder / base.name).write_text(edited)
    code, output = run_check(folder)
    refusal = next((line for line in output.splitlines() if line.startswith(f"FAIL {base.name}:")), "")
    if code == 1 and expected in refusal:
        return None
    return f"check exit {code}, expected a refusal that names {expected!r}\n{output.rstrip()}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", type=Path, required=True, help="built hand-off folder")
    parser.add_argument("--out", type=Path, required=True, help="folder for the bad copies")
    parser.add_argument("--jobs", type=int, default=4, help="checks run at once")
    args = parser.parse_args()

    failures = 0
    files = sorted(args.folder.glob("*.sdc"))
    if not files:
        print(f"FAIL built hand-off: no sdc in {args.folder}")
        return 1
    code, output = run_check(args.folder)
    if code == 0 and all(f"PASS {path.name}:" in output for path in files):
        print(f"PASS built hand-off: the check passes {len(files)} files")
    else:
        print(output.rstrip())
        print(f"FAIL built hand-off: check exit {code} on {len(files)} files")
        failures += 1

    # every case is made from every file, since each file has its own writer and corner
    shutil.rmtree(args.out, ignore_errors=True)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = {path: {name: pool.submit(try_case, path, path.read_text(), name, args.out) for name in CASES}
                for path in files}
        for path, cases in runs.items():
            faults = {name: run.result() for name, run in cases.items()}
            faults = {name: fault for name, fault in faults.items() if fault is not None}
            for name, fault in faults.items():
                print(f"FAIL case {name} of {path.name}: {fault}")
            if faults:
                failures += len(faults)
            else:
                print(f"PASS {path.name}: {len(CASES)} bad copies refused")

    total = len(files) * len(CASES) + 1
    if failures:
        print(f"FAIL hand-off sdc check test: {failures} of {total} cases")
        return 1
    print(f"PASS hand-off sdc check test: the built folder passes and {len(CASES)} bad copies of each of its "
          f"{len(files)} files fail")
    return 0


if __name__ == "__main__":
    sys.exit(main())
