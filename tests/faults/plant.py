#!/usr/bin/env python3
"""Replace one exact line fragment in a built copy of a source file, for a planted fault.

Usage: plant.py FILE OLD NEW. Fails unless OLD occurs exactly once, so that no fault runs on an
undamaged copy.
"""
import sys

path, old, new = sys.argv[1:4]
text = open(path).read()
count = text.count(old)
if count != 1:
    sys.exit(f"plant: '{old}' occurs {count} times in {path}")
open(path, "w").write(text.replace(old, new))
