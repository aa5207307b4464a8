#!/usr/bin/env python3
"""Checkpoint that each finish and ECO stage loads, read from dry runs of make."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import tempfile
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
DRY_BUILD = "build/dry_run"
DESIGN = "bseg"

# A target-specific variable is passed on to every prerequisite that make
# builds for its target, unless it is private.
TARGET_VARIABLE = re.compile(
    r"^(?P<targets>[^\s#=:][^=:]*?)\s*:\s*(?P<modifiers>(?:(?:override|export|unexport|private)\s+)*)"
    r"(?P<name>[A-Za-z_][A-Za-z0-9_]*)\s*(?::{1,3}|\?|\+|!)?=")

ENV_KEEP = ("PATH", "HOME", "FLOW_HOME", "PDK_ROOT", "PYTHON_EXE", "TMPDIR", "LANG", "LC_ALL")


class CheckError(Exception):
    pass


def target_variables(makefiles):
    """Lines that set a target-specific variable without private."""
    found = []
    for makefile in makefiles:
        for number, line in enumerate(Path(makefile).read_text().splitlines(), 1):
            match = TARGET_VARIABLE.match(line)
            if match and "private" not in match.group("modifiers").split():
                found.append(f"{makefile}:{number}: {line.strip()}")
    return found


def dry_run(makefile, goals, settings):
    env = {key: os.environ[key] for key in ENV_KEEP if key in os.environ}
    command = ["make", "-n", "--no-print-directory", "-f", str(makefile), *settings, *goals]
    result = subprocess.run(command, cwd=REPO, env=env, capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        raise CheckError(f"make -n {' '.join(settings + goals)} ended with status {result.returncode}:\n"
                         + result.stderr[-2000:])
    return result.stdout.splitlines()


def stages(lines, script):
    """Each OpenROAD run of SCRIPT: its output folder and the variables set on its command line."""
    runs = []
    for line in lines:
        words = shlex.split(line.split(">", 1)[0]) if script in line else []
        if "openroad" not in words or script not in words:
            continue
        assignments = dict(word.split("=", 1) for word in words[:words.index("openroad")] if "=" in word)
        if "OUT_DIR" not in assignments:
            raise CheckError(f"no OUT_DIR on a run of {script}: {line.strip()}")
        out_dir = os.path.relpath(assignments.pop("OUT_DIR"), REPO)
        runs.append((out_dir, {key: os.path.normpath(value) for key, value in assignments.items()}))
    return runs


def expect(goal, runs, script, variable, wanted, failures, report):
    """Every expected stage runs once and loads the wanted checkpoint."""
    seen = {}
    for out_dir, assignments in runs:
        seen.setdefault(out_dir, []).append(assignments.get(variable))
    for out_dir, checkpoint in wanted.items():
        loaded = seen.pop(out_dir, [])
        if len(loaded) != 1:
            failures.append(f"{goal}: {script} runs {len(loaded)} times for {out_dir}, once was expected")
            continue
        report.append(f"{script} {out_dir}: {variable}={loaded[0] or '(not on its command line)'}")
        if loaded[0] is None:
            failures.append(f"{goal}: {script} {out_dir}: names no {variable} on its command line")
        elif loaded[0] != checkpoint:
            failures.append(f"{goal}: {script} {out_dir}: loads {loaded[0]}, {checkpoint} was expected")
    for out_dir in seen:
        failures.append(f"{goal}: {script} runs for {out_dir}, which no goal asks for")


def check(makefile):
    """Failures and report lines for one Makefile."""
    failures = [f"target-specific variable without private: {line}"
                for line in target_variables([makefile, *sorted(REPO.glob("grades/*/config.mk"))])]
    report = []
    if (REPO / DRY_BUILD).exists():
        raise CheckError(f"{DRY_BUILD} exists, and a dry run needs an empty build folder")

    release = f"{DRY_BUILD}/flow"
    eco = f"{release}/size_bins"
    cases = [
        (["eco_views"], [f"BUILD={release}"]),
        ([f"{release}/final/{DESIGN}.odb", f"{eco}/final/{DESIGN}.odb"], [f"BUILD={release}"]),
        (["verify_size_bins"], [f"BUILD={release}"]),
    ]
    for goals, settings in cases:
        lines = dry_run(makefile, goals, settings + ["THREADS=8"])
        goal = f"make -n {' '.join(goals)}"
        report.append(goal)
        expect(goal, stages(lines, "flow/finish.tcl"), "flow/finish.tcl", "ECO_ODB",
               {f"{release}/final": f"{release}/eco/{DESIGN}.odb", f"{eco}/final": f"{eco}/eco/{DESIGN}.odb"},
               failures, report)
        expect(goal, stages(lines, "eco/size_bins/patch.tcl"), "eco/size_bins/patch.tcl", "START_ODB",
               {f"{eco}/patch": f"{release}/final/{DESIGN}.odb"}, failures, report)
        expect(goal, stages(lines, "eco/size_bins/load.tcl"), "eco/size_bins/load.tcl", "ROUTED_DEF",
               {f"{eco}/eco": f"{eco}/corners/{DESIGN}.def"}, failures, report)

    grade = f"{DRY_BUILD}/1ghz"
    lines = dry_run(makefile, ["views"], ["GRADE=1ghz", f"BUILD={grade}", "THREADS=8"])
    goal = "make -n GRADE=1ghz views"
    report.append(goal)
    expect(goal, stages(lines, "flow/finish.tcl"), "flow/finish.tcl", "ECO_ODB",
           {f"{grade}/final": f"{grade}/swap/{DESIGN}.odb"}, failures, report)
    return failures, report


def self_test(work_dir):
    """A copy of the Makefile in which the ECO's finish target exports its checkpoint
    and release 1.0's finish reads it through make must fail."""
    text = (REPO / "Makefile").read_text()
    release_finish = "finish.log,ECO_ODB=$(FINISH_START))"
    eco_finish = "$(ECO_FINAL): $(ECO_BUILD)/final/inputs.sha256"
    if text.count(release_finish) != 1 or text.count(eco_finish) != 1:
        raise CheckError("self-test: the finish recipes were not found in the Makefile")
    text = text.replace(release_finish, "finish.log,ECO_ODB=$(ECO_ODB))")
    text = text.replace(eco_finish, "$(ECO_FINAL): export ECO_ODB := $(ECO_ODB_SIZE_BINS)\n" + eco_finish)
    broken = Path(work_dir) / "Makefile"
    broken.write_text(text)
    failures, _ = check(broken)
    exported = any("without private" in failure for failure in failures)
    inherited = any(f"loads {DRY_BUILD}/flow/size_bins/eco/{DESIGN}.odb" in failure for failure in failures)
    return exported and inherited, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--makefile", default=str(REPO / "Makefile"))
    parser.add_argument("--self-test", action="store_true",
                        help="check that a broken copy of the Makefile fails")
    args = parser.parse_args()
    try:
        if args.self_test:
            with tempfile.TemporaryDirectory() as work_dir:
                caught, failures = self_test(work_dir)
            for failure in failures:
                print(f"  {failure}")
            print(("PASS" if caught else "FAIL") + " stage checkpoints self-test: broken copy "
                  + ("failed on its export and on the checkpoint of release 1.0's finish" if caught
                     else "was not caught"))
            return 0 if caught else 1
        failures, report = check(Path(args.makefile).resolve())
    except (CheckError, OSError, subprocess.SubprocessError) as error:
        print(f"FAIL stage checkpoints: {error}")
        return 1
    for line in report:
        print(line)
    for failure in failures:
        print(f"  {failure}")
    print(("FAIL" if failures else "PASS") + f" stage checkpoints: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
