#!/usr/bin/env python3
# Induction step split by assertion

import argparse
import os
import queue
import re
import select
import subprocess
import sys
import threading
import time


def parse_arguments():
    parser = argparse.ArgumentParser(description="Check the induction step of the guard model one assertion at a time.")
    parser.add_argument("model", help="SMT-LIB model from write_smt2 -wires")
    parser.add_argument("--table", required=True, help="result table to write")
    parser.add_argument("--cpus", default="9-14", help="CPUs for the solvers, one solver on each")
    parser.add_argument("--limit", type=float, default=300, help="seconds for one check")
    parser.add_argument("--solver", choices=["yices", "z3"], default="yices")
    parser.add_argument("--base-steps", type=int, default=20, help="cycles from power-up in the base case")
    parser.add_argument("--only", help="check only the assertions whose names match this expression")
    parser.add_argument("--plan", help="layers and case splits of the checks")
    return parser.parse_args()


def cpu_list(text):
    cpus = []
    for part in text.split(","):
        if "-" in part:
            first, last = part.split("-")
            cpus.extend(range(int(first), int(last) + 1))
        else:
            cpus.append(int(part))
    return cpus


def read_model(path):
    text = open(path).read()
    top = re.search(r"^; yosys-smt2-topmod (\S+)", text, re.M).group(1)
    checks = []
    for match in re.finditer(r"^; yosys-smt2-assert (\d+) (\S+)(?: (\S+))?$", text, re.M):
        name = match.group(2)
        if name.startswith("_witness_.") and match.group(3):
            name = match.group(3)
        checks.append((int(match.group(1)), name.removeprefix("u_invariants.")))
    return text, top, checks


# Read the plan. A line "layer" starts the next layer, and "check PATTERN" places the assertions that it
# matches in the current one. Each layer sees the step-1 form of every assertion that passed in an earlier
# layer. A line "cases PATTERN WIRE STEP" checks the assertions that it matches once for each value of WIRE
# at that step, where {1}, {2} in WIRE stand for the groups of PATTERN.
def read_plan(path, checks):
    layers = [[]]
    splits = []
    for line in open(path):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words == ["layer"]:
            layers.append([])
        elif words[0] == "check" and len(words) == 2:
            layers[-1].append(re.compile(words[1]))
        elif words[0] == "cases" and len(words) == 4:
            splits.append((re.compile(words[1]), words[2], int(words[3])))
        else:
            raise SystemExit(f"split: cannot read plan line: {line.strip()}")
    placed = {}
    cases = {}
    for index, name in checks:
        for number, patterns in enumerate(layers, start=1):
            if any(pattern.fullmatch(name) for pattern in patterns):
                placed[index] = number
                break
        for pattern, wire, step in splits:
            match = pattern.fullmatch(name)
            if match:
                wire = re.sub(r"\{(\d)\}", lambda group: match.group(int(group.group(1))), wire)
                cases[index] = (wire, step)
                break
    return placed, len(layers), cases


class Solver:
    def __init__(self, kind, cpu, preamble):
        self.kind = kind
        self.cpu = cpu
        self.preamble = preamble
        self.process = None

    def start(self):
        command = ["yices-smt2", "--incremental"] if self.kind == "yices" else ["z3", "-in", "-smt2"]
        cpu = self.cpu
        self.process = subprocess.Popen(command, stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        stderr=subprocess.STDOUT, text=True, bufsize=1,
                                        preexec_fn=lambda: os.sched_setaffinity(0, {cpu}))
        self.send(self.preamble)

    def stop(self):
        if self.process and self.process.poll() is None:
            self.process.kill()
        if self.process:
            self.process.wait()
        self.process = None

    def send(self, text):
        self.process.stdin.write(text + "\n")
        self.process.stdin.flush()

    # Return sat, unsat, timeout, crash or the unparsed line
    def ask(self, limit):
        start = time.time()
        while True:
            left = limit - (time.time() - start)
            if left <= 0:
                self.stop()
                return "timeout"
            ready, _, _ = select.select([self.process.stdout], [], [], min(left, 5))
            if ready:
                line = self.process.stdout.readline()
                if line == "":
                    self.stop()
                    return "crash"
                line = line.strip()
                if line:
                    return line
            elif self.process.poll() is not None:
                self.stop()
                return "crash"


