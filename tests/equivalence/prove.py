#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

# Each change is compared with the frozen RTL over a scope of the design. The store path ends at the
# feature store's ports, which read fb_data only on a transfer and never read fb_row, so a change that
# shows only there is proved where it would reach the tree engine.
#
# A lemma is a property of the frozen RTL alone. It is proved first, on the frozen RTL, and then
# assumed of the frozen copy in the miter. With every named signal compared as well, equal signals
# in one cycle then give equal signals in the next, which k-induction proves at a small depth.
ITEMS = ["u_filter_bank.u_output.g_item[0]", "u_filter_bank.u_output.g_item[1]"]

CHANGES = {
    # The changed bit reaches only bits 14:8 of the info field of column items in the output queue,
    # which leave as fb_row, never read by the feature store, and as fb_data while fb_valid is low.
    "flush_row": {
        "patch": "flush_row.patch",
        "top": "store_path",
        "signals": True,
        "engine": "smtbmc z3",
        "depth": 2,
        "except": ["*out_row", "*tag_row", "*tag_info", "*push_info", "*info_q", "*item_info*", "*fb_row",
                   "*fb_data", "u_filter_bank.u_output.info"],
        "relations": [f"G({item}.info_q)[18:15] == T({item}.info_q)[18:15] && G({item}.info_q)[7:0] == T({item}.info_q)[7:0]"
                      f" && (G({item}.kind_q) == 2'd0 || G({item}.info_q) == T({item}.info_q))"
                      for item in ITEMS] + ["!G(fb_valid) || G(fb_data) == T(fb_data)"],
        # The output queue holds at most two groups or tokens. A group is counted from the job that
        # closes it, but its room is taken by the job that opens it, so an open group counts as well.
        # The lemmas after the first make it inductive in one step, and none of them can be left out.
        # The base case runs four steps so that the self-test's false bound fails in it.
        "lemma": {
            "engine": "smtbmc z3",
            "depth": 4,
            "signals": {
                "count": "u_filter_bank.u_output.count",
                "head": "u_filter_bank.u_output.head",
                "tail": "u_filter_bank.u_output.tail",
                "landed": "u_filter_bank.u_output.landed",
                "state": "u_filter_bank.u_output.state",
                "kind_0": "u_filter_bank.u_output.g_item[0].kind_q",
                "kind_1": "u_filter_bank.u_output.g_item[1].kind_q",
                **{f"tag_{stage}": f"u_filter_bank.tag[{stage}]" for stage in range(1, 11)},
                "in_cols": "u_filter_bank.in_cols",
                "flush_pending": "u_filter_bank.flush_pending",
                "extra": "u_filter_bank.extra",
                "extra_col": "u_filter_bank.extra_col",
                "extra_cols": "u_filter_bank.extra_cols",
                "extra_flushed": "u_filter_bank.extra_flushed",
                "extra_ended": "u_filter_bank.extra_ended",
            },
            "holds": [
                # a token is sent only while the item at the head of the queue is a token
                "{state} != 2'd3 || ({head} ? {kind_1} : {kind_0}) != 2'd0",
                # queued items, open groups included, never exceed two
                "({{1'b0, {count}}} + ({flush_pending} ? {in_cols}[2:0] != 3'd1"
                " : !{extra} && {stream_open} && {stream_row} != 7'd0 && {stream_col} >= 7'd2 && {stream_col}[2:0] != 3'd1)"
                " + ({extra} && !{extra_flushed} && {extra_col} >= 7'd2 && {extra_col}[2:0] != 3'd1)) <= 3'd2",
                "{tail} == ({head} ^ {count}[0])",
                # every queued item is in the tags, landed or draining
                "{{2'd0, {count}}} == 4'd0 + ({state} != 2'd0) + {landed} + "
                + " + ".join(f"{{tag_{stage}}}[10]" for stage in range(1, 11)),
                # place in the level
                "!{stream_open} || ({in_cols} == {stream_cols} && {stream_cols} >= 7'd8 && {stream_col} < {stream_cols})",
                "!{flush_pending} || ({stream_open} && !{extra} && {stream_col} == 7'd0)",
                "!{extra} || !{stream_open} || {stream_row} == 7'd0 || ({stream_row} == 7'd1 && {stream_col} == 7'd0)",
                "!{extra} || ({extra_cols} >= 7'd8 && {extra_col} <= {extra_cols}"
                " && (!{extra_flushed} || {extra_col} == {extra_cols}) && (!{extra_ended} || {extra_flushed}))",
            ],
        },
    },
    "add_step": {
        "patch": "add_step.patch",
        "top": "filter_bank",
        "signals": True,
        "engine": "smtbmc z3",
        "depth": 2,
        # Between the first step after a reset and the next reset, add_pass is 0 only in the cycle
        # of a pass-0 step, so the extra loads of the changed enable find the state and the column
        # sums still at zero.
        "lemma": {
            "signals": {
                "add_pass": "g_tree[1].u_tree.add_pass",
                "add_step": "g_tree[1].u_tree.add_step",
                "add_first": "g_tree[1].u_tree.add_first",
                "column_0": "g_tree[1].u_tree.g_column[0].sum",
                "column_1": "g_tree[1].u_tree.g_column[1].sum",
                "partial_0": "g_tree[1].u_tree.g_filter[0].partial_0_q",
                "partial_1": "g_tree[1].u_tree.g_filter[0].partial_1_q",
            },
            "holds": "{add_pass} != 2'd0 || {add_step} || ({partial_0} == 11'd0 && {partial_1} == 12'd0"
                     " && {column_0} == 11'd0 && {column_1} == 11'd0 && !{add_first})",
        },
    },
}
# Changes that the proofs must not pass: a wrong level-start token, which both flows can refute, and
# extra loads of filter 2's state after every job, which k-induction at a small depth cannot refute
# but must not prove. The lemmas of flush_row with room for one item only must be refuted on the
# frozen RTL, which queues two items a few cycles after a level start.
QUEUE = CHANGES["flush_row"]["lemma"]
SELF_TESTS = {
    "start_token": {"patch": "start_token.patch", "top": "store_path"},
    "add_step_late": dict(CHANGES["add_step"], patch="add_step_late.patch"),
    "queue_bound": dict(CHANGES["flush_row"], lemma=dict(QUEUE, holds=[text.replace("<= 3'd2", "<= 3'd1") for text in QUEUE["holds"]])),
}

