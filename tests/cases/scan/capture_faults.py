#!/usr/bin/env python3
import argparse
import pathlib
import re
import shlex
import subprocess
import sys

CONTROLLER = "u_scan_clock_controller"
REGISTER = re.compile(r"always @\((negedge|posedge) (\S+)\) (\S+) <= ([^;]+);")

# messages of the scan run's capture checks
CAPTURE_MESSAGES = (
    "expected the first words at edge",
    "expected at most the 2 capture pulses",
    "before the frame and its tclk cycle ended",
)


def register_line(lines, name):
    marker = f"// {CONTROLLER}.{name}$"
    found = [i for i, line in enumerate(lines) if marker in line]
    if len(found) != 1:
        sys.exit(f"capture faults: {len(found)} registers {CONTROLLER}.{name} in the netlist, expected 1")
    match = REGISTER.search(lines[found[0]])
    if not match:
        sys.exit(f"capture faults: cannot read the register line of {CONTROLLER}.{name}")
    return found[0], match


def stuck_low(lines, name):
    index, match = register_line(lines, name)
    lines[index] = lines[index].replace(match.group(0), f"always @({match.group(1)} {match.group(2)}) {match.group(3)} <= 1'b0;")


def third_pulse(lines):
    _, first = register_line(lines, "first_pulse")
    index, match = register_line(lines, "capture_enable")
    edge, clock, state, data = match.groups()
    extra = f"logic fault_second_pulse = 1'b0; always @({edge} {clock}) fault_second_pulse <= {first.group(3)};"
    lines[index] = lines[index].replace(match.group(0), f"always @({edge} {clock}) {state} <= ({data}) | fault_second_pulse;")
    lines.insert(index, extra)


# each fault must make the scan run fail in one of its capture checks
FAULTS = {
    "one_pulse": lambda lines: stuck_low(lines, "first_pulse"),
    "three_pulses": third_pulse,
    "early_capture": lambda lines: stuck_low(lines, "hold"),
}


def same_file(word, path):
    return word.endswith(path.name) and pathlib.Path(word).resolve() == path.resolve()


def command_of(path):
    text = path.read_text().strip()
    folder, _, command = text.partition(" && ")
    if not folder.startswith("cd "):
        sys.exit(f"capture faults: cannot read {path}")
    return folder[3:], shlex.split(command)


def run(command, folder, log):
    with open(log, "w") as stream:
        return subprocess.run(command, cwd=folder, stdout=stream, stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gatesim", type=pathlib.Path, help="gate-level folder of a sign-off run (gatesim/final)")
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--fault", choices=sorted(FAULTS), action="append")
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()

    netlist = arguments.gatesim / "flat.sv"
    build_folder, build = command_of(arguments.gatesim / "build.log.cmd")
    _, run_template = command_of(arguments.gatesim / "run.test=scan.seed1.log.cmd")
    lines = netlist.read_text().splitlines()
    missed = 0

    for name in arguments.fault or sorted(FAULTS):
        folder = arguments.out / name
        folder.mkdir(parents=True, exist_ok=True)
        faulted = list(lines)
        FAULTS[name](faulted)
        (folder / "flat.sv").write_text("\n".join(faulted) + "\n")

        objects = folder / "obj"
        command = [str(folder / "flat.sv") if same_file(word, netlist) else word for word in build]
        if command.count(str(folder / "flat.sv")) != 1:
            sys.exit(f"capture faults: the build command does not read {netlist} once")
        command[command.index("--Mdir") + 1] = str(objects)
        if run(command, build_folder, folder / "build.log") != 0:
            sys.exit(f"capture faults: {name}: the bench did not build, see {folder / 'build.log'}")
        make = ["make", "-s", "-C", str(objects), "-f", "Vbench.mk", f"-j{arguments.jobs}", "OPT_FAST=-O1", "OPT_GLOBAL=-O1"]
        if run(make, folder, folder / "compile.log") != 0:
            sys.exit(f"capture faults: {name}: the bench did not compile, see {folder / 'compile.log'}")

        # a wrong pulse count already fails the capture without a shift, so every failure is printed
        bench = [str(objects / "bench") if word.endswith("/obj/bench") else word for word in run_template]
        if str(objects / "bench") not in bench:
            sys.exit("capture faults: the run command names no bench")
        bench.append("+shown_failures=1000000")
        status = run(bench, build_folder, folder / "scan.log")
        output = (folder / "scan.log").read_text().splitlines()
        failures = [line for line in output if line.startswith("BENCH FAIL")]
        caught = [line for line in failures if any(message in line for message in CAPTURE_MESSAGES)]
        if status != 0 and caught:
            print(f"caught {name}: {len(caught)} capture failures, first: {caught[0]}")
        else:
            missed += 1
            print(f"MISSED {name}: exit {status}, {len(failures)} failures, none from the capture checks")

    print("CAPTURE FAULTS PASS" if missed == 0 else "CAPTURE FAULTS FAIL")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
