#!/usr/bin/env python3
# ASAP7 run-time platform

import argparse
import gzip
import hashlib
import os
import re
import shutil
import sys

WITHDRAWN = "fakeram7_64x256"


def is_withdrawn_file(name):
    stem = name.split(".")[0]
    return stem == WITHDRAWN


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt", encoding="utf-8") as handle:
            return handle.read()
    except (UnicodeDecodeError, OSError):
        return None


def drop_from_sram_list(text):
    # Remove the shape's entry from a JSON-like SRAM list, entries being brace groups
    pattern = re.compile(r'\{[^{}]*"name"\s*:\s*"' + WITHDRAWN + r'"[^{}]*\}\s*,?\s*', re.S)
    text = pattern.sub("", text)
    return re.sub(r",(\s*\])", r"\1", text)


def gds_names_cell(path):
    with open(path, "rb") as handle:
        return WITHDRAWN.encode() in handle.read()


def main():
    parser = argparse.ArgumentParser(description="Copy the ASAP7 platform without the withdrawn shape")
    parser.add_argument("--source", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--dest", required=True)
    args = parser.parse_args()

    source = os.path.abspath(args.source)
    dest = os.path.abspath(args.dest)
    if not os.path.isdir(source):
        sys.exit(f"kit_setup: FAIL platform folder {source} not found")

    # Start from an empty copy
    print(f"kit_setup: copying {source} to {dest}")
    if os.path.exists(dest):
        shutil.rmtree(dest)
    dropped = []
    edited = []
    copied = 0
    for root, dirs, files in os.walk(source):
        dirs.sort()
        relative = os.path.relpath(root, source)
        target_dir = os.path.join(dest, relative)
        os.makedirs(target_dir, exist_ok=True)
        for name in sorted(files):
            path = os.path.join(root, name)
            target = os.path.join(target_dir, name)
            if is_withdrawn_file(name):
                dropped.append(os.path.join(relative, name))
                continue
            if name.endswith(".gds") and gds_names_cell(path):
                sys.exit(f"kit_setup: FAIL {path} holds a {WITHDRAWN} structure")
            text = read_text(path) if not name.endswith(".gds") else None
            if text is not None and WITHDRAWN in text:
                if name.endswith(".cfg"):
                    text = drop_from_sram_list(text)
                else:
                    text = "\n".join(line for line in text.splitlines() if WITHDRAWN not in line) + "\n"
                with open(target, "w", encoding="utf-8") as handle:
                    handle.write(text)
                shutil.copymode(path, target)
                edited.append(os.path.join(relative, name))
                continue
            shutil.copy2(path, target, follow_symlinks=True)
            copied += 1

    for name in dropped:
        print(f"kit_setup: left out {name}")
    for name in edited:
        print(f"kit_setup: removed the shape's lines from {name}")

    # Scan the copy for any remaining mention
    remaining = []
    digest = hashlib.sha256()
    for root, dirs, files in os.walk(dest):
        dirs.sort()
        for name in sorted(files):
            path = os.path.join(root, name)
            if is_withdrawn_file(name):
                remaining.append(path)
                continue
            with open(path, "rb") as handle:
                data = handle.read()
            digest.update(os.path.relpath(path, dest).encode())
            digest.update(data)
            if name.endswith(".gz"):
                data = gzip.decompress(data)
            if WITHDRAWN.encode() in data:
                remaining.append(path)
    if remaining:
        for path in remaining:
            print(f"kit_setup: FAIL {path} still names {WITHDRAWN}")
        sys.exit(1)
    if not dropped:
        sys.exit(f"kit_setup: FAIL no {WITHDRAWN} view found in {source}; the kit is not the expected one")

    with open(os.path.join(dest, "KIT_MANIFEST"), "w", encoding="utf-8") as handle:
        handle.write(f"source {source}\n")
        handle.write(f"withdrawn {WITHDRAWN}\n")
        for name in dropped:
            handle.write(f"dropped {name}\n")
        for name in edited:
            handle.write(f"edited {name}\n")
        handle.write(f"sha256 {digest.hexdigest()}\n")
    print(f"kit_setup: PASS {copied + len(edited)} files, {len(dropped)} withdrawn views left out")


if __name__ == "__main__":
    main()
