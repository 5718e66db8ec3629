#!/usr/bin/env bash
# The reroute stage's marker count on its cases (tests/reroute/marker_count.tcl)
set -euo pipefail
cd "$(dirname "$0")/../.."
tclsh tests/reroute/marker_count.tcl
