#!/usr/bin/env python3
"""Point a copied design.json at the files of the copy."""
import json
import sys

path, prefix = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(path))


def moved(name):
    return f"{prefix}/{name}"


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["bench"]["data"] = [moved(name) for name in design["bench"].get("data", [])]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
