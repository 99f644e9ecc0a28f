#!/usr/bin/env python3
# Side-by-side run of a mutant and the RTL

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# Activation probes of each mutant, sampled on an edge of clk in the testbench copy.
# "dut" is the real RTL and "mutant" the mutated copy. The first probe counts the
# cycles in which the mutation has changed an internal value.
READ_REGISTERS = "{%s.u_copy_engine.rready_q, %s.u_copy_engine.rvalid_q, %s.u_copy_engine.rresp_q}"
READ_REGISTERS_DIFFER = f"({READ_REGISTERS % (('dut',) * 3)} !== {READ_REGISTERS % (('mutant',) * 3)})"
COPY_ENGINE_PROBES = [
    ("read_regs_differ", "negedge", READ_REGISTERS_DIFFER),
    ("differ_out_of_reset", "negedge", f"{READ_REGISTERS_DIFFER} && dut.main_rst_n"),
    ("rvalid_at_reset_edge", "posedge", "!dut.main_rst_n && axi_rvalid && dut.u_copy_engine.rready_q"),
]

ENTRY = "dut.u_scoreboard"
NEW_CHUNK_DIFFERS = (f"({ENTRY}.g_entry[12].new_chunk_q !== mutant.u_scoreboard.g_entry[12].new_chunk_q)")
ENTRY_READ = (f"(({ENTRY}.push_advance && {ENTRY}.push_head == 12)"
              f" || ({ENTRY}.job_load && {ENTRY}.job_head == 12))")
SCOREBOARD_PROBES = [
    ("new_chunk_differs", "negedge", NEW_CHUNK_DIFFERS),
    ("differs_live", "negedge", f"{NEW_CHUNK_DIFFERS} && {ENTRY}.entry_valid[12]"),
    ("differs_read", "negedge", f"{NEW_CHUNK_DIFFERS} && {ENTRY_READ}"),
    ("entry_inserts", "negedge", f"{ENTRY}.insert_valid && {ENTRY}.insert_onehot[12]"),
    ("entry_live", "negedge", f"{ENTRY}.entry_valid[12]"),
    ("entry_reads", "negedge", ENTRY_READ),
]

PROBES = {
    "22": COPY_ENGINE_PROBES,
    "96": SCOREBOARD_PROBES,
    "rvalid_reset_high": COPY_ENGINE_PROBES,
    "new_chunk_wrong": SCOREBOARD_PROBES,
}

SUFFIX = "_mutant"


def say(message):
    print(f"lockstep: {message}", flush=True)


def stop(message):
    say(f"ERROR {message}")
    sys.exit(1)


def write_if_changed(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def apply_patch(patch, tree, files):
    work = tree.parent / (tree.name + ".work")
    shutil.rmtree(work, ignore_errors=True)
    for name in files:
        (work / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, work / name)
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(work),
                             "-i", str(patch)], capture_output=True, text=True)
    if result.returncode != 0 or list(work.rglob("*.rej")):
        stop(f"{patch} does not apply to the current sources:\n{result.stdout}{result.stderr}")
    changed = [name for name in files if (work / name).read_text() != (ROOT / name).read_text()]
    if not changed:
        stop(f"{patch} changes none of {', '.join(files)}")
    for name in files:
        write_if_changed(tree / name, (work / name).read_text())
    shutil.rmtree(work)
    return changed


def rename_design(source_dir, target_dir, files):
    names = []
    for name in files:
        names += re.findall(r"^\s*(?:module|package)\s+(\w+)", (source_dir / name).read_text(), re.M)
    pattern = re.compile(r"\b(" + "|".join(names) + r")\b")
    renamed = []
    for name in files:
        target = target_dir / name
        write_if_changed(target, disarm_assertions(pattern.sub(r"\1" + SUFFIX, (source_dir / name).read_text()), name))
        renamed.append(target)
    return renamed


# Turn the mutant's assertions into counted messages. A failing assertion would end the
# run before its ports are compared, and the simulator cannot switch off one instance's alone.
def disarm_assertions(text, name):
    message = "LOCKSTEP mutant assertion: "
    pieces = []
    position = 0
    for found in re.finditer(r"\bassert\s+(property\s*)?\(", text):
        if found.start() < position:
            continue
        depth = 0
        for index in range(found.end() - 1, len(text)):
            depth += {"(": 1, ")": -1}.get(text[index], 0)
            if depth == 0:
                break
        action = re.compile(r"\s*(;|else\s+\$error\(\")").match(text, index + 1)
        if depth != 0 or action is None:
            stop(f"{name}: an assertion of a form that cannot be disarmed, at offset {found.start()}")
        pieces.append(text[position:index + 1])
        if action.group(1) == ";":
            pieces.append(f' else $display("{message}line %0d in %m", `__LINE__);')
        else:
            pieces.append(f' else $display("{message}')
        position = action.end()
    pieces.append(text[position:])
    return "".join(pieces)