SOURCES = ["filter_bank.v", "fb_tree.v", "fb_output.v", "feature_store.v", "fs_map.v"]
STREAM = ["clk", "rst_n", "cu_valid", "cu_kind", "cu_data", "cu_row", "cu_col"]
MONITOR = {"stream_open": 1, "stream_cols": 7, "stream_row": 7, "stream_col": 7}

STUBS = """
(* blackbox *)
module clock_gate (input clk, input en, input scan_en, output gclk);
endmodule
(* blackbox *)
module sram_512x64 (input clk, input en, input we, input [8:0] addr, input [63:0] wdata, output [63:0] rdata);
endmodule
"""

FLOPS = {"$adff": "$adffe", "$dff": "$dffe"}


def run(command, log, cwd):
    with open(log, "w") as out:
        return subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT).returncode


def open_gates(module):
    """Every register behind a clock gate is clocked by the free-running clock and loads when the gate's
    enable is high. scan_en is left out, as in functional operation."""
    cells = module["cells"]
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] == "clock_gate":
            gates[tuple(cell["connections"]["gclk"])] = cell
            del cells[name]
    moved = 0
    for name, cell in cells.items():
        clock = tuple(cell["connections"].get("CLK", ()))
        if clock not in gates:
            continue
        if cell["type"] not in FLOPS:
            sys.exit(f"equivalence: {name} is a {cell['type']} behind a clock gate")
        gate = gates[clock]
        cell["type"] = FLOPS[cell["type"]]
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["EN"] = gate["connections"]["en"]
        cell["connections"]["CLK"] = gate["connections"]["clk"]
        moved += 1
    used = {tuple(connection) for cell in cells.values() for connection in cell["connections"].values()}
    if any(clock in used for clock in gates):
        sys.exit("equivalence: a gated clock still drives a cell that is not a register")
    for name, net in list(module["netnames"].items()):
        if tuple(net["bits"]) in gates:
            del module["netnames"][name]
    return len(gates), moved


def cut_memories(module):
    """A macro becomes ports: its pins are outputs that the miter compares, and its read data an input
    shared by both designs. Equal pins in every cycle give equal contents and equal reads."""
    cells = module["cells"]
    count = 0
    for name, cell in list(cells.items()):
        if cell["type"] != "sram_512x64":
            continue
        prefix = name.replace(".", "_").lstrip("\\")
        for pin, bits in cell["connections"].items():
            direction = "input" if cell["port_directions"][pin] == "output" else "output"
            module["ports"][f"{prefix}_{pin}"] = {"direction": direction, "bits": bits}
            module["netnames"][f"{prefix}_{pin}"] = {"hide_name": 0, "bits": bits, "attributes": {}}
        del cells[name]
        count += 1
    return count


