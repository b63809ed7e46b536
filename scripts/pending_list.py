# ============================================================================
# pending_list.py : verdicts of figure checks against signoff/pending
# ============================================================================

import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    if not Path(path).exists():
        return keys
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and not line.startswith("#"):
            keys.add(words[0])
    return keys


def check_key(prefix):
    if not prefix or ":" in prefix:
        sys.exit(f"FAIL pending key prefix '{prefix}' is empty or holds a colon")
    return prefix


class Verdict:
    """Collects pass, open and fail lines and gives the exit code."""

    def __init__(self, prefix, pending):
        self.prefix = check_key(prefix)
        self.pending = pending
        self.listed = pending_keys(pending)
        self.failed = False

    def judge(self, name, met, text):
        key = f"{self.prefix}_{name}"
        if met:
            print(f"pass {key} {text}")
        elif key in self.listed:
            print(f"open {key} {text} (listed in {self.pending})")
        else:
            print(f"FAIL {key} {text}, not listed in {self.pending}")
            self.failed = True

    def error(self, text):
        print(f"FAIL {text}")
        self.failed = True

    def finish(self, title):
        print(f"{title} " + ("FAIL" if self.failed else "PASS"))
        return 1 if self.failed else 0
