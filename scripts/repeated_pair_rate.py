#!/usr/bin/env python3
"""Measure the beats that the top takes in each recompute when fixed pairs are quoted in every cycle.

The specification's section Sustained market-data rate gives the figures for one pair. This script makes
a copy of the top's bench (tb/ipe_top_tb.sv) with one more test, 'rate', builds it with Verilator as
signoff builds the bench, and runs it for MONTHS = 16 and MONTHS = 12 (a copy of rtl/ with ipe_pkg.sv
changed). The copies and the logs go to the output folder; nothing in the checkout is changed.

The rate test quotes its pairs in turn with md_valid high in every cycle, n = 2, no register reads and
prices that pass the range check. Each set runs 3 recomputes to settle, then 30 are counted. Every
taken beat is still checked against the bench's reference engine.

The clock gate and SRAM models are the ones that signoff writes for the bench (models.sv in its bench
folder): run 'make bench-top' first, or name another signoff bench folder's models.sv.

Exit status 1 if a step cannot run, a run fails, a line is missing or a recompute interval is not the
expected 40 or 30 cycles.
"""

import argparse
import collections
import json
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
INTERVAL = {16: 40.0, 12: 30.0}
SET_SIZES = (2, 3, 6)

# Verilator settings of signoff's bench build (its bench/build.log.cmd)
VERILATOR_FLAGS = [
    "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
    "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--cc", "--main",
    "--exe", "--top-module", "ipe_top_tb", "--x-initial", "unique", "--x-assign", "unique",
    "--output-groups", "4", "--output-split-cfuncs", "1000", "--build", "-CFLAGS", "-O1",
]

TRAFFIC_OLD = """  always @(posedge clk) begin
    if (traffic_on && md_queue.size() < 4) begin
      md_item_t item;
      item.valid = (random_range(0, 99) >= traffic_idle_percent);
      item.data = random_quote(traffic_kind);"""

TRAFFIC_NEW = """  int rate_a[$];
  int rate_b[$];
  int rate_next = 0;
  bit rate_random_order = 0;
  always @(posedge clk) begin
    if (traffic_on && md_queue.size() < 4) begin
      md_item_t item;
      item.valid = (random_range(0, 99) >= traffic_idle_percent);
      if (rate_a.size() > 0) begin
        if (rate_random_order)
          rate_next = random_range(0, rate_a.size() - 1);
        item.data = quote_word(rate_a[rate_next], rate_b[rate_next], 1, random_range(-300, 300),
                               random_range(1, 1000), 1, 400 + random_range(0, 40), random_range(1, 1000));
        rate_next = (rate_next + 1) % rate_a.size();
      end else
        item.data = random_quote(traffic_kind);"""

RATE_TEST = """
  task automatic rate_measure(string label);
    longint taken_before;
    int first;
    int last;
    rate_next = 0;
    wait_bursts(3);
    taken_before = md_taken_total;
    first = header_cycles.size() - 1;
    wait_bursts(30);
    last = header_cycles.size() - 1;
    $display("RATE %s beats %0.2f interval %0.2f rejected %0d", label, real'(md_taken_total - taken_before) / 30.0,
             real'(header_cycles[last] - header_cycles[first]) / real'(last - first), rejected_count);
  endtask

  task automatic test_rate();
    int sets;
    int size;
    string label;
    start_traffic(TRAFFIC_NORMAL, 0);
    burst_print_every = 1000000;
    rate_random_order = $test$plusargs("random_order");
    if ($test$plusargs("single")) begin
      for (int a = 0; a < MONTHS; a++)
        for (int b = a; b < MONTHS; b++) begin
          rate_a = '{a};
          rate_b = '{b};
          rate_measure($sformatf("single (%0d,%0d)", a, b));
        end
    end
    if (!$value$plusargs("size=%d", size))
      size = 0;
    if (!$value$plusargs("sets=%d", sets))
      sets = 0;
    for (int s = 0; s < sets; s++) begin
      rate_a.delete();
      rate_b.delete();
      label = $sformatf("size %0d set %0d", size, s);
      while (rate_a.size() < size) begin
        int a;
        int b;
        bit seen;
        a = random_range(0, MONTHS - 1);
        b = random_range(a, MONTHS - 1);
        seen = 0;
        foreach (rate_a[i])
          if (rate_a[i] == a && rate_b[i] == b)
            seen = 1;
        if (!seen) begin
          rate_a.push_back(a);
          rate_b.push_back(b);
          label = {label, $sformatf(" (%0d,%0d)", a, b)};
        end
      end
      rate_measure(label);
    end
    traffic_on = 0;
    rate_a.delete();
    wait_sent();
  endtask
"""

RATE_LINE = re.compile(r"RATE (single \((\d+),(\d+)\)|size (\d+) set \d+[ (),\d]*) beats ([\d.]+) "
                       r"interval ([\d.]+) rejected (\d+)$")


def fail(message):
    print(f"repeated_pair_rate: {message}")
    sys.exit(1)


def replace_once(text, old, new, what):
    if text.count(old) != 1:
        fail(f"cannot place the {what} in the bench copy: the bench has changed")
    return text.replace(old, new)


