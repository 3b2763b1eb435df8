#!/usr/bin/env python3
# Release figures page from the run's records

import argparse
import csv
import os
import sys
import textwrap

HOLD_COMMAND = "make hold-on-setup"


class Missing(Exception):
    pass


class Figures:
    def __init__(self, arguments):
        self.values = {}
        self.sources = {}
        self.used = set()
        self.section_records = set()
        self.run, self.commit = arguments.run, arguments.commit
        self.signoff, self.release, self.hold = arguments.signoff, arguments.release, arguments.hold
        self.paths = [self.signoff, self.release]
        self.read(self.signoff, "name")
        self.read(self.release, "level")

        # The hold count's record is optional and names its own run
        self.hold_run = None
        if os.path.exists(self.hold):
            self.paths.append(self.hold)
            rows = self.read(self.hold, "level")
            names = {(row.get("command"), row.get("run"), row.get("commit")) for row in rows}
            if len(names) != 1:
                raise Missing(f"{self.hold}: the rows name {len(names)} commands or runs, not one")
            command, run, commit = names.pop()
            if command != HOLD_COMMAND or not run or not commit:
                raise Missing(f"{self.hold} names command {command}, run {run}, commit {commit}")
            self.hold_run = (run, commit)

    def read(self, path, level_column):
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
        if not rows:
            raise Missing(f"{path} holds no figures")
        for row in rows:
            key = (row[level_column], row["figure"])
            if key in self.values:
                raise Missing(f"{path}: {key[0]} {key[1]} is given twice")
            if not row["value"].strip():
                raise Missing(f"{path}: {key[0]} {key[1]} has no value")
            self.values[key] = row["value"].strip()
            self.sources[key] = path
        return rows

    def same_run(self):
        run, commit = self.hold_run
        return run == self.run and (commit.startswith(self.commit) or self.commit.startswith(commit))

    def records(self):
        # The records read since the last section
        used = self.section_records
        self.section_records = set()
        own = [path for path in (self.signoff, self.release) if path in used]
        if self.hold in used:
            return self.hold_sentence()
        if not own:
            raise Missing("a section shows no figure of any record")
        names = {self.signoff: f"sign-off's record, ``{self.signoff}``,",
                 self.release: f"the own checks' record, ``{self.release}``,"}
        both = " both" if len(own) == 2 else ""
        return (f"The figures in this section come from {' and '.join(names[path] for path in own)}{both} "
                f"of the ``make signoff`` run {self.run}.")

    def hold_sentence(self):
        if self.hold_run is None:
            return (f"The hold count's record, ``{self.hold}``, is missing, so this page has no figures of "
                    f"``{HOLD_COMMAND}`` for the run {self.run}. Run it on that run's build with the run's name "
                    "and commit, then ``make figures-page`` again.")
        run, commit = self.hold_run
        sentence = (f"The figures in this section come from the hold count's record, ``{self.hold}``, which "
                    f"``{HOLD_COMMAND}`` wrote on the build of the run {run} ({commit}).")
        if not self.same_run():
            sentence += (f" That is not this page's run, {self.run} ({self.commit}), so these figures do not "
                         "describe the layouts of the other sections.")
        return sentence

    def has(self, level, figure):
        return (level, figure) in self.values

    def raw(self, level, figure):
        if (level, figure) not in self.values:
            raise Missing(f"no figure {figure} for {level} in {' or '.join(self.paths)}")
        self.used.add((level, figure))
        self.section_records.add(self.sources[(level, figure)])
        return self.values[(level, figure)]

    def number(self, level, figure):
        text = self.raw(level, figure)
        try:
            return float(text)
        except ValueError:
            raise Missing(f"{level} {figure} is not a number: {text}")

    def text(self, level, figure, unit="", digits=None, sign=False):
        value = self.number(level, figure)
        if digits is None:
            given = self.raw(level, figure)
            digits = len(given.split(".")[1]) if "." in given else 0
        if unit in ("", "%"):
            return show(value, digits, sign) + unit
        return f"{show(value, digits, sign)} {unit}"

    def ps_from_ns(self, level, figure):
        return show(self.number(level, figure) * 1000, 1, True) + " ps"

    def unused(self):
        return sorted(set(self.values) - self.used)


