#!/usr/bin/env bash
# Slow-corner timing estimate of the path estimator submodules, ASAP7 LVT
# unless VT is set: tests/unit/paths/timing.sh [modules]
[[ $# -gt 0 ]] || set -- path_mac path_projector path_cordic path_reciprocal path_sequencer
exec bash "$(dirname "$0")/../common/timing.sh" --build unit_paths2 \
  --sources "rtl/clock_gate.sv rtl/path_*.sv" "$@"
