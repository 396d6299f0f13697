"""Shared reading and reporting for the target checks"""

import csv
import sys


class Checker:
    def __init__(self, name):
        self.name = name
        self.failures = 0
        self.items = 0

    def say(self, text):
        print("%s: %s" % (self.name, text), flush=True)

    def expect(self, condition, what):
        self.items += 1
        self.say("%s %s" % ("pass" if condition else "FAIL", what))
        if not condition:
            self.failures += 1

    def cannot(self, what):
        self.expect(False, "can't run: %s" % what)

    def finish(self):
        if not self.items:
            self.cannot("nothing was judged")
        self.say("%d of %d items failed" % (self.failures, self.items))
        sys.exit(1 if self.failures else 0)


def read_summary(checker, folder):
    """The figures of one timing session, or None where the session did not finish."""
    path = "%s/summary.tsv" % folder
    try:
        with open(path) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    except OSError as error:
        checker.cannot("%s (%s)" % (path, error.strerror))
        return None
    summary = {}
    for row in rows:
        if len(row) != 2:
            checker.cannot("unparsed line in %s: %s" % (path, "\t".join(row)))
            return None
        summary[row[0]] = row[1]
    return summary


def read_table(checker, path, columns):
    """Rows of a tab-separated table with the given header, or None."""
    try:
        with open(path) as handle:
            reader = csv.reader(handle, delimiter="\t")
            header = next(reader, None)
            if header != columns:
                checker.cannot("%s has the header %s, not %s" % (path, header, columns))
                return None
            rows = list(reader)
    except OSError as error:
        checker.cannot("%s (%s)" % (path, error.strerror))
        return None
    for row in rows:
        if len(row) != len(columns):
            checker.cannot("unparsed line in %s: %s" % (path, "\t".join(row)))
            return None
    return rows


def number(text):
    """A figure as a float, with Inf for an unconstrained pin, or None where it is no number."""
    try:
        return float(text)
    except ValueError:
        return None
