#!/usr/bin/env python3
"""Copy an RTL folder with every module and package name prefixed.

usage: rename_copy.py SRC_RTL DST_RTL PREFIX FILELIST

SRC_RTL is a copy of rtl/ (common/, lane/, top/). Every module, package and
interface that the copy declares is renamed to PREFIX + name in every file of
the copy, as a whole word, so that two copies of the design with the same
names can be elaborated side by side. Names declared outside the copy (the
kit's SRAM and cell models) are left alone. FILELIST is written with the
renamed files in the bench's order: gc_pkg.sv first, then common/, lane/ and
top/.
"""

import pathlib
import re
import sys

DECLARATION = re.compile(r"^\s*(?:module|package|interface)\s+(?:automatic\s+|static\s+)?([A-Za-z_]\w*)",
                         re.MULTILINE)


def main() -> int:
    if len(sys.argv) != 5:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    src = pathlib.Path(sys.argv[1])
    dst = pathlib.Path(sys.argv[2])
    prefix = sys.argv[3]
    filelist = pathlib.Path(sys.argv[4])

    files = []
    package = src / "common" / "gc_pkg.sv"
    if not package.is_file():
        print(f"rename_copy: no {package}", file=sys.stderr)
        return 1
    files.append(package)
    for folder in ("common", "lane", "top"):
        files += [f for f in sorted((src / folder).glob("*.sv")) if f != package]

    names = set()
    texts = {}
    for path in files:
        texts[path] = path.read_text()
        names.update(DECLARATION.findall(texts[path]))
    if "sequim_gc" not in names:
        print(f"rename_copy: {src} declares no module sequim_gc", file=sys.stderr)
        return 1

    word = re.compile(r"\b(" + "|".join(sorted(map(re.escape, names), key=len, reverse=True)) + r")\b")
    out_files = []
    for path in files:
        out = dst / path.relative_to(src)
        out.parent.mkdir(parents=True, exist_ok=True)
        out.write_text(word.sub(lambda m: prefix + m.group(1), texts[path]))
        out_files.append(out)

    # every declaration of the copy now carries the prefix
    for out in out_files:
        for name in DECLARATION.findall(out.read_text()):
            if not name.startswith(prefix):
                print(f"rename_copy: {out} still declares {name}", file=sys.stderr)
                return 1

    filelist.parent.mkdir(parents=True, exist_ok=True)
    filelist.write_text("".join(f"{f}\n" for f in out_files))
    print(f"rename_copy: {len(names)} names prefixed with {prefix} in {len(out_files)} files of {src}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
