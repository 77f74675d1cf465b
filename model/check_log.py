#!/usr/bin/env python3
# =============================================================================
# check_log.py : replays a testbench transaction log against the model
# =============================================================================

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pcc_ref  # noqa: E402

HEX = r"([0-9a-fA-F]+)"

PATTERNS = {
    "REQ": re.compile(r"(read|write|fence|(?:reserved)?\d) tag=%s addr=%s "
                      r"data=%s" % (HEX, HEX, HEX)),
    "RSP": re.compile(r"kind=(\w+) status=(\w+) tag=%s data=%s" % (HEX, HEX)),
    "MEDIA_WRITE": re.compile(r"addr=%s data=%s" % (HEX, HEX)),
    "MEDIA_ACK": re.compile(r"addr=%s" % HEX),
    "RESET": re.compile(r"(core|link|media|apb) ([01])"),
    "APB": re.compile(r"([RW]) addr=%s data=%s err=([01])" % (HEX, HEX)),
    "FRAME_ERROR": re.compile(r"(?:beat=[01])?(?: ?tag=[0-9a-fA-F]+)?"),
}

TXN_LINE = re.compile(r"TXN\s+(\d+)\s+(\w+)\s*(.*?)\s*$")
MARKER = re.compile(r"^\s*BENCH\s+(PASS|FAIL)\b")

MAX_ERRORS_SHOWN = 40


class LogError(Exception):
    pass


def parse_code(text, names, limit):
    if text.isdigit():
        value = int(text)
    elif text.lower() in names:
        value = names[text.lower()]
    else:
        raise LogError("unknown code %r" % text)
    if value > limit:
        raise LogError("code %d out of range" % value)
    return value


def bounded(text, bits, what):
    value = int(text, 16)
    if value >> bits:
        raise LogError("%s %s is wider than %d bits" % (what, text, bits))
    return value


def parse_txn(text):
    """Split one TXN line into (time, kind, fields); LogError if malformed."""
    match = TXN_LINE.match(text)
    if not match:
        raise LogError("not a TXN line")
    time = int(match.group(1))
    kind = match.group(2)
    pattern = PATTERNS.get(kind)
    if pattern is None:
        raise LogError("unknown transaction %s" % kind)
    fields = pattern.fullmatch(match.group(3))
    if not fields:
        raise LogError("malformed %s fields" % kind)
    values = fields.groups()

    if kind == "REQ":
        op_text, tag, addr, data = values
        if op_text in pcc_ref.OP_NAMES:
            op = pcc_ref.OP_NAMES[op_text]
        else:
            op = parse_code(op_text.replace("reserved", ""), {}, 7)
        return time, kind, (op, bounded(tag, 16, "tag"),
                            bounded(addr, 42, "address"),
                            bounded(data, 512, "data"))
    if kind == "RSP":
        kind_text, status_text, tag, data = values
        return time, kind, (parse_code(kind_text, pcc_ref.KIND_NAMES, 3),
                            parse_code(status_text, pcc_ref.STATUS_NAMES, 3),
                            bounded(tag, 16, "tag"),
                            bounded(data, 512, "data"))
    if kind == "MEDIA_WRITE":
        return time, kind, (bounded(values[0], 42, "address"),
                            bounded(values[1], 512, "data"))
    if kind == "MEDIA_ACK":
        return time, kind, (bounded(values[0], 42, "address"),)
    if kind == "RESET":
        return time, kind, (values[0], int(values[1]))
    if kind == "APB":
        return time, kind, (values[0] == "W", bounded(values[1], 12, "address"),
                            bounded(values[2], 32, "data"), int(values[3]))
    return time, kind, ()


