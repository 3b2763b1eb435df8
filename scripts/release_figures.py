#!/usr/bin/env python3
# Release figures of a build and its hold count

import argparse
import csv
import json
import re
import subprocess
import sys
from pathlib import Path

SCAN_CLOCK_MHZ = 100
FLAT_MODES = ("func", "bist", "shift")
FLAT_CORNERS = ("slow", "fast")
SLEW_CORNERS = ("slow", "typical", "fast")
NUMBER = r"(-?[0-9][0-9.]*)"
HOLD_COMMAND = "make hold-on-setup"


class Unread(Exception):
    pass


class Build:
    def __init__(self, folder):
        self.folder = Path(folder)
        self.rows = []

    def text(self, relative):
        path = self.folder / relative
        if not path.is_file():
            raise Unread(f"{path} is missing")
        text = path.read_text(errors="replace")
        if not text.strip():
            raise Unread(f"{path} is empty")
        return text

    def search(self, relative, pattern, text=None):
        text = self.text(relative) if text is None else text
        found = re.search(pattern, text, re.MULTILINE)
        if not found:
            raise Unread(f"{self.label(relative)}: no line matches '{pattern}'")
        return found.groups()

    def every(self, relative, pattern, count=None, text=None):
        text = self.text(relative) if text is None else text
        found = re.findall(pattern, text, re.MULTILINE)
        if not found or (count is not None and len(found) != count):
            expected = "any" if count is None else str(count)
            raise Unread(f"{self.label(relative)}: {len(found)} lines match '{pattern}', expected {expected}")
        return found

    def label(self, relative):
        return relative if Path(relative).is_absolute() else f"build/{relative}"

    def add(self, level, figure, value, relative):
        self.rows.append((level, figure, str(value), self.label(relative)))


def bank_log(name):
    return f"ifu_bank/logs/asap7/ifu_bank/base/{name}"


def top_log(name):
    return f"ifu_top/logs/asap7/ifu_top/base/{name}"


def collect_clock(build):
    source = bank_log("check_insertion.log")
    text = build.text(source)
    (latest,) = build.search(source, rf"^clock insertion: latest {NUMBER} ps", text)
    (skew,) = build.search(source, rf"^clock insertion: register skew {NUMBER} ps", text)
    build.add("ifu_bank", "clock_latest_register_ps", latest, source)
    build.add("ifu_bank", "clock_register_skew_ps", skew, source)

    # Partition pins, then the registers on both sides of them
    source = top_log("check_clock_tree.log")
    text = build.text(source)
    pins = [float(value) for value in build.every(source, rf"^clock tree: u_bank\d+ pin {NUMBER} ps", 8, text)]
    build.add("ifu_top", "clock_partition_pin_earliest_ps", f"{min(pins):.1f}", source)
    build.add("ifu_top", "clock_partition_pin_latest_ps", f"{max(pins):.1f}", source)
    earliest, latest = build.search(source, rf"^clock tree: partitions' registers {NUMBER} ps at \S+ to {NUMBER} ps at", text)
    build.add("ifu_top", "clock_partition_register_earliest_ps", earliest, source)
    build.add("ifu_top", "clock_partition_register_latest_ps", latest, source)
    count, earliest, latest, mean, partition_mean = build.search(
        source, rf"^clock tree: top's (\d+) registers from {NUMBER} to {NUMBER} ps, mean {NUMBER} ps against the partitions' {NUMBER} ps", text)
    build.add("ifu_top", "clock_top_registers", count, source)
    build.add("ifu_top", "clock_top_register_earliest_ps", earliest, source)
    build.add("ifu_top", "clock_top_register_latest_ps", latest, source)
    build.add("ifu_top", "clock_top_register_mean_ps", mean, source)
    build.add("ifu_top", "clock_partition_register_mean_ps", partition_mean, source)
    (skew,) = build.search(source, rf"^clock tree: \w+, .*skew across partitions {NUMBER} ps", text)
    build.add("ifu_top", "clock_skew_across_partitions_ps", skew, source)


