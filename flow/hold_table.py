#!/usr/bin/env python3
import argparse
import collections
import re
import statistics
import sys

MACRO_PINS = {
    "data": ("wd_in", "wdata_in", "wmask_in"),
    "address": ("addr_in", "raddr_in", "waddr_in"),
    "enable": ("we_in", "ce_in", "wen_in", "ren_in"),
}


def plain(name):
    return name.replace("\\", "")


def read_scene(path):
    scene = {"chains": {}, "ends": {}, "macro_in": {}, "macro_out": {}, "arrival": {}}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "scene":
                scene["name"] = f"{fields[1]}_{fields[2]}"
            elif kind == "chain":
                scene["chains"][fields[1]] = ([plain(name) for name in fields[2].split(",")], float(fields[3]),
                                              float(fields[4]), [plain(end) for end in fields[5:]])
            elif kind in ("end", "macro_in"):
                scene["ends" if kind == "end" else "macro_in"][plain(fields[1])] = fields[2:]
            elif kind == "macro_out":
                scene["macro_out"][plain(fields[1])] = fields[2]
            elif kind == "arrival":
                scene["arrival"][plain(fields[1])] = (fields[2], float(fields[3]))
    return scene


def number(text):
    return None if text in ("-", "") else float(text)


def macro_pin_kind(pin):
    base = re.sub(r"\[\d+\]$", "", pin.rsplit("/", 1)[-1])
    for kind, names in MACRO_PINS.items():
        if base in names:
            return kind, base
    return None, base


def macro_of(pin):
    inst = pin.rsplit("/", 1)[0]
    if inst.endswith("u_macro"):
        return inst.split("/", 1)[0], inst
    return None


def end_class(pin):
    if pin.startswith("port:"):
        return "output port " + re.sub(r"\[\d+\]$", "", pin[5:])
    if macro_of(pin):
        unit, _ = macro_of(pin)
        kind, _ = macro_pin_kind(pin)
        return f"macro {kind}, {unit}"
    leaf = pin.rsplit("/", 1)[-1]
    if leaf == "SI":
        return "flop SI (scan)"
    if leaf == "D":
        return "flop D"
    if leaf in ("RESETN", "SETN"):
        return "flop reset"
    if leaf == "ENA":
        return "clock gate enable"
    return "logic input"


def macro_clock_pin(pin):
    inst = pin.rsplit("/", 1)[0]
    _, base = macro_pin_kind(pin)
    if base in ("wd_in", "addr_in", "we_in", "ce_in"):
        return inst + "/clk"
    return inst + ("/rclk" if base.startswith(("raddr", "ren")) else "/wclk")


def scene_label(names):
    corners = sorted({name.rsplit("_", 1)[1] for name in names})
    modes = sorted({name.rsplit("_", 1)[0] for name in names})
    corner = corners[0] if len(corners) == 1 else "both corners"
    mode = "all modes" if len(modes) == 3 else "+".join(modes)
    return f"{corner}, {mode}"


def read_stages(entries):
    stages = []
    for entry in entries:
        name, path = entry.split("=", 1)
        names, inside = set(), False
        with open(path) as def_file:
            for line in def_file:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside and line.lstrip().startswith("- "):
                    cell = plain(line.split()[1])
                    if re.fullmatch(r"hold\d+", cell.rsplit("/", 1)[-1]):
                        names.add(cell)
        stages.append((name, names))
    return stages


