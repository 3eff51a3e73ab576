# ----------------------------------------------------------------------------
# handoff_common.py
# Tool runs and verdict lines of the hand-off checks
# ----------------------------------------------------------------------------

import os
import re
import subprocess
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT    = Path(__file__).resolve().parent.parent
MODES   = ["func", "capture", "shift"]
CORNERS = ["slow", "typical", "fast"]


class CheckError(Exception):
    pass


# One OpenSTA session on one thread; its output goes to the log, and a
# timeout or a non-zero exit is an error
def run_sta(script, variables, log, timeout):
    environment = dict(os.environ)
    environment.update({key: str(value) for key, value in variables.items()})
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", "1", str(ROOT / script)]
    try:
        run = subprocess.run(command, env=environment, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        Path(log).write_text(f"timeout after {timeout} s\n")
        raise CheckError(f"{script} did not finish in {timeout} s, see {log}")
    Path(log).write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        raise CheckError(f"{script} exit {run.returncode}, see {log}")
    return run.stdout


def run_all(jobs, calls):
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(function, *arguments) for function, *arguments in calls]
        return [future.result() for future in futures]


# Lines between NAME-BEGIN and NAME-END
def marked(text, name, log):
    match = re.search(rf"^{name}-BEGIN\n(.*?)^{name}-END$", text, re.M | re.S)
    if not match:
        raise CheckError(f"no {name} step in {log}")
    return match.group(1)


def problems(text):
    return re.findall(r"^.*\b(?:WARNING|ERROR|Warning|Error)\b.*$", text, re.M)


def print_results(results, verdict):
    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name:34s} {detail}")
    failed = [name for name, passed, _ in results if not passed]
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    print(f"{verdict} {'PASS' if not failed and results else 'FAIL'}")
    return 1 if failed or not results else 0