def make_sources(months, out):
    """Write the RTL and bench copies for one MONTHS and return the file list in compile order."""
    design = json.load(open(os.path.join(ROOT, "designs", "ipe_top.json")))
    rtl_dir = os.path.join(out, f"rtl{months}")
    shutil.rmtree(rtl_dir, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), rtl_dir)
    package = os.path.join(rtl_dir, "ipe_pkg.sv")
    text = open(package).read()
    text = replace_once(text, "localparam int MONTHS = 16;", f"localparam int MONTHS = {months};",
                        "MONTHS of the package")
    open(package, "w").write(text)

    bench = open(os.path.join(ROOT, "tb", "ipe_top_tb.sv")).read()
    bench = replace_once(bench, "localparam int MONTHS = 16;", f"localparam int MONTHS = {months};",
                         "MONTHS of the bench")
    bench = replace_once(bench, TRAFFIC_OLD, TRAFFIC_NEW, "fixed-pair traffic")
    bench = replace_once(bench, "  task automatic run_test(string name);",
                         RATE_TEST + "\n  task automatic run_test(string name);", "rate test")
    bench = replace_once(bench, '      "workload": test_workload();',
                         '      "workload": test_workload();\n      "rate": test_rate();', "rate test's name")
    bench_file = os.path.join(out, f"ipe_top_tb_rate{months}.sv")
    open(bench_file, "w").write(bench)

    files = []
    for name in design["files"]:
        if not name.startswith("rtl/"):
            fail(f"{name} is not under rtl/")
        files.append(os.path.join(rtl_dir, name[len("rtl/"):]))
    return files + [bench_file]


def build(months, models, out, jobs):
    files = make_sources(months, out)
    obj = os.path.join(out, f"obj{months}")
    shutil.rmtree(obj, ignore_errors=True)
    log = os.path.join(out, f"build{months}.log")
    command = ["verilator", *VERILATOR_FLAGS, "-j", str(jobs), "--Mdir", obj, "-o", "bench", models, *files]
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    binary = os.path.join(obj, "bench")
    if status != 0 or not os.path.isfile(binary):
        fail(f"the MONTHS = {months} build failed, see {log}")
    return binary


def run(binary, out, name, plusargs):
    log = os.path.join(out, f"{name}.log")
    with open(log, "w") as handle:
        status = subprocess.run([binary, "+verilator+seed+1", "+test=rate", *plusargs, "+period_ns=1"],
                                stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, timeout=3600).returncode
    lines = open(log).read().splitlines()
    if status != 0 or "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
        fail(f"run {name} did not pass, see {log}")
    return [line for line in lines if line.startswith("RATE ")], log


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--models", default=os.path.join(ROOT, "build", "ci", "ipe_top.bench", "bench", "models.sv"),
                        help="signoff's bench models (clock gate and SRAMs)")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "repeated_pair_rate"))
    parser.add_argument("--sets", type=int, default=50, help="random sets of each size")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        fail("verilator not found")
    if not os.path.isfile(args.models):
        fail(f"{args.models} not found; run 'make bench-top' first")
    os.makedirs(args.out, exist_ok=True)

    with ThreadPoolExecutor(max_workers=2) as pool:
        binaries = dict(zip((16, 12), pool.map(lambda m: build(m, args.models, args.out, max(1, args.jobs // 2)),
                                               (16, 12))))

    runs = []
    for months in (16, 12):
        runs.append((months, "single", f"single{months}", ["+single"]))
        for order in ("turn", "random"):
            for size in SET_SIZES:
                plusargs = [f"+size={size}", f"+sets={args.sets}", f"+seed={1000 * months + 10 * size + 1}"]
                if order == "random":
                    plusargs.append("+random_order")
                runs.append((months, f"{size} pairs, {order}", f"size{size}_{order}{months}", plusargs))
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda r: run(binaries[r[0]], args.out, r[2], r[3]), runs))

    print("| MONTHS | Traffic | Sets | Beats in each recompute | Extremes |")
    print("| --- | --- | --- | --- | --- |")
    for (months, traffic, name, plusargs), (lines, log) in zip(runs, results):
        figures = []
        for line in lines:
            match = RATE_LINE.match(line)
            if not match:
                fail(f"unparsed line in {log}: {line}")
            if float(match.group(6)) != INTERVAL[months]:
                fail(f"recompute interval {match.group(6)} in {log}, expected {INTERVAL[months]}")
            if int(match.group(7)) != 0:
                fail(f"quotes rejected in {log}")
            figures.append((float(match.group(5)), match.group(1)))
        expected = months * (months + 1) // 2 if traffic == "single" else args.sets
        if len(figures) != expected:
            fail(f"{len(figures)} sets measured in {log}, expected {expected}")
        beats = [value for value, _ in figures]
        low, high = min(beats), max(beats)
        extremes = ""
        if traffic == "single":
            counts = collections.Counter(beats)
            spread = ", ".join(f"{value:g}: {counts[value]}" for value in sorted(counts))
            lowest = " ".join(label[len("single "):] for value, label in figures if value == low)
            highest = " ".join(label[len("single "):] for value, label in figures if value == high)
            example = [value for value, label in figures if label == "single (9,14)"]
            extremes = f"pairs per figure {spread}; {low:g} for {lowest}; {high:g} for {highest}"
            if example:
                extremes += f"; (9,14) {example[0]:g}"
        print(f"| {months} | {traffic} | {len(figures)} | {low:.2f} to {high:.2f} | {extremes} |")


if __name__ == "__main__":
    main()