def elaborate(folder, change, label, work):
    top = change["top"]
    files = [str(folder / name) for name in SOURCES] + [str(HERE / "store_path.v")]
    script = work / f"{label}.ys"
    script.write_text("\n".join([
        f"read_verilog {work / 'stubs.v'}",
        "read_verilog " + " ".join(files),
        f"hierarchy -check -top {top}",
        "proc",
        "flatten",
        "opt_clean",
        f"write_json {work / (label + '_flat.json')}",
    ]) + "\n")
    if run(["yosys", "-q", "-s", str(script)], work / f"{label}_elaborate.log", work):
        sys.exit(f"equivalence: yosys failed on the {label} design, see {work / (label + '_elaborate.log')}")
    design = json.loads((work / f"{label}_flat.json").read_text())
    module = design["modules"][top]

    # every register starts in its reset state, and one without a reset at zero
    for name, cell in list(module["cells"].items()):
        if "ARST_VALUE" in cell["parameters"]:
            module["netnames"][f"{name}_start"] = {
                "hide_name": 1, "bits": cell["connections"]["Q"], "attributes": {"init": cell["parameters"]["ARST_VALUE"]}}
    gates, moved = open_gates(module)
    macros = cut_memories(module)

    for key, path in change.get("lemma", {}).get("signals", {}).items():
        if path not in module["netnames"]:
            sys.exit(f"equivalence: no signal {path} in the {label} design")
        module["ports"][f"lemma_{key}"] = {"direction": "output", "bits": module["netnames"][path]["bits"]}

    design["modules"] = {label: module}
    (work / f"{label}.json").write_text(json.dumps(design))
    return gates, moved, macros


def prepare(work, labels, target, commands, module_name=None):
    """Registers and undefined values as both designs see them, then the top of the proof."""
    (work / f"{target}.ys").write_text("\n".join(
        [f"read_json {label}.json" for label in labels] + [
            "async2sync",
            # out-of-range array reads, which no reachable state makes, read as zero in both designs
            "setundef -zero",
            "zinit -all",
        ] + commands + [
            f"write_rtlil {target}.il",
            f"write_json {target}_ports.json",
        ]) + "\n")
    if run(["yosys", "-q", "-s", f"{target}.ys"], work / f"{target}.log", work):
        sys.exit(f"equivalence: {target} could not be built, see {work / (target + '.log')}")
    module = json.loads((work / f"{target}_ports.json").read_text())["modules"]
    ports = module[module_name or (labels[0] if target == "lemma" else "miter")]["ports"]
    return {name: (port["direction"], len(port["bits"])) for name, port in ports.items()}


def identifier(name):
    return name if name.replace("_", "a").isalnum() and not name[0].isdigit() else f"\\{name} "


def wrapper(name, instance, ports, prefix, ready, checks):
    """A top that drives the design's inputs, assumes the channel unit's token stream and adds checks."""
    ports = {identifier(port): value for port, value in ports.items()}
    inputs = [port for port, (direction, _) in ports.items() if direction == "input"]
    outputs = [port for port, (direction, _) in ports.items() if direction == "output"]
    lines = [f"module {name} ("]
    lines += [f"  input [{ports[port][1] - 1}:0] {port}," for port in inputs[:-1]]
    lines += [f"  input [{ports[inputs[-1]][1] - 1}:0] {inputs[-1]}", ");", ""]
    lines += [f"  wire [{ports[port][1] - 1}:0] {port};" for port in outputs]
    lines += [f"  wire [{width - 1}:0] {signal};" for signal, width in MONITOR.items()]
    lines += ["", f"  {instance} u_design ("]
    lines += [f"    .{port} ({port})," for port in inputs + outputs[:-1]]
    lines += [f"    .{outputs[-1]} ({outputs[-1]})", "  );", ""]
    lines += stream(prefix, ready) + checks + ["", "endmodule"]
    return "\n".join(lines) + "\n"


def stream(prefix, ready):
    """The token stream monitor, with its state on wires of the same names for the lemmas."""
    connections = [f"    .{signal} ({prefix}{signal})" for signal in STREAM] + [f"    .cu_ready ({ready})"]
    connections += [f"    .{signal} ({signal})" for signal in MONITOR]
    return ["  cell_stream u_stream (", ",\n".join(connections), "  );", ""]