def collect_slew(build):
    # Worst of the modes at each corner
    for corner in SLEW_CORNERS:
        worst = []
        for mode in ("func", "bist", "shift"):
            source = bank_log(f"check_slew_{corner}_{mode}.log")
            (value,) = build.search(source, rf"^clock slew: \d+ clock tree pins, worst {NUMBER} ps")
            worst.append((float(value), source))
        value, source = max(worst)
        build.add("ifu_bank", f"clock_slew_{corner}_ps", f"{value:.1f}", source)

        pins, trees = [], []
        for mode in ("func", "shift"):
            source = top_log(f"check_slew_{corner}_{mode}.log")
            text = build.text(source)
            (tree,) = build.search(source, rf"^clock slew: \d+ clock tree pins, worst {NUMBER} ps", text)
            (pin,) = build.search(source, rf"^clock slew: \d+ clock pins of registers, latches, gates and macros, worst {NUMBER} ps", text)
            trees.append((float(tree), source))
            pins.append((float(pin), source))
        value, source = max(trees)
        build.add("ifu_top", f"clock_tree_slew_{corner}_ps", f"{value:.1f}", source)
        value, source = max(pins)
        build.add("ifu_top", f"clock_slew_{corner}_ps", f"{value:.1f}", source)


def collect_flat(build):
    keys = ("setup_wns_ps", "hold_wns_ps", "port_setup_wns_ps", "port_hold_wns_ps",
            "setup_failing_ends", "hold_failing_ends", "port_setup_failing_ends", "port_hold_failing_ends")
    for mode in FLAT_MODES:
        for corner in FLAT_CORNERS:
            source = f"ifu_top/flat/{mode}_{corner}.txt"
            values = {}
            for line in build.text(source).splitlines():
                if not line.strip():
                    continue
                words = line.split()
                if len(words) != 2 or not re.fullmatch(NUMBER, words[1]):
                    raise Unread(f"build/{source}: unread line '{line}'")
                values[words[0]] = words[1]
            for key in keys:
                if key not in values:
                    raise Unread(f"build/{source} gives no {key}")
                build.add("block", f"flat_{mode}_{corner}_{key}", values[key], source)


def collect_floorplan(build):
    source = bank_log("check_floorplan.log")
    text = build.text(source)
    (placed,) = build.search(source, rf"^floorplan: ifu_bank utilization: \w+, {NUMBER}%", text)
    build.add("ifu_bank", "utilization_placed_pct", placed, source)
    chains = build.every(source, r"^floorplan: ifu_bank +chain \d+: (\d+) flops, (\d+) lockup latches", 4, text)
    flops = [int(chain[0]) for chain in chains]
    build.add("ifu_bank", "scan_chain_flops_min", min(flops), source)
    build.add("ifu_bank", "scan_chain_flops_max", max(flops), source)
    build.add("ifu_bank", "scan_lockup_latches", sum(int(chain[1]) for chain in chains), source)

    source = bank_log("check_utilization.log")
    (routed,) = build.search(source, rf"^utilization: \d+ instances, .*: {NUMBER}%$")
    build.add("ifu_bank", "utilization_routed_pct", routed, source)

    source = top_log("check_floorplan.log")
    text = build.text(source)
    (aspect,) = build.search(source, rf"^floorplan: ifu_top aspect: \w+, {NUMBER}:1", text)
    build.add("ifu_top", "aspect_ratio", aspect, source)
    chains = build.every(source, r"^floorplan: ifu_top +chain \d+: (\d+) flops, (\d+) lockup latches, 2 partition chains", 16, text)
    flops = [int(chain[0]) for chain in chains]
    build.add("ifu_top", "scan_own_flops_min", min(flops), source)
    build.add("ifu_top", "scan_own_flops_max", max(flops), source)
    build.add("ifu_top", "scan_lockup_latches", sum(int(chain[1]) for chain in chains), source)


