#!/usr/bin/env bash
# The reroute stage's reading of the antenna report on its cases (tests/reroute/antenna_nets.tcl)
set -euo pipefail
cd "$(dirname "$0")/../.."
tclsh tests/reroute/antenna_nets.tcl