def show(value, digits, sign=False):
    text = f"{value:+,.{digits}f}" if sign else f"{value:,.{digits}f}"
    return text


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), border]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(border)
    return "\n".join(lines)


def paragraph(text):
    return text if text.startswith("=") else textwrap.fill(text, 78, break_on_hyphens=False)


def section(figures, title, *parts):
    return "\n\n".join([f"{title}\n{'-' * len(title)}", paragraph(figures.records()), *map(paragraph, parts)])


def timing(figures):
    rows = []
    for level, name in (("ifu_bank", "partition"), ("ifu_top", "top")):
        rows.append((name, figures.text(level, "period_ns", "ns"), figures.ps_from_ns(level, "setup_slack_ns"),
                     figures.ps_from_ns(level, "hold_slack_ns"), figures.text(level, "timed_endpoints"),
                     figures.text(level, "exceptions"), figures.text(level, "excepted_endpoints")))
    return section(
        figures,
        "Timing by level",
        "Sign-off's ``slack`` check times each level in every mode at SS, TT and FF with its "
        "extracted parasitics, and the top with the partition's timing views. The worst setup and "
        "hold slacks are over all modes and corners. The top's asynchronous inputs and memory test "
        f"results are bounded by a maximum delay of {figures.text('ifu_top', 'max_delays_ns', 'ns')} instead of a clock.",
        table(("level", "period", "setup slack", "hold slack", "timed ends", "exceptions", "excepted ends"), rows))


def flat(figures):
    rows = []
    failing = 0
    for mode in ("func", "bist", "shift"):
        for corner, label in (("slow", "SS"), ("fast", "FF")):
            prefix = f"flat_{mode}_{corner}_"
            rows.append((f"``{mode}``", label,
                         figures.text("block", prefix + "setup_wns_ps", "ps", sign=True),
                         figures.text("block", prefix + "hold_wns_ps", "ps", sign=True),
                         figures.text("block", prefix + "port_setup_wns_ps", "ps", sign=True),
                         figures.text("block", prefix + "port_hold_wns_ps", "ps", sign=True)))
            for kind in ("setup", "hold", "port_setup", "port_hold"):
                failing += int(figures.number("block", f"{prefix}{kind}_failing_ends"))
    return section(
        figures,
        "Flat timing",
        "``make top-flat`` times the top with all eight partitions flat and the port budgets, "
        "between registers and on the port paths, in each mode at SS and FF. "
        f"Failing ends in all 24 figures: {failing}.",
        table(("mode", "corner", "setup, registers", "hold, registers", "setup, ports", "hold, ports"), rows))