def solve(work, task, design, top, engine, seconds, depth=None):
    """One sby proof. sby leaves its solver running when it is killed, so the whole group is stopped."""
    (work / f"{task}.sby").write_text("\n".join([
        "[options]",
        "mode prove",
    ] + ([f"depth {depth}"] if depth else []) + [
        "",
        "[engines]",
        engine,
        "",
        "[script]",
        f"read_rtlil {design}.il",
        f"read_verilog -sv -formal cell_stream.sv {top}.sv",
        f"prep -top {top}",
        "",
        "[files]",
        f"{design}.il",
        "cell_stream.sv",
        f"{top}.sv",
    ]) + "\n")
    start = time.time()
    with open(work / f"{task}.log", "w") as log:
        proof = subprocess.Popen(["sby", "-f", f"{task}.sby"], cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                 start_new_session=True)
        try:
            proof.wait(timeout=seconds)
            timed_out = False
        except subprocess.TimeoutExpired:
            os.killpg(proof.pid, signal.SIGKILL)
            proof.wait()
            timed_out = True
    status = work / task / "status"
    verdict = status.read_text().split()[0] if status.exists() else ("TIMEOUT" if timed_out else "ERROR")
    for line in [line.rstrip() for line in open(work / f"{task}.log") if "summary" in line or "DONE" in line][-4:]:
        print("    " + line)
    return verdict, time.time() - start


def prove(name, change, out, engine, seconds):
    work = out / name
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    (work / "stubs.v").write_text(STUBS)
    shutil.copy(HERE / "cell_stream.sv", work / "cell_stream.sv")
    gold = work / "gold"
    gate = work / "gate"
    shutil.copytree(ROOT / "rtl", gold)
    shutil.copytree(ROOT / "rtl", gate)
    patch = HERE / change["patch"]
    if run(["patch", "-s", "-p2", "-d", str(gate), "-i", str(patch)], work / "patch.log", work):
        sys.exit(f"equivalence: {patch.name} does not apply to rtl/")
    if all((gold / file).read_text() == (gate / file).read_text() for file in SOURCES):
        sys.exit(f"equivalence: {patch.name} changes nothing")

    gates, moved, macros = elaborate(gold, change, "gold", work)
    elaborate(gate, change, "gate", work)
    print(f"equivalence: {name}: {change['top']}, {gates} clock gates opened onto {moved} registers, {macros} macros cut to ports")

    assumed = []
    lemma = change.get("lemma")
    if lemma:
        holds = [lemma["holds"]] if isinstance(lemma["holds"], str) else lemma["holds"]

        def conditions(prefix):
            names = {key: f"{prefix}lemma_{key}" for key in lemma["signals"]}
            return [text.format(**names, **{signal: signal for signal in MONITOR}) for text in holds]

        ports = prepare(work, ["gold"], "lemma", [])
        (work / "lemma_proof.sv").write_text(wrapper("lemma_proof", "gold", ports, "", "cu_ready",
                                                     [f"  always @* assert ({text});" for text in conditions("")]))
        lemma_engine = lemma.get("engine", engine)
        verdict, elapsed = solve(work, "lemma_task", "lemma", "lemma_proof", lemma_engine, seconds, lemma.get("depth"))
        word = {"PASS": "PROVED", "FAIL": "FAILED"}.get(verdict, "UNDECIDED")
        count = f"{len(holds)} lemmas" if len(holds) > 1 else "lemma"
        print(f"equivalence: {count} of {name} on the frozen RTL {word} ({verdict} after {elapsed:.0f} s, {lemma_engine})")
        if word != "PROVED":
            print(f"EQUIVALENCE UNDECIDED {name} (lemma {word.lower()})")
            return f"LEMMA {word}"
        assumed = [f"  always @* assume ({text});" for text in conditions("gold_")]

    if "except" in change:
        return relate(name, change, work, assumed, engine, seconds)

    # every named signal of both designs becomes an output that the miter compares
    exposed = ["expose -shared w:*"] if change.get("signals") else []
    ports = prepare(work, ["gold", "gate"], "miter", exposed + [
        "miter -equiv -flatten -make_assert -make_outputs gold gate miter",
        "hierarchy -top miter",
    ])
    (work / "proof.sv").write_text(wrapper("proof", "miter", ports, "in_", "gold_cu_ready", assumed))
    engine = change.get("engine", engine)
    verdict, elapsed = solve(work, "proof", "miter", "proof", engine, seconds, change.get("depth"))
    word = {"PASS": "PROVED", "FAIL": "FAILED"}.get(verdict, "UNDECIDED")
    print(f"EQUIVALENCE {word} {name} ({verdict} after {elapsed:.0f} s, {engine})")
    return word


