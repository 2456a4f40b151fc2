"""Copy the RTL for Icarus Verilog."""

import argparse
import pathlib
import re
import shutil

# An assignment of '{default: '0} to a whole unpacked array or array row
DEFAULT_PATTERN = re.compile(r"^(\s*)(\w+)((?:\[\w+\])*) <= '\{default: '0\};", re.MULTILINE)


def clear_by_element(match):
    indent, name, indices = match.groups()
    dimension = indices.count("[") + 1
    return (f"{indent}for (int element = 0; element < $size({name}, {dimension}); element++) "
            f"{name}{indices}[element] <= '0;")


def main():
    parser = argparse.ArgumentParser(description="Copy a folder of RTL, rewriting what Icarus 13 cannot parse.")
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("target", type=pathlib.Path)
    arguments = parser.parse_args()

    # Start from a clean copy
    if arguments.target.exists():
        shutil.rmtree(arguments.target)
    shutil.copytree(arguments.source, arguments.target)

    # Clear arrays element by element
    # Icarus 13 stops with "syntax error, Malformed statement" on an assignment
    # pattern with a default key, and an array row cannot take a whole pattern
    # either, so each such line becomes a loop over the last dimension.
    for path in sorted(arguments.target.rglob("*.sv")):
        text = path.read_text()
        for match in DEFAULT_PATTERN.finditer(text):
            line = text.count("\n", 0, match.start()) + 1
            print(f"icarus workaround: {arguments.source / path.relative_to(arguments.target)}:{line}: "
                  f"'{match.group(0).strip()}' cleared element by element", flush=True)
        path.write_text(DEFAULT_PATTERN.sub(clear_by_element, text))


if __name__ == "__main__":
    main()