def replay(lines, model=None):
    """Feed log lines to the model; returns (model, parse errors, marker)."""
    model = model or pcc_ref.SliceModel()
    parse_errors = []
    marker = None
    transactions = 0

    for number, text in enumerate(lines, 1):
        marker_match = MARKER.match(text)
        if marker_match:
            marker = marker_match.group(1)
            continue
        if not text.lstrip().startswith("TXN"):
            continue
        if marker is not None:
            parse_errors.append("line %d: transaction after the BENCH %s "
                                "marker" % (number, marker))
        try:
            time, kind, fields = parse_txn(text.strip())
        except (LogError, ValueError) as problem:
            parse_errors.append("line %d: unparsable TXN line (%s): %s"
                                % (number, problem, text.strip()[:120]))
            continue
        transactions += 1

        if kind == "REQ":
            model.request(time, *fields, line_number=number)
        elif kind == "RSP":
            model.response(time, *fields, line_number=number)
        elif kind == "MEDIA_WRITE":
            model.media_write(time, *fields, line_number=number)
        elif kind == "MEDIA_ACK":
            model.media_ack(time, *fields, line_number=number)
        elif kind == "RESET":
            model.reset(time, *fields, line_number=number)
        elif kind == "APB":
            model.apb(time, *fields, line_number=number)
        elif kind == "FRAME_ERROR":
            model.frame_error(time, line_number=number)

    model.stats["transactions"] = transactions
    return model, parse_errors, marker


def check(path, out=sys.stdout, verbose=False):
    """Check one log file; returns the exit status."""
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as problem:
        print("check_log: cannot read %s: %s" % (path, problem), file=out)
        return 2

    model, parse_errors, marker = replay(lines)
    model.line_number = len(lines)
    model.finish()

    failures = list(parse_errors) + list(model.errors)
    if model.stats["transactions"] == 0:
        failures.append("the log holds no TXN lines")
    if marker is None:
        failures.append("no BENCH PASS or BENCH FAIL marker: the log is "
                        "truncated")
    elif marker == "FAIL":
        failures.append("the testbench reported BENCH FAIL")

    stats = model.stats
    print("check_log: %s" % path, file=out)
    rows = [
        ("transactions", stats["transactions"]),
        ("requests", stats["requests"]),
        ("responses", stats["responses"]),
        ("reads checked", stats["reads checked"]),
        ("decode errors", stats["decode errors"]),
        ("fences checked", stats["fences checked"]),
        ("media writes", stats["media writes"]),
        ("media acks", stats["media acks"]),
        ("frame errors", stats["frame errors"]),
        ("apb accesses", stats["apb accesses"]),
        ("counter reads exact", stats["counter reads exact"]),
        ("counter reads in range", stats["counter reads in range"]),
        ("counter reads unchecked", stats["counter reads unchecked"]),
        ("resets core/link/media/apb", "%d/%d/%d/%d" % (
            stats["core resets"], stats["link resets"],
            stats["media resets"], stats["apb resets"])),
    ]
    for label, value in rows:
        print("  %-27s %s" % (label, value), file=out)
    notes = model.notes if verbose else model.notes[:5]
    for note in notes:
        print("  note: %s" % note, file=out)
    if len(model.notes) > len(notes):
        print("  note: %d more notes (use --verbose)"
              % (len(model.notes) - len(notes)), file=out)
    for failure in failures[:MAX_ERRORS_SHOWN]:
        print("  ERROR %s" % failure, file=out)
    if len(failures) > MAX_ERRORS_SHOWN:
        print("  ERROR ... %d more" % (len(failures) - MAX_ERRORS_SHOWN),
              file=out)
    print("CHECK %s (%d errors)" % ("PASS" if not failures else "FAIL",
                                    len(failures)), file=out)
    return 0 if not failures else 1


def main():
    parser = argparse.ArgumentParser(
        description="Check a slice testbench transaction log against the "
                    "reference model.")
    parser.add_argument("logs", nargs="+", help="simulation log files")
    parser.add_argument("--verbose", action="store_true",
                        help="print every note")
    arguments = parser.parse_args()
    status = 0
    for path in arguments.logs:
        status = max(status, check(path, verbose=arguments.verbose))
    return status


if __name__ == "__main__":
    sys.exit(main())
