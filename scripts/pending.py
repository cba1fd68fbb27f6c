# ===========================================================================
# pending.py : the project's own rows of signoff/pending
# ===========================================================================
"""Rows whose key has no colon belong to the project's own checks."""

from pathlib import Path


def read_pending(path=Path("signoff/pending")):
    listed = {}
    if not path.exists():
        return listed
    for line in path.read_text().splitlines():
        words = line.split(None, 1)
        if words and not words[0].startswith("#") and ":" not in words[0]:
            listed[words[0]] = words[1].strip() if len(words) > 1 else ""
    return listed
