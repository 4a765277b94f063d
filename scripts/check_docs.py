#!/usr/bin/env python3
"""Documents parse as reStructuredText."""

import argparse
import io
import re
import sys
from pathlib import Path

try:
    import docutils.core
    from docutils.parsers.rst import Directive, directives
except ImportError:
    print("docs: FAIL, the reStructuredText parser (docutils) is not installed")
    sys.exit(1)


# Accept the documentation builder's table of contents
class TableOfContents(Directive):
    has_content = True
    option_spec = {"maxdepth": directives.nonnegative_int, "caption": directives.unchanged}

    def run(self):
        return []


directives.register_directive("toctree", TableOfContents)

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("files", nargs="*", type=Path)
arguments = parser.parse_args()
files = arguments.files or sorted([*Path("doc").glob("*.rst"), *Path("runs").glob("*.rst"), Path("tools/README.rst"), Path("eco/README.rst")])
if not files:
    print("docs: FAIL, no documents found")
    sys.exit(1)

# Parse each file, keeping warnings and errors
faults = 0
for path in files:
    if not path.is_file():
        print(f"docs: FAIL {path}: missing")
        faults += 1
        continue
    messages = io.StringIO()
    docutils.core.publish_doctree(path.read_text(), source_path=str(path),
                                  settings_overrides={"warning_stream": messages, "report_level": 2, "halt_level": 5})
    lines = [line for line in messages.getvalue().splitlines() if re.search(r"\((WARNING|ERROR|SEVERE)/\d\)", line)]
    for line in lines:
        print(f"docs: FAIL {line}")
    faults += len(lines)
    if not lines:
        print(f"docs: {path} parses")

print(f"docs: {'FAIL' if faults else 'PASS'}, {len(files)} documents, {faults} messages")
sys.exit(1 if faults else 0)