def top_ports(top_file):
    text = top_file.read_text()
    header = text[text.index("module "):text.index(");")]
    ports = []
    for direction, width, name in re.findall(r"^\s*(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)", header, re.M):
        ports.append((direction, width, name))
    if not ports:
        stop(f"no ports found in {top_file}")
    return ports


def lockstep_block(top, tb_text, ports, probes):
    instance = re.search(rf"^(\s*){top}\s+dut\s*\((.*?)\n\s*\);\n", tb_text, re.M | re.S)
    if instance is None:
        stop(f"no '{top} dut (...);' instance in the testbench")
    connections = dict(re.findall(r"\.(\w+)\s*\(([^()]*)\)", instance.group(2)))
    outputs = [(width, name) for direction, width, name in ports if direction == "output"]
    for direction, width, name in ports:
        if name not in connections:
            stop(f"port {name} is not connected in the testbench")

    lines = ["", "  // mutated copy on the same inputs, generated by tests/mutants/lockstep.py"]
    for width, name in outputs:
        lines.append(f"  logic {width + ' ' if width else ''}mutant_{name};")
    lines.append("")
    lines.append(f"  {top}{SUFFIX} mutant (")
    pins = []
    for direction, width, name in ports:
        pins.append(f"    .{name}({connections[name] if direction == 'input' else 'mutant_' + name})")
    lines.append(",\n".join(pins))
    lines.append("  );")

    lines += [
        "",
        "  // compare the ports on falling edges",
        "  longint lockstep_clk_compares = 0;",
        "  longint lockstep_pclk_compares = 0;",
        "  longint lockstep_mismatches = 0;",
        "  longint lockstep_log_data_idle = 0;",
        "  int lockstep_printed = 0;",
        "",
        "  function automatic void lockstep_report(string edge_name, string port, logic [255:0] rtl, logic [255:0] copy);",
        "    if (lockstep_printed < 10)",
        "      $display(\"LOCKSTEP mismatch at %0.3f ns (%s): %s is %0h, mutant %0h\", $realtime, edge_name, port, rtl, copy);",
        "    lockstep_printed++;",
        "  endfunction",
        "",
        "  function automatic void lockstep_compare(string edge_name);",
        "    bit differs = 0;",
    ]
    for width, name in outputs:
        if name == "log_data":
            continue
        lines += [
            f"    if ({name} !== mutant_{name}) begin",
            "      differs = 1;",
            f"      lockstep_report(edge_name, \"{name}\", {name}, mutant_{name});",
            "    end",
        ]
    lines += [
        "    if (log_data !== mutant_log_data) begin",
        "      if (log_valid === 1'b1) begin",
        "        differs = 1;",
        "        lockstep_report(edge_name, \"log_data\", log_data, mutant_log_data);",
        "      end else begin",
        "        lockstep_log_data_idle++;",
        "      end",
        "    end",
        "    if (differs)",
        "      lockstep_mismatches++;",
        "  endfunction",
        "",
        "  always @(negedge clk) begin",
        "    lockstep_clk_compares++;",
        "    lockstep_compare(\"clk\");",
        "  end",
        "",
        "  always @(negedge pclk) begin",
        "    lockstep_pclk_compares++;",
        "    lockstep_compare(\"pclk\");",
        "  end",
        "",
        "  // count where the mutation acts",
    ]
    for index, (name, edge, condition) in enumerate(probes):
        lines.append(f"  longint lockstep_probe_{index} = 0;")
    for edge in ("posedge", "negedge"):
        chosen = [(index, condition) for index, (name, probe_edge, condition) in enumerate(probes) if probe_edge == edge]
        if not chosen:
            continue
        lines.append(f"  always @({edge} clk) begin")
        for index, condition in chosen:
            lines.append(f"    if ({condition})")
            lines.append(f"      lockstep_probe_{index}++;")
        lines.append("  end")
    lines += [
        "",
        "  final begin",
        "    $display(\"LOCKSTEP compares clk %0d pclk %0d\", lockstep_clk_compares, lockstep_pclk_compares);",
        "    $display(\"LOCKSTEP mismatches %0d log_data_idle %0d\", lockstep_mismatches, lockstep_log_data_idle);",
    ]
    for index, (name, edge, condition) in enumerate(probes):
        lines.append(f"    $display(\"LOCKSTEP probe {name} %0d\", lockstep_probe_{index});")
    lines += ["  end", ""]
    return tb_text[:instance.end()] + "\n".join(lines) + tb_text[instance.end():]


