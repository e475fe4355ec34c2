#!/usr/bin/env bash
# Slow-corner timing estimate of the solver submodules, ASAP7 LVT unless VT is
# set: tests/unit/solver/timing.sh [modules]
# A module may carry parameters, as in jacobi_rotator:VECTORING=1.
[[ $# -gt 0 ]] || set -- jacobi_rotator jacobi_rotator:VECTORING=1 jacobi_writeback jacobi_angle solver_load solver_select
exec bash "$(dirname "$0")/../common/timing.sh" --build unit_solver \
  --sources "rtl/clock_gate.sv rtl/jacobi_*.sv rtl/solver_*.sv" "$@"
