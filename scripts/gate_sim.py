import subprocess
import time


class ToolError(Exception):
    pass


VERILATOR = ["verilator", "--binary", "--timing", "-O1", "--threads", "1",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "-Wno-TIMESCALEMOD",
             "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique",
             "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"]


def run(command, log, timeout, what):
    """Runs a tool into its log and returns its time; a failure or time-out raises ToolError."""
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise ToolError(f"{what} stopped after {timeout} s (see {log})")
        except OSError as problem:
            raise ToolError(f"{what} did not start: {problem}")
    if status != 0:
        with open(log) as handle:
            tail = "".join(handle.readlines()[-20:])
        raise ToolError(f"{tail}{what} failed with exit {status} (see {log})")
    return time.time() - start


def verilate(top, sources, include_dir, object_dir, threads, log, timeout):
    command = VERILATOR + ["-j", str(threads), "--top-module", top, "-I" + include_dir,
                           "-Mdir", object_dir, "-o", top] + sources
    return run(command, log, timeout, "Verilator build")