def make(arguments, log):
    with open(log, "w") as handle:
        return subprocess.run(arguments, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode


def log_name(run):
    return run.replace(" ", ",").translate(str.maketrans("+=,", "__-")) + ".log"


def bench_verdict(text):
    lines = [line for line in text.splitlines()
             if line and not line.startswith(("FIGURE ", "- ", "LOCKSTEP "))]
    verdicts = [line for line in lines if re.match(r"^BENCH (PASS|FAIL)$", line)]
    if not verdicts:
        return "stopped"
    return "PASS" if lines[-1] == "BENCH PASS" else "FAIL"


def run_bench(make_command, bench_dir, rtl_files, bench_files, runs, label):
    bench_dir.mkdir(parents=True, exist_ok=True)
    for old in bench_dir.glob("*.log"):
        old.unlink()
    variables = [f"BENCH_DIR={bench_dir}", f"RTL_FILES={' '.join(map(str, rtl_files))}",
                 f"BENCH_FILES={' '.join(map(str, bench_files))}"]
    say(f"{label}: building in {bench_dir.relative_to(ROOT)}")
    if make(make_command + ["-s", "bench-build"] + variables, bench_dir / "make_build.out") != 0:
        stop(f"{label}: the build failed, see {bench_dir / 'make_build.out'} and {bench_dir / 'build.log'}")
    say(f"{label}: running {len(runs)} bench runs")
    make(make_command + ["-s", "bench"] + variables, bench_dir / "make_bench.out")
    logs = {}
    for run in runs:
        path = bench_dir / log_name(run)
        logs[run] = path.read_text(errors="replace") if path.exists() else ""
    return logs


def lockstep_figures(text, probes):
    figures = {}
    compares = re.search(r"^LOCKSTEP compares clk (\d+) pclk (\d+)$", text, re.M)
    mismatches = re.search(r"^LOCKSTEP mismatches (\d+) log_data_idle (\d+)$", text, re.M)
    if compares is None or mismatches is None:
        return None
    figures["clk"], figures["pclk"] = int(compares.group(1)), int(compares.group(2))
    figures["mismatches"], figures["log_data_idle"] = int(mismatches.group(1)), int(mismatches.group(2))
    figures["asserts"] = len(re.findall(r"^LOCKSTEP mutant assertion", text, re.M))
    for name, edge, condition in probes:
        probe = re.search(rf"^LOCKSTEP probe {name} (\d+)$", text, re.M)
        if probe is None:
            return None
        figures[name] = int(probe.group(1))
    return figures


def main():
    parser = argparse.ArgumentParser(description="Run a mutant of the RTL side by side with the RTL on every bench run.")
    parser.add_argument("patch", type=Path, help="mutant patch, for patch -p1 at the repository root")
    parser.add_argument("--out", type=Path, required=True, help="work folder")
    parser.add_argument("--bench-variant", type=Path, action="append", default=[],
                        help="patch of the testbench, run in addition to the plain testbench")
    parser.add_argument("--expect", choices=["equal", "differ"], default="equal",
                        help="equal: a survivor, passes with no port difference and some activation; "
                             "differ: a bad input, passes only when the ports differ")
    parser.add_argument("--make", default="make", help="make command")
    arguments = parser.parse_args()

    patch = arguments.patch.resolve()
    mutant = patch.name.removesuffix(".patch")
    if mutant not in PROBES:
        stop(f"no activation probes are defined for mutant {mutant}")
    probes = PROBES[mutant]
    out = arguments.out if arguments.out.is_absolute() else ROOT / arguments.out
    make_command = arguments.make.split()

    design = json.loads((ROOT / "design.json").read_text())
    top = design["top"]
    rtl = design["files"]
    bench = design["bench"]
    runs = bench["plusargs"]
    reference_files = [name for name in bench["files"] if not name.startswith("tb/")]
    tb_files = [name for name in bench["files"] if name.startswith("tb/")]
    if len(tb_files) != 1:
        stop(f"expected one testbench file under tb/, found {tb_files}")
    tb_file = tb_files[0]

    # mutated copy and its renamed twin
    say(f"mutant {mutant}: applying {patch.relative_to(ROOT) if patch.is_relative_to(ROOT) else patch}")
    changed = apply_patch(patch, out / "mutant", rtl)
    say(f"mutant {mutant}: changes {', '.join(changed)}")
    mutant_rtl = [out / "mutant" / name for name in rtl]
    renamed_rtl = rename_design(out / "mutant", out / "renamed", rtl)
    top_files = [name for name in rtl if Path(name).stem == top]
    if len(top_files) != 1:
        stop(f"no single source file of {top} in design.json")
    ports = top_ports(ROOT / top_files[0])

    variants = [("plain", None)] + [(path.name.removesuffix(".patch"), path.resolve())
                                    for path in arguments.bench_variant]
    results = []
    for variant, variant_patch in variants:
        bench_root = out / variant
        if variant_patch is None:
            write_if_changed(bench_root / tb_file, (ROOT / tb_file).read_text())
        else:
            say(f"bench {variant}: applying {variant_patch.name} to {tb_file}")
            apply_patch(variant_patch, bench_root, [tb_file])
        tb_text = (bench_root / tb_file).read_text()
        lockstep_tb = bench_root / "lockstep" / Path(tb_file).name
        write_if_changed(lockstep_tb, lockstep_block(top, tb_text, ports, probes))

        alone = run_bench(make_command, bench_root / "mutant_alone", mutant_rtl,
                          reference_files + [bench_root / tb_file], runs, f"bench {variant}, mutant alone")
        side = run_bench(make_command, bench_root / "side_by_side", [ROOT / name for name in rtl] + renamed_rtl,
                         reference_files + [lockstep_tb], runs, f"bench {variant}, RTL and mutant side by side")
        for run in runs:
            results.append({"bench": variant, "run": run, "rtl": bench_verdict(side[run]),
                            "mutant": bench_verdict(alone[run]), "figures": lockstep_figures(side[run], probes),
                            "log": side[run]})

    # per-run table with totals
    probe_names = [name for name, edge, condition in probes]
    counted = ["clk", "pclk", "mismatches", "log_data_idle", "asserts"] + probe_names
    header = ["bench", "run", "RTL", "mutant", "clk", "pclk", "mismatch", "log idle", "asserts"] + probe_names
    complete = [result["figures"] for result in results if result["figures"]]
    totals = {key: sum(figures[key] for figures in complete) for key in counted}
    rows = []
    for result in results:
        row = [result["bench"], result["run"], result["rtl"], result["mutant"]]
        if result["figures"] is None:
            row += ["no summary"] + [""] * (len(counted) - 1)
        else:
            row += [str(result["figures"][key]) for key in counted]
        rows.append(row)
    rows.append(["total", f"{len(results)} runs", "", ""] + [str(totals[key]) for key in counted])
    widths = [max(len(header[column]), *(len(row[column]) for row in rows)) for column in range(len(header))]
    table = ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in [header] + rows]
    print("\n".join(table))
    for result in results:
        for line in re.findall(r"^LOCKSTEP mismatch .*$", result["log"], re.M)[:3]:
            print(f"{result['bench']} {result['run']}: {line}")

    # verdict
    missing = [result for result in results if result["figures"] is None]
    rtl_failed = [result for result in results if result["rtl"] != "PASS"]
    alone_failed = [result for result in results if result["mutant"] != "PASS"]
    differing = [result for result in results if result["figures"] and result["figures"]["mismatches"] > 0]
    activation = totals[probe_names[0]]
    count = f"{len(results)} runs ({', '.join(name for name, variant_patch in variants)})"
    summary = (f"{totals['clk']} clk cycles compared, {totals['mismatches']} output mismatches in "
               f"{len(differing)} runs, {probe_names[0]} in {activation} cycles, "
               f"bench failed on the mutant alone in {len(alone_failed)} runs")

    if missing:
        passed, reason = False, f"no lockstep summary in {len(missing)} runs"
    elif rtl_failed:
        passed, reason = False, f"the bench failed on the RTL in {len(rtl_failed)} runs, so they are not trusted"
    elif arguments.expect == "differ":
        passed = bool(differing)
        reason = ("the side-by-side run found the mutant at the ports" if passed
                  else "no port difference on a mutant that must differ")
    elif differing:
        passed, reason = False, "the mutant differs from the RTL at the ports"
    elif activation == 0:
        passed, reason = False, "the mutation never changed an internal value, so these runs say nothing about it"
    else:
        passed, reason = True, "no port difference while the mutation changed internal values"
    report = [f"# Generated by tests/mutants/lockstep.py: mutant {mutant}, expect {arguments.expect}", *table,
              summary, reason]
    (out / "summary.txt").write_text("\n".join(report) + "\n")
    print(f"LOCKSTEP {'PASS' if passed else 'FAIL'} mutant {mutant}, {count}: {summary}; {reason}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
