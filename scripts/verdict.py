# ============================================================================
# verdict.py : pass, note and FAIL lines of the checks
# ============================================================================

import sys

failures = []


def fail(message):
    failures.append(message)
    print("FAIL  " + message)


def passed(message):
    print("pass  " + message)


def note(message):
    print("note  " + message)


def verdict(check):
    if failures:
        print("%s: %d checks failed" % (check, len(failures)))
        sys.exit(1)
    print("%s: all checks passed" % check)
    sys.exit(0)