def clock(figures):
    top_latest = figures.number("ifu_top", "clock_top_register_latest_ps")
    partition_latest = figures.number("ifu_top", "clock_partition_register_latest_ps")
    rows = [
        ("partition, clock pin to latest register", figures.text("ifu_bank", "clock_latest_register_ps", "ps")),
        ("partition, register skew", figures.text("ifu_bank", "clock_register_skew_ps", "ps")),
        ("top, ``clk`` to the partition clock pins",
         f"{figures.text('ifu_top', 'clock_partition_pin_earliest_ps')} to {figures.text('ifu_top', 'clock_partition_pin_latest_ps', 'ps')}"),
        ("top, ``clk`` to the partitions' registers",
         f"{figures.text('ifu_top', 'clock_partition_register_earliest_ps')} to {figures.text('ifu_top', 'clock_partition_register_latest_ps', 'ps')}"),
        (f"top, ``clk`` to the top's {figures.text('ifu_top', 'clock_top_registers')} registers",
         f"{figures.text('ifu_top', 'clock_top_register_earliest_ps')} to {figures.text('ifu_top', 'clock_top_register_latest_ps', 'ps')}"),
        ("mean arrival, top's registers and partitions'",
         f"{figures.text('ifu_top', 'clock_top_register_mean_ps', 'ps')} and {figures.text('ifu_top', 'clock_partition_register_mean_ps', 'ps')}"),
        ("block, ``clk`` to the latest register", show(max(top_latest, partition_latest), 1) + " ps"),
        ("skew across the partitions' registers", figures.text("ifu_top", "clock_skew_across_partitions_ps", "ps")),
    ]
    slew = []
    for corner, label in (("slow", "SS"), ("typical", "TT"), ("fast", "FF")):
        slew.append((label, figures.text("ifu_bank", f"clock_slew_{corner}_ps", "ps"),
                     figures.text("ifu_top", f"clock_slew_{corner}_ps", "ps"),
                     figures.text("ifu_top", f"clock_tree_slew_{corner}_ps", "ps")))
    return section(
        figures,
        "Clock insertion and slew",
        "``make bank-measure`` gives the partition's figures and ``make top-clock-tree`` the top's, "
        "flat over all eight partitions, at SS with the late derate.",
        table(("figure", "measured"), rows),
        "The worst clock slew is taken over the modes at each corner. In the partition it is over "
        "every pin of the tree; at the top it is given at the clock pins of registers, latches, "
        "gates and macros and over every pin of the tree.",
        table(("corner", "partition, tree", "top, clock pins", "top, tree"), slew))


def floorplan(figures):
    rows = []
    for level, name in (("ifu_bank", "partition"), ("ifu_top", "top")):
        rows.append((name, figures.text(level, "die_area_um2", "um²"), figures.text(level, "core_area_um2", "um²"),
                     figures.text(level, "cell_area_um2", "um²"), figures.text(level, "synth_cells"),
                     figures.text(level, "cells_placed"), figures.text(level, "spare_cells_and_ties"),
                     figures.text(level, "wire_length_um", "um")))
    rows.append(("block as placed", "", "", "", "", figures.text("block", "cells_placed"),
                 figures.text("block", "spare_cells_and_ties"), ""))
    cuts = []
    for name, label in (("west_end", "west end of the columns"), ("channel_01", "channel between columns 0 and 1"),
                        ("channel_12", "channel between columns 1 and 2"), ("channel_23", "channel between columns 2 and 3"),
                        ("east_end", "east end of the columns")):
        cuts.append((label, figures.text("ifu_top", f"cut_{name}_x_um"), figures.text("ifu_top", f"cut_{name}_nets")))
    paths = []
    for name, label in (("inputs", "input ports to registers"), ("outputs", "registers to output ports"),
                        ("requests_columns_23", "requests to columns 2 and 3"), ("reads_column_0", "chunk reads from column 0"),
                        ("reads_column_3", "chunk reads from column 3"), ("slots_column_0", "slot reads to column 0"),
                        ("slot_enables", "slot enables to the bus registers")):
        paths.append((label, figures.text("ifu_top", f"place_setup_{name}_ps", "ps", sign=True)))
    return section(
        figures,
        "Area, cells and placement",
        "Areas, synthesized cells and wire length come from sign-off, placed cells with spares and "
        "their ties from ``make vt-share``. The partition's utilization is "
        f"{figures.text('ifu_bank', 'utilization_placed_pct')}% at placement (``make check-floorplan``) and "
        f"{figures.text('ifu_bank', 'utilization_routed_pct')}% routed (``make bank-measure``), and the top's "
        f"aspect ratio is {figures.text('ifu_top', 'aspect_ratio')}:1.",
        table(("level", "die", "core", "cell area", "synthesized", "placed", "spares and ties", "wire"), rows),
        "``make top-place-report`` counts the nets whose pins lie on both sides of each cut across the "
        "spine, on the placed top:",
        table(("cut", "x (um)", "nets"), cuts),
        f"The busiest cut carries {figures.text('ifu_top', 'cut_busiest_nets')} nets against "
        f"{figures.text('ifu_top', 'cut_busiest_tracks')} tracks with a quarter kept "
        f"({figures.text('ifu_top', 'cut_busiest_share_pct')}%) and needs a spine of "
        f"{figures.text('ifu_top', 'cut_busiest_spine_needed_um', 'um')}. The same report gives the worst setup "
        "slack of the paths that the unit placement sets, at SS on placement parasitics:",
        table(("paths", "setup slack"), paths))