def relate(name, change, work, assumed, engine, seconds):
    """Both designs side by side with every named signal exposed. Signals that the change may alter
    are left out of the comparison and held instead to the relations of the change."""
    ports = prepare(work, ["gold", "gate"], "pair", ["expose -shared w:*"], "gold")
    inputs = [port for port, (direction, _) in ports.items() if direction == "input"]
    outputs = [port for port, (direction, _) in ports.items() if direction == "output"]
    for pattern in change["except"]:
        if not any(fnmatch.fnmatchcase(port, pattern) for port in outputs):
            sys.exit(f"equivalence: {pattern} matches no signal of {name}")
    compared = [port for port in outputs if not any(fnmatch.fnmatchcase(port, pattern) for pattern in change["except"])]

    def side(label, port):
        return identifier(f"{label}_{port}")

    lines = ["module relation ("]
    lines += [f"  input [{ports[port][1] - 1}:0] {identifier(port)}," for port in inputs[:-1]]
    lines += [f"  input [{ports[inputs[-1]][1] - 1}:0] {identifier(inputs[-1])}", ");", ""]
    for label in ("gold", "gate"):
        lines += [f"  wire [{ports[port][1] - 1}:0] {side(label, port)};" for port in outputs]
    lines += [f"  wire [{width - 1}:0] {signal};" for signal, width in MONITOR.items()]
    for label in ("gold", "gate"):
        lines += ["", f"  {label} u_{label} ("]
        connections = [f"    .{identifier(port)} ({identifier(port)})" for port in inputs]
        connections += [f"    .{identifier(port)} ({side(label, port)})" for port in outputs]
        lines += [",\n".join(connections), "  );"]
    lines += [""] + stream("", side("gold", "cu_ready"))
    lines += assumed
    lines += ["  always @* begin"]
    lines += [f"    assert ({side('gold', port)} == {side('gate', port)});" for port in compared]
    for relation in change["relations"]:
        text = re.sub(r"G\(([^)]*)\)", lambda match: side("gold", match[1]), relation)
        text = re.sub(r"T\(([^)]*)\)", lambda match: side("gate", match[1]), text)
        lines += [f"    assert ({text});"]
    lines += ["  end", "", "endmodule"]
    (work / "relation.sv").write_text("\n".join(lines) + "\n")
    print(f"equivalence: {name}: {len(compared)} signals compared, {len(outputs) - len(compared)} held to relations")

    engine = change.get("engine", engine)
    verdict, elapsed = solve(work, "proof", "pair", "relation", engine, seconds, change.get("depth"))
    word = {"PASS": "PROVED", "FAIL": "FAILED"}.get(verdict, "UNDECIDED")
    print(f"EQUIVALENCE {word} {name} ({verdict} after {elapsed:.0f} s, {engine})")
    return word


def main():
    parser = argparse.ArgumentParser(description="Prove changes of the RTL equivalent at the scope's outputs.")
    parser.add_argument("changes", nargs="*", help="changes to prove (default: all)")
    parser.add_argument("--self-test", action="store_true", help="pass only if a known visible change fails")
    parser.add_argument("--out", default=str(Path(os.environ.get("TESTS_BUILD", ROOT / "build" / "tests")) / "equivalence"))
    parser.add_argument("--engine", default="abc scorr; pdr")
    parser.add_argument("--seconds", type=int, default=3600)
    arguments = parser.parse_args()
    out = Path(arguments.out).resolve()

    if arguments.self_test:
        words = {name: prove(name, change, out, arguments.engine, arguments.seconds) for name, change in SELF_TESTS.items()}
        if words["start_token"] != "FAILED" or words["add_step_late"] == "PROVED":
            print("EQUIVALENCE SELF-TEST FAIL: a visible change was proved or not refuted")
            return 1
        if words["queue_bound"] != "LEMMA FAILED":
            print("EQUIVALENCE SELF-TEST FAIL: a false lemma was not refuted")
            return 1
        print("EQUIVALENCE SELF-TEST PASS")
        return 0

    names = arguments.changes or list(CHANGES)
    words = [prove(name, CHANGES[name], out, arguments.engine, arguments.seconds) for name in names]
    return 0 if all(word == "PROVED" for word in words) else 1


if __name__ == "__main__":
    sys.exit(main())
