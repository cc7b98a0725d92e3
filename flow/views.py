#!/usr/bin/env python3
"""Writes and checks the hand-off views of hint_mapper from the final database."""
import os
import shutil
import subprocess
import sys
import time

DESIGN = os.environ.get("DESIGN", "hint_mapper")
FLOW_DIR = os.environ.get("FLOW_DIR", "build/flow")
VIEWS = os.path.join(FLOW_DIR, "views")
LOGS = os.path.join(FLOW_DIR, "logs")
CORNERS = ["ss", "tt", "ff"]
OPENROAD = ["openroad", "-no_init", "-no_splash", "-exit"]


def fail(message):
    print(f"views: {message}", file=sys.stderr)
    sys.exit(1)


def session(part, environment):
    log_path = os.path.join(LOGS, f"views_{part}.log")
    start = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(OPENROAD + ["flow/views.tcl"], env=dict(environment, VIEWS_PART=part),
                                stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        lines = log.read().splitlines()
    errors = [line for line in lines if line.startswith("[ERROR") or line.startswith("Error:")]
    if result.returncode != 0 or errors:
        print("\n".join(lines[-25:]), file=sys.stderr)
        fail(f"session {part} failed (exit {result.returncode}), see {log_path}")
    print(f"views {part}: {time.time() - start:.0f} s")


def main():
    environment = dict(os.environ, FLOW_DIR=FLOW_DIR, DESIGN=DESIGN)
    environment.setdefault("VIEWS_STAGE", "final")
    environment.setdefault("FUNC_SDC", "constraints/func.sdc")
    for name in ["PLATFORM_DIR", "THREADS", "ROUTING_LAYERS", "CLOCK_ROUTING_LAYERS"]:
        if not environment.get(name):
            fail(f"{name} is not set; run through make or export flow/config.mk's settings")

    # Inputs. FUNC_SDC may list several files: the B stepping's views come
    # from the A stepping's constraints and its own, as its layout does.
    odb_path = os.path.join(FLOW_DIR, "6_final.odb")
    gds_path = os.path.join(FLOW_DIR, "6_final.gds")
    rules = os.path.join(environment["PLATFORM_DIR"], "rcx_patterns.rules")
    constraints = environment["FUNC_SDC"].split()
    if not constraints:
        fail("FUNC_SDC names no file")
    for path in [odb_path, gds_path, rules, "flow/common.tcl"] + constraints:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")

    # Stale views must never pass for new ones
    shutil.rmtree(VIEWS, ignore_errors=True)
    os.makedirs(VIEWS)
    os.makedirs(LOGS, exist_ok=True)

    # The interface session reads the corners' SPEF, and the readback reads
    # what the others wrote
    for part in CORNERS + ["interface", "readback"]:
        session(part, environment)
    shutil.copyfile(gds_path, os.path.join(VIEWS, f"{DESIGN}.gds"))

    expected = [f"{DESIGN}.{suffix}" for suffix in ["gds", "lef", "v", "sdc"]] + [f"{DESIGN}_pg.v"]
    expected += [f"{DESIGN}_{corner}.{suffix}" for corner in CORNERS for suffix in ["lib", "spef"]]
    for name in expected:
        path = os.path.join(VIEWS, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} was not written or is empty")

    lef = os.path.join(VIEWS, f"{DESIGN}.lef")
    model_sdc = os.path.join(FLOW_DIR, "reports", "views_model.sdc")
    checks = [
        ["lef", lef, os.path.join(VIEWS, f"{DESIGN}.v")],
        ["liberty"] + [os.path.join(VIEWS, f"{DESIGN}_{corner}.lib") for corner in CORNERS],
        ["gds", os.path.join(VIEWS, f"{DESIGN}.gds"), lef],
        ["sdc", os.path.join(VIEWS, f"{DESIGN}.sdc")] + constraints,
        ["sdc", "--model", model_sdc] + constraints,
    ]
    for arguments in checks:
        if subprocess.run([sys.executable, "scripts/check_views.py", "--design", DESIGN] + arguments).returncode:
            fail(f"the {arguments[0]} view failed its check")

    if environment["VIEWS_STAGE"] != "final":
        print("Views from a placed database, with estimated SPEF and ideal clocks: not for hand-off")
    print(f"Views written: {len(expected)} files in {VIEWS}")


if __name__ == "__main__":
    main()
