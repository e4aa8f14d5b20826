#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_step.py  One step of make signoff on the machine's shared slots
# ----------------------------------------------------------------------------
"""Run a step of make signoff once its cores and memory are free.

    run_step.py --state DIR --name NAME --release R --cores N --memory GB
                --priority P --log FILE [--keep-going] -- COMMAND
    run_step.py --state DIR --sample
    run_step.py --state DIR --summary NAME...

The steps share a pool of cores and gigabytes (SLOT_CORES, SLOT_MEMORY_GB;
by default every core and all memory but 4 GB). A step takes all it needs
at once or waits, so no two steps can wait on each other. While a step of
a higher priority (a lower number) waits, none of a lower one starts, so
the layout builds on the critical path are not starved by sign-off runs.
A step starts only when it has fitted at two polls in a row, which gives
the steps that make starts after another ends the time to ask first.
"""

import argparse
import fcntl
import os
import resource
import signal
import subprocess
import sys
import time

POLL_S = 2


def now():
    return time.strftime("%H:%M:%S")


def alive(pid):
    try:
        os.kill(pid, 0)
    except ProcessLookupError:
        return False
    except PermissionError:
        return True
    return True


def pool():
    cores = int(os.environ.get("SLOT_CORES", "0") or 0) or os.cpu_count()
    memory = float(os.environ.get("SLOT_MEMORY_GB", "0") or 0)
    if memory <= 0:
        with open("/proc/meminfo") as meminfo:
            for line in meminfo:
                if line.startswith("MemTotal:"):
                    memory = int(line.split()[1]) / 1048576 - 4
                    break
    return cores, memory


# ----------------------------------------------------------------------------
# Slot table
# ----------------------------------------------------------------------------
# One line a process: pid, state (held or wait), priority, ticket, cores,
# gigabytes. Lines of processes that have ended are dropped on each read.
def read_table(path):
    rows = []
    if os.path.exists(path):
        with open(path) as table:
            for line in table:
                fields = line.split()
                if len(fields) != 6:
                    raise SystemExit(f"FAIL unparsed slot line in {path}: {line.strip()}")
                pid, state, priority, ticket, cores, memory = fields
                if alive(int(pid)):
                    rows.append([int(pid), state, int(priority), int(ticket), int(cores), float(memory)])
    return rows


def write_table(path, rows):
    with open(path + ".new", "w") as table:
        for row in rows:
            table.write(" ".join(str(field) for field in row) + "\n")
    os.replace(path + ".new", path)


def acquire(state, priority, cores, memory):
    total_cores, total_memory = pool()
    cores = min(cores, total_cores)
    memory = min(memory, total_memory)
    lock_path = os.path.join(state, "slots.lock")
    table_path = os.path.join(state, "slots")
    pid = os.getpid()
    ticket = time.monotonic_ns()
    fitted = False
    while True:
        with open(lock_path, "a") as lock:
            fcntl.flock(lock, fcntl.LOCK_EX)
            rows = [row for row in read_table(table_path) if row[0] != pid]
            used_cores = sum(row[4] for row in rows if row[1] == "held")
            used_memory = sum(row[5] for row in rows if row[1] == "held")
            ahead = [row for row in rows if row[1] == "wait" and row[2] < priority]
            fits = used_cores + cores <= total_cores and used_memory + memory <= total_memory and not ahead
            if fits and fitted:
                rows.append([pid, "held", priority, ticket, cores, memory])
                write_table(table_path, rows)
                return cores, memory
            rows.append([pid, "wait", priority, ticket, cores, memory])
            write_table(table_path, rows)
        fitted = fits
        time.sleep(POLL_S)


def release(state):
    lock_path = os.path.join(state, "slots.lock")
    table_path = os.path.join(state, "slots")
    with open(lock_path, "a") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        rows = [row for row in read_table(table_path) if row[0] != os.getpid()]
        write_table(table_path, rows)


