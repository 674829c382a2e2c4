#!/usr/bin/env python3
"""Design file of the patched top: each RTL or bench file that the ECO's patches changed is
named from the patched copy."""
import filecmp
import json
import sys
from pathlib import Path

released, copy, out = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
design = json.loads(Path(released).read_text())


def patched(name):
    if Path(name).parts[0] in ("rtl", "tb") and not filecmp.cmp(name, copy / name, shallow=False):
        return str(copy / name)
    return name


design["files"] = [patched(name) for name in design["files"]]
design["bench"]["files"] = [patched(name) for name in design["bench"]["files"]]
out.parent.mkdir(parents=True, exist_ok=True)
out.write_text(json.dumps(design, indent=2) + "\n")
changed = [name for name in design["files"] + design["bench"]["files"] if name.startswith(str(copy))]
print(f"eco design: {out}, patched files: {' '.join(changed) if changed else 'none'}")
