#!/usr/bin/env python3
# ===========================================================================
# rtl_files.py : sources named by a file list, nested lists included
# ===========================================================================

import os
import re
import sys


def words(path):
    with open(path) as handle:
        for line in handle:
            line = re.sub(r"(//|#).*$", "", line)
            yield from line.split()


def sources(path, found):
    found.append(path)
    base = os.path.dirname(path)
    pending = None
    for word in words(path):
        if pending:
            sources(word if pending == "-f" else os.path.join(base, word), found)
            pending = None
        elif word in ("-f", "-F"):
            pending = word
        elif word.startswith(("+", "-")):
            continue
        elif os.path.isfile(word):
            found.append(word)
        elif os.path.isfile(os.path.join(base, word)):
            found.append(os.path.join(base, word))
        else:
            sys.exit("%s: no file %s" % (path, word))
    return found


if __name__ == "__main__":
    print(" ".join(sources(sys.argv[1], [])))