def routing(figures):
    rows = []
    for level, name in (("ifu_bank", "partition"), ("ifu_top", "top")):
        rows.append((name, figures.text(level, "global_route_edges_over"), figures.text(level, "global_route_tracks_over")))
    return section(
        figures,
        "Global routing",
        "Gcell edges over the router's adjusted capacity after the full global route that follows "
        "the clock tree, counted once for each routing layer, from each level's global route log. "
        "The tracks are the total of the final congestion report, which must agree with the "
        "router's count of edges.",
        table(("level", "edges over", "tracks over"), rows))


def scan(figures):
    rows = [
        ("chains", figures.text("ifu_bank", "scan_chains"), figures.text("ifu_top", "scan_chains")),
        ("flops in each chain",
         f"{figures.text('ifu_bank', 'scan_chain_length_min')} to {figures.text('ifu_bank', 'scan_chain_length_max')}",
         f"{figures.text('ifu_top', 'scan_chain_length_min')} to {figures.text('ifu_top', 'scan_chain_length_max')}"),
        ("level's own flops in each chain",
         f"{figures.text('ifu_bank', 'scan_chain_flops_min')} to {figures.text('ifu_bank', 'scan_chain_flops_max')}",
         f"{figures.text('ifu_top', 'scan_own_flops_min')} to {figures.text('ifu_top', 'scan_own_flops_max')}"),
        ("lockup latches", figures.text("ifu_bank", "scan_lockup_latches"), figures.text("ifu_top", "scan_lockup_latches")),
        ("chains failing the shift", figures.text("ifu_bank", "scan_chains_failing"), figures.text("ifu_top", "scan_chains_failing")),
        ("one load at 100 MHz", "", f"{figures.text('ifu_top', 'scan_chain_length_max')} cycles, "
                                   f"{figures.text('ifu_top', 'scan_load_us_at_100mhz', 'us', 1)}"),
    ]
    return section(
        figures,
        "Scan chains",
        "The chain lengths come from the shift simulation of ``make scan-shift`` on the routed "
        "netlists, the level's own flops and the lockup latches from the floorplan check on the "
        "placed layouts. A top chain holds its own flops and two partition chains.",
        table(("figure", "partition", "top"), rows))


def power(figures):
    rows = []
    for corner, label in (("typical", "TT"), ("slow", "SS")):
        for level in ("partitions", "top", "block"):
            prefix = f"power_{corner}_"
            rows.append((label, level, figures.text(level, prefix + "full_mw"),
                         f"{figures.text(level, prefix + 'idle_mw')} ({figures.text(level, prefix + 'idle_pct')}%)",
                         f"{figures.text(level, prefix + 'partial_mw')} ({figures.text(level, prefix + 'partial_pct')}%)"))
    return section(
        figures,
        "Power",
        "Sign-off's ``power`` check gives the partition "
        f"{figures.text('ifu_bank', 'power_mw', 'mW', 1)} and the block "
        f"{figures.text('ifu_top', 'power_mw', 'mW', 1)} with the macros' estimates included. "
        "``make power-workloads`` gives the standard cells alone at full load, idle and partial load "
        "(two banks busy), on the routed netlists with the workloads' activity, in mW and as a share "
        "of full load:",
        table(("corner", "level", "full load", "idle", "partial load"), rows))


