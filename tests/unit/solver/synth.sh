#!/usr/bin/env bash
# Cell counts of the solver without path_estimator, generic and on ASAP7 RVT
# slow-corner cells: tests/unit/solver/synth.sh [modules]
[[ $# -gt 0 ]] || set -- pencil_solver jacobi_core
exec bash "$(dirname "$0")/../common/synth.sh" --build unit_solver --asap7 \
  --black-box tests/unit/solver/path_estimator_blackbox.sv \
  --sources "rtl/clock_gate.sv rtl/pencil_solver.sv rtl/solver_*.sv rtl/jacobi_*.sv" "$@"
