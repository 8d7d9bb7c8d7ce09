#!/usr/bin/env python3
"""Rewrite the file list of design.json from rtl/: the package first, then every module file."""
import glob
import json
import pathlib

root = pathlib.Path(__file__).resolve().parent.parent
design_path = root / "design.json"
design = json.loads(design_path.read_text())

package = "rtl/itasca_seq_pkg.sv"
modules = sorted(str(p.relative_to(root)) for p in root.glob("rtl/*.sv") if p.name != "itasca_seq_pkg.sv")
design["files"] = [package] + modules

design_path.write_text(json.dumps(design, indent=2) + "\n")
print(f"design.json lists {len(design['files'])} files")
