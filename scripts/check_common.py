# Reporting and tool runs for the simulation checks

import os
import signal
import subprocess
import sys
from pathlib import Path


class Check:
    def __init__(self, name):
        self.name = name

    def fail(self, message):
        print(f"{self.name}: FAIL: {message}", flush=True)
        sys.exit(1)

    def say(self, message):
        print(f"{self.name}: {message}", flush=True)

    # Run a tool in a process group of its own, so that a time-out also ends
    # the stages that it starts
    def run(self, command, log, timeout, cwd):
        with open(log, "w") as out:
            process = subprocess.Popen(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, start_new_session=True)
            try:
                process.wait(timeout=timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                self.fail(f"{Path(command[0]).name} ran past {timeout} s (log {log})")
        return process.returncode, Path(log).read_text(errors="replace")
