#!/usr/bin/env python3
# Sign-off groups of each level in CI

import argparse
import glob
import hashlib
import json
import os
import re
import sys
import tomllib

# Give a shared run to the first level in this order, then by name
LEVEL_ORDER = ["wcb_bank", "wcb_top", "wcb_top_eco", "wcb_bank_spares", "wcb_top_spares", "wcb_top_metal",
               "wcb_bank_1ghz", "wcb_top_1ghz"]

FUNCTION_GROUPS = "design,bench,coverage"

# Hash these lists of the design file by content
DESIGN_FILE_KEYS = ["files", "verilog", "inc", "model"]
BENCH_FILE_KEYS = ["files", "inc", "data"]
EXTRA_BENCH_FILE_KEYS = ["files", "inc"]

# Add up these tables of the configuration over its included files
CONFIG_LISTS = ["extra_bench", "coverage.exclude", "mutants.keep"]


class ConfigError(Exception):
    pass


def digest(path, where):
    if os.path.isdir(path):
        entries = []
        for folder, _, names in sorted(os.walk(path)):
            for name in sorted(names):
                full = os.path.join(folder, name)
                entries.append([os.path.relpath(full, path), digest(full, where)])
        return hashlib.sha256(json.dumps(entries).encode()).hexdigest()
    try:
        with open(path, "rb") as handle:
            return hashlib.sha256(handle.read()).hexdigest()
    except OSError as error:
        hint = " (make eco-src metal-src writes the patched copies in build/)" if path.startswith("build/") else ""
        raise ConfigError(f"{where}: cannot read {path}: {error.strerror}{hint}")


def expand(text, variables, where):
    def substitute(match):
        name = match.group(1) or match.group(2)
        if name in variables:
            return str(variables[name])
        if name in ("FLOW_HOME", "PDK_ROOT") and os.environ.get(name):
            return os.environ[name]
        raise ConfigError(f"{where}: ${name} is neither in [vars] nor set")

    path = re.sub(r"\$\{(\w+)\}|\$(\w+)", substitute, text)
    if "*" not in path:
        return [path]
    matches = sorted(glob.glob(path))
    if not matches:
        raise ConfigError(f"{where}: {path} matches no file")
    return matches


# Hash each file by name and content, so that a patched copy equal to another counts once
def hashed(paths, variables, where):
    if paths is None:
        return None
    if isinstance(paths, str):
        paths = [paths]
    if not isinstance(paths, list) or not all(isinstance(path, str) for path in paths):
        raise ConfigError(f"{where}: expected a list of paths, found {paths!r}")
    return [[os.path.basename(path), digest(path, where)] for text in paths for path in expand(text, variables, where)]


