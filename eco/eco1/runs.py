#!/usr/bin/env python3
"""Prints the bench runs of a design description, one a line: a log name and the run's plusargs."""

import json
import sys

design = json.load(open(sys.argv[1]))
period = design["clocks"][0]["period_ns"]
for plusargs in design["bench"]["plusargs"]:
    case = plusargs.split()[0].split("=", 1)[1]
    print(case.split("/")[-1], plusargs, "+period_ns=%s" % period)