def ir(figures):
    offsets = sorted((figure[len("ir_drop_pct_offset_"):], figure) for level, figure in figures.values
                     if level == "ifu_top" and figure.startswith("ir_drop_pct_offset_"))
    rows = []
    for offset, figure in offsets:
        x, y = offset.split("_")
        rows.append((f"({x}, {y})", figures.text("ifu_top", figure, "%")))
    return section(
        figures,
        "Static IR drop",
        "Sign-off's ``ir`` check gives the worst rail of each level at full load: the partition "
        f"{figures.text('ifu_bank', 'ir_drop_pct', '%')}, the top "
        f"{figures.text('ifu_top', 'ir_drop_pct', '%')} with the VDD pads at (10.5, 11) um, and "
        f"{figures.text('block', 'ir_drop_sum_pct', '%')} for both (``make ir-sum``). "
        "``make ir-offsets`` moves the bump array; with the worst offset the sum is "
        f"{figures.text('block', 'ir_drop_sum_worst_offset_pct', '%')}.",
        table(("VDD pad offset (um)", "top"), rows))


def cells(figures):
    rows = []
    for level, name in (("ifu_bank", "partition"), ("ifu_top", "top's own"), ("block", "block as placed")):
        rows.append((name, figures.text(level, "slvt_pct", "%"), figures.text(level, "slvt_without_spares_pct", "%"),
                     f"{figures.text(level, 'gated_flops')} of {figures.text(level, 'flops')}",
                     figures.text(level, "gated_pct", "%"), figures.text(level, "gated_spares_ungated_pct", "%")))
    spares = []
    for level, name in (("ifu_bank", "partition"), ("ifu_top", "top")):
        spares.append((name, figures.text(level, "spare_clusters"), figures.text(level, "spare_area_um2", "um²"),
                       figures.text(level, "spare_area_pct", "%"), figures.text(level, "spare_distance_max_um", "um"),
                       figures.text(level, "spare_distance_p95_um", "um")))
    return section(
        figures,
        "Threshold voltage, clock gating and spares",
        "``make vt-share`` counts SLVT cells with the spares and without them, and ``make gated-flops`` "
        "counts flops behind clock gates with and without the spare flops counted as ungated. The block "
        "counts the top's own cells and its eight partitions.",
        table(("level", "SLVT", "SLVT, no spares", "flops behind gates", "gated", "gated, spares ungated"), rows),
        "``make spare-check`` gives the clusters, their area as a share of the level's standard-cell "
        "area, and the distance from each register to its nearest cluster:",
        table(("level", "clusters", "area", "share", "farthest register", "95th percentile"), spares))


def hold_on_setup(figures):
    title = "Hold buffers on setup paths"
    opening = (f"``{HOLD_COMMAND}`` counts the hold buffers on each level's worst setup paths at SS in ``func``, "
               "one for each endpoint. It runs after ``make signoff``, on its databases, and writes its figures "
               "to a record of its own.")
    if figures.hold_run is None:
        figures.section_records.add(figures.hold)
        return section(figures, title, opening)
    rows = []
    for level, name in (("ifu_bank", "partition"), ("ifu_top", "top")):
        rows.append((name, f"{figures.text(level, 'hold_on_setup_paths')} of {figures.text(level, 'hold_on_setup_paths_counted')}",
                     f"{figures.text(level, 'hold_on_setup_slack_min_ps')} to {figures.text(level, 'hold_on_setup_slack_max_ps', 'ps')}",
                     figures.text(level, "hold_on_setup_buffers"), figures.text(level, "hold_on_setup_delay_ps", "ps")))
    return section(
        figures, title, opening,
        table(("level", "paths with buffers", "slack of the paths", "buffers", "delay"), rows))


