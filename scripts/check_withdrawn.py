#!/usr/bin/env python3
# Withdrawn SRAM shape check

import re
import sys

WITHDRAWN = "fakeram7_64x256"

VERILOG_INSTANCE = re.compile(
    r"(?<![\w$\\])" + WITHDRAWN + r"\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(",
)
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+" + WITHDRAWN + r"\b", re.M)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def check_verilog(path, text):
    body = strip_comments(text)
    if not re.search(r"\bmodule\b", body) or not re.search(r"\bendmodule\b", body):
        print(f"check_withdrawn: FAIL {path}: no module found, the file can't be judged")
        return None
    return [match.group(1) for match in VERILOG_INSTANCE.finditer(body)]


def check_def(path, text):
    if "COMPONENTS" not in text or "END COMPONENTS" not in text:
        print(f"check_withdrawn: FAIL {path}: no COMPONENTS section, the file can't be judged")
        return None
    return DEF_COMPONENT.findall(text)


def main():
    paths = sys.argv[1:]
    if not paths:
        print("check_withdrawn: FAIL no netlist given")
        return 1
    failed = False
    for path in paths:
        print(f"check_withdrawn: reading {path}")
        try:
            with open(path, encoding="utf-8", errors="replace") as handle:
                text = handle.read()
        except OSError as error:
            print(f"check_withdrawn: FAIL {path}: {error}")
            failed = True
            continue
        if path.endswith(".def"):
            instances = check_def(path, text)
        else:
            instances = check_verilog(path, text)
        if instances is None:
            failed = True
            continue
        for name in instances:
            print(f"check_withdrawn: FAIL {path}: instance {name} of the withdrawn shape {WITHDRAWN}")
        if instances:
            failed = True
        else:
            print(f"check_withdrawn: {path}: no instance of {WITHDRAWN}")
    print("check_withdrawn: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