def preamble(model, top, states, kind):
    lines = ["(set-logic QF_UFBV)" if kind == "yices" else "(set-option :produce-models false)", model]
    for state in range(states):
        lines.append(f"(declare-fun s{state} () |{top}_s|)")
        lines.append(f"(assert (|{top}_h| s{state}))")
        lines.append(f"(assert (|{top}_u| s{state}))")
    return lines


# Check that the model's own initial states satisfy every assertion for the first cycles
def base_case(model, top, kind, cpu, steps, limit, log):
    lines = preamble(model, top, steps + 1, kind)
    lines.append(f"(assert (|{top}_i| s0))")
    lines.append(f"(assert (|{top}_is| s0))")
    for state in range(1, steps + 1):
        lines.append(f"(assert (not (|{top}_is| s{state})))")
        lines.append(f"(assert (|{top}_t| s{state - 1} s{state}))")
    solver = Solver(kind, cpu, "\n".join(lines))
    solver.start()
    start = time.time()
    verdict = "passed"
    for state in range(steps + 1):
        solver.send(f"(push 1)\n(assert (not (|{top}_a| s{state})))\n(check-sat)\n(pop 1)")
        answer = solver.ask(limit)
        if answer != "unsat":
            verdict = f"failed at step {state} ({answer})"
            break
        solver.send(f"(assert (|{top}_a| s{state}))")

    # A contradiction in the unrolled model would pass every step, so require a trace
    if verdict == "passed":
        solver.send("(check-sat)")
        answer = solver.ask(limit)
        if answer != "sat":
            verdict = f"failed, no trace of {steps} steps ({answer})"
    solver.stop()
    log(f"split: base case, steps 0 to {steps}, {verdict} in {time.time() - start:.1f} s")
    return verdict == "passed", time.time() - start