def main():
    parser = argparse.ArgumentParser(description="Hold buffers of a layout by the end that each chain serves")
    parser.add_argument("--title", default="")
    parser.add_argument("--margin", type=float, default=20.0, help="hold margin of the last repair, ps")
    parser.add_argument("--stages", nargs="*", default=[], help="NAME=DEF of each stage, in flow order")
    parser.add_argument("tables", nargs="+")
    args = parser.parse_args()

    scenes = [read_scene(path) for path in args.tables]
    by_name = {scene["name"]: scene for scene in scenes}
    first = scenes[0]
    stages = read_stages(args.stages)

    # SERVED END OF EACH CHAIN
    # A chain serves the end where its slack less its own delay is least.
    # Scenes within a picosecond of that all bind it.
    served = {}
    for root, (_, _, _, ends) in first["chains"].items():
        withouts = []
        for scene in scenes:
            early = scene["chains"][root][1]
            for end in ends:
                slack = number(scene["ends"].get(end, ["-"])[0])
                if slack is not None:
                    withouts.append((slack - early, end, scene["name"]))
        if not withouts:
            served[root] = (None, ends[0], "none")
            continue
        least = min(withouts)
        binding = {name for without, _, name in withouts if without <= least[0] + 1.0}
        served[root] = (least[0], least[1], scene_label(binding))

    members = {root: len(chain[0]) for root, chain in first["chains"].items()}
    buffer_stage = {}
    for name, names in stages:
        for cell in names:
            buffer_stage.setdefault(cell, name)

    # BY END
    classes = collections.OrderedDict()
    for root in sorted(first["chains"], key=lambda r: end_class(served[r][1])):
        count = members[root]
        _, end, scene = served[root]
        row = classes.setdefault(end_class(end), {"chains": 0, "buffers": 0, "fast": 0.0, "slow": 0.0,
                                                  "scenes": collections.Counter()})
        row["chains"] += 1
        row["buffers"] += count
        row["fast"] += by_name["func_64g_fast"]["chains"][root][1] if "func_64g_fast" in by_name else 0
        row["slow"] += by_name["func_64g_slow"]["chains"][root][1] if "func_64g_slow" in by_name else 0
        row["scenes"][scene] += count

    total_buffers = sum(row["buffers"] for row in classes.values())
    print(f"Hold buffers by the end each chain serves - {args.title}".rstrip(" -"))
    print(f"{len(first['chains'])} chains, {total_buffers} hold buffers. Delay is the sum of the buffers' early "
          "cell delays (mean of rise and fall) in func_64g, in ns.")
    print()
    print(f"{'end served':34s} {'chains':>7s} {'buffers':>8s} {'fast ns':>8s} {'slow ns':>8s}  binding scene (buffers)")
    for name, row in sorted(classes.items(), key=lambda item: -item[1]["buffers"]):
        scenes_text = ", ".join(f"{scene} {count}" for scene, count in row["scenes"].most_common(3))
        print(f"{name:34s} {row['chains']:7d} {row['buffers']:8d} {row['fast'] / 1000:8.2f} "
              f"{row['slow'] / 1000:8.2f}  {scenes_text}")
    print(f"{'total':34s} {len(first['chains']):7d} {total_buffers:8d} "
          f"{sum(r['fast'] for r in classes.values()) / 1000:8.2f} {sum(r['slow'] for r in classes.values()) / 1000:8.2f}")

    # BY STAGE
    if stages:
        print()
        print("Hold buffers by the stage that added them and the end served")
        by_group = collections.defaultdict(collections.Counter)
        for root, (names, _, _, _) in first["chains"].items():
            for name in names:
                by_group[end_class(served[root][1])][buffer_stage.get(name, "?")] += 1
        print(f"{'end served':34s}" + "".join(f" {name:>8s}" for name, _ in stages))
        for group in sorted(by_group, key=lambda g: -classes[g]["buffers"]):
            print(f"{group:34s}" + "".join(f" {by_group[group][name]:8d}" for name, _ in stages))

    # BY MACRO
    print()
    print("Macro input pins by macro: hold chains, and the clock arrival of the macro against the registers")
    print("that launch into it (nominal late arrivals, the clock tree check's figure, in ps)")
    print(f"{'macro':44s} {'pins':>5s} {'chains':>6s} {'bufs':>5s} "
          f"{'macro fast':>10s} {'launch fast':>11s} {'macro slow':>10s} {'launch slow':>11s} "
          f"{'hold min':>8s} {'setup in':>8s} {'setup out':>9s}")
    chains_at = collections.Counter()
    buffers_at = collections.Counter()
    for root, (without, end, scene) in served.items():
        if macro_of(end):
            chains_at[macro_of(end)[1]] += 1
            buffers_at[macro_of(end)[1]] += members[root]
    macros = collections.defaultdict(list)
    for pin in first["macro_in"]:
        if macro_pin_kind(pin)[0]:
            macros[macro_of(pin)[1]].append(pin)
    summary = collections.defaultdict(list)
    for macro in sorted(macros):
        pins = macros[macro]
        figures = {}
        for corner in ("fast", "slow"):
            scene = by_name.get(f"func_64g_{corner}")
            macro_times, launch_times = [], []
            for pin in pins:
                start = scene["macro_in"][pin][2]
                clock_pin = macro_clock_pin(pin)
                if start == "-" or clock_pin not in scene["arrival"]:
                    continue
                launch_pin = start.rsplit("/", 1)[0] + "/CLK"
                if launch_pin not in scene["arrival"]:
                    continue
                macro_times.append(scene["arrival"][clock_pin][1])
                launch_times.append(scene["arrival"][launch_pin][1])
            figures[corner] = (statistics.mean(macro_times) if macro_times else None,
                               statistics.mean(launch_times) if launch_times else None)
        hold = min((number(s["macro_in"][p][0]) for s in scenes for p in pins
                    if number(s["macro_in"][p][0]) is not None), default=None)
        setup_in = min((number(s["macro_in"][p][1]) for s in scenes for p in pins
                        if number(s["macro_in"][p][1]) is not None), default=None)
        setup_out = min((number(v) for s in scenes for p, v in s["macro_out"].items()
                         if p.startswith(macro + "/") and number(v) is not None), default=None)

        def text(value, width):
            return f"{value:{width}.1f}" if value is not None else f"{'-':>{width}s}"
        print(f"{macro:44s} {len(pins):5d} {chains_at[macro]:6d} {buffers_at[macro]:5d} "
              f"{text(figures['fast'][0], 10)} {text(figures['fast'][1], 11)} "
              f"{text(figures['slow'][0], 10)} {text(figures['slow'][1], 11)} "
              f"{text(hold, 8)} {text(setup_in, 8)} {text(setup_out, 9)}")
        if None not in figures["fast"] + figures["slow"]:
            summary[macro.split("/", 1)[0]].append(
                (figures["fast"][0] - figures["fast"][1], figures["slow"][0] - figures["slow"][1], buffers_at[macro]))

    print()
    print("Macro clock less launching clock, mean over the macros of each unit (ps)")
    print(f"{'unit':12s} {'macros':>6s} {'buffers':>8s} {'fast':>7s} {'slow':>7s}")
    for unit, rows in sorted(summary.items()):
        print(f"{unit:12s} {len(rows):6d} {sum(row[2] for row in rows):8d} "
              f"{statistics.mean(row[0] for row in rows):7.1f} {statistics.mean(row[1] for row in rows):7.1f}")

    # SHIFT
    # The clock shift at each macro that frees a chain: the margin less the
    # slack that the served end would have without the chain.
    print()
    print(f"Chains at macro pins by the earlier macro clock (ps) that would leave the served end "
          f"{args.margin:.0f} ps of hold without them")
    steps = (10, 20, 30, 40, 60, 80)
    print(f"{'unit':12s} {'chains':>6s}" + "".join(f" {'<=' + str(step):>6s}" for step in steps) + f" {'more':>6s}")
    need = collections.defaultdict(list)
    for root, (without, end, scene) in served.items():
        if macro_of(end) and without is not None:
            need[macro_of(end)[0]].append((args.margin - without, members[root]))
    for unit in sorted(need):
        row = [sum(1 for shift, _ in need[unit] if shift <= step) for step in steps]
        print(f"{unit:12s} {len(need[unit]):6d}" + "".join(f" {value:6d}" for value in row)
              + f" {sum(1 for shift, _ in need[unit] if shift > steps[-1]):6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
