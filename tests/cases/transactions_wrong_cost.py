#!/usr/bin/env python3
"""Copies a transaction log with the cost of one response changed by one."""

import sys
from pathlib import Path

RESPONSE_NUMBER = 1000

lines = Path(sys.argv[1]).read_text().splitlines()
responses = [number for number, line in enumerate(lines) if line.split()[2:3] == ["response"]]
if len(responses) < RESPONSE_NUMBER:
    sys.exit(f"{sys.argv[1]}: only {len(responses)} responses")
words = lines[responses[RESPONSE_NUMBER - 1]].split()
words[-1] = str(int(words[-1]) ^ 1)
lines[responses[RESPONSE_NUMBER - 1]] = " ".join(words)
Path(sys.argv[2]).write_text("\n".join(lines) + "\n")