def read_toml(path, chain):
    if path in chain:
        raise ConfigError(f"{path}: included in a loop through {' -> '.join(chain)}")
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except OSError as error:
        where = f"{chain[-1]}: " if chain else ""
        raise ConfigError(f"{where}cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise ConfigError(f"{path}: {error}")

    # Read included files first, as signoff adds them up
    merged = {"design": None, "vars": {}, "sim": {}}
    for name in CONFIG_LISTS:
        merged[name] = []
    includes = config.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    for include in includes:
        part = read_toml(include, chain + [path])
        if part["design"] is not None:
            if merged["design"] is not None:
                raise ConfigError(f"{path}: design is set twice through its includes")
            merged["design"] = part["design"]
        merged["vars"].update(part["vars"])
        merged["sim"].update(part["sim"])
        for name in CONFIG_LISTS:
            merged[name] += part[name]

    if "design" in config:
        if merged["design"] is not None:
            raise ConfigError(f"{path}: design is set here and in an included file")
        merged["design"] = config["design"]
    merged["vars"].update(config.get("vars", {}))
    for name in CONFIG_LISTS:
        table = config
        for part in name.split("."):
            table = table.get(part, {}) if isinstance(table, dict) else {}
        if table:
            if not isinstance(table, list):
                raise ConfigError(f"{path}: [[{name}]] must be an array of tables")
            merged[name] += table
    merged["sim"].update(config.get("sim", {}))
    return merged


def read_level(config_path):
    if not config_path.endswith(".toml") or config_path.endswith(".limits.toml"):
        raise ConfigError(f"{config_path}: not a level's configuration")
    level = os.path.basename(config_path)[: -len(".toml")]
    config = read_toml(config_path, [])
    variables = config["vars"]
    if not isinstance(config["design"], str):
        raise ConfigError(f"{config_path}: no design file named")
    design_path = expand(config["design"], variables, config_path)[0]
    try:
        with open(design_path) as handle:
            design = json.load(handle)
    except OSError as error:
        raise ConfigError(f"{config_path}: cannot read its design file {design_path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise ConfigError(f"{design_path}: {error}")
    if not isinstance(design.get("top"), str) or not isinstance(design.get("files"), list):
        raise ConfigError(f"{design_path}: no top or no files")
    if not isinstance(design.get("bench"), dict) or not isinstance(design["bench"].get("plusargs"), list):
        raise ConfigError(f"{design_path}: no bench with plusargs")

    # Key the design and bench by every file's content and every other entry as written
    function = {}
    for key, value in design.items():
        function[key] = hashed(value, {}, f"{design_path} {key}") if key in DESIGN_FILE_KEYS else value
    function["bench"] = {key: hashed(value, {}, f"{design_path} bench {key}") if key in BENCH_FILE_KEYS else value
                         for key, value in design["bench"].items()}
    function["macros"] = [{key: hashed(value, {}, f"{design_path} macro {key}") if key == "model" else value
                           for key, value in macro.items()} for macro in design.get("macros") or []]

    # Add the configuration's extra benches, coverage exclusions and simulation models
    function["extra_bench"] = [{key: hashed(value, variables, f"{config_path} extra_bench {key}")
                                if key in EXTRA_BENCH_FILE_KEYS else value for key, value in bench.items()}
                               for bench in config["extra_bench"]]
    function["coverage.exclude"] = config["coverage.exclude"]
    sim = dict(config["sim"])
    if "models" in sim:
        sim["models"] = hashed(sim["models"], variables, f"{config_path} sim models")
    function["sim"] = sim

    # Key mutants by the RTL alone
    mutants = {key: function.get(key) for key in ("top", "language", "defines", "files", "verilog", "inc", "macros")}
    mutants["mutants.keep"] = config["mutants.keep"]
    mutants["sim"] = sim
    return level, json.dumps(function, sort_keys=True), json.dumps(mutants, sort_keys=True)


def order(level):
    if level in LEVEL_ORDER:
        return (0, LEVEL_ORDER.index(level), level)
    return (1, 0, level)


def main():
    parser = argparse.ArgumentParser(description="Print the sign-off groups that CI runs at each level")
    parser.add_argument("configs", nargs="*", help="sign-off configurations (default: every level in signoff/)")
    args = parser.parse_args()
    configs = args.configs or [path for path in sorted(glob.glob("signoff/*.toml"))
                               if not path.endswith(".limits.toml")]
    if not configs:
        print("ci_runs: FAIL no sign-off configuration found", file=sys.stderr)
        return 1

    levels = []
    try:
        for path in configs:
            print(f"ci_runs: reading {path}", file=sys.stderr)
            levels.append(read_level(path))
    except ConfigError as error:
        print(f"ci_runs: FAIL {error}", file=sys.stderr)
        return 1

    # Give each run to the first level of its key. Mutants are keyed by top and RTL alone, so a level
    # that shares them at another period or with other benches has no mutant figure of its own in CI:
    # the bank's main bench catches mutants 7 and 12 at 900 MHz, and they survive it at 1.000 ns. The
    # whole sign-off still runs mutants at every level.
    function_first = {}
    mutants_first = {}
    lines = []
    for level, function, mutants in sorted(levels, key=lambda entry: order(entry[0])):
        groups = ["lock"]
        shared = []
        if function in function_first:
            shared.append(f"{FUNCTION_GROUPS} as {function_first[function]}")
        else:
            function_first[function] = level
            groups.append(FUNCTION_GROUPS)
        if mutants in mutants_first:
            shared.append(f"mutants as {mutants_first[mutants]}")
        else:
            mutants_first[mutants] = level
            groups.append("mutants")
        # A clone without the locked files leaves lock with nothing to judge, and a run that judges
        # nothing fails, so a level that shares everything else also checks its design file.
        if groups == ["lock"]:
            groups.append("design")
        lines.append(f"{level} {','.join(groups)}")
        note = f" ({'; '.join(shared)})" if shared else ""
        print(f"ci_runs: {level}: {','.join(groups)}{note}", file=sys.stderr)

    print(f"ci_runs: {len(lines)} levels, {len(function_first)} function runs, {len(mutants_first)} mutant runs",
          file=sys.stderr)
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
