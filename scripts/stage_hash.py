#!/usr/bin/env python3
import hashlib
import re
import sys
from pathlib import Path


def config_lines(config, sections):
    keep = True
    for line in Path(config).read_text().splitlines():
        label = re.fullmatch(r"# ([A-Z][A-Z ]+)", line)
        if label:
            keep = label.group(1) in sections
        if keep:
            yield line


def main():
    previous, config, sections, *files = sys.argv[1:]
    digest = hashlib.sha256()
    if previous:
        digest.update(Path(previous).read_bytes())
    for line in config_lines(config, set(sections.split(","))):
        digest.update(line.encode() + b"\n")
    for name in files:
        digest.update(name.encode() + b"\0")
        digest.update(Path(name).read_bytes())
    print(digest.hexdigest())


if __name__ == "__main__":
    main()