# ----------------------------------------------------------------------------
# Step
# ----------------------------------------------------------------------------
def run(args):
    status_path = os.path.join(args.state, args.name + ".status")
    label = f"release {args.release}, step {args.name}"
    waited = time.time()
    cores, memory = acquire(args.state, args.priority, args.cores, args.memory)
    start = time.time()
    print(f"[{now()}] start {label} ({cores} cores, {memory:g} GB, waited {start - waited:.0f} s, log {args.log})",
          flush=True)

    os.makedirs(os.path.dirname(os.path.abspath(args.log)), exist_ok=True)
    with open(args.log, "w") as log:
        child = subprocess.Popen(["bash", "-c", args.command], stdout=log, stderr=subprocess.STDOUT)

        def stop(number, frame):
            child.send_signal(number)

        signal.signal(signal.SIGTERM, stop)
        signal.signal(signal.SIGINT, stop)
        code = child.wait()
    release(args.state)

    seconds = time.time() - start
    usage = resource.getrusage(resource.RUSAGE_CHILDREN)
    busy = (usage.ru_utime + usage.ru_stime) / max(seconds, 1)
    peak = usage.ru_maxrss / 1048576
    verdict = "pass" if code == 0 else "fail"
    with open(status_path, "w") as status:
        status.write(f"{verdict} {args.release} {seconds:.0f} {start:.0f} {time.time():.0f} {cores} {memory:g} "
                     f"{busy:.1f} {peak:.1f}\n")
    if code == 0:
        print(f"[{now()}] pass  {label} in {seconds:.0f} s, {busy:.1f} cores busy on average", flush=True)
        return 0
    with open(args.log, errors="replace") as log:
        tail = log.readlines()[-20:]
    sys.stdout.write("".join("    " + line for line in tail))
    print(f"[{now()}] FAIL  {label} in {seconds:.0f} s, exit {code} (log {args.log})", flush=True)
    return 0 if args.keep_going else 1


# ----------------------------------------------------------------------------
# Load and memory while the steps run
# ----------------------------------------------------------------------------
def sample(args):
    path = os.path.join(args.state, "load.tsv")
    with open(path, "a") as table:
        table.write("time\tload1\tused_gb\tcores_held\tmemory_held_gb\n")
        while True:
            with open("/proc/loadavg") as loadavg:
                load = loadavg.read().split()[0]
            meminfo = {}
            with open("/proc/meminfo") as source:
                for line in source:
                    name, value = line.split(":", 1)
                    meminfo[name] = int(value.split()[0])
            used = (meminfo["MemTotal"] - meminfo["MemAvailable"]) / 1048576
            rows = read_table(os.path.join(args.state, "slots"))
            cores = sum(row[4] for row in rows if row[1] == "held")
            memory = sum(row[5] for row in rows if row[1] == "held")
            table.write(f"{time.time():.0f}\t{load}\t{used:.1f}\t{cores}\t{memory:g}\n")
            table.flush()
            time.sleep(30)


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
def summary(args):
    failed = 0
    first = last = None
    print(f"{'release':8} {'step':24} {'verdict':8} {'seconds':>8} {'cores':>6} {'busy':>6} {'largest GB':>10}")
    for name in args.names:
        path = os.path.join(args.state, name + ".status")
        if not os.path.exists(path):
            release = name.split("-", 1)[0]
            print(f"{release:8} {name:24} {'not run':8} {'':>8}")
            failed = 1
            continue
        with open(path) as status:
            fields = status.read().split()
        verdict, release, seconds, start, end, cores = fields[:6]
        busy, peak = (fields[7], fields[8]) if len(fields) > 8 else ("", "")
        first = min(first or float(start), float(start))
        last = max(last or float(end), float(end))
        print(f"{release:8} {name:24} {verdict:8} {seconds:>8} {cores:>6} {busy:>6} {peak:>10}")
        if verdict != "pass":
            failed = 1

    for name in args.names:
        log_path = os.path.join(args.state, name + ".log")
        if os.path.exists(log_path):
            with open(log_path, errors="replace") as log:
                for line in log:
                    if line.startswith("SIGNOFF "):
                        print(line.rstrip())

    load_path = os.path.join(args.state, "load.tsv")
    if os.path.exists(load_path):
        with open(load_path) as table:
            rows = [line.split("\t") for line in table if not line.startswith("time")]
        if rows:
            print(f"peak load {max(float(row[1]) for row in rows):.1f}, "
                  f"peak memory in use {max(float(row[2]) for row in rows):.1f} GB, "
                  f"{len(rows)} samples")
    if first is not None:
        print(f"steps ran from first start to last end in {last - first:.0f} s")
    print("make signoff: every step passed" if not failed else "FAIL make signoff: a step failed or did not run")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--state", required=True)
    parser.add_argument("--name")
    parser.add_argument("--release")
    parser.add_argument("--cores", type=int, default=1)
    parser.add_argument("--memory", type=float, default=1)
    parser.add_argument("--priority", type=int, default=1)
    parser.add_argument("--log")
    parser.add_argument("--keep-going", action="store_true")
    parser.add_argument("--sample", action="store_true")
    parser.add_argument("--summary", dest="names", nargs="*")
    parser.add_argument("command", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.state, exist_ok=True)

    if args.sample:
        return sample(args)
    if args.names is not None:
        return summary(args)
    if not (args.name and args.release and args.log and args.command):
        parser.error("a step needs --name, --release, --log and a command")
    args.command = " ".join(args.command)
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