def collect_cuts(build):
    source = "ifu_top/timing/place_cuts.txt"
    text = build.text(source)
    names = {"west end": "west_end", "channel 0-1": "channel_01", "channel 1-2": "channel_12",
             "channel 2-3": "channel_23", "east end": "east_end"}
    for label, name in names.items():
        position, nets = build.search(source, rf"^cut {label} +x +{NUMBER} um +(\d+) nets$", text)
        build.add("ifu_top", f"cut_{name}_x_um", position, source)
        build.add("ifu_top", f"cut_{name}_nets", nets, source)
    nets, tracks, spine, share, needed = build.search(
        source, rf"^busiest cut (\d+) nets against (\d+) tracks of a {NUMBER} um spine with a quarter kept \((\d+)%\); needs {NUMBER} um", text)
    build.add("ifu_top", "cut_busiest_nets", nets, source)
    build.add("ifu_top", "cut_busiest_tracks", tracks, source)
    build.add("ifu_top", "cut_busiest_share_pct", share, source)
    build.add("ifu_top", "cut_busiest_spine_needed_um", needed, source)
    paths = {"input ports to registers": "inputs", "registers to output ports": "outputs",
             "requests to columns 2 and 3": "requests_columns_23", "chunk reads from column 0": "reads_column_0",
             "chunk reads from column 3": "reads_column_3", "slot reads to column 0": "slots_column_0",
             "slot enables to the bus registers": "slot_enables"}
    for label, name in paths.items():
        (slack,) = build.search(source, rf"^setup {label} +{NUMBER} ps$", text)
        build.add("ifu_top", f"place_setup_{name}_ps", slack, source)