def bench(figures):
    names = ("bench_cycles", "bench_first_window_latency_cycles", "bench_window_rate_per_kcycle",
             "bench_partial_window_rate_per_kcycle", "bench_workload_start_ns", "bench_workload_end_ns",
             "bench_idle_start_ns", "bench_idle_end_ns", "bench_partial_start_ns", "bench_partial_end_ns")
    rows = [(f"``{name}``", figures.text("ifu_bank", name), figures.text("ifu_top", name)) for name in names]
    return section(
        figures,
        "Testbench",
        "Sign-off records these figures of the testbench runs in the function sign-off of each level, "
        "under the names given.",
        table(("figure", "partition", "top"), rows))


def main():
    parser = argparse.ArgumentParser(description="Write the release figures page from the run's records")
    parser.add_argument("--run", required=True, help="the run, as the runs table names it")
    parser.add_argument("--commit", required=True, help="the commit that the run built")
    parser.add_argument("--signoff", default="runs/signoff.csv")
    parser.add_argument("--release", default="runs/release_figures.csv")
    parser.add_argument("--hold", default="runs/hold_on_setup_figures.csv", help="the record of make hold-on-setup")
    parser.add_argument("--out", default="doc/figures.rst")
    arguments = parser.parse_args()

    try:
        figures = Figures(arguments)
        title = "Release figures"

        # Which command and run wrote each record
        records = [(f"``{arguments.signoff}``", "``make signoff``", arguments.run, arguments.commit),
                   (f"``{arguments.release}``", "``make signoff``", arguments.run, arguments.commit)]
        if figures.hold_run is None:
            records.append((f"``{arguments.hold}``", f"``{HOLD_COMMAND}``", "missing", ""))
            hold = "The hold count's record is missing."
        else:
            records.append((f"``{arguments.hold}``", f"``{HOLD_COMMAND}``", *figures.hold_run))
            hold = ("The hold count's figures come from ``make hold-on-setup`` on its build."
                    if figures.same_run() else
                    "The hold count's figures come from ``make hold-on-setup`` on the build of another run, "
                    f"{figures.hold_run[0]} ({figures.hold_run[1]}).")
        summary = (f"The figures on this page come from the ``make signoff`` run {arguments.run} of commit "
                   f"{arguments.commit}. {hold} Each record names its command and run, and each section names "
                   "the records that its figures come from:")
        opening = (
            "The page is generated: ``scripts/figures_page.py`` writes it from sign-off's record of the run, "
            f"``{arguments.signoff}``, from ``{arguments.release}``, which ``scripts/release_figures.py`` "
            "collects from the reports of the project's own checks in the same build and checks against "
            f"sign-off's reports, and from ``{arguments.hold}``, which the same script collects at the end of "
            "``make hold-on-setup``. Do not edit it by hand. After a release's ``make signoff``, run "
            "``make hold-on-setup`` and then ``make figures-page``, each with the run's name and commit, and "
            "commit the page with the three records. The other pages cite this one for the figures that each "
            "release changes.")
        parts = [f"{title}\n{'=' * len(title)}", paragraph(summary),
                 table(("record", "command", "run", "commit"), records), paragraph(opening), paragraph(
            "The corners are SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C), and the timing "
            "figures include the 5% derates.")]
        for writer in (timing, flat, clock, floorplan, routing, scan, power, ir, cells, hold_on_setup, bench):
            parts.append(writer(figures))
        unused = figures.unused()
        if unused:
            raise Missing("figures in the records that the page does not show: "
                          + ", ".join(f"{level} {figure}" for level, figure in unused))
    except (Missing, OSError, KeyError) as error:
        print(f"figures page: FAIL, {error}")
        sys.exit(1)

    with open(arguments.out, "w") as handle:
        handle.write("\n\n".join(parts) + "\n")
    if figures.hold_run is None:
        print(f"figures page: {arguments.hold} is missing, the page says so")
    elif not figures.same_run():
        print(f"figures page: {arguments.hold} is of run {figures.hold_run[0]}, not {arguments.run}, the page says so")
    print(f"figures page: {len(figures.used)} figures of {arguments.run} in {arguments.out}")


if __name__ == "__main__":
    main()
