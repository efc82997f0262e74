#!/usr/bin/env python3
# Mutant equivalence proof

import argparse
import pathlib
import shutil
import subprocess
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent

VERDICTS = ("equivalent", "different")


def fail(text):
    print(f"PROOF ERROR: {text}")
    sys.exit(2)


def read_description(path):
    with open(path, "rb") as handle:
        description = tomllib.load(handle)
    if description.get("expect") not in VERDICTS:
        fail(f"{path}: expect must be one of {', '.join(VERDICTS)}")
    if not description.get("steps"):
        fail(f"{path} has no [[steps]]")
    if "source" in description:
        for key in ("module", "line", "original", "mutated"):
            if key not in description:
                fail(f"{path} has a source but no '{key}'")
    return description


# Apply the mutation to a copy of its source
def write_mutant(description, work):
    source = ROOT / description["source"]
    lines = source.read_text().splitlines(keepends=True)
    number = description["line"]

    # Refuse a line that no longer holds the original text, so that a moved RTL line fails here
    if number < 1 or number > len(lines) or description["original"] not in lines[number - 1]:
        fail(f"{description['source']}:{number} does not hold '{description['original']}'")
    lines[number - 1] = lines[number - 1].replace(description["original"], description["mutated"], 1)

    # Rename the module, so that the miter holds the original and the mutant side by side
    module = description["module"]
    rename = description.get("rename", True)
    if rename:
        for index, line in enumerate(lines):
            if line.startswith(f"module {module} ") or line.rstrip() == f"module {module}":
                lines[index] = line.replace(f"module {module}", f"module {module}_mutant", 1)
                break
        else:
            fail(f"no 'module {module}' in {description['source']}")

    target = work / (f"{module}_mutant.sv" if rename else source.name)
    target.write_text("".join(lines))
    print(f"  mutant: {description['source']}:{number} '{description['original']}' -> '{description['mutated']}'")
    return target, (None if rename else source)


# Resolve a step's files, with the mutant added or put in place of its source
def step_files(step, key, mutant, replaced):
    paths = []
    for name in step[key]:
        path = ROOT / name
        paths.append(mutant if replaced is not None and path == replaced else path)
    if mutant is not None and replaced is None and step.get("mutant", True):
        paths.append(mutant)
    return paths


# Write the sby file of one step
def sby_script(step, paths):
    miter = ROOT / step["miter"]
    top = miter.stem
    files = paths + [miter]
    options = [f"mode {step['mode']}"]
    if "depth" in step:
        options.append(f"depth {step['depth']}")
    if step.get("multiclock", False):
        options.append("multiclock on")
    parameters = f"-G PHASE={step['phase']} " if "phase" in step else ""

    # Small arrays are mapped to registers, so that they start at zero like every other register
    script = [f"read_slang {parameters}--top {top} " + " ".join(path.name for path in files),
              f"prep -top {top}", "flatten", "memory_map"]
    if step.get("cuts"):
        script.append("cutpoint " + " ".join(f"w:{cut}" for cut in step["cuts"]))
    script += ["setundef -zero -init", "opt_clean"]
    sections = ["[options]", *options, "", "[engines]", step["engine"], "", "[script]", *script, "",
                "[files]", *[str(path) for path in files]]
    return "\n".join(sections) + "\n"


# Write the induction over matched registers
def equiv_script(step, paths):
    script = [f"read_slang --top {step['gold']} --top {step['gate']} " + " ".join(str(path) for path in paths),
              "proc", "opt_clean", "memory -nomap", "memory_map", "opt -fast", "opt_clean", "setundef -zero -init"]
    blacklist = ""
    if step.get("blacklist"):
        blacklist = "-blacklist blacklist.txt "
    script += [f"equiv_make {blacklist}{step['gold']} {step['gate']} equiv", "hierarchy -top equiv",
               f"equiv_induct -seq {step.get('depth', 4)}", "equiv_status -assert"]
    return "\n".join(script) + "\n"


# Run one step to PASS, FAIL with a trace, or UNDECIDED
def run_step(step, work, mutant, replaced, timeout):
    name = step["name"]
    log = work / f"{name}.log"
    kind = step.get("kind", "sby")
    if kind == "sby":
        paths = step_files(step, "sources", mutant, replaced)
        script = work / f"{name}.sby"
        script.write_text(sby_script(step, paths))
        command = ["sby", "-f", script.name]
    elif kind == "equiv":
        paths = step_files(step, "files", mutant, replaced)
        if step.get("blacklist"):
            (work / "blacklist.txt").write_text("\n".join(step["blacklist"]) + "\n")
        script = work / f"{name}.ys"
        script.write_text(equiv_script(step, paths))
        command = ["yosys", "-q", "-l", log.name, script.name]
    else:
        fail(f"step {name}: unknown kind '{kind}'")

    print(f"  step {name}: running {command[0]}")
    try:
        with open(work / f"{name}.out", "w") as handle:
            finished = subprocess.run(command, cwd=work, stdout=handle, stderr=subprocess.STDOUT,
                                      timeout=timeout, check=False)
    except subprocess.TimeoutExpired:
        print(f"  step {name}: timed out after {timeout} s")
        return "UNDECIDED"

    # Read the result
    if kind == "sby":
        status = work / name / "status"
        words = status.read_text().split() if status.exists() else []
        result = words[0] if words else "ERROR"
        if result not in ("PASS", "FAIL"):
            result = "UNDECIDED"
    else:
        text = log.read_text() if log.exists() else ""
        result = "PASS" if finished.returncode == 0 and " 0 are unproven" in text else "UNDECIDED"
    print(f"  step {name}: {result} ({work / name if kind == 'sby' else log})")
    return result


def main():
    parser = argparse.ArgumentParser(description="Prove a mutated module equal to the original, or find a difference")
    parser.add_argument("description", help="proof description (TOML)")
    parser.add_argument("--out", default="build/formal", help="work folder")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each step")
    arguments = parser.parse_args()

    path = pathlib.Path(arguments.description)
    description = read_description(path)
    name = path.stem
    work = (ROOT / arguments.out / name).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    print(f"proof {name}: expected {description['expect']}")

    mutant, replaced = (None, None)
    if "source" in description:
        mutant, replaced = write_mutant(description, work)

    # Run the steps in turn, and stop at the first that does not pass
    results = []
    for step in description["steps"]:
        results.append(run_step(step, work, mutant, replaced, arguments.timeout))
        if results[-1] != "PASS":
            break

    # Decide: every step proved, or a trace that shows a difference
    if len(results) == len(description["steps"]) and all(result == "PASS" for result in results):
        verdict = "equivalent"
    elif "FAIL" in results:
        verdict = "different"
    else:
        verdict = "undecided"
    print(f"proof {name}: {verdict}")

    if verdict == description["expect"]:
        print(f"PROOF PASS {name}")
        return 0
    print(f"PROOF FAIL {name}: {verdict}, expected {description['expect']}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