def collect_route(build):
    # The router prints its summary only when an edge is over, so the
    # final report's total must agree with it either way.
    for level in ("ifu_bank", "ifu_top"):
        source = f"{level}/logs/asap7/{level}/base/5_1_grt.log"
        text = build.text(source)
        start = text.find("global_route -congestion_report_file")
        end = text.find("global_route -start_incremental", start)
        if start < 0 or end < 0:
            raise Unread(f"build/{source}: no full global route ahead of the incremental routes")
        route = text[start:end]
        (total,) = build.search(source, r"^Total +\d+ +\d+ +[0-9.]+% +\d+ / +\d+ / +(\d+)\s*$", route)
        summary = re.findall(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks", route)
        if int(total) == 0 and not summary:
            edges, tracks = 0, 0
        elif len(summary) == 1 and int(summary[0][1]) == int(total):
            edges, tracks = int(summary[0][0]), int(summary[0][1])
        else:
            raise Unread(f"build/{source}: final report counts {total} tracks over, the router's summary {summary}")
        build.add(level, "global_route_edges_over", edges, source)
        build.add(level, "global_route_tracks_over", tracks, source)


def collect_scan(build):
    for level, folder, count in (("ifu_bank", "scan_bank", 4), ("ifu_top", "scan_top", 16)):
        source = f"checks/{folder}/shift.log"
        text = build.text(source)
        chains, longest = build.search(source, r"^scan shift: (\d+) chains, longest (\d+) flops", text)
        lengths = build.every(source, r"^scan shift: chain \d+ (?:passes|fails), (\d+) flops", count, text)
        if int(chains) != count:
            raise Unread(f"build/{source}: {chains} chains, expected {count}")
        build.add(level, "scan_chains", chains, source)
        build.add(level, "scan_chain_length_min", min(int(length) for length in lengths), source)
        build.add(level, "scan_chain_length_max", longest, source)
        build.add(level, "scan_chains_failing", len(re.findall(r"^scan shift: chain \d+ fails", text, re.MULTILINE)), source)
    build.add("ifu_top", f"scan_load_us_at_{SCAN_CLOCK_MHZ}mhz", f"{int(longest) / SCAN_CLOCK_MHZ:.2f}", source)


def collect_power(build):
    source = "checks/power/summary.txt"
    rows = build.every(source, rf"^(typical|slow) +(partitions|top|block) +{NUMBER} +{NUMBER} +{NUMBER} +{NUMBER}% +{NUMBER}%$", 6)
    for corner, level, full, idle, partial, idle_share, partial_share in rows:
        build.add(level, f"power_{corner}_full_mw", full, source)
        build.add(level, f"power_{corner}_idle_mw", idle, source)
        build.add(level, f"power_{corner}_partial_mw", partial, source)
        build.add(level, f"power_{corner}_idle_pct", idle_share, source)
        build.add(level, f"power_{corner}_partial_pct", partial_share, source)


def collect_vt_gated(build):
    pattern = rf"SLVT {NUMBER}% of (\d+) cells with (\d+) spare cells, {NUMBER}% of \d+ without"
    for level, source, label in (("ifu_bank", "checks/vt_share/ifu_bank.log", "cells"),
                                 ("ifu_top", "checks/vt_share/ifu_top.log", "own cells"),
                                 ("block", "checks/vt_share/ifu_top.log", "block as placed")):
        share, cells, spares, share_without = build.search(source, rf"^vt share: {label} +{pattern}")
        build.add(level, "cells_placed", cells, source)
        build.add(level, "spare_cells_and_ties", spares, source)
        build.add(level, "slvt_pct", share, source)
        build.add(level, "slvt_without_spares_pct", share_without, source)

    pattern = rf"(\d+) of (\d+) flops behind clock gates, {NUMBER}%; with \d+ spare flops as ungated, \d+ of \d+, {NUMBER}%"
    for level, source, prefix in (("ifu_bank", "checks/gated_flops/ifu_bank.log", ""),
                                  ("ifu_top", "checks/gated_flops/ifu_top.log", ""),
                                  ("block", "checks/gated_flops/block.log", r"block with \d+ partitions, ")):
        gated, flops, share, share_with = build.search(source, rf"^gated flops: {prefix}{pattern}")
        build.add(level, "gated_flops", gated, source)
        build.add(level, "flops", flops, source)
        build.add(level, "gated_pct", share, source)
        build.add(level, "gated_spares_ungated_pct", share_with, source)


def collect_spares(build):
    for level in ("ifu_bank", "ifu_top"):
        source = f"checks/spares/{level}.log"
        text = build.text(source)
        clusters, area, share = build.search(
            source, rf"^spares: (\d+) clusters, \d+ spare cells and \d+ ties, {NUMBER} um2, {NUMBER}% of", text)
        largest, percentile = build.search(
            source, rf"^spares: register to nearest cluster over \d+ registers: largest {NUMBER} um .*, 95th percentile {NUMBER} um", text)
        build.add(level, "spare_clusters", clusters, source)
        build.add(level, "spare_area_um2", area, source)
        build.add(level, "spare_area_pct", share, source)
        build.add(level, "spare_distance_max_um", largest, source)
        build.add(level, "spare_distance_p95_um", percentile, source)


def collect_ir(build):
    drops = {}
    for level in ("ifu_bank", "ifu_top"):
        source = f"signoff/{level}/report.json"
        drops[level] = ir_drop(build, source)
        build.add(level, "ir_drop_pct", f"{drops[level]:.3f}", source)
    build.add("block", "ir_drop_sum_pct", f"{drops['ifu_bank'] + drops['ifu_top']:.3f}", "signoff/ifu_top/report.json")

    # Offsets are the folders that make ir-offsets wrote
    offsets = sorted(path.name for path in (build.folder / "checks/ir_offsets").glob("*_*") if path.is_dir())
    if not offsets:
        raise Unread(f"{build.folder}/checks/ir_offsets holds no offset")
    worst = None
    for offset in offsets:
        source = f"signoff/ir_{offset}/report.json"
        drop = ir_drop(build, source)
        build.add("ifu_top", f"ir_drop_pct_offset_{offset}", f"{drop:.3f}", source)
        if worst is None or drop > worst[0]:
            worst = (drop, source)
    build.add("block", "ir_drop_sum_worst_offset_pct", f"{drops['ifu_bank'] + worst[0]:.3f}", worst[1])


def ir_drop(build, source):
    try:
        report = json.loads(build.text(source))
        status = report["checks"]["ir"]["status"]
        drop = float(report["figures"]["ir_drop_pct"])
    except (ValueError, KeyError, TypeError) as error:
        raise Unread(f"build/{source}: no IR drop ({error})")
    if status not in ("pass", "fail"):
        raise Unread(f"build/{source}: the IR check did not run ({status})")
    return drop


def collect_hold_on_setup(build, logs):
    for level in ("ifu_bank", "ifu_top"):
        source = f"{logs}/{level}.log"
        text = build.text(source)

        # Header, summary and verdict, once each
        asked, limit = build.every(
            source, r"^hold on setup paths: \S+, \w+ corner, \S+, (\d+) worst paths, limit (\d+) buffers$", 1, text)[0]
        paths, total, low, high, buffers, delay = build.every(
            source, rf"^hold on setup paths: (\d+) of (\d+) paths \(slack {NUMBER} to {NUMBER} ps\) carry (\d+) hold buffers, {NUMBER} ps in all$", 1, text)[0]
        (verdict,) = build.every(source, r"^hold on setup paths: (PASS|FAIL)$", 1, text)
        over = re.findall(r"^hold on setup paths: FAIL, (\d+) hold buffers over the limit of (\d+)$", text, re.MULTILINE)

        # A FAIL of any other kind means the count did not finish
        known = r"^hold on setup paths: (?:\S+, \w+ corner, |\d+ of \d+ paths |PASS$|FAIL$|FAIL, \d+ hold buffers over the limit)"
        for line in re.findall(r"^hold on setup paths:.*$", text, re.MULTILINE):
            if not re.match(known, line):
                raise Unread(f"{build.label(source)}: unread line '{line}'")

        # Listed paths against the summary
        listed = re.findall(rf"^  \S+ +slack +{NUMBER} ps, (\d+) hold buffers, {NUMBER} ps$", text, re.MULTILINE)
        more = [int(count) for count in re.findall(r"^  \.\.\. (\d+) more paths with hold buffers$", text, re.MULTILINE)]
        if len(more) > 1 or len(listed) + sum(more) != int(paths):
            raise Unread(f"{build.label(source)}: {len(listed)} paths listed and {sum(more)} more, the summary gives {paths}")
        if not more and (sum(int(line[1]) for line in listed) != int(buffers)
                         or abs(sum(float(line[2]) for line in listed) - float(delay)) > 0.05 * len(listed) + 0.05):
            raise Unread(f"{build.label(source)}: the listed paths do not add up to {buffers} buffers and {delay} ps")
        if int(total) != int(asked):
            raise Unread(f"{build.label(source)}: {total} paths counted, {asked} asked")
        failed = int(buffers) > int(limit)
        if bool(over) != failed or (verdict == "FAIL") != failed:
            raise Unread(f"{build.label(source)}: {verdict} does not follow from {buffers} buffers against the limit of {limit}")

        build.add(level, "hold_on_setup_paths_counted", total, source)
        build.add(level, "hold_on_setup_paths", paths, source)
        build.add(level, "hold_on_setup_slack_min_ps", low, source)
        build.add(level, "hold_on_setup_slack_max_ps", high, source)
        build.add(level, "hold_on_setup_buffers", buffers, source)
        build.add(level, "hold_on_setup_delay_ps", delay, source)
        print(f"hold on setup figures: {level} {paths} of {total} paths carry {buffers} buffers, {delay} ps, {verdict}")


def check_record(build, record):
    # The sign-off record must be the one of this build
    with open(record, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise Unread(f"{record} is empty")
    reports = {}
    for row in rows:
        level = row["name"]
        if level not in reports:
            reports[level] = json.loads(build.text(f"signoff/{level}/report.json")).get("figures", {})
        value = reports[level].get(row["figure"])
        if value is None or abs(float(row["value"]) - float(value)) > 1e-4 * max(1.0, abs(float(value))):
            raise Unread(f"{record}: {level} {row['figure']} is {row['value']}, build/signoff/{level}/report.json has {value}")
    print(f"release figures: {record} agrees with the build's sign-off reports ({len(rows)} figures)")


def write(path, header, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)


def release(arguments):
    build = Build(arguments.build)
    out = arguments.out or "runs/release_figures.csv"
    steps = (collect_clock, collect_slew, collect_flat, collect_floorplan, collect_cuts, collect_route,
             collect_scan, collect_power, collect_vt_gated, collect_spares, collect_ir)
    try:
        check_record(build, arguments.record)
        for step in steps:
            before = len(build.rows)
            step(build)
            print(f"release figures: {step.__name__[8:]}, {len(build.rows) - before} figures")
    except (Unread, OSError, KeyError) as error:
        print(f"release figures: FAIL, {error}")
        print(f"release figures: {out} left as it was")
        sys.exit(1)

    # Write the record only once every figure is read
    write(out, ("level", "figure", "value", "source"), build.rows)
    print(f"release figures: {len(build.rows)} figures from {arguments.build} in {out}")


def hold_on_setup(arguments):
    build = Build(arguments.build)
    out = arguments.out or "runs/hold_on_setup_figures.csv"

    # Name logs inside the build from it
    logs = Path(arguments.logs) if arguments.logs else build.folder / "checks/hold_on_setup"
    try:
        logs = logs.relative_to(build.folder)
    except ValueError:
        logs = logs.resolve()

    try:
        if not arguments.run or not arguments.commit:
            raise Unread("the record needs the run's name and commit (--run, --commit)")
        known = subprocess.run(["git", "rev-parse", "--verify", "--quiet", f"{arguments.commit}^{{commit}}"],
                               capture_output=True, text=True)
        if known.returncode != 0:
            raise Unread(f"{arguments.commit} is no commit of this repository")
        collect_hold_on_setup(build, logs)
    except (Unread, OSError) as error:
        print(f"hold on setup figures: FAIL, {error}")
        print(f"hold on setup figures: {out} left as it was")
        sys.exit(1)

    # Name the command and the build in every row
    rows = [row + (HOLD_COMMAND, arguments.run, arguments.commit) for row in build.rows]
    write(out, ("level", "figure", "value", "source", "command", "run", "commit"), rows)
    print(f"hold on setup figures: {len(rows)} figures of run {arguments.run} ({arguments.commit}) in {out}")


def main():
    parser = argparse.ArgumentParser(
        description="Collect the own checks' figures of a make signoff build, or with --hold-on-setup "
                    "those of make hold-on-setup on it")
    parser.add_argument("build", nargs="?", default="build")
    parser.add_argument("--record", default="runs/signoff.csv", help="sign-off's record of the build")
    parser.add_argument("--out", help="runs/release_figures.csv, or runs/hold_on_setup_figures.csv with --hold-on-setup")
    parser.add_argument("--hold-on-setup", action="store_true", help="collect the figures of make hold-on-setup")
    parser.add_argument("--logs", help="folder of make hold-on-setup's logs (BUILD/checks/hold_on_setup)")
    parser.add_argument("--run", help="the make signoff run that made the build, as the runs table names it")
    parser.add_argument("--commit", help="the commit that the run built")
    arguments = parser.parse_args()

    if arguments.hold_on_setup:
        hold_on_setup(arguments)
    else:
        release(arguments)


if __name__ == "__main__":
    main()
