#!/usr/bin/env python3
"""Parse every reStructuredText document and fail on any warning or error."""
import pathlib
import sys

import docutils.core
import docutils.utils

root = pathlib.Path(__file__).resolve().parent.parent
if len(sys.argv) > 1:
    paths = [pathlib.Path(name).resolve() for name in sys.argv[1:]]
else:
    paths = sorted(root.glob("doc/*.rst")) + sorted(root.glob("runs/*.rst")) + sorted(root.glob("tests/**/*.rst"))
if not paths:
    sys.exit("check_docs: no documents found")

failed = 0
for path in paths:
    try:
        docutils.core.publish_doctree(
            path.read_text(), source_path=str(path),
            settings_overrides={"report_level": 2, "halt_level": 2, "warning_stream": sys.stderr})
    except (docutils.utils.SystemMessage, OSError) as message:
        print(f"FAIL {path}: {message}")
        failed += 1

print(f"{len(paths) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