def main():
    arguments = parse_arguments()
    model, top, checks = read_model(arguments.model)
    widths = {match.group(1): int(match.group(2))
              for match in re.finditer(r"^; yosys-smt2-wire (\S+) (\d+)$", model, re.M)}
    cpus = cpu_list(arguments.cpus)[:6]
    print_lock = threading.Lock()

    def log(text):
        with print_lock:
            print(text, flush=True)

    selected = checks
    if arguments.only:
        pattern = re.compile(arguments.only)
        selected = [(index, name) for index, name in checks if pattern.search(name)]
    layer_of = {}
    layers = 1
    cases = {}
    if arguments.plan:
        layer_of, layers, cases = read_plan(arguments.plan, checks)
    for wire, step in cases.values():
        if wire not in widths or widths[wire] > 8:
            raise SystemExit(f"split: no wire {wire} of at most 8 bits to split on")
    log(f"split: {len(checks)} assertions in the model, {len(selected)} to check, "
        f"{len(cpus)} solvers on CPUs {','.join(map(str, cpus))}, {arguments.limit:.0f} s a check")

    # Induction context: assumptions at both steps, every assertion at step 0
    context = preamble(model, top, 2, arguments.solver)
    context.append(f"(assert (not (|{top}_is| s0)))")
    context.append(f"(assert (not (|{top}_is| s1)))")
    context.append(f"(assert (|{top}_t| s0 s1))")
    context.append(f"(assert (|{top}_a| s0))")
    context = "\n".join(context)

    results = {}
    base_result = {}

    # Run the base case beside the first checks
    def run_base():
        base_result["passed"], base_result["seconds"] = base_case(
            model, top, arguments.solver, cpus[0], arguments.base_steps, arguments.limit, log)

    base_thread = threading.Thread(target=run_base)
    base_thread.start()

    for layer in range(1, layers + 1):
        work = queue.Queue()
        parts = {}
        for index, name in selected:
            if layer_of.get(index, 1) != layer:
                continue
            if index in cases:
                wire, step = cases[index]
                values = 2 ** widths[wire]
                parts[index] = values
                for value in range(values):
                    work.put((index, name, f"(= (|{top}_n {wire}| s{step}) (_ bv{value} {widths[wire]}))"))
            else:
                parts[index] = 1
                work.put((index, name, None))
        if work.empty():
            continue

        # Give later layers the step-1 form of every assertion that passed before them
        lemmas = [index for index, name in checks if results.get(index, ("",))[0] == "passed"]
        layer_context = context
        if layer > 1:
            layer_context += "\n" + "\n".join(f"(assert (|{top}_a {index}| s1))" for index in lemmas)
            log(f"split: layer {layer} with {len(lemmas)} assertions at step 1 from earlier layers")
        total = len(parts)
        done = []
        partial = {}

        # Record one case, and the assertion once its last case is in or one case has not passed
        def record(index, name, verdict, seconds):
            with print_lock:
                if index in results:
                    return
                spent, count = partial.get(index, (0.0, 0))
                spent += seconds
                count += 1
                partial[index] = (spent, count)
                if verdict != "passed" or count == parts[index]:
                    results[index] = (verdict, spent)
                    done.append(index)
                    note = f" ({count} of {parts[index]} cases)" if parts[index] > 1 else ""
                    print(f"split: [{len(done)}/{total}] {name} {verdict} in {spent:.1f} s{note}", flush=True)
                elif count % 16 == 0:
                    print(f"split: {name}, {count} of {parts[index]} cases passed in {spent:.1f} s", flush=True)

        def worker(cpu):
            solver = Solver(arguments.solver, cpu, layer_context)
            while True:
                try:
                    index, name, case = work.get_nowait()
                except queue.Empty:
                    break
                if index in results:
                    continue

                # Confirm that a fresh context holds a state pair, so that no check passes vacuously
                if solver.process is None:
                    solver.start()
                    solver.send("(check-sat)")
                    answer = solver.ask(arguments.limit)
                    if answer != "sat":
                        log(f"split: solver on CPU {cpu} has no state pair ({answer})")
                        record(index, name, f"context {answer}", 0.0)
                        solver.stop()
                        continue

                start = time.time()
                request = "(push 1)\n"
                if case:
                    request += f"(assert {case})\n"
                request += f"(assert (not (|{top}_a {index}| s1)))\n(check-sat)\n(pop 1)"
                solver.send(request)
                answer = solver.ask(arguments.limit)
                verdict = {"unsat": "passed", "sat": "failed"}.get(answer, answer)
                record(index, name, verdict, time.time() - start)
            solver.stop()

        # The base case holds one CPU until it ends
        threads = []
        for cpu in cpus:
            if cpu == cpus[0] and base_thread.is_alive():
                continue
            threads.append(threading.Thread(target=worker, args=(cpu,)))
        for thread in threads:
            thread.start()
        if base_thread.is_alive():
            base_thread.join()
            if not work.empty():
                threads.append(threading.Thread(target=worker, args=(cpus[0],)))
                threads[-1].start()
        for thread in threads:
            thread.join()
    base_thread.join()

    # Write the table
    counts = {}
    with open(arguments.table, "w") as table:
        table.write(f"{'assertion':<90} {'result':<10} {'seconds':>8}\n")
        table.write(f"{'base case':<90} {'passed' if base_result.get('passed') else 'failed':<10} "
                    f"{base_result.get('seconds', 0):8.1f}\n")
        for index, name in checks:
            verdict, seconds = results.get(index, ("not run", 0.0))
            counts[verdict] = counts.get(verdict, 0) + 1
            table.write(f"{name:<90} {verdict:<10} {seconds:8.1f}\n")
    summary = ", ".join(f"{count} {verdict}" for verdict, count in sorted(counts.items()))
    log(f"split: {summary}; base case {'passed' if base_result.get('passed') else 'failed'}; table in {arguments.table}")
    complete = base_result.get("passed") and counts.get("passed", 0) == len(checks)
    return 0 if complete else 1


if __name__ == "__main__":
    sys.exit(main())
