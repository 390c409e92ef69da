#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

from probe_compare import print_table

DIFFERENCE_RUNS = 8

MODULE = re.compile(r"^module\s+(\S+?)\s*[(;].*?^endmodule\b[^\n]*\n?", re.M | re.S)
INSTANCE = re.compile(r"^[ \t]*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
FLIP_FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")
LATCH = re.compile(r"^(DLL|DHL)\w*_ASAP7_75t_\w+$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}
TOOLS = Path(__file__).resolve().parent


def plain(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def register_name(path):
    """RTL name of a flop: the instance path with / read as a level and the
    synthesis suffix ($_SDFF_PP0_) left out."""
    return re.sub(r"\$.*$", "", path.replace("/", "."))


class Netlist:
    def __init__(self, path, top):
        self.text = Path(path).read_text()
        self.modules = {match.group(1): match.group(0) for match in MODULE.finditer(self.text)}
        if top not in self.modules:
            sys.exit(f"{path}: no module {top}")
        self.top = top
        self.edits = {}
        self.counter = 0
        self.places = {"": top}
        self.registers = {}
        self.uses = {}
        self.walk(top, "")

    def instances(self, module):
        for match in INSTANCE.finditer(self.modules[module]):
            cell, name, body = match.groups()
            if cell not in KEYWORDS:
                yield cell, plain(name), dict((pin.group(1), pin.group(2)) for pin in PIN.finditer(body))

    def walk(self, module, prefix):
        self.uses[module] = self.uses.get(module, 0) + 1
        for cell, name, pins in self.instances(module):
            if cell in self.modules:
                self.places[prefix + name] = cell
                self.walk(cell, prefix + name + ".")
            elif FLIP_FLOP.match(cell):
                self.registers[register_name(prefix + name)] = (module, name, cell, pins, prefix + name)

    def module_text(self, module):
        return self.edits.get(module, self.modules[module])

    def new_wire(self, module):
        self.counter += 1
        wire = f"probe_hold_{self.counter}"
        text = self.module_text(module)
        header_end = text.index(";") + 1
        self.edits[module] = text[:header_end] + f"\n  wire {wire};" + text[header_end:]
        return wire

    def set_pin(self, module, name, pin, net):
        text = self.module_text(module)
        pattern = re.compile(r"(^[ \t]*\S+\s+%s\s*\()(.*?)(\);)" % re.escape(escaped(name).strip()), re.M | re.S)
        match = pattern.search(text)
        if not match:
            sys.exit(f"instance {name} not found in {module}")
        # An escaped name ends at white space, so it keeps its space before the bracket.
        connection = f".{pin}({net} )" if net.startswith("\\") else f".{pin}({net})"
        body, count = re.subn(r"\.%s\s*\(.*?\)(?=\s*,|\s*$)" % pin, lambda _: connection, match.group(2), flags=re.S)
        if count == 0:
            body = body.rstrip() + f",\n    {connection}\n  "
        self.edits[module] = text[:match.start(2)] + body + text[match.end(2):]

    def hold(self, register):
        """The flop loads its own output, so the same register of the other
        netlist, cut the same way, agrees with it whatever its old D was."""
        module, name, cell, pins, _ = self.registers[register]
        if self.uses[module] != 1:
            sys.exit(f"{register}: module {module} has {self.uses[module]} places, and only one can be cut")
        output = pins.get("QN", "")
        if not output:
            output = self.new_wire(module)
            self.set_pin(module, name, "QN", output)
        self.set_pin(module, name, "D", output)

    def add_partner(self, register, other):
        """A flop of the other netlist's cell and name that loads its own
        output, clocked like a flop that both netlists share."""
        module, name, cell, pins, path = other.registers[register]
        sibling = next((key for key, value in other.registers.items()
                        if value[0] == module and value[3].get("CLK") == pins.get("CLK") and key in self.registers), None)
        if sibling is None:
            sys.exit(f"{register}: no register of the same clock in both netlists")
        target = self.registers[sibling][0]
        prefix = next(place for place, child in self.places.items()
                      if child == target and (place == "" or path.startswith(place + ".")))
        rest = path[len(prefix) + 1:] if prefix else path
        wire = self.new_wire(target)
        clock = self.registers[sibling][3]["CLK"]
        text = self.module_text(target)
        end = text.rindex("endmodule")
        clock = f"{clock} " if clock.startswith("\\") else clock
        instance = f"  {cell} {escaped(rest.replace('.', '/'))}(\n    .CLK({clock}),\n    .D({wire}),\n    .QN({wire})\n  );\n"
        self.edits[target] = text[:end] + instance + text[end:]

    def bypass_scan_latches(self):
        """Lockup latches between scan chain segments only feed scan inputs,
        which nothing reads while scan_en is held at 0. They have no partner
        in a netlist without chains, so each becomes a buffer."""
        count = 0
        for module in list(self.modules):
            latches = [(cell, name, pins) for cell, name, pins in self.instances(module) if LATCH.match(cell)]
            if not latches:
                continue
            readers = {}
            for cell, name, pins in self.instances(module):
                for pin, net in pins.items():
                    readers.setdefault(plain(net).strip(), []).append((cell, pin, pins))
            text = self.module_text(module)
            for cell, name, pins in latches:
                output = pins.get("Q", "")
                if not self.only_scan_inputs(plain(output).strip(), readers):
                    sys.exit(f"latch {name} in {module} drives more than scan inputs")
                pattern = re.compile(r"^([ \t]*)%s(\s+%s\s*\().*?\);" % (re.escape(cell), re.escape(escaped(name).strip())),
                                     re.M | re.S)
                source = pins["D"] + (" " if pins["D"].startswith("\\") else "")
                target = output + (" " if output.startswith("\\") else "")
                text, replaced = pattern.subn(
                    lambda match: f"{match.group(1)}BUFx2_ASAP7_75t_R{match.group(2)}.A({source}), .Y({target}));", text, count=1)
                if replaced != 1:
                    sys.exit(f"latch {name} not found in {module}")
                count += 1
            self.edits[module] = text
        return count

    @staticmethod
    def only_scan_inputs(net, readers):
        # Buffers and inverters of the layout may lie between the latch and the scan input.
        seen = set()
        pending = [net]
        reached = False
        while pending:
            current = pending.pop()
            if not current or current in seen:
                continue
            seen.add(current)
            for cell, pin, pins in readers.get(current, []):
                if pin in ("Q", "Y"):
                    continue
                if pin == "SI":
                    reached = True
                elif pin == "A" and re.match(r"^(BUF|INV|HB)", cell):
                    pending.append(plain(pins.get("Y", "")).strip())
                else:
                    return False
        return reached

    def write(self, path):
        text = self.text
        for module, edited in self.edits.items():
            text = text.replace(self.modules[module], edited, 1)
        Path(path).write_text(text)


def declared_registers(patch):
    for line in Path(patch).read_text().splitlines():
        if line.startswith("Registers:"):
            return line.split(":", 1)[1].split()
        if line.startswith("--- "):
            break
    sys.exit(f"{patch}: no Registers: line before the diff")


def matches(register, declared):
    return any(register == name or register.startswith(name + "[") for name in declared)


def run_checker(folder, job, reference, probe, settings):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "in").mkdir(exist_ok=True)
    for name in ("report.json", "eqcheck.log", "run.log"):
        (folder / name).unlink(missing_ok=True)
    for side, netlist in (("reference", reference), ("probe", probe)):
        subprocess.run([sys.executable, str(TOOLS / "eqcheck_netlist.py"), "--top", settings["top"], "--port", "scan_out",
                        str(netlist), str(folder / "in" / f"{side}.v")], check=True, stdout=subprocess.DEVNULL)
    text = Path(job).read_text()
    for key, value in settings.items():
        text = text.replace(f"@{key.upper()}@", value)
    (folder / "job.yaml").write_text(text)
    start = time.monotonic()
    with open(folder / "run.log", "w") as log:
        status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder, stdout=log, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - start
    report = json.loads((folder / "report.json").read_text()) if (folder / "report.json").exists() else {}
    return status, report, seconds


def undecided_points(status, report):
    """Points left open, or None where a run gave no answer and no count."""
    designs = report.get("designs", [])
    diagnosis = report.get("diagnosis", {})
    count = sum(design["compare_points"].get(key, 0) for design in designs for key in ("open", "broken"))
    count += diagnosis.get("undecided", 0) + len(diagnosis.get("open", []))
    for reason in report.get("reasons", []):
        found = re.search(r"(\d+) compare points are not decided", reason.get("detail", ""))
        count += int(found.group(1)) if found else 0
    if status not in (0, 1) and count == 0:
        return None
    return count


def summary(names):
    groups = {}
    for name in sorted(names):
        base = re.sub(r"\[\d+\]$", "", name)
        groups.setdefault(base, []).append(name)
    return ", ".join(bits[0] if len(bits) == 1 else f"{base} ({len(bits)} bits)" for base, bits in groups.items())


def check(name, patch, netlist, arguments, settings):
    work = Path(os.path.realpath(arguments.work)) / name
    work.mkdir(parents=True, exist_ok=True)
    declared = declared_registers(patch)
    reference = Netlist(arguments.reference, settings["top"])
    probe = Netlist(netlist, settings["top"])
    latches = reference.bypass_scan_latches() + probe.bypass_scan_latches()
    both = set(reference.registers) & set(probe.registers)
    added = sorted(register for register in set(probe.registers) - both if matches(register, declared))
    removed = sorted(register for register in set(reference.registers) - both if matches(register, declared))
    changed = sorted(register for register in both if matches(register, declared))
    # A layout leaves out flops that nothing reads. Such a flop of one side
    # keeps no partner, and the checker gives no answer if anything that it
    # compares rests on one.
    one_side = sorted((set(probe.registers) ^ set(reference.registers)) - set(added) - set(removed))
    problems = []
    notes = []
    for entry in declared:
        if not any(matches(register, [entry]) for register in both | set(added) | set(removed)):
            problems.append(f"declared {entry} names no register")
    if problems:
        return {"probe": name, "verdict": "FAIL", "problems": problems}

    # DIFFERENCE RUN
    # Registers that only one side has get a partner that holds its value, so
    # that they pair and show as differing, not as unmatched.
    for register in added:
        reference.add_partner(register, probe)
    for register in removed:
        probe.add_partner(register, reference)
    reference.write(work / "reference_difference.v")
    probe.write(work / "probe_difference.v")
    expected = sorted(set(changed) | set(added) | set(removed))

    # eqcheck's search for differences can stop before it has listed them
    # all, at a point that varies from run to run of the same job (seen on
    # replay_count, where it listed 64 to 98 of 98 bits). Each point that a
    # run lists is a difference that it has shown, so the run is repeated,
    # up to DIFFERENCE_RUNS times, until every declared register shows a
    # differing bit, and the points of all runs count. Every point outside the
    # declared registers is then left to the proof of the rest, which must
    # decide it.
    differing_points = set()
    first_seconds = 0.0
    runs = 0
    while True:
        runs += 1
        status, report, seconds = run_checker(work / "difference", arguments.job, work / "reference_difference.v",
                                              work / "probe_difference.v", settings)
        first_seconds += seconds
        comparison = report.get("comparison", {})
        differing_points |= {difference["golden"] for difference in comparison.get("differences", [])}
        differing = sorted({register_name(point.split(":")[0]) for point in differing_points})
        undecided = undecided_points(status, report)
        stopped = comparison.get("differences_truncated") or undecided != 0
        unshown = [entry for entry in declared if not any(matches(register, [entry]) for register in differing)]
        if status != 1 or not stopped or undecided is None or not unshown or runs == DIFFERENCE_RUNS:
            break
    if status != 1:
        problems.append(f"difference run ended with exit {status}, not 1 ({report.get('verdict', 'no report')})")
    outside = [register for register in differing if register not in expected]
    if outside:
        problems.append("differing outside the probe's registers: " + summary(outside))
    if stopped and undecided is None:
        problems.append("difference run: an unknown number of points undecided")
    elif stopped:
        notes.append(f"difference run stopped early ({runs} of at most {DIFFERENCE_RUNS} runs, {len(differing_points)} "
                     "differing points listed together); the proof of the rest decides the points left")
        if unshown:
            problems.append(f"difference runs ({runs}) stopped early and show no differing bit of: " + ", ".join(unshown))
    else:
        unchanged = [register for register in expected if register not in differing]
        if unchanged:
            problems.append("declared and not differing: " + summary(unchanged))
    unmatched = [entry["register"] for entry in report.get("diagnosis", {}).get("unmatched", [])
                 if register_name(entry["register"]) not in one_side]
    if unmatched:
        problems.append(f"difference run: {len(unmatched)} registers without partner")

    # PROOF OF THE REST
    # The changed registers of both sides load their own outputs, so the run
    # must prove every other register, output and macro pin equal.
    reference = Netlist(arguments.reference, settings["top"])
    probe = Netlist(netlist, settings["top"])
    reference.bypass_scan_latches()
    probe.bypass_scan_latches()
    for register in changed:
        reference.hold(register)
        probe.hold(register)
    reference.write(work / "reference_rest.v")
    probe.write(work / "probe_rest.v")
    rest_status, rest, second_seconds = run_checker(work / "rest", arguments.job, work / "reference_rest.v",
                                                    work / "probe_rest.v", settings)
    rest_undecided = undecided_points(rest_status, rest)
    if rest_undecided != 0:
        problems.append(f"proof of the rest: {'an unknown number of' if rest_undecided is None else rest_undecided} points undecided")
    if rest_status != 0:
        problems.append(f"proof of the rest ended with exit {rest_status}, not 0 ({rest.get('verdict', 'no report')}: "
                        f"{rest.get('why', '')})")
    dropped = rest.get("counted", {}).get("instances_dropped")
    if dropped != [0, 0]:
        problems.append(f"proof of the rest: instances dropped {dropped}")
    return {
        "probe": name,
        "paired": len(both),
        "equal": len(both) - len(changed) if rest_status == 0 else 0,
        "differing": differing,
        "added": added,
        "one_side": one_side,
        "scan_latches": latches,
        "removed": removed,
        "undecided": ("unknown" if None in (undecided, rest_undecided)
                      else rest_undecided if stopped else undecided + rest_undecided),
        "points": rest.get("comparison", {}).get("compare_points_compared"),
        "seconds": first_seconds + second_seconds,
        "exits": (status, rest_status),
        "verdict": "FAIL" if problems else "PASS",
        "problems": problems,
        "notes": notes,
    }


def main():
    parser = argparse.ArgumentParser(description="Equivalence of probe netlists with a reference, register by register")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--probe", action="append", required=True, help="NAME:PATCH:NETLIST")
    parser.add_argument("--work", required=True)
    parser.add_argument("--job", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--libraries", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="1800")
    arguments = parser.parse_args()
    settings = {
        "top": arguments.top,
        "libraries": ", ".join(arguments.libraries.split()),
        "clocks": ", ".join(arguments.clocks.split()),
        "threads": arguments.threads,
        "wall_s": arguments.wall,
    }

    results = []
    for probe in arguments.probe:
        name, patch, netlist = probe.split(":")
        result = check(name, patch, netlist, arguments, settings)
        results.append(result)
        Path(os.path.realpath(arguments.work), name, "result.json").write_text(json.dumps(result, indent=1) + "\n")

    header = ("probe", "paired", "proved equal", "differing", "only in probe", "one side, unread", "undecided", "time",
              "verdict")
    rows = []
    for result in results:
        if "paired" not in result:
            rows.append((result["probe"], "-", "-", "-", "-", "-", "-", "-", result["verdict"]))
            continue
        rows.append((result["probe"], str(result["paired"]), str(result["equal"]),
                     str(len(set(result["differing"]) - set(result["added"]))), str(len(result["added"])), str(len(result["one_side"])),
                     str(result["undecided"]), f"{result['seconds']:.0f} s", result["verdict"]))
    print(f"reference {arguments.reference}")
    print_table(header, rows)
    for result in results:
        if result.get("differing"):
            changed = [register for register in result["differing"] if register not in result["added"]]
            print(f"{result['probe']}: differing {summary(changed)}" +
                  (f"; only in the probe {summary(result['added'])}" if result["added"] else ""))
        if result.get("scan_latches"):
            print(f"{result['probe']}: {result['scan_latches']} scan lockup latches taken as buffers")
        if result.get("one_side"):
            print(f"{result['probe']}: in one netlist alone, and nothing compared rests on them: {summary(result['one_side'])}")
        for note in result.get("notes", []):
            print(f"{result['probe']}: {note}")
        for problem in result["problems"]:
            print(f"{result['probe']}: {problem}")
    failed = [result for result in results if result["verdict"] != "PASS"]
    # The last line names each failing probe's first problem, so that a log's
    # tail alone shows the cause.
    causes = "; ".join(f"{result['probe']}: {(result['problems'] or ['no problem recorded'])[0]}" for result in failed)
    print(f"probe-equivalence: FAIL ({causes})" if failed else "probe-equivalence: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
